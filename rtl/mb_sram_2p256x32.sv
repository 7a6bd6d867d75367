// Two-port 256x32 memory with its read registers and BIST port logic.
module mb_sram_2p256x32
  import mb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  a_men,
  input  logic                  a_wen,
  input  logic                  a_ren,
  input  logic [7:0]            a_addr,
  input  logic [31:0]           a_din,
  output logic [31:0]           a_dout,     // loaded one cycle after a read, held otherwise
  input  logic                  b_men,
  input  logic                  b_wen,
  input  logic                  b_ren,
  input  logic [7:0]            b_addr,
  input  logic [31:0]           b_din,
  output logic [31:0]           b_dout,     // loaded one cycle after a read, held otherwise
  input  logic                  bist_mode,
  input  logic [BIST_BUS_W-1:0] bist_bus,
  output logic                  bist_fail
);

  logic [BIST_BUS_W-1:0] bist_q;
  logic                  bist_in_range;
  logic                  bist_a;
  logic                  bist_b;
  logic                  bist_write;
  logic                  a_read_issued;
  logic                  b_read_issued;
  logic [1:0]            check_read;
  logic                  check_data;
  logic [1:0]            compare_read;
  logic                  compare_data;
  logic [31:0]           a_macro_dout;
  logic [31:0]           b_macro_dout;
  logic [31:0]           expected;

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

  // The controller walks 1024 addresses; this memory takes the first 256.
  assign bist_in_range = bist_q[BIST_REQ] & (bist_q[BIST_ADDR_LSB + 8 +: 2] == 2'b00);
  assign bist_a = bist_in_range & ~bist_q[BIST_PORT_B];
  assign bist_b = bist_in_range & bist_q[BIST_PORT_B];
  assign bist_write = bist_q[BIST_WRITE];

  // MACRO
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_mode),
    .A_BIST_MEN  (bist_a),
    .A_BIST_WEN  (bist_a & bist_write),
    .A_BIST_REN  (bist_a & ~bist_write),
    .A_BIST_ADDR (bist_q[BIST_ADDR_LSB +: 8]),
    .A_BIST_DIN  ({32{bist_q[BIST_DATA]}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (b_wen),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_macro_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_mode),
    .B_BIST_MEN  (bist_b),
    .B_BIST_WEN  (bist_b & bist_write),
    .B_BIST_REN  (bist_b & ~bist_write),
    .B_BIST_ADDR (bist_q[BIST_ADDR_LSB +: 8]),
    .B_BIST_DIN  ({32{bist_q[BIST_DATA]}}),
    .B_BIST_BM   ({32{1'b1}})
  );

  // READ REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_read_issued <= 1'b0;
      b_read_issued <= 1'b0;
    end else if (bist_mode) begin
      a_read_issued <= bist_a & ~bist_write;
      b_read_issued <= bist_b & ~bist_write;
    end else begin
      a_read_issued <= a_men & a_ren & ~a_wen;
      b_read_issued <= b_men & b_ren & ~b_wen;
    end
  end

  always_ff @(posedge clk) begin
    if (a_read_issued) begin
      a_dout <= a_macro_dout;
    end
  end

  always_ff @(posedge clk) begin
    if (b_read_issued) begin
      b_dout <= b_macro_dout;
    end
  end

  // BIST COMPARE
  assign expected = {32{compare_data}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_read <= 2'b00;
      check_data <= 1'b0;
      compare_read <= 2'b00;
      compare_data <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      check_read <= {bist_b & ~bist_write, bist_a & ~bist_write};
      check_data <= bist_q[BIST_DATA];
      compare_read <= check_read;
      compare_data <= check_data;
      if (bist_q[BIST_CLEAR]) begin
        bist_fail <= 1'b0;
      end else if ((compare_read[0] && (a_dout != expected)) || (compare_read[1] && (b_dout != expected))) begin
        bist_fail <= 1'b1;
      end
    end
  end

endmodule
