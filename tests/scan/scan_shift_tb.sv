module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Shift clock of 25 MHz
  localparam real PERIOD_NS = 40.0;

  // PORTS
  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic [15:0] pix_in_data;
  logic        pix_in_valid;
  logic        pix_in_sof;
  logic        pix_in_ready;
  logic [15:0] pix_out_data;
  logic        pix_out_valid;
  logic        pix_out_sof;
  logic        pix_out_ready;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic        ring_in_sof;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        ring_out_sof;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        bist_mode;
  logic        bist_done;
  logic        bist_fail;

  microburst dut (.*);

  // SHIFT
  // Each stimulus line names the clock that pulses in that cycle (c for clk, r for ring_clk) and the value
  // on scan_in. The other clock stays low, so a flop on the wrong clock holds and breaks its chain. The
  // scan outputs are recorded just before each rising edge, so a chain of N flops returns the value
  // shifted in N cycles earlier.
  string stimulus_path;
  string response_path;
  int    stimulus;
  int    response;
  byte   clock_name;
  logic [7:0] value;
  int    cycles = 0;

  initial begin
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    bist_mode = 1'b0;
    clk = 1'b0;
    ring_clk = 1'b0;
    scan_in = 8'h00;
    pix_in_data = 16'h0000;
    pix_in_valid = 1'b0;
    pix_in_sof = 1'b0;
    pix_out_ready = 1'b0;
    ring_in_data = 8'h00;
    ring_in_valid = 1'b0;
    ring_in_sof = 1'b0;

    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("response=%s", response_path)) begin
      $fatal(1, "scan shift: +stimulus and +response are required");
    end
    stimulus = $fopen(stimulus_path, "r");
    response = $fopen(response_path, "w");
    if (stimulus == 0 || response == 0) begin
      $fatal(1, "scan shift: cannot open %s or %s", stimulus_path, response_path);
    end

    #(PERIOD_NS * 1ns);
    while ($fscanf(stimulus, " %c %h", clock_name, value) == 2) begin
      scan_in = value;
      #(PERIOD_NS * 0.25 * 1ns);
      $fdisplay(response, "%b", scan_out);
      if (clock_name == "c") begin
        clk = 1'b1;
      end else if (clock_name == "r") begin
        ring_clk = 1'b1;
      end else begin
        $fatal(1, "scan shift: unknown clock %c in line %0d", clock_name, cycles + 1);
      end
      #(PERIOD_NS * 0.5 * 1ns);
      clk = 1'b0;
      ring_clk = 1'b0;
      #(PERIOD_NS * 0.25 * 1ns);
      cycles++;
    end
    $fdisplay(response, "end %0d", cycles);
    $fclose(response);
    $display("scan shift: %0d cycles", cycles);
    $finish;
  end

endmodule
