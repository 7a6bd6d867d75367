diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -68,13 +68,13 @@
       "+test=workload +case=tremor4",
       "+test=stalls +case=gradient +seed=11",
       "+test=tremor16 +case=tremor16",
-      "+test=cases +cases=large_shift,offgrid",
-      "+test=cases +cases=flat,high_bits",
+      "+test=cases +cases=large_shift,offgrid,flat,high_bits",
       "+test=core_reset +case=tremor4 +seed=3",
       "+test=ring_reset +case=tremor4 +seed=4",
       "+test=both_resets +case=high_bits +seed=7",
       "+test=reset_sweep +seed=5",
       "+test=ring_regs +seed=6",
+      "+test=short_frames +seed=8",
       "+test=bist",
       "+test=bist_fault +sram_fault=g_bank[3] +sram_fault_port_b=u_projmem"
     ],
diff -ruN a/model/microburst_model.py b/model/microburst_model.py
--- a/model/microburst_model.py
+++ b/model/microburst_model.py
@@ -350,6 +350,41 @@
     return result
 
 
+# SHORT-FRAME FLAG
+WINDOW_LAST_PIXEL = (WIN_ROW0 + WIN_SIZE - 1) * FRAME_COLS + WIN_COL0 + WIN_SIZE - 1
+CUT_GRACE_CYCLES = 2  # a cut taken up to this many cycles after the last window pixel still counts
+
+
+def burst_frames(lengths, burst_len=4):
+    """The frames that a burst takes and its SHORT_FRAME flag, for frames streamed at one pixel a cycle.
+
+    lengths holds the pixels of every frame from the burst's first start of frame on, each frame ended by the
+    next start of frame, or None for a frame that no start of frame ends. The start of frame that begins the
+    burst is not in the list, so a cut that it makes never counts. Returns the indices of the frames taken and
+    the flag.
+    """
+    if not 4 <= burst_len <= 16:
+        raise ValueError("a burst has 4 to 16 frames")
+    taken = []
+    flag = False
+    for index, length in enumerate(lengths):
+        if length is not None and length < 1:
+            raise ValueError("a frame holds at least its start of frame")
+        pixels = FRAME_PIXELS if length is None else min(length, FRAME_PIXELS)
+        cut = length is not None and length < FRAME_PIXELS
+        if pixels > WINDOW_LAST_PIXEL:
+            taken.append(index)
+        if len(taken) < burst_len:
+            if length is None:
+                break
+            flag = flag or cut
+            continue
+        if cut and length - WINDOW_LAST_PIXEL <= CUT_GRACE_CYCLES:
+            flag = True
+        return taken, flag
+    raise ValueError("the frames end before the burst has taken %d" % burst_len)
+
+
 # SCENE GENERATOR
 def cubic_weights(fraction):
     """Keys cubic convolution weights (a = -0.5) for samples -1, 0, 1 and 2 around a fractional position."""
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -278,6 +278,46 @@
     assert worst <= 6.0, "worst error %.2f sixteenths exceeds 3/8 pixel" % worst
 
 
