`timescale 1ns/1ps
`default_nettype none
// Load probes of the accumulation unit's register groups and their per-cycle log, compiled beside the bench.

// Line of a cycle:  C <time of the core clock's rising edge in ns> <one character per probe slot>
//   '.'  the unit's clock did not run at the edge
//   '0'  it ran and the group holds, '1' it ran and the group must load
//   'x'  an unknown condition or unit enable, '+' two or more edges in the cycle
// Line of a slot, at the end:  P <slot> <group> <bits> <instance path of the probe>
package mb_load_log;

  byte   state [$];
  string groups [$];
  int    widths [$];
  string paths [$];

  function automatic int attach(input string group, input int bits, input string path);
    state.push_back(".");
    groups.push_back(group);
    widths.push_back(bits);
    paths.push_back(path);
    return state.size() - 1;
  endfunction

  function automatic void sample(input int slot, input logic load);
    if (state[slot] != ".") begin
      state[slot] = "+";
    end else if ($isunknown(load)) begin
      state[slot] = "x";
    end else begin
      state[slot] = load ? "1" : "0";
    end
  endfunction

  function automatic string line();
    string text = "";
    foreach (state[slot]) begin
      text = {text, string'(state[slot])};
      state[slot] = ".";
    end
    return text;
  endfunction

  function automatic void clear();
    foreach (state[slot]) state[slot] = ".";
  endfunction

endpackage

module mb_load_probe #(
  parameter string GROUP = "",
  parameter int    BITS = 0
) (
  input wire clock,   // the free clock, or the unit's gated clock where the unit has no other
  input wire run,     // the unit's clock runs at this edge
  input wire load     // the group must load at this edge
);

  int slot = -1;

  initial begin
    slot = mb_load_log::attach(GROUP, BITS, $sformatf("%m"));
  end

  always @(posedge clock) begin
    if (run === 1'b1) begin
      mb_load_log::sample(slot, load);
    end else if (run !== 1'b0) begin
      mb_load_log::sample(slot, 1'bx);
    end
  end

endmodule

// UNIT CLOCKS
// The sequencer is the same in both versions and runs on the free clock. Its registered enables open the
// banks' and the scatter's clocks, so these slots hold '1' at exactly the edges at which each unit runs.
bind mb_seq mb_load_probe #(.GROUP("bank_clock"), .BITS(0)) u_load_bank_clock (
  .clock (clk), .run (1'b1), .load (cg_bank_enable));
bind mb_seq mb_load_probe #(.GROUP("scatter_clock"), .BITS(0)) u_load_scatter_clock (
  .clock (clk), .run (1'b1), .load (cg_scatter_enable));

// REGISTER GROUPS
// The pending sum must load at the edges after which select_pending is 1. Its slot reads select_pending at
// the unit's next edge, so each of its loads is logged one unit edge late.
`ifdef LOAD_SHARES_UNIT_CLOCKS
// Release 2.0 has no free clock inside these units: every register is on the unit's gated clock, which
// rises exactly at the free clock's edges at which the unit runs.
bind mb_bank mb_load_probe #(.GROUP("first"),
                             .BITS($bits({first_valid, first_address, first_weight, first_value}))) u_load_first (
  .clock (clk), .run (1'b1), .load (pixel_valid && !pixel_slot));
bind mb_bank mb_load_probe #(.GROUP("second"),
                             .BITS($bits({second_valid, second_address, second_weight, second_value, second_last,
                                          second_shared}))) u_load_second (
  .clock (clk), .run (1'b1), .load (pixel_valid && pixel_slot));
bind mb_bank mb_load_probe #(.GROUP("pending"), .BITS($bits(pending))) u_load_pending (
  .clock (clk), .run (1'b1), .load (select_pending));
bind mb_sram_1p1024x64 mb_load_probe #(.GROUP("read"), .BITS($bits(dout))) u_load_read (
  .clock (clk), .run (1'b1), .load (read_issued));
bind mb_sram_1p1024x64 mb_load_probe #(.GROUP("bist"),
                                       .BITS($bits({bist_q, check_read, check_data, compare_read, compare_data,
                                                    bist_fail}))) u_load_bist (
  .clock (clk), .run (1'b1),
  .load (bist_mode || (bist_q != '0) || check_read || check_data || compare_read || compare_data));
bind mb_scatter mb_load_probe #(.GROUP("lane_weight"), .BITS($bits(lane_weight))) u_load_lane_weight (
  .clock (clk), .run (1'b1), .load (valid1));
bind mb_scatter mb_load_probe #(.GROUP("lane_tap"), .BITS($bits({lane_weight, lane_value}))) u_load_lane_tap (
  .clock (clk), .run (1'b1), .load (valid2));
bind mb_xbar mb_load_probe #(.GROUP("xbar_tap"), .BITS($bits({tap_weight, tap_value}))) u_load_xbar_tap (
  .clock (clk), .run (1'b1), .load (pixel_valid));
`else
bind mb_bank mb_load_probe #(.GROUP("first"),
                             .BITS($bits({first_valid, first_address, first_weight, first_value}))) u_load_first (
  .clock (clk), .run (enable), .load (pixel_valid && !pixel_slot));
bind mb_bank mb_load_probe #(.GROUP("second"),
                             .BITS($bits({second_valid, second_address, second_weight, second_value, second_last,
                                          second_shared}))) u_load_second (
  .clock (clk), .run (enable), .load (pixel_valid && pixel_slot));
bind mb_bank mb_load_probe #(.GROUP("pending"), .BITS($bits(pending))) u_load_pending (
  .clock (clk), .run (enable), .load (select_pending));
bind mb_sram_1p1024x64 mb_load_probe #(.GROUP("read"), .BITS($bits(dout))) u_load_read (
  .clock (clk_free), .run (enable), .load (read_issued));
bind mb_sram_1p1024x64 mb_load_probe #(.GROUP("bist"),
                                       .BITS($bits({bist_q, check_read, check_data, compare_read, compare_data,
                                                    bist_fail}))) u_load_bist (
  .clock (clk_free), .run (enable),
  .load (bist_mode || (bist_q != '0) || check_read || check_data || compare_read || compare_data));
bind mb_scatter mb_load_probe #(.GROUP("lane_weight"), .BITS($bits(lane_weight))) u_load_lane_weight (
  .clock (clk_free), .run (enable), .load (valid1));
bind mb_scatter mb_load_probe #(.GROUP("lane_tap"), .BITS($bits({lane_weight, lane_value}))) u_load_lane_tap (
  .clock (clk_free), .run (enable), .load (valid2));
bind mb_xbar mb_load_probe #(.GROUP("xbar_tap"), .BITS($bits({tap_weight, tap_value}))) u_load_xbar_tap (
  .clock (clk_free), .run (enable), .load (pixel_valid));
`endif

// The core clock of the bench frames the cycles, and the line of a cycle is written at its falling edge.
module mb_load_shares;

  int     file;
  string  path = "load_shares.log";
  real    edge_ns = -1.0;
  longint cycles = 0;

  initial begin
    void'($value$plusargs("load_log=%s", path));
    file = $fopen(path, "w");
    if (file == 0) begin
      $display("LOAD-SHARES cannot write %s", path);
    end
    mb_load_log::clear();
  end

  always @(posedge microburst_tb.clk) begin
    edge_ns = $realtime;
  end

  always @(negedge microburst_tb.clk) begin
    if (edge_ns >= 0.0) begin
      $fwrite(file, "C %0.3f %s\n", edge_ns, mb_load_log::line());
      cycles++;
    end else begin
      mb_load_log::clear();
    end
  end

  final begin
    foreach (mb_load_log::state[slot]) begin
      $fwrite(file, "P %0d %s %0d %s\n", slot, mb_load_log::groups[slot], mb_load_log::widths[slot],
              mb_load_log::paths[slot]);
    end
    $fwrite(file, "E %0d %0d\n", cycles, mb_load_log::state.size());
    $fclose(file);
  end

endmodule

`default_nettype wire
