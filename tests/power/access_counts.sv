`timescale 1ns/1ps
// Memory access probes and their per-cycle log, compiled beside the bench.

// Line of a cycle:  C <time of the core clock's rising edge in ns> <one character per port slot>
//   '.'  no rising edge of the port's clock in the cycle (clock gated)
//   '0' to '7'  one edge, MEN * 4 + WEN * 2 + REN sampled at it
//   'x'  one edge with an unknown enable, 'b' one edge with the port's BIST_EN high, '+' two or more edges
// Slot of a port: 2 * memory + port, with memories numbered as the bits of BIST_FLAGS (banks 0 to 8, frame
// buffer 9, projection memory 10, transform memory 11) and port B as 1.
package mb_access_log;

  localparam int SLOTS = 2 * mb_memory_log::MEMORIES;

  byte   state [SLOTS];
  int    probes [SLOTS];
  string paths [SLOTS];
  int    unnamed = 0;

  function automatic void attach(input int memory, input bit port_b, input string path);
    if (memory < 0) begin
      unnamed++;
      $display("ACCESS-COUNTS unnamed memory %s", path);
      return;
    end
    probes[2 * memory + port_b]++;
    paths[2 * memory + port_b] = path;
  endfunction

  function automatic void sample(input int memory, input bit port_b, input logic men, input logic wen,
                                 input logic ren, input logic bist_en);
    int slot;
    if (memory < 0) return;
    slot = 2 * memory + port_b;
    if (state[slot] != ".") begin
      state[slot] = "+";
    end else if (bist_en !== 1'b0) begin
      state[slot] = "b";
    end else if ($isunknown({men, wen, ren})) begin
      state[slot] = "x";
    end else begin
      state[slot] = byte'("0") + byte'({men, wen, ren});
    end
  endfunction

  function automatic string line();
    string text = "";
    for (int slot = 0; slot < SLOTS; slot++) begin
      text = {text, string'(state[slot])};
      state[slot] = ".";
    end
    return text;
  endfunction

  function automatic void clear();
    for (int slot = 0; slot < SLOTS; slot++) state[slot] = ".";
  endfunction

endpackage

module mb_access_probe #(
  parameter bit PORT_B = 1'b0
) (
  input logic clock,
  input logic men,
  input logic wen,
  input logic ren,
  input logic bist_en
);

  int memory;

  initial begin
    memory = mb_memory_log::memory_number($sformatf("%m"));
    mb_access_log::attach(memory, PORT_B, $sformatf("%m"));
  end

  always @(posedge clock) begin
    mb_access_log::sample(memory, PORT_B, men, wen, ren, bist_en);
  end

endmodule

bind RM_IHPSG13_1P_1024x64_c2_bm_bist mb_access_probe #(.PORT_B(1'b0)) u_access_a (
  .clock (A_CLK), .men (A_MEN), .wen (A_WEN), .ren (A_REN), .bist_en (A_BIST_EN));
bind RM_IHPSG13_2P_256x32_c2_bm_bist mb_access_probe #(.PORT_B(1'b0)) u_access_a (
  .clock (A_CLK), .men (A_MEN), .wen (A_WEN), .ren (A_REN), .bist_en (A_BIST_EN));
bind RM_IHPSG13_2P_256x32_c2_bm_bist mb_access_probe #(.PORT_B(1'b1)) u_access_b (
  .clock (B_CLK), .men (B_MEN), .wen (B_WEN), .ren (B_REN), .bist_en (B_BIST_EN));

// The core clock of the bench frames the cycles: every macro clock is the core clock or a gated copy of it,
// so its edges fall at the core clock's rising edge, and the line of a cycle is written at the falling edge.
module mb_access_counts;

  int    file;
  string path = "access_counts.log";
  real   edge_ns = -1.0;
  longint cycles = 0;

  initial begin
    void'($value$plusargs("access_log=%s", path));
    file = $fopen(path, "w");
    if (file == 0) begin
      $display("ACCESS-COUNTS cannot write %s", path);
    end
    mb_access_log::clear();
  end

  always @(posedge microburst_tb.clk) begin
    edge_ns = $realtime;
  end

  always @(negedge microburst_tb.clk) begin
    if (edge_ns >= 0.0) begin
      $fwrite(file, "C %0.3f %s\n", edge_ns, mb_access_log::line());
      cycles++;
    end else begin
      mb_access_log::clear();
    end
  end

  final begin
    for (int slot = 0; slot < mb_access_log::SLOTS; slot++) begin
      if (mb_access_log::probes[slot] > 0) begin
        $fwrite(file, "P %0d %0d %s\n", slot, mb_access_log::probes[slot], mb_access_log::paths[slot]);
      end
    end
    for (int memory = 0; memory < mb_memory_log::MEMORIES; memory++) begin
      for (int port = 0; port < 2; port++) begin
        $fwrite(file, "T %0d %0d %0d\n", 2 * memory + port, mb_memory_log::reads[memory][port],
                mb_memory_log::writes[memory][port]);
      end
    end
    $fwrite(file, "E %0d %0d\n", cycles, mb_access_log::unnamed);
    $fclose(file);
  end

endmodule