+# SHORT-FRAME FLAG
+WHOLE = model.FRAME_PIXELS
+
+
+def test_short_frame_cases():
+    last = model.WINDOW_LAST_PIXEL
+    assert last == 14671
+    cases = [
+        ("none", [WHOLE, WHOLE, WHOLE, WHOLE, None], [0, 1, 2, 3], False),
+        ("first frame cut in its window", [9000, WHOLE, WHOLE, WHOLE, WHOLE], [1, 2, 3, 4], True),
+        ("middle frame cut", [WHOLE, 8000, WHOLE, WHOLE, WHOLE], [0, 2, 3, 4], True),
+        ("last frame cut before its window ends", [WHOLE, WHOLE, WHOLE, 10000, WHOLE], [0, 1, 2, 4], True),
+        ("last frame cut one pixel short of its window", [WHOLE, WHOLE, WHOLE, last, WHOLE], [0, 1, 2, 4], True),
+        ("cut in the cycle after the last window pixel", [WHOLE, WHOLE, WHOLE, last + 1], [0, 1, 2, 3], True),
+        ("cut two cycles after the last window pixel", [WHOLE, WHOLE, WHOLE, last + 2], [0, 1, 2, 3], True),
+        ("cut three cycles after the last window pixel", [WHOLE, WHOLE, WHOLE, last + 3], [0, 1, 2, 3], False),
+        ("cut long after the last window", [WHOLE, WHOLE, WHOLE, 16000, 500], [0, 1, 2, 3], False),
+        ("one-pixel first frame", [1, WHOLE, WHOLE, WHOLE, None], [1, 2, 3, 4], True),
+        ("frame cut after its window in the middle", [WHOLE, 16000, WHOLE, WHOLE, None], [0, 1, 2, 3], True),
+        ("pixels past the 19,200th", [WHOLE + 40, WHOLE + 1, WHOLE, WHOLE, None], [0, 1, 2, 3], False),
+    ]
+    for what, lengths, taken, flag in cases:
+        assert model.burst_frames(lengths) == (taken, flag), what
+
+
+def test_short_frame_burst_length():
+    assert model.burst_frames([WHOLE] * 6 + [9000, WHOLE, WHOLE, None], burst_len=9) == (
+        [0, 1, 2, 3, 4, 5, 7, 8, 9], True)
+    assert model.burst_frames([WHOLE] * 16, burst_len=16) == (list(range(16)), False)
+
+
+def test_short_frame_rejects_too_few_frames():
+    for lengths in ([WHOLE, WHOLE, WHOLE], [WHOLE, 9000, WHOLE, None], [WHOLE, WHOLE, WHOLE, 5000]):
+        try:
+            model.burst_frames(lengths)
+        except ValueError:
+            continue
+        raise AssertionError("accepted %s" % lengths)
+
+
 # CASES
 def test_committed_cases_match_model():
     assert make_cases.write_cases(make_cases.CASES_DIR, sorted(make_cases.CASES), check=True) == 0
diff -ruN a/rtl/mb_ingest.sv b/rtl/mb_ingest.sv
--- a/rtl/mb_ingest.sv
+++ b/rtl/mb_ingest.sv
@@ -17,6 +17,7 @@
   output logic                  win_end,
 
   output logic                  frame_start,
+  output logic                  frame_cut,             // start of frame taken before the 19,200th pixel
   output logic                  roi_end,
   input  logic                  fb_write_enable,
   input  logic [9:0]            fb_free_words,
@@ -115,6 +116,7 @@
   // A start of frame also waits for a pending word, so that roi_end always comes before the next frame_start.
   assign blocked = head_sof ? write_pending : (frame_active & word_complete & (write_pending | ~word_free));
   assign skid_pop = head_valid & ~blocked;
+  assign frame_cut = skid_pop & head_sof & frame_active;
 
   // The compare is registered because fb_free_words comes from across the die. A stale result is safe, because
   // the count never falls while a ROI is written and words complete at least four pixels apart.
diff -ruN a/rtl/mb_ring.sv b/rtl/mb_ring.sv
--- a/rtl/mb_ring.sv
+++ b/rtl/mb_ring.sv
@@ -15,6 +15,8 @@
   output logic [4:0]  cfg_burst_len,
   input  logic        core_idle,
   input  logic        busy,
+  input  logic        in_burst,
+  input  logic        short_frame,
   input  logic        ready,
   input  logic [3:0]  frame_index,
   input  logic [15:0] frame_count,
@@ -41,6 +43,7 @@
   logic        status_busy;
   logic        status_ready;
   logic        status_pending;
+  logic        status_short_frame;
   logic [3:0]  status_frame_index;
   logic [15:0] status_frame_count;
   logic [10:0] status_shift_x;
@@ -75,6 +78,7 @@
     .status_busy           (status_busy),
     .status_ready          (status_ready),
     .status_pending        (status_pending),
+    .status_short_frame    (status_short_frame),
     .status_frame_index    (status_frame_index),
     .status_frame_count    (status_frame_count),
     .status_shift_x        (status_shift_x),
@@ -98,6 +102,8 @@
     .cfg_burst_len         (cfg_burst_len),
     .core_idle             (core_idle),
     .busy                  (busy),
+    .in_burst              (in_burst),
+    .short_frame           (short_frame),
     .ready                 (ready),
     .frame_index           (frame_index),
     .frame_count           (frame_count),
@@ -119,6 +125,7 @@
     .status_busy           (status_busy),
     .status_ready          (status_ready),
     .status_pending        (status_pending),
