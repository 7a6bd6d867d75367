// Single-port 1024x64 memory with its read register and BIST port logic. The read register and the BIST
// registers stand behind clock gates of their own, on the free clock and the unit's enable.
module mb_sram_1p1024x64
  import mb_pkg::*;
(
  input  logic                  clk,        // clock of the macro and the read flag: the unit's gated clock
  input  logic                  clk_free,   // the clock ahead of the unit's gate
  input  logic                  enable,     // the unit's gate enable, on whenever clk runs
  input  logic                  scan_en,
  input  logic                  rst_n,
  input  logic                  men,
  input  logic                  wen,
  input  logic                  ren,
  input  logic [9:0]            addr,
  input  logic [63:0]           din,
  output logic [63:0]           dout,       // loaded one cycle after a read, held otherwise
  input  logic                  bist_mode,
  input  logic [BIST_BUS_W-1:0] bist_bus,
  output logic                  bist_fail
);

  logic [BIST_BUS_W-1:0] bist_q;
  logic                  bist_active;
  logic                  bist_read;
  logic                  read_issued;
  logic                  check_read;
  logic                  check_data;
  logic                  compare_read;
  logic                  compare_data;
  logic [63:0]           macro_dout;
  logic                  bist_busy;
  logic                  clk_read;
  logic                  clk_bist;

  // CLOCK GATES
  // The read register loads in the cycle after a read and holds otherwise. The BIST registers load every
  // cycle of a test and hold zeros outside it: once the request register, the compare pipeline and the data
  // bits are all zero, their next values equal what they hold, so their gate stays shut until the next test.
  assign bist_busy = bist_mode | (|bist_q) | check_read | check_data | compare_read | compare_data;

  mb_clock_gate u_cg_read (
    .clk         (clk_free),
    .enable      (enable & read_issued),
    .test_enable (scan_en),
    .gated_clk   (clk_read)
  );

  mb_clock_gate u_cg_bist (
    .clk         (clk_free),
    .enable      (enable & bist_busy),
    .test_enable (scan_en),
    .gated_clk   (clk_bist)
  );

  // BIST REQUEST REGISTER
  always_ff @(posedge clk_bist or negedge rst_n) begin
    if (!rst_n) begin
      bist_q <= '0;
    end else if (bist_mode) begin
      bist_q <= bist_bus;
    end else begin
      bist_q <= '0;
    end
  end

  assign bist_active = bist_q[BIST_REQ] & ~bist_q[BIST_PORT_B];
  assign bist_read = bist_active & ~bist_q[BIST_WRITE];

  // MACRO
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_mode),
    .A_BIST_MEN  (bist_active),
    .A_BIST_WEN  (bist_active & bist_q[BIST_WRITE]),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_q[BIST_ADDR_LSB +: 10]),
    .A_BIST_DIN  ({64{bist_q[BIST_DATA]}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // READ REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else if (bist_mode) begin
      read_issued <= bist_read;
    end else begin
      read_issued <= men & ren & ~wen;
    end
  end

  always_ff @(posedge clk_read) begin
    dout <= macro_dout;
  end

  // BIST COMPARE
  always_ff @(posedge clk_bist or negedge rst_n) begin
    if (!rst_n) begin
      check_read <= 1'b0;
      check_data <= 1'b0;
      compare_read <= 1'b0;
      compare_data <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      check_read <= bist_read;
      check_data <= bist_q[BIST_DATA];
      compare_read <= check_read;
      compare_data <= check_data;
      if (bist_q[BIST_CLEAR]) begin
        bist_fail <= 1'b0;
      end else if (compare_read && (dout != {64{compare_data}})) begin
        bist_fail <= 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  // CHECKS
  // A shut BIST gate never withholds a load: while it is shut, every BIST register rests at the value that
  // its next load would give.
  bist_gate_rest: assert property (@(posedge clk_free) disable iff (!rst_n)
    enable && !bist_busy |-> bist_q == '0 && !check_read && !check_data && !compare_read && !compare_data
                             && !bist_mode);

  // After the first read, the read register holds the data of the last read, taken at the edge after it was
  // issued, in every cycle in which the unit's clock runs.
  logic [63:0] last_read;
  logic        read_seen;
  initial read_seen = 1'b0;
  always @(posedge clk_free) begin
    if (enable && read_issued) begin
      last_read <= macro_dout;
      read_seen <= 1'b1;
    end
  end

  read_register_holds: assert property (@(posedge clk_free) disable iff (!rst_n)
    enable && read_seen |-> dout == last_read);
`endif

endmodule
