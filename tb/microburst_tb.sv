module microburst_tb;

  // SIZES
  localparam int FRAME_PIXELS = 19200;
  localparam int MAX_FRAMES = 16;
  localparam int GRID_POINTS = 9216;
  localparam int ROI_PIXELS = 2304;
  localparam int ERRORS_SHOWN = 40;

  // RING
  localparam logic [3:0] NODE = 4'h5;
  localparam logic [7:0] WRITE_FRAME = {NODE, 4'h1};
  localparam logic [7:0] READ_FRAME = {NODE, 4'h2};
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] SHIFT_X = 8'h02;
  localparam logic [7:0] SHIFT_Y = 8'h03;
  localparam logic [7:0] PEAK_X = 8'h04;
  localparam logic [7:0] PEAK_Y = 8'h05;
  localparam logic [7:0] SCATTER_CYCLES = 8'h06;
  localparam logic [7:0] BIST_FLAGS = 8'h07;
  localparam logic [7:0] APPLIED = 8'h08;
  localparam logic [7:0] FRAME_COUNT = 8'h09;
  localparam int FIRST_SERVED_EDGE = 34;
  localparam int HISTORY = 256;
  localparam logic [15:0] ARM = 16'h8000;
  localparam logic [15:0] CTRL_RESET = 16'h0004;
  localparam logic [15:0] CTRL_BITS = 16'h801F;

  // STATUS BITS
  localparam int BUSY = 0;
  localparam int READY = 1;

  // TIMING
  // The status path is said to follow the core within about 16 ring cycles; 24 is allowed before a check.
  localparam real RING_PERIOD_NS = 80.0;
  localparam real RESET_MIN_NS = 320.0;
  localparam int STATUS_LAG_RING_CYCLES = 24;
  localparam int BIST_MIN_CYCLES = 12800;
  localparam int BIST_MAX_CYCLES = 20000;
  localparam int TAKEN_EDGE_AFTER_RESET = 4;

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

  // RUN SETTINGS
  string test_name = "workload";
  string case_list = "";
  int    seed = 1;
  real   clk_period_ns = 9.434;

  // RESULTS
  int     errors = 0;
  int     errors_shown = 0;
  int     checks = 0;
  bit     checks_enabled = 1'b0;
  string  phase = "start";
  longint core_cycle = 0;
  int     ring_edges_after_release = 0;
  int     ring_samples = 0;

  task automatic fail(input string what);
    errors++;
    errors_shown++;
    if (errors_shown <= ERRORS_SHOWN) begin
      $display("ERROR at %0.1f ns: %s", $realtime / 1ns, what);
    end else if (errors_shown == ERRORS_SHOWN + 1) begin
      $display("ERROR at %0.1f ns: further errors are counted but not shown", $realtime / 1ns);
    end
  endtask

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      fail(what);
    end
  endtask

  task automatic finish_run();
    if (checks == 0) begin
      fail("no check was made");
    end
    $display("%s: %0d checks, %0d errors, %0d core cycles, last phase: %s", test_name, checks, errors, core_cycle,
             phase);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic string hex16(input logic [15:0] value);
    return $sformatf("0x%04h", value);
  endfunction

  // CLOCKS
  // The ring clock starts at a phase of its own, and 80 ns is no multiple of the core period, so the phase
  // between the clocks drifts through every value during a run.
  event  core_sample;
  event  ring_sample;

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period_ns)) begin
      if (clk_period_ns <= 0.0) begin
        clk_period_ns = 9.434;
      end
    end
    clk = 1'b0;
    #(1.3ns);
    forever begin
      clk = 1'b1;
      core_cycle++;
      #(clk_period_ns * 0.5 * 1ns);
      clk = 1'b0;
      #(clk_period_ns * 0.25 * 1ns);
      ->core_sample;
      #(clk_period_ns * 0.25 * 1ns);
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(7.77ns);
    forever begin
      ring_clk = 1'b1;
      if (ring_rst_n === 1'b1) begin
        ring_edges_after_release++;
      end else begin
        ring_edges_after_release = 0;
      end
      #(RING_PERIOD_NS * 0.5 * 1ns);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS * 0.25 * 1ns);
      ->ring_sample;
      #(RING_PERIOD_NS * 0.25 * 1ns);
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic wait_ns(input real delay_ns);
    if (delay_ns > 0.0) begin
      #(delay_ns * 1ns);
    end
  endtask

  // A ring reset must not be released on a rising ring edge, or the count of edges after the release would be
  // ambiguous. This moves a time that lies within 0.5 ns of one by a nanosecond.
  function automatic real clear_of_ring_edge(input real time_ns);
    real since_start = time_ns - 7.77;
    real into_cycle = since_start - RING_PERIOD_NS * $floor(since_start / RING_PERIOD_NS);
    if (into_cycle < 0.5 || into_cycle > RING_PERIOD_NS - 0.5) begin
      return time_ns + 1.0;
    end
    return time_ns;
  endfunction

  // CASE DATA
  // Entries hold 17 bits so that a word the file did not fill keeps bit 16 set and is found.
  localparam logic [16:0] UNFILLED = 17'h10000;

  logic [16:0] header_memory [0:1];
  logic [16:0] frame_memory [0:MAX_FRAMES*FRAME_PIXELS];
  logic [16:0] expected_memory [0:GRID_POINTS];
  logic [16:0] shift_memory [0:4*MAX_FRAMES];
  string case_name = "";
  int    case_frames = 0;

  function automatic bit file_exists(input string path);
    int handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name, output bit loaded);
    string folder = {"tests/cases/", name, "/"};
    loaded = 1'b0;
    case_name = name;
    case_frames = 0;
    foreach (header_memory[i]) header_memory[i] = UNFILLED;
    foreach (frame_memory[i]) frame_memory[i] = UNFILLED;
    foreach (expected_memory[i]) expected_memory[i] = UNFILLED;
    foreach (shift_memory[i]) shift_memory[i] = UNFILLED;
    if (!file_exists({folder, "case.hex"}) || !file_exists({folder, "frames.hex"})
        || !file_exists({folder, "expected.hex"}) || !file_exists({folder, "shifts.hex"})) begin
      fail($sformatf("case %s: a file of %s is missing", name, folder));
      return;
    end
    $readmemh({folder, "case.hex"}, header_memory);
    if (header_memory[0][16] || !header_memory[1][16] || header_memory[0] < 4 || header_memory[0] > MAX_FRAMES) begin
      fail($sformatf("case %s: case.hex does not hold one frame count from 4 to 16", name));
      return;
    end
    case_frames = header_memory[0][15:0];
    $readmemh({folder, "frames.hex"}, frame_memory);
    $readmemh({folder, "expected.hex"}, expected_memory);
    $readmemh({folder, "shifts.hex"}, shift_memory);
    if (frame_memory[case_frames * FRAME_PIXELS - 1][16] || !frame_memory[case_frames * FRAME_PIXELS][16]) begin
      fail($sformatf("case %s: frames.hex does not hold %0d frames", name, case_frames));
      return;
    end
    if (expected_memory[GRID_POINTS - 1][16] || !expected_memory[GRID_POINTS][16]) begin
      fail($sformatf("case %s: expected.hex does not hold %0d points", name, GRID_POINTS));
      return;
    end
    if (shift_memory[4 * case_frames - 1][16] || !shift_memory[4 * case_frames][16]) begin
      fail($sformatf("case %s: shifts.hex does not hold 4 values for each of %0d frames", name, case_frames));
      return;
    end
    loaded = 1'b1;
    $display("case %s: %0d frames", name, case_frames);
  endtask

  // RESETS AND STATIC INPUTS
  bit core_reset_seen = 1'b0;
  bit ring_reset_seen = 1'b0;

  always @(negedge rst_n) core_reset_seen = 1'b1;
  always @(negedge ring_rst_n) ring_reset_seen = 1'b1;

  task automatic assert_core_reset();
    rst_n = 1'b0;
    #(1ns);
    if (checks_enabled) begin
      check(!pix_in_ready && !pix_out_valid, "pix_in_ready or pix_out_valid high 1 ns after rst_n fell");
    end
  endtask

  task automatic assert_ring_reset();
    ring_rst_n = 1'b0;
    #(1ns);
    if (checks_enabled) begin
      check(!ring_out_valid, "ring_out_valid high 1 ns after ring_rst_n fell");
    end
  endtask

  // Both resets low together from time zero, then released together at a ring sample point.
  task automatic start_up(input bit with_bist);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    bist_mode = with_bist;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    pix_in_valid = 1'b0;
    pix_in_sof = 1'b0;
    pix_in_data = 16'h0000;
    pix_out_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_sof = 1'b0;
    ring_in_data = 8'h00;
    wait_ns(RESET_MIN_NS + 40.0);
    checks_enabled = 1'b1;
    @(ring_sample);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // CORE PORT MONITOR
  int     pixels_taken = 0;
  int     starts_taken = 0;
  realtime start_times [$];

  initial begin
    forever begin
      @(core_sample);
      if (checks_enabled) begin
        if (rst_n !== 1'b1) begin
          if (pix_in_ready !== 1'b0) fail("pix_in_ready high during the core reset");
          if (pix_out_valid !== 1'b0) fail("pix_out_valid high during the core reset");
        end
        if (bist_mode === 1'b1) begin
          if (pix_in_ready !== 1'b0) fail("pix_in_ready high in BIST mode");
          if (pix_out_valid !== 1'b0) fail("pix_out_valid high in BIST mode");
        end else if (rst_n === 1'b1) begin
          if (bist_fail !== 1'b0) fail("bist_fail high outside BIST mode");
          if (bist_done !== 1'b0) fail("bist_done high outside BIST mode");
        end
      end
      if (rst_n !== 1'b1) begin
        starts_taken = 0;
        start_times.delete();
      end else if (pix_in_valid && pix_in_ready) begin
        pixels_taken++;
        if (pix_in_sof) begin
          starts_taken++;
          start_times.push_back($realtime);
        end
      end
    end
  end

  function automatic int starts_until(input realtime moment);
    int count = start_times.size();
    while (count > 0 && start_times[count - 1] > moment) begin
      count--;
    end
    return count;
  endfunction

  // PIXEL SOURCE
  // Inputs change on the falling edge and ready is read a quarter period before the rising edge, so the
  // bench knows a transfer before the edge that makes it.
  int in_stall_percent = 0;
  bit stream_abort = 1'b0;
  bit stream_done = 1'b0;
  int stream_pixels = 0;
  int stream_stalls = 0;
  bit count_stalls = 1'b0;

  task automatic send_pixel(input logic [15:0] data, input logic sof);
    bit taken;
    if (in_stall_percent > 0 && $urandom_range(99) < in_stall_percent) begin
      pix_in_valid = 1'b0;
      core_cycles($urandom_range(6, 1));
    end
    pix_in_valid = 1'b1;
    pix_in_data = data;
    pix_in_sof = sof;
    forever begin
      @(core_sample);
      taken = pix_in_ready === 1'b1 && rst_n === 1'b1;
      if (!taken && count_stalls) begin
        stream_stalls++;
      end
      @(negedge clk);
      if (taken || stream_abort) begin
        break;
      end
    end
    stream_pixels++;
  endtask

  // Pixels before the first start of frame and after the 19,200th of a frame are taken and dropped, so
  // stray_pixels of random data may lead the first frame and follow each frame without changing the result.
  int stray_pixels = 0;

  task automatic stream_frames(input int first, input int count);
    @(negedge clk);
    for (int frame = first; frame < first + count; frame++) begin
      for (int pixel = -stray_pixels; pixel < FRAME_PIXELS + stray_pixels; pixel++) begin
        if (stream_abort) begin
          stream_done = 1'b1;
          return;
        end
        if (pixel < 0 && frame > first) begin
          continue;
        end
        if (pixel < 0 || pixel >= FRAME_PIXELS) begin
          send_pixel(16'($urandom), 1'b0);
        end else begin
          send_pixel(frame_memory[frame * FRAME_PIXELS + pixel][15:0], pixel == 0);
        end
      end
    end
    pix_in_valid = 1'b0;
    pix_in_sof = 1'b0;
    stream_done = 1'b1;
  endtask

  // OUTPUT SINK
  // out_stall_mode 0 keeps ready high. Mode 1 draws segments of 1 to 48 cycles, each always high, always low,
  // or high at random with one half or four fifths probability.
  int out_stall_mode = 0;
  bit image_armed = 1'b0;
  int image_index = 0;
  int image_mismatches = 0;
  int unexpected_points = 0;
  longint image_done_cycle = 0;

  // BURST STATE
  bit      watch_stop = 1'b0;
  int      watch_frame = 0;
  bit      frame_seen [MAX_FRAMES];
  realtime frame_seen_time [MAX_FRAMES];
  realtime frame_bound_time [MAX_FRAMES];
  int      split_frame = -1;

  initial begin
    int segment;
    int kind;
    segment = 0;
    kind = 0;
    forever begin
      @(negedge clk);
      if (out_stall_mode == 0) begin
        pix_out_ready = 1'b1;
      end else begin
        if (segment == 0) begin
          segment = $urandom_range(48, 1);
          kind = $urandom_range(3);
        end
        segment--;
        case (kind)
          0: pix_out_ready = 1'b1;
          1: pix_out_ready = 1'b0;
          2: pix_out_ready = $urandom_range(1);
          default: pix_out_ready = $urandom_range(4) != 0;
        endcase
      end
    end
  end

  initial begin
    bit          held;
    logic [15:0] held_data;
    logic        held_sof;
    held = 1'b0;
    forever begin
      @(core_sample);
      if (rst_n !== 1'b1 || !checks_enabled) begin
        held = 1'b0;
        continue;
      end
      if (held && core_reset_seen == 1'b0) begin
        if (pix_out_valid !== 1'b1 || pix_out_data !== held_data || pix_out_sof !== held_sof) begin
          fail($sformatf("output point %0d changed or withdrawn before it was taken", image_index));
        end
      end
      core_reset_seen = 1'b0;
      if (pix_out_valid === 1'b1 && pix_out_ready === 1'b1) begin
        if (!image_armed || image_index >= GRID_POINTS) begin
          unexpected_points++;
          if (unexpected_points <= 3) begin
            fail($sformatf("output point not expected (data %s, sof %0d)", hex16(pix_out_data), pix_out_sof));
          end
        end else begin
          checks++;
          if (pix_out_data !== expected_memory[image_index][15:0] || pix_out_sof !== (image_index == 0)) begin
            image_mismatches++;
            if (image_mismatches <= 10) begin
              fail($sformatf("%s point %0d (hx %0d, hy %0d): got %s sof %0d, expected %s sof %0d", case_name,
                             image_index, image_index % 96, image_index / 96, hex16(pix_out_data), pix_out_sof,
                             hex16(expected_memory[image_index][15:0]), image_index == 0));
            end else begin
              errors++;
            end
          end
          image_index++;
          if (image_index == GRID_POINTS) begin
            image_done_cycle = core_cycle + 1;
          end
        end
      end
      held = pix_out_valid === 1'b1 && pix_out_ready !== 1'b1;
      held_data = pix_out_data;
      held_sof = pix_out_sof;
    end
  end

  task automatic arm_image();
    image_index = 0;
    image_mismatches = 0;
    image_armed = 1'b1;
  endtask

  // Clears what the processes of a burst share before they are forked.
  task automatic prepare_burst();
    watch_stop = 1'b0;
    stream_abort = 1'b0;
    stream_done = 1'b0;
    stream_pixels = 0;
    foreach (frame_seen[i]) frame_seen[i] = 1'b0;
    arm_image();
  endtask

  // Waits for the last point, at most timeout_cycles after the last pixel went in, then for a quiet spell in
  // which no further point may appear.
  task automatic wait_image(input int timeout_cycles, input string what);
    longint limit;
    while (!stream_done) begin
      core_cycles(16);
    end
    limit = core_cycle + timeout_cycles;
    while (image_index < GRID_POINTS && core_cycle < limit) begin
      core_cycles(16);
    end
    check(image_index == GRID_POINTS, $sformatf("%s: %0d of %0d output points came out", what, image_index,
                                                 GRID_POINTS));
    core_cycles(256);
    image_armed = 1'b0;
    $display("%s: %0d points compared, %0d mismatches", what, image_index, image_mismatches);
  endtask

  // READOUT ACCESSES
  // The readout is taken to start at the last read of bank 0, address 0 before the first output point, because
  // the scatter has finished by then and the end of a frame never reaches that word. Accesses before it are not
  // judged, and a readout is judged only once its image is complete.
  localparam int BANK_COUNT = 9;
  localparam int GRID_SIDE = 96;

  bit    readout_found = 1'b0;
  bit    readout_judged = 1'b0;
  int    readout_point = 0;
  string readout_fault = "";
  int    clear_due_bank = -1;
  int    clear_due_address = 0;

  function automatic int point_bank(input int point);
    return 3 * ((point / GRID_SIDE) % 3) + (point % GRID_SIDE) % 3;
  endfunction

  function automatic int point_address(input int point);
    return 32 * ((point / GRID_SIDE) / 3) + (point % GRID_SIDE) / 3;
  endfunction

  task automatic readout_restart();
    readout_point = 0;
    readout_fault = "";
    clear_due_bank = -1;
  endtask

  task automatic readout_note(input string what);
    if (readout_fault == "") begin
      readout_fault = $sformatf("%s: %s (cycle %0d, %0d points read before)", case_name, what, core_cycle,
                                readout_point);
    end
  endtask

  task automatic readout_cycle(ref mb_memory_log::access_t accesses [$]);
    int reads = 0;
    bit cleared = 1'b0;
    foreach (accesses[i]) begin
      if (accesses[i].memory == 0 && !accesses[i].write && accesses[i].address == 0 && image_index == 0) begin
        readout_found = 1'b1;
        readout_restart();
      end
    end
    if (!readout_found) return;
    foreach (accesses[i]) begin
      if (accesses[i].memory >= BANK_COUNT) continue;
      if (accesses[i].write) begin
        if (accesses[i].memory != clear_due_bank || accesses[i].address != clear_due_address || cleared) begin
          readout_note($sformatf("bank %0d written at address %0d, where only clearing bank %0d, address %0d is due",
                                 accesses[i].memory, accesses[i].address, clear_due_bank, clear_due_address));
        end else if (!accesses[i].zero) begin
          readout_note($sformatf("bank %0d, address %0d written with a nonzero word after its read",
                                 accesses[i].memory, accesses[i].address));
        end
        cleared = 1'b1;
      end
    end
    if (clear_due_bank >= 0 && !cleared) begin
      readout_note($sformatf("bank %0d, address %0d not cleared in the cycle after its read", clear_due_bank,
                             clear_due_address));
    end
    clear_due_bank = -1;
    foreach (accesses[i]) begin
      if (accesses[i].memory >= BANK_COUNT || accesses[i].write) continue;
      reads++;
      if (reads > 1) begin
        readout_note($sformatf("bank %0d read at address %0d in the cycle of another bank read", accesses[i].memory,
                               accesses[i].address));
      end else if (readout_point >= GRID_POINTS) begin
        readout_note($sformatf("bank %0d read at address %0d after the last point", accesses[i].memory,
                               accesses[i].address));
      end else if (accesses[i].memory != point_bank(readout_point)
                   || accesses[i].address != point_address(readout_point)) begin
        readout_note($sformatf("bank %0d read at address %0d, expected bank %0d, address %0d for point %0d",
                               accesses[i].memory, accesses[i].address, point_bank(readout_point),
                               point_address(readout_point), readout_point));
      end
      clear_due_bank = accesses[i].memory;
      clear_due_address = accesses[i].address;
      readout_point++;
    end
  endtask

  initial begin
    mb_memory_log::access_t accesses [$];
    mb_memory_log::recording = 1'b1;
    forever begin
      @(core_sample);
      accesses = mb_memory_log::accesses;
      mb_memory_log::accesses.delete();
      if (!image_armed) begin
        readout_found = 1'b0;
        readout_judged = 1'b0;
        continue;
      end
      readout_cycle(accesses);
      if (image_index == GRID_POINTS && !readout_judged) begin
        readout_judged = 1'b1;
        check(readout_found, $sformatf("%s: no read of bank 0 at address 0 started the readout", case_name));
        if (readout_found) begin
          check(readout_fault == "", {"readout access ", readout_fault});
          check(readout_point == GRID_POINTS, $sformatf("%s: the readout read %0d points, not %0d", case_name,
                                                        readout_point, GRID_POINTS));
          $display("%s: readout accesses checked, %0d points read and cleared", case_name, readout_point);
        end
      end
    end
  end

  // RING NODE CHECKER
  // A reference of the node from the interface document. Each beat offered is expected on ring_out
  // RING_LATENCY ring cycles later, in order: frames of node 5 are served once 34 rising edges have passed since
  // the ring reset, beats of other frames pass unchanged, and nothing leaves while the ring reset is low. Content
  // and latency are reported apart, so that a node with another latency still shows what it forwarded. Beats
  // offered on the first two edges after the release meet the reset synchronizer and are not judged.
  localparam int RING_LATENCY = 1;
  localparam int RING_LOST_AFTER = 4;

  typedef struct {
    int         sample;
    bit         sof;
    bit         data_known;
    logic [7:0] data;
    string      what;
  } ring_beat_t;

  ring_beat_t ring_pending [$];
  logic [7:0] ring_reply [0:HISTORY-1];
  bit         ring_replied [0:HISTORY-1];
  int         ring_quiet_until = 0;
  bit         model_open = 1'b0;
  bit         model_served = 1'b0;
  bit         model_read = 1'b0;
  int         model_beat = 0;
  logic [7:0] model_address = 8'h00;
  int         ring_content_errors = 0;
  int         ring_latency_errors = 0;
  int         ring_latency_seen = 0;
  int         frames_cut = 0;

  function automatic string frame_kind(input bit read, input bit served);
    if (read) return "served read";
    if (served) return "served write";
    return "passed";
  endfunction

  task automatic ring_content_fail(input string what);
    ring_content_errors++;
    if (ring_content_errors <= 12) begin
      fail(what);
    end else begin
      errors++;
    end
  endtask

  // Matches the beat that left the node now against the oldest beat still owed.
  task automatic ring_match_output();
    ring_beat_t beat;
    if (ring_pending.size() == 0) begin
      if (ring_samples > ring_quiet_until) begin
        ring_content_fail($sformatf("ring_out_valid high with no beat owed (sof %0d, data 0x%02h)", ring_out_sof,
                                    ring_out_data));
      end
      return;
    end
    beat = ring_pending.pop_front();
    ring_reply[beat.sample % HISTORY] = ring_out_data;
    ring_replied[beat.sample % HISTORY] = 1'b1;
    checks++;
    if (ring_out_sof !== beat.sof) begin
      ring_content_fail($sformatf("ring_out_sof %0d, expected %0d for %s", ring_out_sof, beat.sof, beat.what));
    end else if (beat.data_known && ring_out_data !== beat.data) begin
      ring_content_fail($sformatf("ring_out_data 0x%02h, expected 0x%02h for %s", ring_out_data, beat.data,
                                  beat.what));
    end
    if (ring_samples - beat.sample != RING_LATENCY) begin
      ring_latency_errors++;
      ring_latency_seen = ring_samples - beat.sample;
      if (ring_latency_errors == 1) begin
        fail($sformatf("ring latency: %s left the node %0d ring cycles after it was offered, not %0d", beat.what,
                       ring_samples - beat.sample, RING_LATENCY));
        $display("ring latency: further beats with this fault are counted as errors without a message");
      end else begin
        errors++;
      end
    end
  endtask

  initial begin
    bit          reset_recent;
    int          next_edge;
    logic [7:0]  data;
    ring_beat_t  beat;
    forever begin
      @(ring_sample);
      ring_samples++;
      ring_replied[ring_samples % HISTORY] = 1'b0;
      reset_recent = ring_reset_seen || ring_rst_n !== 1'b1;
      ring_reset_seen = ring_rst_n !== 1'b1;
      if (!checks_enabled) begin
        ring_pending.delete();
        model_open = 1'b0;
        continue;
      end

      // BEATS LEAVING THE NODE
      if (reset_recent) begin
        ring_pending.delete();
        if (ring_out_valid !== 1'b0) ring_content_fail("ring_out_valid high during the ring reset");
      end else begin
        if (ring_out_valid === 1'b1) begin
          ring_match_output();
        end
        while (ring_pending.size() > 0 && ring_samples - ring_pending[0].sample > RING_LOST_AFTER) begin
          beat = ring_pending.pop_front();
          ring_content_fail($sformatf("%s never left the node", beat.what));
        end
      end

      // BEAT OFFERED NOW
      next_edge = ring_edges_after_release + 1;
      data = ring_in_data;
      if (reset_recent || ring_rst_n !== 1'b1) begin
        model_open = 1'b0;
      end else if (next_edge <= 2) begin
        model_open = 1'b0;
        ring_quiet_until = ring_samples + RING_LOST_AFTER;
      end else if (ring_in_valid === 1'b1) begin
        beat.sample = ring_samples;
        beat.sof = ring_in_sof;
        beat.data_known = 1'b1;
        beat.data = data;
        if (ring_in_sof) begin
          if (model_open && model_beat < 3) begin
            frames_cut++;
          end
          model_open = next_edge >= FIRST_SERVED_EDGE;
          model_served = model_open && data[7:4] == NODE && (data[3:0] == 4'h1 || data[3:0] == 4'h2);
          model_read = model_served && data[3:0] == 4'h2;
          model_beat = 0;
          if (model_served) begin
            beat.data = data | 8'h08;
          end
          beat.what = $sformatf("beat 0x%02h with sof on edge %0d after the ring reset", data, next_edge);
        end else if (model_open && model_beat < 3) begin
          model_beat++;
          if (model_beat == 1) begin
            model_address = data;
          end
          if (model_read && model_beat >= 2) begin
            beat.data_known = model_address > FRAME_COUNT;
            beat.data = 8'h00;
          end
          if (model_beat == 3) begin
            model_open = 1'b0;
          end
          beat.what = $sformatf("beat %0d (0x%02h) of a %s frame", model_beat, data, frame_kind(model_read,
                                                                                              model_served));
        end else begin
          beat.what = $sformatf("beat 0x%02h outside a frame", data);
        end
        ring_pending.push_back(beat);
      end
    end
  end

  // RING ACCESS
  // Callers take the ring with ring_take and leave it with ring_give around every group of frames. Turns are
  // served in the order they were asked for, so a process that polls in a loop cannot keep the others out.
  int      ring_turn_next = 0;
  int      ring_turn_served = 0;
  int      ring_gap_percent = 0;
  realtime ring_address_time;

  task automatic ring_take();
    int turn = ring_turn_next;
    ring_turn_next++;
    while (ring_turn_served != turn) begin
      @(negedge ring_clk);
    end
  endtask

  task automatic ring_give();
    ring_turn_served++;
  endtask

  // Offers the first `beats` beats of `frame`, beat 0 with sof when `with_sof`, and returns what left the node
  // for each, as the checker matched it (0 for a beat that never left). A start_edge above 0 puts beat 0 on that
  // rising edge after the ring reset.
  task automatic ring_send(input logic [31:0] frame, input int beats, input bit with_sof, input int start_edge,
                           output logic [31:0] reply);
    int sample_of [4];
    reply = 32'h0;
    if (start_edge > 0) begin
      while (ring_edges_after_release < start_edge - 1) begin
        @(negedge ring_clk);
      end
      if (ring_edges_after_release != start_edge - 1) begin
        fail($sformatf("bench: edge %0d after the ring reset had passed before a frame could start on it",
                       start_edge));
      end
    end else begin
      @(negedge ring_clk);
    end
    for (int i = 0; i < beats; i++) begin
      if (i > 0 && ring_gap_percent > 0) begin
        while ($urandom_range(99) < ring_gap_percent) begin
          ring_in_valid = 1'b0;
          ring_in_sof = 1'b0;
          @(negedge ring_clk);
        end
      end
      ring_in_valid = 1'b1;
      ring_in_sof = with_sof && i == 0;
      ring_in_data = frame[31 - 8 * i -: 8];
      sample_of[i] = ring_samples + 1;
      if (i == 1) begin
        ring_address_time = $realtime + RING_PERIOD_NS * 0.5 * 1ns;
      end
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_sof = 1'b0;
    ring_in_data = $urandom;
    while (ring_samples < sample_of[beats - 1] + RING_LOST_AFTER && !ring_replied[sample_of[beats - 1] % HISTORY]
           && ring_rst_n === 1'b1) begin
      @(negedge ring_clk);
    end
    for (int i = 0; i < beats; i++) begin
      reply[31 - 8 * i -: 8] = ring_replied[sample_of[i] % HISTORY] ? ring_reply[sample_of[i] % HISTORY] : 8'h00;
    end
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    logic [31:0] reply;
    ring_send({READ_FRAME, address, 16'($urandom)}, 4, 1'b1, 0, reply);
    value = reply[15:0];
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
    logic [31:0] reply;
    ring_send({WRITE_FRAME, address, value}, 4, 1'b1, 0, reply);
  endtask

  function automatic string register_name(input logic [7:0] address);
    case (address)
      CTRL: return "CTRL";
      STATUS: return "STATUS";
      SHIFT_X: return "SHIFT_X";
      SHIFT_Y: return "SHIFT_Y";
      PEAK_X: return "PEAK_X";
      PEAK_Y: return "PEAK_Y";
      SCATTER_CYCLES: return "SCATTER_CYCLES";
      BIST_FLAGS: return "BIST_FLAGS";
      APPLIED: return "APPLIED";
      FRAME_COUNT: return "FRAME_COUNT";
      default: return $sformatf("address 0x%02h", address);
    endcase
  endfunction

  task automatic expect_register(input logic [7:0] address, input logic [15:0] mask, input logic [15:0] want,
                                 input string what);
    logic [15:0] value;
    ring_read(address, value);
    check((value & mask) == (want & mask), $sformatf("%s: %s read %s, expected %s (mask %s)", what,
                                                     register_name(address), hex16(value), hex16(want),
                                                     hex16(mask)));
  endtask

  // Reads until the masked value matches or the ring cycles run out; a timeout is an error.
  task automatic poll_register(input logic [7:0] address, input logic [15:0] mask, input logic [15:0] want,
                               input int timeout_ring_cycles, input string what);
    logic [15:0] value;
    int limit = ring_samples + timeout_ring_cycles;
    forever begin
      ring_read(address, value);
      if ((value & mask) == (want & mask)) begin
        checks++;
        return;
      end
      if (ring_samples > limit) begin
        fail($sformatf("%s: %s still read %s after %0d ring cycles, expected %s (mask %s)", what,
                       register_name(address), hex16(value), timeout_ring_cycles, hex16(want), hex16(mask)));
        return;
      end
    end
  endtask

  task automatic wait_ring_ready();
    while (ring_edges_after_release < FIRST_SERVED_EDGE) begin
      @(negedge ring_clk);
    end
  endtask

  // Writes CTRL and waits until the core reports the configuration applied.
  task automatic configure(input logic [15:0] value, input string what);
    ring_write(CTRL, value);
    expect_register(CTRL, CTRL_BITS, value, what);
    poll_register(APPLIED, CTRL_BITS, value, 200, what);
  endtask

  function automatic logic [15:0] length_value(input bit arm, input int length);
    logic [15:0] value = {arm, 10'h000, 5'(length)};
    return value;
  endfunction

  // REGISTRATION WATCH
  // Polls STATUS during a burst. A new FRAME index means a new registration: its shifts and peaks are read,
  // SHIFT_X first, and compared with the model. With split_frame set, the read of SHIFT_X for that frame is
  // separated from the reads of SHIFT_Y, PEAK_X and PEAK_Y by the next registration, which must not reach them.
  // PEAK_X and PEAK_Y are 12 bits signed; bits 15:12 may be zero or the sign.
  function automatic bit peak_matches(input logic [15:0] value, input logic [15:0] want);
    return value[11:0] == want[11:0] && (value[15:12] == 4'h0 || value[15:12] == {4{value[11]}});
  endfunction

  task automatic compare_results(input int frame, input int first_register, input string what);
    logic [15:0] value;
    logic [15:0] want;
    for (int register = first_register; register < 4; register++) begin
      ring_read(SHIFT_X + register, value);
      if (watch_stop) begin
        return;
      end
      want = shift_memory[4 * frame + register][15:0];
      if (register < 2) begin
        check(value == want, $sformatf("%s: %s of frame %0d read %s, expected %s", what,
                                       register_name(SHIFT_X + register), frame, hex16(value), hex16(want)));
      end else begin
        check(peak_matches(value, want), $sformatf("%s: %s of frame %0d read %s, expected %s in bits 11:0", what,
                                                   register_name(SHIFT_X + register), frame, hex16(value),
                                                   hex16(want)));
      end
    end
  endtask

  task automatic watch_registration(input int start_frame);
    logic [15:0] status;
    realtime     last_old_read = $realtime;
    watch_frame = start_frame;
    while (!watch_stop) begin
      ring_take();
      if (watch_stop) begin
        ring_give();
        break;
      end
      ring_read(STATUS, status);
      if (watch_stop) begin
        ring_give();
        break;
      end
      if (status[7:4] != watch_frame) begin
        watch_frame = status[7:4];
        if (watch_frame < MAX_FRAMES) begin
          frame_seen[watch_frame] = 1'b1;
          frame_seen_time[watch_frame] = $realtime;
          frame_bound_time[watch_frame] = last_old_read;
        end
        check(status[BUSY], $sformatf("%s: STATUS %s shows frame %0d registered but BUSY low", case_name,
                                      hex16(status), watch_frame));
        check(watch_frame < case_frames, $sformatf("%s: STATUS shows frame %0d of a burst of %0d", case_name,
                                                    watch_frame, case_frames));
        if (watch_frame == split_frame) begin
          ring_give();
          compare_split(watch_frame);
          ring_take();
        end else begin
          compare_results(watch_frame, 0, case_name);
        end
      end else begin
        last_old_read = ring_address_time;
      end
      ring_give();
    end
  endtask

  // Reads SHIFT_X of frame `frame` alone, waits for the next registration, and then expects SHIFT_Y, PEAK_X and
  // PEAK_Y still to hold frame `frame`'s values.
  task automatic compare_split(input int frame);
    logic [15:0] status;
    logic [15:0] value;
    bit          distinct = 1'b0;
    for (int register = 1; register < 4; register++) begin
      distinct |= shift_memory[4 * frame + register] != shift_memory[4 * (frame + 1) + register];
    end
    check(distinct, $sformatf("%s: frames %0d and %0d have equal results, so the capture test proves nothing",
                              case_name, frame, frame + 1));
    ring_take();
    ring_read(SHIFT_X, value);
    check(value == shift_memory[4 * frame][15:0], $sformatf("%s: SHIFT_X of frame %0d read %s, expected %s",
                                                             case_name, frame, hex16(value),
                                                             hex16(shift_memory[4 * frame][15:0])));
    ring_give();
    forever begin
      ring_take();
      ring_read(STATUS, status);
      if (status[7:4] != frame || watch_stop) begin
        compare_results(frame, 1, $sformatf("%s, captured by SHIFT_X before the next registration", case_name));
        ring_give();
        break;
      end
      ring_give();
    end
    $display("%s: SHIFT_X of frame %0d captured its SHIFT_Y, PEAK_X and PEAK_Y across the next registration",
             case_name, frame);
  endtask

  task automatic check_frames_seen(input int first, input string what);
    for (int frame = first; frame < case_frames; frame++) begin
      check(frame_seen[frame], $sformatf("%s: the registration of frame %0d never showed in STATUS", what, frame));
    end
  endtask

  // BURST
  // Streams the loaded case as one burst of case_frames frames and checks every output point and the results of
  // frames 1 onwards. start_frame is the FRAME index that STATUS shows before the burst.
  task automatic run_burst(input int timeout_cycles, input int start_frame, input string what);
    phase = what;
    fork
      begin
        stream_frames(0, case_frames);
      end
      begin
        watch_registration(start_frame);
      end
      begin
        wait_image(timeout_cycles, what);
        watch_stop = 1'b1;
      end
    join
    check_frames_seen(1, what);
  endtask

  // WORKLOAD
  // Frames at one pixel a cycle and output ready high. During the burst the host writes ARM 0, which must wait
  // as pending until the readout ends. The peak window is taken inside the scatter of frame case_frames - 2,
  // while frame case_frames - 1 streams in: from the STATUS read that first shows its registration, to the
  // latest moment that registration could have ended plus SCATTER_CYCLES.
  task automatic test_workload();
    bit          loaded;
    logic [15:0] value;
    longint      first_cycle;
    longint      burst_cycles;
    real         cycles_per_pixel;
    real         window_start;
    real         window_end;
    int          window_frame;
    load_case(case_name == "" ? "tremor4" : case_name, loaded);
    if (!loaded) return;
    start_up(1'b0);
    wait_ring_ready();
    ring_take();
    poll_register(STATUS, 16'h0002, 16'h0002, 400, "clear pass after reset");
    configure(ARM | length_value(1'b0, case_frames), "workload configuration");
    ring_give();
    phase = "workload burst";
    first_cycle = core_cycle;
    stream_stalls = 0;
    prepare_burst();
    fork
      begin
        @(negedge clk);
        send_pixel(frame_memory[0][15:0], 1'b1);
        count_stalls = 1'b1;
        for (int pixel = 1; pixel < case_frames * FRAME_PIXELS; pixel++) begin
          send_pixel(frame_memory[pixel][15:0], pixel % FRAME_PIXELS == 0);
        end
        count_stalls = 1'b0;
        pix_in_valid = 1'b0;
        stream_done = 1'b1;
      end
      begin
        watch_registration(0);
      end
      begin
        while (!frame_seen[1] && !watch_stop) core_cycles(64);
        ring_take();
        ring_write(CTRL, length_value(1'b0, case_frames));
        poll_register(STATUS, 16'h0100, 16'h0100, STATUS_LAG_RING_CYCLES, "write during the burst shows PENDING");
        expect_register(APPLIED, CTRL_BITS, ARM | length_value(1'b0, case_frames),
                        "configuration stays in force during the burst");
        ring_give();
      end
      begin
        wait_image(60000, "workload");
        watch_stop = 1'b1;
      end
    join
    burst_cycles = image_done_cycle - first_cycle;
    check_frames_seen(1, "workload");
    check(stream_stalls == 0, $sformatf("workload: pix_in_ready was low in %0d cycles of the burst at full rate",
                                        stream_stalls));

    ring_take();
    poll_register(STATUS, 16'h0101, 16'h0000, 2 * STATUS_LAG_RING_CYCLES, "BUSY and PENDING low after the readout");
    expect_register(APPLIED, CTRL_BITS, length_value(1'b0, case_frames), "pending configuration applied when idle");
    expect_register(FRAME_COUNT, 16'hFFFF, 16'(case_frames), "frames counted");
    ring_read(SCATTER_CYCLES, value);
    ring_give();
    check(value >= 16'(2 * ROI_PIXELS) && value <= 16'(6 * ROI_PIXELS + 2),
          $sformatf("SCATTER_CYCLES read %0d, outside one to three cycles a pixel", value));
    cycles_per_pixel = real'(value) / real'(ROI_PIXELS);

    window_frame = case_frames - 2;
    window_start = frame_seen_time[window_frame] / 1ns;
    window_end = (frame_bound_time[window_frame] / 1ns) - STATUS_LAG_RING_CYCLES * RING_PERIOD_NS
                 + real'(value) * clk_period_ns;
    check(frame_seen[window_frame] && window_end > window_start + 1000.0 * clk_period_ns,
          $sformatf("workload: no peak window found in the scatter of frame %0d (%0.1f to %0.1f ns)", window_frame,
                    window_start, window_end));
    $display("FIGURE scatter_cycles_per_pixel %0.3f", cycles_per_pixel);
    $display("FIGURE window_start_ns %0.1f", window_start);
    $display("FIGURE window_end_ns %0.1f", window_end);
    $display("FIGURE cycles %0d", burst_cycles);
  endtask

  // BURSTS OF ONE OR MORE CASES
  // Each case is configured while the engine is idle and streamed as one burst; the grid must come back empty
  // from each readout for the next case to match.
  task automatic test_cases(input string names, input bit stalls);
    string  queue [$];
    string  name = "";
    bit     loaded;
    bit     first = 1'b1;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        if (name.len() > 0) queue.push_back(name);
        name = "";
      end else begin
        name = {name, names.substr(i, i)};
      end
    end
    if (queue.size() == 0) begin
      fail("no case named with +case= or +cases=");
      return;
    end
    start_up(1'b0);
    if (stalls) begin
      in_stall_percent = 30;
      out_stall_mode = 1;
      ring_gap_percent = 30;
    end
    wait_ring_ready();
    ring_take();
    poll_register(STATUS, 16'h0002, 16'h0002, 400, "clear pass after reset");
    expect_register(SHIFT_X, 16'hFFFF, 16'h0000, "reset value");
    ring_give();
    if (!stalls) begin
      stray_pixels = 37;
    end
    foreach (queue[i]) begin
      load_case(queue[i], loaded);
      if (!loaded) continue;
      ring_take();
      configure(ARM | length_value(1'b0, case_frames), {case_name, " configuration"});
      if (stalls) begin
        ring_give();
        prepare_burst();
        fork
          run_burst(100000, first ? 0 : watch_frame, case_name);
          later_write_replaces();
        join
      end else begin
        ring_give();
        prepare_burst();
        run_burst(60000, first ? 0 : watch_frame, case_name);
      end
      first = 1'b0;
    end
    in_stall_percent = 0;
    out_stall_mode = 0;
    stray_pixels = 0;
  endtask

  // Two writes during a burst: the later one replaces the first while both wait, and is applied when idle.
  task automatic later_write_replaces();
    while (!frame_seen[1] && !watch_stop) core_cycles(64);
    ring_take();
    ring_write(CTRL, length_value(1'b0, 7));
    ring_write(CTRL, length_value(1'b0, case_frames));
    poll_register(STATUS, 16'h0100, 16'h0100, STATUS_LAG_RING_CYCLES, "writes during the burst show PENDING");
    expect_register(APPLIED, CTRL_BITS, ARM | length_value(1'b0, case_frames), "configuration kept during the burst");
    ring_give();
    while (!watch_stop) core_cycles(64);
    ring_take();
    poll_register(APPLIED, CTRL_BITS, length_value(1'b0, case_frames), 2 * STATUS_LAG_RING_CYCLES,
                  "the later of two pending writes applied after the readout");
    expect_register(STATUS, 16'h0101, 16'h0000, "BUSY and PENDING low after the readout");
    ring_give();
  endtask

  // BURST OF SIXTEEN
  // Also reads FRAME_COUNT while frames stream and checks SHIFT_X capture across a registration.
  task automatic test_tremor16();
    bit loaded;
    load_case(case_name == "" ? "tremor16" : case_name, loaded);
    if (!loaded) return;
    start_up(1'b0);
    wait_ring_ready();
    ring_take();
    poll_register(STATUS, 16'h0002, 16'h0002, 400, "clear pass after reset");
    ring_write(CTRL, ARM | length_value(1'b0, 31));
    expect_register(CTRL, CTRL_BITS, ARM | length_value(1'b0, 16), "BURST_LEN 31 written");
    poll_register(APPLIED, CTRL_BITS, ARM | length_value(1'b0, 16), 64, "BURST_LEN 31 written");
    ring_give();
    split_frame = -1;
    for (int frame = 2; frame < case_frames - 1 && split_frame < 0; frame++) begin
      for (int register = 1; register < 4; register++) begin
        if (shift_memory[4 * frame + register] != shift_memory[4 * (frame + 1) + register]) split_frame = frame;
      end
    end
    prepare_burst();
    fork
      run_burst(60000, 0, case_name);
      frame_count_during_burst();
    join
    ring_take();
    poll_register(STATUS, 16'h0001, 16'h0000, 2 * STATUS_LAG_RING_CYCLES, "BUSY low after the readout");
    expect_register(FRAME_COUNT, 16'hFFFF, 16'(case_frames), "frames counted");
    ring_give();
  endtask

  task automatic frame_count_during_burst();
    logic [15:0] value;
    int          low;
    int          high;
    while (!watch_stop) begin
      core_cycles(3000);
      ring_take();
      ring_read(FRAME_COUNT, value);
      low = starts_until(ring_address_time - STATUS_LAG_RING_CYCLES * RING_PERIOD_NS * 1ns);
      high = starts_until($realtime);
      check(value >= low && value <= high, $sformatf("FRAME_COUNT read %0d while %0d to %0d frames had started",
                                                      value, low, high));
      ring_give();
    end
  endtask

  // CORE RESET
  // Offers a start of frame through the reset so that it is taken on the first rising edge with
  // pix_in_ready high, and returns the number of core cycles from the release to that edge.
  task automatic core_reset_with_access(input real length_ns, input bit read_during, output int cycles_to_ready);
    logic [15:0] status;
    longint      released;
    stream_abort = 1'b1;
    assert_core_reset();
    image_armed = 1'b0;
    @(negedge clk);
    stream_abort = 1'b0;
    pix_in_valid = 1'b1;
    pix_in_sof = 1'b1;
    pix_in_data = frame_memory[0][15:0];
    if (read_during) begin
      fork
        wait_ns(length_ns);
        begin
          ring_cycles(STATUS_LAG_RING_CYCLES);
          ring_read(STATUS, status);
          check(status[8:0] == 9'h000,
                $sformatf("STATUS read %s during the core reset, expected the core's reset state", hex16(status)));
        end
      join
    end else begin
      wait_ns(length_ns - 1.0);
    end
    @(core_sample);
    rst_n = 1'b1;
    released = core_cycle;
    cycles_to_ready = -1;
    while (core_cycle < released + 4096) begin
      @(core_sample);
      if (pix_in_ready === 1'b1) begin
        cycles_to_ready = int'(core_cycle - released + 1);
        break;
      end
    end
    @(negedge clk);
    pix_in_valid = 1'b0;
    pix_in_sof = 1'b0;
    check(cycles_to_ready > 0, "pix_in_ready never rose within 4096 cycles after the core reset");
    check(cycles_to_ready == TAKEN_EDGE_AFTER_RESET,
          $sformatf("the start of frame offered from the core reset's release was taken on rising edge %0d, not %0d",
                    cycles_to_ready, TAKEN_EDGE_AFTER_RESET));
    $display("core reset: the start of frame offered was taken on rising edge %0d after the release",
             cycles_to_ready);
  endtask

  task automatic test_core_reset();
    bit          loaded;
    int          cycles_to_ready;
    int          stop_pixel;
    int          stop_point;
    logic [15:0] config_now;
    load_case(case_name == "" ? "tremor4" : case_name, loaded);
    if (!loaded) return;
    start_up(1'b0);
    wait_ring_ready();
    ring_take();
    poll_register(STATUS, 16'h0002, 16'h0002, 400, "clear pass after reset");
    configure(ARM | length_value(1'b0, case_frames), "burst configuration");
    ring_give();

    // RESET IN THE MIDDLE OF THE SCATTER
    phase = "core reset in the scatter";
    // A write during the burst waits as pending; the core reset drops it, and the core takes CTRL afterwards.
    stop_pixel = 2 * FRAME_PIXELS + $urandom_range(FRAME_PIXELS - 1);
    prepare_burst();
    image_armed = 1'b0;
    fork
      stream_frames(0, case_frames);
      watch_registration(0);
      begin
        while (stream_pixels < FRAME_PIXELS + 4000) core_cycles(64);
        ring_take();
        ring_write(CTRL, length_value(1'b0, 7));
        poll_register(STATUS, 16'h0100, 16'h0100, STATUS_LAG_RING_CYCLES, "write during the burst shows PENDING");
        ring_give();
        while (stream_pixels < stop_pixel) core_cycles(1);
        watch_stop = 1'b1;
        wait_ns($urandom_range(9000) / 1000.0);
        stream_abort = 1'b1;
      end
    join
    ring_take();
    core_reset_with_access(3000.0 + $urandom_range(400), 1'b1, cycles_to_ready);
    ring_read(STATUS, config_now);
    check(config_now[READY] == 1'b0 && config_now[BUSY] == 1'b0,
          $sformatf("STATUS read %s right after the core reset, expected READY and BUSY low", hex16(config_now)));
    expect_register(CTRL, CTRL_BITS, length_value(1'b0, 7), "CTRL kept through the core reset");
    poll_register(APPLIED, CTRL_BITS, length_value(1'b0, 7), 64, "core takes CTRL after its reset");
    expect_register(STATUS, 16'h0101, 16'h0000, "no pending configuration and no burst after the core reset");
    poll_register(FRAME_COUNT, 16'hFFFF, 16'h0001, STATUS_LAG_RING_CYCLES,
                  "the start of frame offered in the first cycle is counted");
    poll_register(STATUS, 16'h0002, 16'h0002, 400, "clear pass after the core reset");
    configure(ARM | length_value(1'b0, case_frames), "burst configuration");
    ring_give();

    // FULL BURST, THEN A MINIMUM-LENGTH RESET IN THE READOUT
    phase = "burst after a core reset in the scatter";
    prepare_burst();
    run_burst(60000, 0, {case_name, " after a core reset in the scatter"});
    phase = "core reset in the readout";
    out_stall_mode = 1;
    stop_point = $urandom_range(8000, 1000);
    prepare_burst();
    fork
      stream_frames(0, case_frames);
      watch_registration(watch_frame);
      begin
        while (image_index < stop_point) core_cycles(1);
        ring_take();
        ring_write(CTRL, length_value(1'b0, case_frames));
        ring_give();
        while (image_index < stop_point + 300) core_cycles(1);
        watch_stop = 1'b1;
        wait_ns($urandom_range(9000) / 1000.0);
      end
    join
    $display("core reset in the readout after %0d of %0d points", image_index, GRID_POINTS);
    ring_take();
    core_reset_with_access(RESET_MIN_NS, 1'b0, cycles_to_ready);
    out_stall_mode = 0;
    poll_register(APPLIED, CTRL_BITS, length_value(1'b0, case_frames), 64, "core takes CTRL after its reset");
    poll_register(FRAME_COUNT, 16'hFFFF, 16'h0001, STATUS_LAG_RING_CYCLES,
                  "the start of frame offered in the first cycle is counted");
    poll_register(STATUS, 16'h0003, 16'h0002, 400, "clear pass after the core reset, no burst");
    configure(ARM | length_value(1'b0, case_frames), "burst configuration");
    ring_give();
    prepare_burst();
    phase = "burst after a core reset in the readout";
    run_burst(60000, 0, {case_name, " after a core reset in the readout"});

    write_during_core_reset();
  endtask

  // RING RESET
  // Releases a ring reset of `length_ns` that starts now, at a time clear of a rising ring edge.
  task automatic ring_reset_pulse(input real length_ns);
    real release_ns = clear_of_ring_edge($realtime / 1ns + length_ns);
    assert_ring_reset();
    wait_ns(release_ns - $realtime / 1ns);
    ring_rst_n = 1'b1;
  endtask

  // Waits for the ring to serve frames and for the status from the core to arrive again.
  task automatic ring_settle(input int timeout_ring_cycles, input string what);
    wait_ring_ready();
    poll_register(STATUS, 16'h0002, 16'h0002, timeout_ring_cycles, what);
  endtask

  task automatic test_ring_reset();
    bit          loaded;
    logic [31:0] reply;
    logic [15:0] in_force;
    load_case(case_name == "" ? "tremor4" : case_name, loaded);
    if (!loaded) return;
    start_up(1'b0);
    wait_ring_ready();
    ring_take();
    poll_register(STATUS, 16'h0002, 16'h0002, 400, "clear pass after reset");
    in_force = ARM | length_value(1'b0, case_frames);
    configure(in_force, "burst configuration");
    ring_give();

    prepare_burst();
    fork
      stream_frames(0, case_frames);
      watch_registration(0);
      begin
        wait_image(60000, {case_name, " across ring resets"});
        watch_stop = 1'b1;
      end
      begin
        // RESET BETWEEN CAPTURE AND APPLICATION
        phase = "ring reset between capture and application";
        while (stream_pixels < FRAME_PIXELS + 2000) core_cycles(64);
        ring_take();
        ring_write(CTRL, length_value(1'b0, 9));
        poll_register(STATUS, 16'h0100, 16'h0100, STATUS_LAG_RING_CYCLES, "write during the burst shows PENDING");
        ring_cycles($urandom_range(3));
        wait_ns($urandom_range(79000) / 1000.0);
        ring_reset_pulse(RESET_MIN_NS);
        ring_send({WRITE_FRAME, CTRL, length_value(1'b0, 16)}, 4, 1'b1, FIRST_SERVED_EDGE - 1, reply);
        check(reply[31:24] == WRITE_FRAME, $sformatf("write starting on edge %0d after the ring reset left as 0x%02h",
                                                     FIRST_SERVED_EDGE - 1, reply[31:24]));
        ring_settle(STATUS_LAG_RING_CYCLES, "status after the ring reset");
        expect_register(CTRL, CTRL_BITS, in_force, "CTRL after a ring reset takes back the applied configuration");
        expect_register(STATUS, 16'h0101, 16'h0001, "pending configuration dropped by the ring reset");
        expect_register(APPLIED, CTRL_BITS, in_force, "APPLIED after the ring reset");
        ring_give();

        // RESET RELEASED IN THE MIDDLE OF A FRAME
        phase = "ring reset released in the middle of a frame";
        while (stream_pixels < 2 * FRAME_PIXELS + 5000) core_cycles(64);
        ring_take();
        ring_send({READ_FRAME, STATUS, 16'h0000}, 2, 1'b1, 0, reply);
        wait_ns($urandom_range(79000) / 1000.0);
        ring_reset_pulse(RESET_MIN_NS);
        ring_send({8'h00, 8'h00, WRITE_FRAME, CTRL}, 4, 1'b0, 3, reply);
        ring_send({READ_FRAME, 8'h3F, 16'hC35A}, 4, 1'b1, FIRST_SERVED_EDGE, reply);
        check(reply == {READ_FRAME | 8'h08, 8'h3F, 16'h0000},
              $sformatf("read on edge %0d after the ring reset gave %08h, expected it served with 0", FIRST_SERVED_EDGE,
                        reply));
        ring_settle(STATUS_LAG_RING_CYCLES, "status after the ring reset");
        expect_register(CTRL, CTRL_BITS, in_force, "CTRL after a ring reset released mid-frame");

        // TWO WRITES DURING THE BURST
        phase = "two writes during the burst";
        ring_write(CTRL, length_value(1'b0, 7));
        ring_write(CTRL, length_value(1'b0, case_frames));
        poll_register(STATUS, 16'h0100, 16'h0100, STATUS_LAG_RING_CYCLES, "writes during the burst show PENDING");
        ring_give();
      end
    join
    ring_take();
    poll_register(APPLIED, CTRL_BITS, length_value(1'b0, case_frames), 2 * STATUS_LAG_RING_CYCLES,
                  "the later of two pending writes applied after the readout");
    expect_register(STATUS, 16'h0101, 16'h0000, "BUSY and PENDING low after the readout");
    ring_give();
    check_frames_seen(1, "ring resets");
    ring_resets_before_edge();
  endtask

  // Minimum-length ring resets after 0 to 11 idle ring cycles, so that they meet every step of the status
  // transfer. Each falls 10 to 18 ns before a rising ring edge, which then samples the core's status request
  // before the core has seen the reset. The core's configuration must come back into CTRL every time.
  localparam int EDGE_RESETS = 12;

  function automatic real next_ring_edge(input real time_ns);
    real since_start = time_ns - 7.77;
    return 7.77 + RING_PERIOD_NS * $ceil(since_start / RING_PERIOD_NS);
  endfunction

  task automatic ring_resets_before_edge();
    logic [15:0] in_force = length_value(1'b0, 11);
    real         lead_ns;
    string       what;
    phase = "ring resets just before a ring edge";
    ring_take();
    configure(in_force, "before ring resets just before a ring edge");
    for (int attempt = 0; attempt < EDGE_RESETS; attempt++) begin
      ring_cycles(attempt);
      lead_ns = 10.0 + $urandom_range(80) / 10.0;
      what = $sformatf("ring reset %0.1f ns before a ring edge, %0d idle ring cycles after the last read", lead_ns,
                       attempt);
      wait_ns(next_ring_edge($realtime / 1ns + lead_ns + 1.0) - lead_ns - $realtime / 1ns);
      ring_reset_pulse(RESET_MIN_NS);
      ring_settle(STATUS_LAG_RING_CYCLES, what);
      expect_register(CTRL, CTRL_BITS, in_force, {what, ", CTRL takes back the applied configuration"});
      expect_register(APPLIED, CTRL_BITS, in_force, what);
    end
    ring_give();
  endtask

  // The ring reset starts first and the core reset falls inside it: the ring's reset value wins.
  task automatic overlap_ring_first();
    configure(length_value(1'b0, 11), "before overlapping resets");
    wait_ns($urandom_range(79000) / 1000.0);
    fork
      ring_reset_pulse(RESET_MIN_NS);
      begin
        wait_ns(100.0 + $urandom_range(150));
        assert_core_reset();
        wait_ns(RESET_MIN_NS - 1.0);
        rst_n = 1'b1;
      end
    join
    overlap_outcome(CTRL_RESET, "ring reset first, core reset inside it");
  endtask

  // The core reset starts first and the ring reset starts inside it: the ring's reset value wins.
  task automatic overlap_core_first();
    configure(length_value(1'b0, 12), "before overlapping resets");
    wait_ns($urandom_range(79000) / 1000.0);
    fork
      begin
        assert_core_reset();
        wait_ns(RESET_MIN_NS - 1.0);
        rst_n = 1'b1;
      end
      begin
        wait_ns(100.0 + $urandom_range(150));
        ring_reset_pulse(RESET_MIN_NS);
      end
    join
    overlap_outcome(CTRL_RESET, "core reset first, ring reset starting inside it");
  endtask

  // A core reset that covers a whole ring reset and the ring's wait: a write on the first served edge wins.
  task automatic overlap_write_while_core_in_reset();
    configure(length_value(1'b0, 13), "before overlapping resets");
    assert_core_reset();
    wait_ns(50.0);
    ring_reset_pulse(RESET_MIN_NS);
    ring_write_on_edge(CTRL, length_value(1'b0, 6), FIRST_SERVED_EDGE);
    ring_cycles(6);
    rst_n = 1'b1;
    overlap_outcome(length_value(1'b0, 6), "write on the first served edge while the core is in reset");
  endtask

  // The core reset starts right after the ring reset ends, before the core can return its configuration.
  task automatic overlap_core_after_ring_release();
    configure(length_value(1'b0, 14), "before overlapping resets");
    wait_ns($urandom_range(79000) / 1000.0);
    ring_reset_pulse(RESET_MIN_NS);
    wait_ns(2.0);
    assert_core_reset();
    wait_ns(RESET_MIN_NS - 1.0);
    rst_n = 1'b1;
    overlap_outcome(CTRL_RESET, "core reset starting just after the ring reset ends");
  endtask

  // A write during a long core reset alone is held by the ring and taken by the core when its reset ends.
  task automatic write_during_core_reset();
    phase = "write during the core reset";
    ring_take();
    configure(length_value(1'b0, 5), "before a write during the core reset");
    assert_core_reset();
    ring_write(CTRL, length_value(1'b0, 9));
    ring_cycles(4);
    rst_n = 1'b1;
    ring_settle(400, "status after the core reset");
    expect_register(CTRL, CTRL_BITS, length_value(1'b0, 9), "write during the core reset");
    poll_register(APPLIED, CTRL_BITS, length_value(1'b0, 9), STATUS_LAG_RING_CYCLES, "write during the core reset");
    ring_give();
  endtask

  task automatic ring_write_on_edge(input logic [7:0] address, input logic [15:0] value, input int edge_number);
    logic [31:0] reply;
    ring_send({WRITE_FRAME, address, value}, 4, 1'b1, edge_number, reply);
    check(reply[31:24] == (WRITE_FRAME | 8'h08),
          $sformatf("write starting on edge %0d after the ring reset left as 0x%02h", edge_number, reply[31:24]));
  endtask

  task automatic overlap_outcome(input logic [15:0] want, input string what);
    wait_ring_ready();
    expect_register(CTRL, CTRL_BITS, want, what);
    poll_register(STATUS, 16'h0002, 16'h0002, 400, {what, ", clear pass"});
    expect_register(APPLIED, CTRL_BITS, want, what);
    expect_register(CTRL, CTRL_BITS, want, {what, ", later"});
  endtask

  // BOTH RESETS
  // The overlapping orders of the interface document, then both resets together at a random moment of a burst
  // with ring polls in flight, and a burst afterwards.
  task automatic test_both_resets();
    bit     loaded;
    int     stop_point;
    real    length_ns;
    load_case(case_name == "" ? "tremor4" : case_name, loaded);
    if (!loaded) return;
    start_up(1'b0);
    wait_ring_ready();
    ring_take();
    poll_register(STATUS, 16'h0002, 16'h0002, 400, "clear pass after reset");
    phase = "overlapping resets";
    overlap_ring_first();
    overlap_core_first();
    overlap_write_while_core_in_reset();
    overlap_core_after_ring_release();
    configure(ARM | length_value(1'b0, case_frames), "burst configuration");
    ring_give();

    // BOTH RESETS TOGETHER FROM A RANDOM POINT
    // Both registers sets return to their reset values whatever the burst was doing.
    phase = "both resets from a random point";
    stop_point = $urandom_range(4 * FRAME_PIXELS + 12000);
    prepare_burst();
    fork
      stream_frames(0, case_frames);
      watch_registration(0);
      begin
        longint start = core_cycle;
        while (core_cycle < start + stop_point && image_index < GRID_POINTS) core_cycles(1);
        wait_ns($urandom_range(79000) / 1000.0);
        length_ns = RESET_MIN_NS + $urandom_range(600);
        stream_abort = 1'b1;
        watch_stop = 1'b1;
        image_armed = 1'b0;
        $display("both resets at %0.1f ns, cycle %0d of the burst, for %0.1f ns", $realtime / 1ns,
                 core_cycle - start, length_ns);
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        wait_ns(length_ns);
        @(ring_sample);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
      end
    join
    stream_abort = 1'b0;
    stream_pixels = 0;
    pix_in_valid = 1'b0;
    wait_ring_ready();
    ring_take();
    expect_register(CTRL, CTRL_BITS, CTRL_RESET, "CTRL after both resets");
    poll_register(STATUS, 16'h0002, 16'h0002, 400, "clear pass after both resets");
    expect_register(APPLIED, CTRL_BITS, CTRL_RESET, "APPLIED after both resets");
    expect_register(FRAME_COUNT, 16'hFFFF, 16'h0000, "FRAME_COUNT after both resets");
    expect_register(STATUS, 16'h01F1, 16'h0000, "STATUS after both resets");
    configure(ARM | length_value(1'b0, case_frames), "burst configuration");
    ring_give();
    prepare_burst();
    phase = "burst after both resets";
    run_burst(60000, 0, {case_name, " after both resets"});
  endtask

  // RESET SWEEP
  // Minimum-length resets placed in every core cycle of a configuration transfer, from 1.5 ring cycles
  // before the ring takes the write until 6 ring cycles after it, and then in every ring cycle until 20 ring
  // cycles after it. Each point runs after an odd and after an even number of transfers since the last reset.
  int sweep_points = 0;
  int sweep_kept_old = 0;
  int sweep_took_new = 0;

  task automatic test_reset_sweep();
    real         offsets [$];
    real         offset;
    logic [15:0] values [6][3];
    values = '{'{16'h0005, 16'h0006, 16'h000A}, '{16'h0006, 16'h0005, 16'h0009}, '{16'h0007, 16'h000B, 16'h0008},
               '{16'h000B, 16'h0007, 16'h000C}, '{16'h000D, 16'h000E, 16'h0010}, '{16'h000E, 16'h000F, 16'h0009}};
    start_up(1'b0);
    wait_ring_ready();
    ring_take();
    poll_register(STATUS, 16'h0002, 16'h0002, 400, "clear pass after reset");
    offset = -1.5 * RING_PERIOD_NS + 0.25;
    while (offset < 6.0 * RING_PERIOD_NS) begin
      offsets.push_back(offset);
      offset += clk_period_ns;
    end
    for (int cycle = 6; cycle <= 20; cycle++) begin
      offsets.push_back(cycle * RING_PERIOD_NS + 0.25 + $urandom_range(30));
    end
    for (int kind = 0; kind < 3; kind++) begin
      phase = {reset_kind(kind), " reset sweep"};
      foreach (offsets[i]) begin
        if (kind == 2 && i % 8 != 0 && offsets[i] < 6.0 * RING_PERIOD_NS) continue;
        for (int parity = 0; parity < 2; parity++) begin
          int choice = $urandom_range(5);
          sweep_point(kind, offsets[i], parity, values[choice][0], values[choice][1], values[choice][2]);
        end
      end
    end
    ring_give();
    $display("reset sweep: %0d points; a ring reset after the write kept the old value %0d times and the new %0d times",
             sweep_points, sweep_kept_old, sweep_took_new);
  endtask

  function automatic string transfer_count(input int parity);
    if (parity) return "after two transfers";
    return "after one transfer";
  endfunction

  function automatic string reset_kind(input int kind);
    if (kind == 0) return "ring";
    if (kind == 1) return "core";
    return "both";
  endfunction

  // kind 0 ring reset, 1 core reset, 2 both
  task automatic sweep_point(input int kind, input real offset_ns, input int parity, input logic [15:0] old_value,
                             input logic [15:0] second_value, input logic [15:0] new_value);
    logic [31:0] reply;
    logic [15:0] ctrl_value;
    logic [15:0] applied_value;
    realtime     take_edge;
    string       what;
    int          limit;
    sweep_points++;
    what = $sformatf("%s reset %0.1f ns after the edge that takes a CTRL write, %s", reset_kind(kind), offset_ns,
                     transfer_count(parity));
    configure(old_value, {what, ", first transfer"});
    if (parity) begin
      configure(second_value, {what, ", second transfer"});
      old_value = second_value;
    end
    @(negedge ring_clk);
    take_edge = $realtime + (3.0 * RING_PERIOD_NS + 0.5 * RING_PERIOD_NS) * 1ns;
    fork
      ring_send({WRITE_FRAME, CTRL, new_value}, 4, 1'b1, ring_edges_after_release + 1, reply);
      begin
        wait_ns((take_edge / 1ns) + offset_ns - $realtime / 1ns);
        if (kind != 1) begin
          ring_rst_n = 1'b0;
        end
        if (kind != 0) begin
          rst_n = 1'b0;
        end
        wait_ns(clear_of_ring_edge($realtime / 1ns + RESET_MIN_NS) - $realtime / 1ns);
        ring_rst_n = 1'b1;
        rst_n = 1'b1;
      end
    join
    if (kind == 1) begin
      ring_cycles(2);
      expect_register(CTRL, CTRL_BITS, new_value, what);
      poll_register(APPLIED, CTRL_BITS, new_value, 64, what);
      return;
    end
    wait_ring_ready();
    if (kind == 2) begin
      expect_register(CTRL, CTRL_BITS, CTRL_RESET, what);
      poll_register(APPLIED, CTRL_BITS, CTRL_RESET, 64, what);
      return;
    end
    limit = ring_samples + 64;
    forever begin
      ring_read(CTRL, ctrl_value);
      ring_read(APPLIED, applied_value);
      if ((ctrl_value & CTRL_BITS) == (applied_value & CTRL_BITS) || ring_samples > limit) break;
    end
    check((ctrl_value & CTRL_BITS) == (applied_value & CTRL_BITS),
          $sformatf("%s: CTRL %s and APPLIED %s differ", what, hex16(ctrl_value), hex16(applied_value)));
    if (offset_ns >= 0.0 && (ctrl_value & CTRL_BITS) == old_value) sweep_kept_old++;
    if (offset_ns >= 0.0 && (ctrl_value & CTRL_BITS) == new_value) sweep_took_new++;
    if (offset_ns < 0.0) begin
      check((ctrl_value & CTRL_BITS) == old_value,
            $sformatf("%s: CTRL %s, expected the old value %s since the write was cut", what, hex16(ctrl_value),
                      hex16(old_value)));
    end else if (offset_ns >= 16.0 * RING_PERIOD_NS) begin
      check((ctrl_value & CTRL_BITS) == new_value, $sformatf("%s: CTRL %s, expected the new value %s", what,
                                                             hex16(ctrl_value), hex16(new_value)));
    end else begin
      check((ctrl_value & CTRL_BITS) == old_value || (ctrl_value & CTRL_BITS) == new_value,
            $sformatf("%s: CTRL %s, expected the old value %s or the new value %s", what, hex16(ctrl_value),
                      hex16(old_value), hex16(new_value)));
    end
  endtask

  // RING REGISTERS
  task automatic test_ring_regs();
    logic [31:0] reply;
    int          lengths [10] = '{0, 1, 2, 3, 4, 5, 15, 16, 17, 31};
    start_up(1'b0);
    wait_ring_ready();
    ring_take();

    // RESET VALUES
    phase = "register reset values";
    expect_register(CTRL, CTRL_BITS, CTRL_RESET, "reset value");
    poll_register(STATUS, 16'h0002, 16'h0002, 400, "clear pass after reset");
    expect_register(STATUS, 16'h01FF, 16'h0002, "reset value");
    for (logic [7:0] address = SHIFT_X; address <= BIST_FLAGS; address++) begin
      expect_register(address, 16'hFFFF, 16'h0000, "reset value");
    end
    expect_register(APPLIED, CTRL_BITS, CTRL_RESET, "reset value");
    expect_register(FRAME_COUNT, 16'hFFFF, 16'h0000, "reset value");
    expect_register(8'h0A, 16'hFFFF, 16'h0000, "unknown address");
    expect_register(8'h7F, 16'hFFFF, 16'h0000, "unknown address");
    expect_register(8'hFF, 16'hFFFF, 16'h0000, "unknown address");

    // BURST_LEN LIMITS
    phase = "BURST_LEN limits";
    foreach (lengths[i]) begin
      int want = lengths[i] < 4 ? 4 : (lengths[i] > 16 ? 16 : lengths[i]);
      ring_write(CTRL, length_value(1'b0, lengths[i]));
      expect_register(CTRL, CTRL_BITS, length_value(1'b0, want), $sformatf("BURST_LEN %0d written", lengths[i]));
      poll_register(APPLIED, CTRL_BITS, length_value(1'b0, want), STATUS_LAG_RING_CYCLES,
                    $sformatf("BURST_LEN %0d written", lengths[i]));
    end

    // ARM WHILE IDLE
    configure(ARM | length_value(1'b0, 6), "ARM written while idle");
    configure(length_value(1'b0, 6), "ARM cleared while idle");

    // WRITES THAT MUST BE IGNORED
    phase = "ignored writes";
    for (logic [7:0] address = STATUS; address <= FRAME_COUNT; address++) begin
      ring_write(address, 16'hFFFF);
    end
    ring_write(8'h0A, 16'hFFFF);
    ring_write(8'h80, 16'hFFFF);
    ring_cycles(STATUS_LAG_RING_CYCLES);
    expect_register(CTRL, CTRL_BITS, length_value(1'b0, 6), "after writes to read-only addresses");
    expect_register(APPLIED, CTRL_BITS, length_value(1'b0, 6), "after writes to read-only addresses");
    expect_register(STATUS, 16'h01FF, 16'h0002, "after writes to read-only addresses");
    for (logic [7:0] address = SHIFT_X; address <= BIST_FLAGS; address++) begin
      expect_register(address, 16'hFFFF, 16'h0000, "after writes to read-only addresses");
    end
    expect_register(FRAME_COUNT, 16'hFFFF, 16'h0000, "after writes to read-only addresses");
    expect_register(8'h0A, 16'hFFFF, 16'h0000, "unknown address after a write to it");

    // FRAMES THAT PASS UNCHANGED
    phase = "frames that pass unchanged";
    pass_unchanged({8'h31, CTRL, 16'h0009}, "write for node 3");
    pass_unchanged({8'h61, CTRL, 16'h0009}, "write for node 6");
    pass_unchanged({8'h59, CTRL, 16'h0009}, "write already served");
    pass_unchanged({8'h50, CTRL, 16'h0009}, "command 0");
    pass_unchanged({8'h53, CTRL, 16'h0009}, "command 3");
    pass_unchanged({8'h5A, CTRL, 16'h1234}, "read already served");
    pass_unchanged({8'h5F, CTRL, 16'h0009}, "command 15");
    ring_send({WRITE_FRAME, CTRL, length_value(1'b0, 9)}, 4, 1'b0, 0, reply);
    check(reply == {WRITE_FRAME, CTRL, length_value(1'b0, 9)}, "beats without a start of frame were changed");
    expect_register(CTRL, CTRL_BITS, length_value(1'b0, 6), "after frames for others");

    // FRAMES CUT SHORT
    phase = "frames cut short";
    for (int beats = 1; beats < 4; beats++) begin
      ring_send({WRITE_FRAME, CTRL, length_value(1'b0, 10)}, beats, 1'b1, 0, reply);
      expect_register(CTRL, CTRL_BITS, length_value(1'b0, 6), $sformatf("after a write cut after %0d beats", beats));
    end

    // GAPS BETWEEN BEATS
    phase = "gaps between beats";
    ring_gap_percent = 60;
    configure(length_value(1'b0, 12), "write with gaps between beats");
    expect_register(APPLIED, CTRL_BITS, length_value(1'b0, 12), "read with gaps between beats");
    ring_gap_percent = 0;
    ring_give();

    frame_count_torn();
  endtask

  task automatic pass_unchanged(input logic [31:0] frame, input string what);
    logic [31:0] reply;
    ring_send(frame, 4, 1'b1, 0, reply);
    check(reply == frame, $sformatf("%s: %08h left the node as %08h", what, frame, reply));
  endtask

  // Starts of frame every other pixel while idle make FRAME_COUNT cross a multiple of 256 every 512 cycles.
  // Each read must lie between the count at its address beat less the status lag and the count at its end,
  // and the reads must never go back.
  task automatic frame_count_torn();
    logic [15:0] value;
    int          previous = 0;
    int          low;
    int          high;
    int          reads = 0;
    bit          streaming = 1'b1;
    phase = "FRAME_COUNT reads while it changes";
    fork
      begin
        @(negedge clk);
        for (int pixel = 0; pixel < 24000; pixel++) begin
          send_pixel(16'(pixel), pixel % 2 == 0);
        end
        pix_in_valid = 1'b0;
        streaming = 1'b0;
      end
      begin
        while (streaming) begin
          ring_take();
          ring_read(FRAME_COUNT, value);
          low = starts_until(ring_address_time - STATUS_LAG_RING_CYCLES * RING_PERIOD_NS * 1ns);
          high = starts_until($realtime);
          check(value >= low && value <= high,
                $sformatf("FRAME_COUNT read %0d (%s) while %0d to %0d frames had started", value, hex16(value), low,
                          high));
          check(value >= previous, $sformatf("FRAME_COUNT read %0d after %0d", value, previous));
          previous = value;
          reads++;
          ring_give();
        end
      end
    join
    ring_take();
    ring_cycles(STATUS_LAG_RING_CYCLES);
    expect_register(FRAME_COUNT, 16'hFFFF, 16'(starts_taken), "FRAME_COUNT after the starts of frame");
    ring_give();
    $display("FRAME_COUNT read %0d times while it counted to %0d", reads, starts_taken);
  endtask

  // BIST
  task automatic test_bist();
    string       fault_text;
    int          flag;
    logic [11:0] want_flags = 12'h000;
    longint      released;
    longint      done_cycle = -1;
    if ($value$plusargs("sram_fault=%s", fault_text)) begin
      flag = mb_memory_log::memory_number(fault_text);
      if (flag < 0) begin
        fail($sformatf("+sram_fault=%s names no memory the bench knows", fault_text));
        return;
      end
      want_flags[flag] = 1'b1;
    end
    if ($value$plusargs("sram_fault_port_b=%s", fault_text)) begin
      flag = mb_memory_log::memory_number(fault_text);
      if (flag != 10 && flag != 11) begin
        fail($sformatf("+sram_fault_port_b=%s names no two-port memory", fault_text));
        return;
      end
      want_flags[flag] = 1'b1;
    end
    if (test_name == "bist_fault" && want_flags == 0) begin
      fail("bist_fault needs +sram_fault= or +sram_fault_port_b=");
      return;
    end
    start_up(1'b1);
    phase = "BIST";
    released = core_cycle;
    @(negedge clk);
    pix_in_valid = 1'b1;
    pix_in_sof = 1'b1;
    while (core_cycle < released + 40000) begin
      @(core_sample);
      if (bist_done === 1'b1) begin
        done_cycle = core_cycle;
        break;
      end
      if (bist_fail !== 1'b0) begin
        fail("bist_fail high before bist_done");
        break;
      end
    end
    check(done_cycle > 0, "bist_done never rose within 40,000 cycles");
    if (done_cycle > 0) begin
      check(done_cycle - released >= BIST_MIN_CYCLES && done_cycle - released <= BIST_MAX_CYCLES,
            $sformatf("bist_done rose %0d cycles after the reset, outside %0d to %0d", done_cycle - released,
                      BIST_MIN_CYCLES, BIST_MAX_CYCLES));
      $display("FIGURE bist_cycles %0d", done_cycle - released);
    end
    core_cycles(4);
    check(bist_fail === (want_flags != 0), $sformatf("bist_fail is %0b, expected %0b", bist_fail, want_flags != 0));
    ring_take();
    ring_cycles(STATUS_LAG_RING_CYCLES);
    expect_register(BIST_FLAGS, 16'hFFFF, {4'h0, want_flags}, "BIST result");
    expect_register(STATUS, 16'hFE0C, {12'h000, want_flags != 0, 3'b100}, "BIST result, SHORT_FRAME low");
    ring_give();
    repeat (1000) begin
      @(core_sample);
      if (bist_done !== 1'b1 || bist_fail !== (want_flags != 0)) begin
        fail("bist_done or bist_fail changed after the end of BIST");
        break;
      end
    end
    pix_in_valid = 1'b0;
    check_bist_accesses();
  endtask

  // March C- reads and writes every word five times, on each port of a memory.
  localparam int SINGLE_PORT_MEMORIES = 10;

  task automatic check_bist_accesses();
    int words;
    int want;
    for (int memory = 0; memory < mb_memory_log::MEMORIES; memory++) begin
      for (int port = 0; port < 2; port++) begin
        words = memory < SINGLE_PORT_MEMORIES ? 1024 : 256;
        want = (memory < SINGLE_PORT_MEMORIES && port == 1) ? 0 : 5 * words;
        check(mb_memory_log::reads[memory][port] == want && mb_memory_log::writes[memory][port] == want,
              $sformatf("BIST accesses of memory %0d port %s: %0d reads and %0d writes, expected %0d of each", memory,
                        port ? "B" : "A", mb_memory_log::reads[memory][port], mb_memory_log::writes[memory][port],
                        want));
      end
    end
  endtask

  // SHORT FRAMES
  // Seven bursts of the tremor4 frames follow each other under ARM 1, with a ring reset while the second takes its
  // frames and a core reset before the sixth. A frame
  // cut before the end of its window is streamed again whole, so every burst takes frames 0 to 3 and gives the
  // case's image. After each burst a filler frame runs until the engine is idle, and the next burst's start of
  // frame cuts it short.
  localparam int SHORT_FRAME = 9;
  localparam int WINDOW_LAST_PIXEL = 91 * 160 + 111;
  localparam int SHORT_BURSTS = 7;
  localparam int SHORT_RESET_BEFORE = 5;
  localparam int SHORT_RING_RESET_IN = 1;
  localparam int SHORT_FIRST_READ = 2000;
  localparam int SHORT_LATE_READ = 100;

  // Per burst: the case frame that is cut (-1 for none), its pixels up to the cutting start of frame, the flag
  int    short_cut_frame [SHORT_BURSTS] = '{0, -1, 0, 3, 1, 3, 3};
  int    short_cut_pixels [SHORT_BURSTS] = '{9000, 0, 1, WINDOW_LAST_PIXEL + 3, 8000, 10000, WINDOW_LAST_PIXEL + 2};
  bit    short_flag [SHORT_BURSTS] = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1};
  string short_what [SHORT_BURSTS] = '{"first frame cut in its window", "no cut", "one-pixel first frame",
                                       "last frame cut 3 cycles after its window", "middle frame cut",
                                       "last frame cut before its window ends",
                                       "last frame cut 2 cycles after its window"};

  int     short_burst = -1;
  int     short_burst_pixels = 0;
  bit     short_in_filler = 1'b0;
  int     short_filler_pixels = 0;
  bit     short_next = 1'b0;
  bit     short_pause = 1'b0;
  longint short_last_start = 0;
  int     short_last_pixels = FRAME_PIXELS;
  int     short_errors = 0;
  string  short_first_error = "";

  task automatic short_check(input bit condition, input string what);
    if (!condition) begin
      if (short_errors == 0) short_first_error = what;
      short_errors++;
    end
    check(condition, what);
  endtask

  task automatic short_status(input bit want, input string what, output logic [15:0] status);
    ring_read(STATUS, status);
    short_check(status[15:10] == 6'h00 && status[SHORT_FRAME] == want,
                $sformatf("short_frames: %s: STATUS read %s, expected SHORT_FRAME %0d and bits 15:10 at 0", what,
                          hex16(status), want));
  endtask

  // The place of a cut in cycles decides whether it counts, so every cut piece must have gone in at one pixel a
  // cycle, up to the start of frame that ends it.
  task automatic short_start(input logic [15:0] data);
    send_pixel(data, 1'b1);
    if (short_last_pixels < FRAME_PIXELS) begin
      check(core_cycle - short_last_start == short_last_pixels,
            $sformatf("short_frames: a frame cut after %0d pixels was cut %0d cycles after its start of frame",
                      short_last_pixels, core_cycle - short_last_start));
    end
    short_last_start = core_cycle;
  endtask

  task automatic short_piece(input int frame, input int pixels);
    short_start(frame_memory[frame * FRAME_PIXELS][15:0]);
    short_last_pixels = pixels;
    short_burst_pixels++;
    for (int pixel = 1; pixel < pixels; pixel++) begin
      send_pixel(frame_memory[frame * FRAME_PIXELS + pixel][15:0], 1'b0);
      short_burst_pixels++;
    end
  endtask

  task automatic short_filler();
    short_filler_pixels = 0;
    short_in_filler = 1'b1;
    while (!short_next) begin
      if (short_pause) begin
        pix_in_valid = 1'b0;
        @(negedge clk);
      end else if (short_filler_pixels == 0) begin
        short_start(16'($urandom));
        short_last_pixels = FRAME_PIXELS;
        short_filler_pixels++;
      end else begin
        send_pixel(16'($urandom), 1'b0);
        short_filler_pixels++;
      end
    end
    short_next = 1'b0;
    short_in_filler = 1'b0;
  endtask

  task automatic short_stream();
    @(negedge clk);
    for (int burst = 0; burst < SHORT_BURSTS; burst++) begin
      short_burst = burst;
      short_burst_pixels = 0;
      for (int frame = 0; frame < case_frames; frame++) begin
        if (frame == short_cut_frame[burst]) begin
          short_piece(frame, short_cut_pixels[burst]);
          if (short_cut_pixels[burst] > WINDOW_LAST_PIXEL) continue;
        end
        short_piece(frame, FRAME_PIXELS);
      end
      short_filler();
    end
    pix_in_valid = 1'b0;
    pix_in_sof = 1'b0;
  endtask

  // Reads STATUS while the burst takes frames, after its last cut, during its readout and after its last point,
  // then waits for BUSY to fall.
  task automatic short_frame_burst(input int burst, input bit previous);
    logic [15:0] status;
    string       what = $sformatf("burst %0d (%s)", burst, short_what[burst]);
    bit          flag = short_flag[burst];
    int          limit;

    phase = {what, ", taking frames"};
    while (short_burst != burst || short_burst_pixels < SHORT_FIRST_READ) core_cycles(1);
    short_status(previous, {what, ", while it takes its first frame"}, status);
    check(status[BUSY], $sformatf("short_frames: %s: STATUS read %s while it takes frames, BUSY low", what,
                                  hex16(status)));
    if (burst == SHORT_RING_RESET_IN) begin
      short_ring_reset(previous, what);
    end
    while (short_burst != burst || !short_in_filler || short_filler_pixels < SHORT_LATE_READ) core_cycles(1);
    short_status(previous, {what, ", after its cuts, before its readout"}, status);
    check(image_index == 0, $sformatf("short_frames: %s: the read after the cuts ended after the readout began",
                                      what));

    phase = {what, ", readout"};
    while (image_index == 0) core_cycles(1);
    ring_cycles(STATUS_LAG_RING_CYCLES);
    short_status(flag, $sformatf("%s, %0d ring cycles into its readout", what, STATUS_LAG_RING_CYCLES), status);
    check(status[BUSY] && image_index < GRID_POINTS,
          $sformatf("short_frames: %s: the read in the readout came after it (STATUS %s, %0d points out)", what,
                    hex16(status), image_index));
    while (image_index < GRID_POINTS) core_cycles(1);
    short_status(flag, {what, ", after its last point"}, status);

    phase = {what, ", idle"};
    limit = ring_samples + 2 * STATUS_LAG_RING_CYCLES;
    while (status[BUSY] && ring_samples <= limit) begin
      short_status(flag, {what, ", after its readout"}, status);
    end
    check(!status[BUSY], $sformatf("short_frames: %s: BUSY still high %0d ring cycles after the last point", what,
                                   2 * STATUS_LAG_RING_CYCLES));
    $display("short_frames: %s: SHORT_FRAME checked at %0d before the readout and %0d from it, %0d points compared",
             what, previous, flag, image_index);
  endtask

  // A minimum-length ring reset while the burst takes its frames. STATUS reads 0 until the first status transfer
  // after it, which READY marks, and from then on the flag that the core still holds from the last readout.
  task automatic short_ring_reset(input bit held, input string what);
    logic [31:0] reply;
    logic [15:0] status;
    int          limit;
    int          reads = 0;
    bit          want;
    phase = {what, ", ring reset"};
    check(held != short_flag[SHORT_RING_RESET_IN],
          "short_frames: the flag held across the ring reset equals the next burst's own, so the test proves nothing");
    wait_ns($urandom_range(79000) / 1000.0);
    ring_reset_pulse(RESET_MIN_NS);

    // READS FROM THE FIRST SERVED EDGE
    ring_send({READ_FRAME, STATUS, 16'($urandom)}, 4, 1'b1, FIRST_SERVED_EDGE, reply);
    check(reply[31:24] == (READ_FRAME | 8'h08),
          $sformatf("short_frames: %s: the read on edge %0d after the ring reset left as 0x%02h", what,
                    FIRST_SERVED_EDGE, reply[31:24]));
    status = reply[15:0];
    $display("short_frames: %s: STATUS read %s on edge %0d after the ring reset", what, hex16(status),
             FIRST_SERVED_EDGE);
    limit = ring_samples + STATUS_LAG_RING_CYCLES;
    forever begin
      reads++;
      want = status[READY] && held;
      short_check(status[15:10] == 6'h00 && status[SHORT_FRAME] == want,
                  $sformatf("short_frames: %s: STATUS read %s after the ring reset, expected SHORT_FRAME %0d", what,
                            hex16(status), want));
      if (status[READY] || ring_samples > limit) break;
      ring_read(STATUS, status);
    end
    check(status[READY], $sformatf("short_frames: %s: STATUS still read %s %0d ring cycles after the node served again",
                                   what, hex16(status), STATUS_LAG_RING_CYCLES));

    // CONFIGURATION BACK FROM THE CORE
    poll_register(CTRL, CTRL_BITS, ARM | length_value(1'b0, case_frames), STATUS_LAG_RING_CYCLES,
                  {what, ", CTRL takes back the applied configuration after the ring reset"});
    expect_register(APPLIED, CTRL_BITS, ARM | length_value(1'b0, case_frames),
                    {what, ", APPLIED after the ring reset"});
    $display("short_frames: %s: SHORT_FRAME %0d in %0d reads of STATUS after the ring reset", what, held, reads);
    phase = {what, ", taking frames"};
  endtask

  task automatic short_core_reset();
    logic [15:0] status;
    phase = "short frames, core reset";
    short_pause = 1'b1;
    core_cycles(4);
    assert_core_reset();
    ring_cycles(STATUS_LAG_RING_CYCLES);
    ring_read(STATUS, status);
    short_check(status == 16'h0000, $sformatf("short_frames: STATUS read %s during the core reset, expected 0x0000",
                                              hex16(status)));
    @(core_sample);
    rst_n = 1'b1;
    poll_register(STATUS, 16'h0002, 16'h0002, 400, "clear pass after the core reset");
    short_status(1'b0, "after the core reset", status);
    poll_register(APPLIED, CTRL_BITS, ARM | length_value(1'b0, case_frames), 64, "ARM in force after the core reset");
    short_pause = 1'b0;
  endtask

  task automatic test_short_frames();
    bit          loaded;
    bit          previous = 1'b0;
    logic [15:0] status;
    load_case("tremor4", loaded);
    if (!loaded) return;
    start_up(1'b0);
    wait_ring_ready();
    poll_register(STATUS, 16'h0002, 16'h0002, 400, "clear pass after reset");
    short_status(1'b0, "after reset", status);
    configure(ARM | length_value(1'b0, case_frames), "short frames configuration");
    arm_image();
    fork
      short_stream();
      begin
        for (int burst = 0; burst < SHORT_BURSTS; burst++) begin
          if (burst > 0) begin
            image_armed = 1'b0;
            core_cycles(2);
            arm_image();
            if (burst == SHORT_RESET_BEFORE) begin
              short_core_reset();
              previous = 1'b0;
            end else begin
              check(short_filler_pixels < FRAME_PIXELS - 1,
                    $sformatf("short_frames: the filler before burst %0d reached %0d pixels, so no cut began it",
                              burst, short_filler_pixels));
            end
            short_next = 1'b1;
          end
          short_frame_burst(burst, previous);
          previous = short_flag[burst];
        end
        image_armed = 1'b0;
        short_next = 1'b1;
      end
    join
    if (short_errors > 0) begin
      $error("short_frames: %0d SHORT_FRAME checks failed, the first: %s", short_errors, short_first_error);
    end
  endtask

  // WATCHDOG
  initial begin
    real limit_us;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_list));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test_name)
      "workload": limit_us = 1500.0;
      "stalls": limit_us = 3000.0;
      "tremor16": limit_us = 4000.0;
      "cases": limit_us = 5000.0;
      "core_reset": limit_us = 6000.0;
      "ring_reset": limit_us = 2000.0;
      "both_resets": limit_us = 2500.0;
      "reset_sweep": limit_us = 6000.0;
      "ring_regs": limit_us = 1500.0;
      "short_frames": limit_us = 12000.0;
      default: limit_us = 1000.0;
    endcase
    #(limit_us * 1us);
    fail($sformatf("watchdog: %s did not end within %0.0f us, in phase: %s", test_name, limit_us, phase));
    finish_run();
  end

  // RUN
  // Both resets fall 0.1 ns into the run, before the first clock edge, so that their asynchronous assertion
  // acts from any start state, also in a two-state simulator where a reset that starts low makes no edge.
  initial begin
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(0.1ns);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    bist_mode = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    pix_in_valid = 1'b0;
    pix_in_sof = 1'b0;
    pix_in_data = 16'h0000;
    pix_out_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_sof = 1'b0;
    ring_in_data = 8'h00;
    #(1ns);
    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, clk_period_ns);
    case (test_name)
      "workload": test_workload();
      "stalls": test_cases(case_list != "" ? case_list : (case_name != "" ? case_name : "gradient"), 1'b1);
      "tremor16": test_tremor16();
      "cases": test_cases(case_list != "" ? case_list : case_name, 1'b0);
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "both_resets": test_both_resets();
      "reset_sweep": test_reset_sweep();
      "ring_regs": test_ring_regs();
      "short_frames": test_short_frames();
      "bist", "bist_fault": test_bist();
      default: fail($sformatf("unknown +test=%s", test_name));
    endcase
    ring_cycles(2);
    finish_run();
  end

endmodule