+    .status_short_frame    (status_short_frame),
     .status_frame_index    (status_frame_index),
     .status_frame_count    (status_frame_count),
     .status_shift_x        (status_shift_x),
diff -ruN a/rtl/mb_ring_core.sv b/rtl/mb_ring_core.sv
--- a/rtl/mb_ring_core.sv
+++ b/rtl/mb_ring_core.sv
@@ -8,6 +8,8 @@
   output logic [4:0]  cfg_burst_len,
   input  logic        core_idle,
   input  logic        busy,
+  input  logic        in_burst,
+  input  logic        short_frame,
   input  logic        ready,
   input  logic [3:0]  frame_index,
   input  logic [15:0] frame_count,
@@ -29,6 +31,7 @@
   output logic        status_busy,
   output logic        status_ready,
   output logic        status_pending,
+  output logic        status_short_frame,
   output logic [3:0]  status_frame_index,
   output logic [15:0] status_frame_count,
   output logic [10:0] status_shift_x,
@@ -203,4 +206,11 @@
     end
   end
 
+  // The flag of a burst is sent only once its readout has begun, so that the ring shows the burst read out last.
+  always_ff @(posedge clk) begin
+    if (load_status && !in_burst) begin
+      status_short_frame <= short_frame;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/mb_ring_node.sv b/rtl/mb_ring_node.sv
--- a/rtl/mb_ring_node.sv
+++ b/rtl/mb_ring_node.sv
@@ -21,6 +21,7 @@
   input  logic        status_busy,
   input  logic        status_ready,
   input  logic        status_pending,
+  input  logic        status_short_frame,
   input  logic [3:0]  status_frame_index,
   input  logic [15:0] status_frame_count,
   input  logic [10:0] status_shift_x,
@@ -85,6 +86,7 @@
   logic                  copy_busy;
   logic                  copy_ready;
   logic                  copy_pending;
+  logic                  copy_short_frame;
   logic [3:0]            copy_frame_index;
   logic [15:0]           copy_frame_count;
   logic [10:0]           copy_shift_x;
