module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // TIMING
  localparam real CORE_PERIOD_NS = 9.434;
  localparam real RING_PERIOD_NS = 80.0;
  localparam real RESET_MIN_NS = 4 * RING_PERIOD_NS;
  localparam int  FIRST_SERVED_EDGE = 34;
  localparam int  PIXELS_SENT = 300;
  localparam int  BIST_MAX_CYCLES = 20000;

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

  // SETTINGS
  // Both resets last a little over the specification's minimum and end apart, clear of any clock edge. A
  // length of 0 leaves that reset high from the start, so the domain behind it is never reset.
  int  bist_setting = 0;
  real core_reset_ns = 330.0;
  real ring_reset_ns = 410.0;
  int  run_cycles = 3000;

  // CLOCKS
  initial begin
    clk = 1'b0;
    #1.3ns;
    forever begin
      clk = 1'b1;
      #(CORE_PERIOD_NS * 0.5 * 1ns);
      clk = 1'b0;
      #(CORE_PERIOD_NS * 0.5 * 1ns);
    end
  end

  initial begin
    ring_clk = 1'b0;
    #7.77ns;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS * 0.5 * 1ns);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS * 0.5 * 1ns);
    end
  end

  // RESETS
  // Both resets are low from time 0, with every input already at a known value, and each is released on its
  // own. The check window opens once a reset of the specification's minimum length would have ended.
  initial begin
    void'($value$plusargs("bist_mode=%d", bist_setting));
    void'($value$plusargs("core_reset_ns=%f", core_reset_ns));
    void'($value$plusargs("ring_reset_ns=%f", ring_reset_ns));
    void'($value$plusargs("cycles=%d", run_cycles));
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    bist_mode = (bist_setting != 0);
    pix_out_ready = 1'b1;
    rst_n = (core_reset_ns > 0.0) ? 1'b0 : 1'b1;
    ring_rst_n = (ring_reset_ns > 0.0) ? 1'b0 : 1'b1;
    fork
      if (core_reset_ns > 0.0) begin
        #(core_reset_ns * 1ns);
        rst_n = 1'b1;
      end
      if (ring_reset_ns > 0.0) begin
        #(ring_reset_ns * 1ns);
        ring_rst_n = 1'b1;
      end
    join
  end

  // CONTROL OUTPUTS
  localparam int OUTPUTS = 7;
  string names [OUTPUTS] = '{"pix_in_ready", "pix_out_valid", "pix_out_sof", "ring_out_valid", "ring_out_sof",
                             "bist_done", "bist_fail"};
  int    unknown_samples [OUTPUTS];
  real   first_unknown_ns [OUTPUTS];
  int    samples = 0;
  bit    checking = 1'b0;

  function automatic logic [OUTPUTS-1:0] control_outputs();
    return {bist_fail, bist_done, ring_out_sof, ring_out_valid, pix_out_sof, pix_out_valid, pix_in_ready};
  endfunction

  task automatic sample();
    logic [OUTPUTS-1:0] values = control_outputs();
    samples++;
    for (int i = 0; i < OUTPUTS; i++) begin
      if ($isunknown(values[i])) begin
        if (unknown_samples[i] == 0) begin
          first_unknown_ns[i] = $realtime;
        end
        unknown_samples[i]++;
      end
    end
  endtask

  initial begin
    #(RESET_MIN_NS * 1ns);
    checking = 1'b1;
  end

  always @(negedge clk) begin
    if (checking) begin
      sample();
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      sample();
    end
  end

  // PIXEL TRAFFIC
  // One start of frame and a few hundred pixels, changed between clock edges. In BIST mode the port takes
  // none, so the sender gives up after a bounded number of cycles.
  task automatic send_pixels();
    int sent = 0;
    int waited = 0;
    bit taken;
    @(negedge clk);
    pix_in_valid = 1'b1;
    pix_in_sof = 1'b1;
    pix_in_data = 16'h0100;
    while (sent < PIXELS_SENT && waited < 4 * PIXELS_SENT) begin
      taken = (pix_in_ready === 1'b1);
      @(negedge clk);
      waited++;
      if (taken) begin
        sent++;
        pix_in_sof = 1'b0;
        pix_in_data = 16'h0100 + 16'(sent);
      end
    end
    pix_in_valid = 1'b0;
    pix_in_sof = 1'b0;
    $display("pixels taken: %0d of %0d", sent, PIXELS_SENT);
  endtask

  // RING TRAFFIC
  task automatic ring_beat(input logic [7:0] data, input logic sof);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_sof = sof;
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_sof = 1'b0;
  endtask

  task automatic ring_read(input logic [7:0] address);
    ring_beat(8'h52, 1'b1);
    ring_beat(address, 1'b0);
    ring_beat(8'h00, 1'b0);
    ring_beat(8'h00, 1'b0);
  endtask

  // SEQUENCE
  initial begin
    pix_in_data = 16'h0000;
    pix_in_valid = 1'b0;
    pix_in_sof = 1'b0;
    ring_in_data = 8'h00;
    ring_in_valid = 1'b0;
    ring_in_sof = 1'b0;

    wait (rst_n === 1'b1 && ring_rst_n === 1'b1);
    repeat (FIRST_SERVED_EDGE + 2) @(posedge ring_clk);

    fork
      send_pixels();
      ring_read(8'h01);
    join
    ring_read(8'h07);

    if (bist_setting != 0) begin
      for (int cycle = 0; cycle < BIST_MAX_CYCLES && bist_done !== 1'b1; cycle++) begin
        @(posedge clk);
      end
      $display("bist_done %b, bist_fail %b at %0.1f ns", bist_done, bist_fail, $realtime);
      repeat (100) @(posedge clk);
    end else begin
      repeat (run_cycles) @(posedge clk);
    end
    finish_run();
  end

  // RESULT
  task automatic finish_run();
    int unknown_total = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_total += unknown_samples[i];
      if (unknown_samples[i] > 0) begin
        $display("FAILED %s unknown in %0d samples, first at %0.1f ns", names[i], unknown_samples[i],
                 first_unknown_ns[i]);
      end
    end
    $display("reset-x: bist_mode %0d, %0d samples from %0.0f ns to %0.0f ns, %0d unknown", bist_setting, samples,
             RESET_MIN_NS, $realtime, unknown_total);
    if (samples == 0 || unknown_total > 0) begin
      $error("reset-x: control outputs unknown");
      $display("RESET-X FAIL");
    end else begin
      $display("RESET-X PASS");
    end
    $finish;
  endtask

endmodule
