`timescale 1ns/1ps
`default_nettype none
// Value dump of the block over the bench's peak window, compiled beside the bench.

// The bench prints the window only after the burst, so the run that dumps takes its bounds from an earlier
// run of the same seed and prints them again (DUMP lines), for the caller to compare with the bench's own.
module mb_window_dump;

  string file_name = "window.vcd";
  real   start_ns;
  real   end_ns;
  bit    bounded;

  initial begin
    void'($value$plusargs("dump_file=%s", file_name));
    bounded = $value$plusargs("dump_start_ns=%f", start_ns) && $value$plusargs("dump_end_ns=%f", end_ns);
    if (!bounded || end_ns <= start_ns || start_ns <= 0.0) begin
      $error("WINDOW-DUMP needs +dump_start_ns and +dump_end_ns, the end after the start");
    end else begin
      $dumpfile(file_name);
      #(start_ns * 1ns);
      $dumpvars(0, microburst_tb.dut);
      $display("DUMP start_ns %0.1f", $realtime / 1ns);
      #((end_ns - start_ns) * 1ns);
      $dumpoff;
      $display("DUMP end_ns %0.1f", $realtime / 1ns);
    end
  end

endmodule