@@ -217,7 +219,7 @@
   always_comb begin
     case (in_data)
       ADDRESS_CTRL:           register_value = {ctrl_arm, 10'd0, ctrl_burst_len};
-      ADDRESS_STATUS:         register_value = {7'd0, copy_pending, copy_frame_index, copy_bist_fail,
+      ADDRESS_STATUS:         register_value = {6'd0, copy_short_frame, copy_pending, copy_frame_index, copy_bist_fail,
                                                 copy_bist_done, copy_ready, copy_busy};
       ADDRESS_SHIFT_X:        register_value = {{5{copy_shift_x[10]}}, copy_shift_x};
       ADDRESS_SHIFT_Y:        register_value = {{5{captured_shift_y[10]}}, captured_shift_y};
@@ -365,6 +367,7 @@
       copy_busy <= 1'b0;
       copy_ready <= 1'b0;
       copy_pending <= 1'b0;
+      copy_short_frame <= 1'b0;
       copy_frame_index <= 4'd0;
       copy_frame_count <= 16'd0;
       copy_shift_x <= 11'd0;
@@ -381,6 +384,7 @@
       copy_busy <= 1'b0;
       copy_ready <= 1'b0;
       copy_pending <= 1'b0;
+      copy_short_frame <= 1'b0;
       copy_frame_index <= 4'd0;
       copy_frame_count <= 16'd0;
       copy_shift_x <= 11'd0;
@@ -397,6 +401,7 @@
       copy_busy <= status_busy;
       copy_ready <= status_ready;
       copy_pending <= status_pending;
+      copy_short_frame <= status_short_frame;
       copy_frame_index <= status_frame_index;
       copy_frame_count <= status_frame_count;
       copy_shift_x <= status_shift_x;
diff -ruN a/rtl/mb_seq.sv b/rtl/mb_seq.sv
--- a/rtl/mb_seq.sv
+++ b/rtl/mb_seq.sv
@@ -10,6 +10,7 @@
   input  logic [4:0]  cfg_burst_len,
 
   input  logic        frame_start,
+  input  logic        frame_cut,
   input  logic        win_end,
   input  logic        roi_end,
   output logic        fb_write_enable,
@@ -42,7 +43,9 @@
   output logic        ready,
   output logic        idle,
   output logic [3:0]  frame_index,        // burst index of the last registered frame
-  output logic [15:0] frame_count         // starts of frame since reset, wrapping
+  output logic [15:0] frame_count,        // starts of frame since reset, wrapping
+  output logic        in_burst,
+  output logic        short_frame         // a frame of the burst was cut short
 );
 
   // Bit 1 of the state is busy, and any state but the clear pass is ready.
@@ -68,7 +71,6 @@
   logic        count_settling;
   logic        count_valid;
 
-  logic        in_burst;
   logic        taking;
   logic        burst_begin;
   logic        frame_complete;
@@ -162,6 +164,18 @@
     end
   end
 
+  // SHORT FRAMES
+  // A cut in the cycle that begins a burst can only be of the burst's first frame, so it sets the flag.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      short_frame <= 1'b0;
+    end else if (burst_begin) begin
+      short_frame <= frame_cut;
+    end else if (taking && frame_cut) begin
+      short_frame <= 1'b1;
+    end
+  end
+
   // REGISTRATION
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ruN a/rtl/microburst.sv b/rtl/microburst.sv
--- a/rtl/microburst.sv
+++ b/rtl/microburst.sv
@@ -97,6 +97,7 @@
   logic [13:0] win_data;
   logic        win_end;
   logic        frame_start;
+  logic        frame_cut;
   logic        roi_end;
   logic        fb_write_enable;
   logic [9:0]  fb_free_words;
@@ -120,6 +121,7 @@
     .win_data        (win_data),
     .win_end         (win_end),
     .frame_start     (frame_start),
+    .frame_cut       (frame_cut),
     .roi_end         (roi_end),
     .fb_write_enable (fb_write_enable),
     .fb_free_words   (fb_free_words),
@@ -257,6 +259,8 @@
   logic        status_ready;
   logic [3:0]  frame_index;
   logic [15:0] frame_count;
+  logic        in_burst;
+  logic        short_frame;
 
   mb_seq u_seq (
     .clk               (clk),
@@ -265,6 +269,7 @@
     .cfg_arm           (cfg_arm),
     .cfg_burst_len     (cfg_burst_len),
     .frame_start       (frame_start),
+    .frame_cut         (frame_cut),
     .win_end           (win_end),
     .roi_end           (roi_end),
     .fb_write_enable   (fb_write_enable),
@@ -292,6 +297,8 @@
     .ready             (status_ready),
     .frame_index       (frame_index),
     .frame_count       (frame_count),
+    .in_burst          (in_burst),
+    .short_frame       (short_frame),
     .idle              (core_idle)
   );
 
@@ -311,6 +318,8 @@
     .cfg_burst_len  (cfg_burst_len),
     .core_idle      (core_idle),
     .busy           (status_busy),
+    .in_burst       (in_burst),
+    .short_frame    (short_frame),
     .ready          (status_ready),
     .frame_index    (frame_index),
     .frame_count    (frame_count),
diff -ruN a/tb/microburst_tb.sv b/tb/microburst_tb.sv
--- a/tb/microburst_tb.sv
+++ b/tb/microburst_tb.sv
@@ -1975,7 +1975,7 @@
     ring_take();
     ring_cycles(STATUS_LAG_RING_CYCLES);
     expect_register(BIST_FLAGS, 16'hFFFF, {4'h0, want_flags}, "BIST result");
