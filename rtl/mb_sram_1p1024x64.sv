// Single-port 1024x64 memory with its read register and BIST port logic.
module mb_sram_1p1024x64
  import mb_pkg::*;
(
  input  logic                  clk,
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

  // BIST REQUEST REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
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

  always_ff @(posedge clk) begin
    if (read_issued) begin
      dout <= macro_dout;
    end
  end

  // BIST COMPARE
  always_ff @(posedge clk or negedge rst_n) begin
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

endmodule