-    expect_register(STATUS, 16'h000C, {12'h000, want_flags != 0, 3'b100}, "BIST result");
+    expect_register(STATUS, 16'hFE0C, {12'h000, want_flags != 0, 3'b100}, "BIST result, SHORT_FRAME low");
     ring_give();
     repeat (1000) begin
       @(core_sample);
@@ -2006,6 +2006,261 @@
     end
   endtask
 
+  // SHORT FRAMES
+  // Seven bursts of the tremor4 frames follow each other under ARM 1, with a ring reset while the second takes its
+  // frames and a core reset before the sixth. A frame
+  // cut before the end of its window is streamed again whole, so every burst takes frames 0 to 3 and gives the
+  // case's image. After each burst a filler frame runs until the engine is idle, and the next burst's start of
+  // frame cuts it short.
+  localparam int SHORT_FRAME = 9;
+  localparam int WINDOW_LAST_PIXEL = 91 * 160 + 111;
+  localparam int SHORT_BURSTS = 7;
+  localparam int SHORT_RESET_BEFORE = 5;
+  localparam int SHORT_RING_RESET_IN = 1;
+  localparam int SHORT_FIRST_READ = 2000;
+  localparam int SHORT_LATE_READ = 100;
+
+  // Per burst: the case frame that is cut (-1 for none), its pixels up to the cutting start of frame, the flag
+  int    short_cut_frame [SHORT_BURSTS] = '{0, -1, 0, 3, 1, 3, 3};
+  int    short_cut_pixels [SHORT_BURSTS] = '{9000, 0, 1, WINDOW_LAST_PIXEL + 3, 8000, 10000, WINDOW_LAST_PIXEL + 2};
+  bit    short_flag [SHORT_BURSTS] = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1};
+  string short_what [SHORT_BURSTS] = '{"first frame cut in its window", "no cut", "one-pixel first frame",
+                                       "last frame cut 3 cycles after its window", "middle frame cut",
+                                       "last frame cut before its window ends",
+                                       "last frame cut 2 cycles after its window"};
+
+  int     short_burst = -1;
+  int     short_burst_pixels = 0;
+  bit     short_in_filler = 1'b0;
+  int     short_filler_pixels = 0;
+  bit     short_next = 1'b0;
+  bit     short_pause = 1'b0;
+  longint short_last_start = 0;
+  int     short_last_pixels = FRAME_PIXELS;
+  int     short_errors = 0;
+  string  short_first_error = "";
+
+  task automatic short_check(input bit condition, input string what);
+    if (!condition) begin
+      if (short_errors == 0) short_first_error = what;
+      short_errors++;
+    end
+    check(condition, what);
+  endtask
+
+  task automatic short_status(input bit want, input string what, output logic [15:0] status);
+    ring_read(STATUS, status);
+    short_check(status[15:10] == 6'h00 && status[SHORT_FRAME] == want,
+                $sformatf("short_frames: %s: STATUS read %s, expected SHORT_FRAME %0d and bits 15:10 at 0", what,
+                          hex16(status), want));
+  endtask
+
+  // The place of a cut in cycles decides whether it counts, so every cut piece must have gone in at one pixel a
+  // cycle, up to the start of frame that ends it.
+  task automatic short_start(input logic [15:0] data);
+    send_pixel(data, 1'b1);
+    if (short_last_pixels < FRAME_PIXELS) begin
+      check(core_cycle - short_last_start == short_last_pixels,
+            $sformatf("short_frames: a frame cut after %0d pixels was cut %0d cycles after its start of frame",
+                      short_last_pixels, core_cycle - short_last_start));
+    end
+    short_last_start = core_cycle;
+  endtask
+
+  task automatic short_piece(input int frame, input int pixels);
+    short_start(frame_memory[frame * FRAME_PIXELS][15:0]);
+    short_last_pixels = pixels;
+    short_burst_pixels++;
+    for (int pixel = 1; pixel < pixels; pixel++) begin
+      send_pixel(frame_memory[frame * FRAME_PIXELS + pixel][15:0], 1'b0);
+      short_burst_pixels++;
+    end
+  endtask
+
+  task automatic short_filler();
+    short_filler_pixels = 0;
+    short_in_filler = 1'b1;
+    while (!short_next) begin
+      if (short_pause) begin
+        pix_in_valid = 1'b0;
+        @(negedge clk);
+      end else if (short_filler_pixels == 0) begin
+        short_start(16'($urandom));
+        short_last_pixels = FRAME_PIXELS;
+        short_filler_pixels++;
+      end else begin
+        send_pixel(16'($urandom), 1'b0);
+        short_filler_pixels++;
+      end
+    end
+    short_next = 1'b0;
+    short_in_filler = 1'b0;
+  endtask
+
+  task automatic short_stream();
+    @(negedge clk);
+    for (int burst = 0; burst < SHORT_BURSTS; burst++) begin
+      short_burst = burst;
+      short_burst_pixels = 0;
+      for (int frame = 0; frame < case_frames; frame++) begin
+        if (frame == short_cut_frame[burst]) begin
+          short_piece(frame, short_cut_pixels[burst]);
+          if (short_cut_pixels[burst] > WINDOW_LAST_PIXEL) continue;
+        end
+        short_piece(frame, FRAME_PIXELS);
+      end
+      short_filler();
+    end
+    pix_in_valid = 1'b0;
+    pix_in_sof = 1'b0;
+  endtask
+
+  // Reads STATUS while the burst takes frames, after its last cut, during its readout and after its last point,
+  // then waits for BUSY to fall.
+  task automatic short_frame_burst(input int burst, input bit previous);
+    logic [15:0] status;
+    string       what = $sformatf("burst %0d (%s)", burst, short_what[burst]);
+    bit          flag = short_flag[burst];
+    int          limit;
+
+    phase = {what, ", taking frames"};
+    while (short_burst != burst || short_burst_pixels < SHORT_FIRST_READ) core_cycles(1);
+    short_status(previous, {what, ", while it takes its first frame"}, status);
+    check(status[BUSY], $sformatf("short_frames: %s: STATUS read %s while it takes frames, BUSY low", what,
+                                  hex16(status)));
+    if (burst == SHORT_RING_RESET_IN) begin
+      short_ring_reset(previous, what);
+    end
+    while (short_burst != burst || !short_in_filler || short_filler_pixels < SHORT_LATE_READ) core_cycles(1);
+    short_status(previous, {what, ", after its cuts, before its readout"}, status);
+    check(image_index == 0, $sformatf("short_frames: %s: the read after the cuts ended after the readout began",
+                                      what));
+
+    phase = {what, ", readout"};
+    while (image_index == 0) core_cycles(1);
+    ring_cycles(STATUS_LAG_RING_CYCLES);
+    short_status(flag, $sformatf("%s, %0d ring cycles into its readout", what, STATUS_LAG_RING_CYCLES), status);
+    check(status[BUSY] && image_index < GRID_POINTS,
+          $sformatf("short_frames: %s: the read in the readout came after it (STATUS %s, %0d points out)", what,
+                    hex16(status), image_index));
+    while (image_index < GRID_POINTS) core_cycles(1);
+    short_status(flag, {what, ", after its last point"}, status);
+
+    phase = {what, ", idle"};
+    limit = ring_samples + 2 * STATUS_LAG_RING_CYCLES;
+    while (status[BUSY] && ring_samples <= limit) begin
+      short_status(flag, {what, ", after its readout"}, status);
+    end
+    check(!status[BUSY], $sformatf("short_frames: %s: BUSY still high %0d ring cycles after the last point", what,
+                                   2 * STATUS_LAG_RING_CYCLES));
+    $display("short_frames: %s: SHORT_FRAME checked at %0d before the readout and %0d from it, %0d points compared",
+             what, previous, flag, image_index);
+  endtask
+
+  // A minimum-length ring reset while the burst takes its frames. STATUS reads 0 until the first status transfer
+  // after it, which READY marks, and from then on the flag that the core still holds from the last readout.
+  task automatic short_ring_reset(input bit held, input string what);
+    logic [31:0] reply;
+    logic [15:0] status;
+    int          limit;
+    int          reads = 0;
+    bit          want;
+    phase = {what, ", ring reset"};
+    check(held != short_flag[SHORT_RING_RESET_IN],
+          "short_frames: the flag held across the ring reset equals the next burst's own, so the test proves nothing");
+    wait_ns($urandom_range(79000) / 1000.0);
+    ring_reset_pulse(RESET_MIN_NS);
+
+    // READS FROM THE FIRST SERVED EDGE
+    ring_send({READ_FRAME, STATUS, 16'($urandom)}, 4, 1'b1, FIRST_SERVED_EDGE, reply);
+    check(reply[31:24] == (READ_FRAME | 8'h08),
+          $sformatf("short_frames: %s: the read on edge %0d after the ring reset left as 0x%02h", what,
+                    FIRST_SERVED_EDGE, reply[31:24]));
+    status = reply[15:0];
+    $display("short_frames: %s: STATUS read %s on edge %0d after the ring reset", what, hex16(status),
+             FIRST_SERVED_EDGE);
+    limit = ring_samples + STATUS_LAG_RING_CYCLES;
+    forever begin
+      reads++;
+      want = status[READY] && held;
+      short_check(status[15:10] == 6'h00 && status[SHORT_FRAME] == want,
+                  $sformatf("short_frames: %s: STATUS read %s after the ring reset, expected SHORT_FRAME %0d", what,
+                            hex16(status), want));
+      if (status[READY] || ring_samples > limit) break;
+      ring_read(STATUS, status);
+    end
+    check(status[READY], $sformatf("short_frames: %s: STATUS still read %s %0d ring cycles after the node served again",
+                                   what, hex16(status), STATUS_LAG_RING_CYCLES));
+
+    // CONFIGURATION BACK FROM THE CORE
+    poll_register(CTRL, CTRL_BITS, ARM | length_value(1'b0, case_frames), STATUS_LAG_RING_CYCLES,
+                  {what, ", CTRL takes back the applied configuration after the ring reset"});
+    expect_register(APPLIED, CTRL_BITS, ARM | length_value(1'b0, case_frames),
+                    {what, ", APPLIED after the ring reset"});
+    $display("short_frames: %s: SHORT_FRAME %0d in %0d reads of STATUS after the ring reset", what, held, reads);
+    phase = {what, ", taking frames"};
+  endtask
+
+  task automatic short_core_reset();
+    logic [15:0] status;
+    phase = "short frames, core reset";
+    short_pause = 1'b1;
+    core_cycles(4);
+    assert_core_reset();
+    ring_cycles(STATUS_LAG_RING_CYCLES);
+    ring_read(STATUS, status);
+    short_check(status == 16'h0000, $sformatf("short_frames: STATUS read %s during the core reset, expected 0x0000",
+                                              hex16(status)));
+    @(core_sample);
+    rst_n = 1'b1;
+    poll_register(STATUS, 16'h0002, 16'h0002, 400, "clear pass after the core reset");
+    short_status(1'b0, "after the core reset", status);
+    poll_register(APPLIED, CTRL_BITS, ARM | length_value(1'b0, case_frames), 64, "ARM in force after the core reset");
+    short_pause = 1'b0;
+  endtask
+
+  task automatic test_short_frames();
+    bit          loaded;
+    bit          previous = 1'b0;
+    logic [15:0] status;
+    load_case("tremor4", loaded);
+    if (!loaded) return;
+    start_up(1'b0);
+    wait_ring_ready();
+    poll_register(STATUS, 16'h0002, 16'h0002, 400, "clear pass after reset");
+    short_status(1'b0, "after reset", status);
+    configure(ARM | length_value(1'b0, case_frames), "short frames configuration");
+    arm_image();
+    fork
+      short_stream();
+      begin
+        for (int burst = 0; burst < SHORT_BURSTS; burst++) begin
+          if (burst > 0) begin
+            image_armed = 1'b0;
+            core_cycles(2);
+            arm_image();
+            if (burst == SHORT_RESET_BEFORE) begin
+              short_core_reset();
+              previous = 1'b0;
+            end else begin
+              check(short_filler_pixels < FRAME_PIXELS - 1,
+                    $sformatf("short_frames: the filler before burst %0d reached %0d pixels, so no cut began it",
+                              burst, short_filler_pixels));
+            end
+            short_next = 1'b1;
+          end
+          short_frame_burst(burst, previous);
+          previous = short_flag[burst];
+        end
+        image_armed = 1'b0;
+        short_next = 1'b1;
+      end
+    join
+    if (short_errors > 0) begin
+      $error("short_frames: %0d SHORT_FRAME checks failed, the first: %s", short_errors, short_first_error);
+    end
+  endtask
+
   // WATCHDOG
   initial begin
     real limit_us;
@@ -2018,12 +2273,13 @@
       "workload": limit_us = 1500.0;
       "stalls": limit_us = 3000.0;
       "tremor16": limit_us = 4000.0;
-      "cases": limit_us = 3000.0;
+      "cases": limit_us = 5000.0;
       "core_reset": limit_us = 6000.0;
       "ring_reset": limit_us = 2000.0;
       "both_resets": limit_us = 2500.0;
       "reset_sweep": limit_us = 6000.0;
       "ring_regs": limit_us = 1500.0;
+      "short_frames": limit_us = 12000.0;
       default: limit_us = 1000.0;
     endcase
     #(limit_us * 1us);
@@ -2063,6 +2319,7 @@
       "both_resets": test_both_resets();
       "reset_sweep": test_reset_sweep();
       "ring_regs": test_ring_regs();
+      "short_frames": test_short_frames();
       "bist", "bist_fault": test_bist();
       default: fail($sformatf("unknown +test=%s", test_name));
     endcase
