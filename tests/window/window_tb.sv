// Unit bench of the ingest's window pixels and of the window position that the projection counts.
module window_tb;

  // FRAME GEOMETRY (Microburst-SRE specification, Frames and windows)
  localparam int FRAME_COLUMNS = 160;
  localparam int FRAME_PIXELS = FRAME_COLUMNS * 120;
  localparam int WINDOW_TOP = 28;
  localparam int WINDOW_BOTTOM = 91;
  localparam int WINDOW_LEFT = 48;
  localparam int WINDOW_RIGHT = 111;
  localparam int WINDOW_SIZE = 64;
  localparam int WINDOW_PIXELS = WINDOW_SIZE * WINDOW_SIZE;

  // Frame pixels are numbered from the start of frame, which is pixel 0.
  localparam int FIRST_INDEX = WINDOW_TOP * FRAME_COLUMNS + WINDOW_LEFT;           // window (0, 0)
  localparam int LAST_ROW_INDEX = WINDOW_BOTTOM * FRAME_COLUMNS + WINDOW_LEFT;     // window (63, 0)
  localparam int LAST_INDEX = WINDOW_BOTTOM * FRAME_COLUMNS + WINDOW_RIGHT;        // window (63, 63)

  localparam real CORE_PERIOD = 9.434;          // in the default time unit, as the RTL has none
  localparam int  RESET_CYCLES = 34;            // 4 ring clock cycles (320 ns), the shortest core reset
  localparam int  LATENCY_LIMIT = 8;            // from acceptance of a pixel to its win_valid
  localparam int  REDUCTION_LIMIT = 2000;
  localparam int  ERRORS_SHOWN = 8;             // of each kind
  localparam int  ERROR_LIMIT = 200;
  localparam int  RANDOM_FRAMES = 30;
  localparam int  WATCHDOG_CYCLES = 3_000_000;

  // PORTS
  logic        clk;
  logic        rst_n;
  logic [15:0] pix_in_data;
  logic        pix_in_valid;
  logic        pix_in_sof;
  logic        pix_in_ready;
  logic        win_valid;
  logic        win_first;
  logic [13:0] win_data;
  logic        win_end;
  logic        window_end;
  logic        frame_start;
  logic        frame_cut;
  logic        roi_end;
  logic        fb_write_enable;
  logic [9:0]  fb_free_words;
  logic        fb_rd_gnt;
  logic        fb_rd_valid;
  logic [63:0] fb_rd_data;
  logic        reduce_start;
  logic        prep_valid;
  logic        prep_axis;
  logic [5:0]  prep_index;
  logic [11:0] prep_data;
  logic        reduce_done;

  mb_ingest u_ingest (
    .clk             (clk),
    .scan_en         (1'b0),
    .rst_n           (rst_n),
    .pix_in_data     (pix_in_data),
    .pix_in_valid    (pix_in_valid),
    .pix_in_sof      (pix_in_sof),
    .pix_in_ready    (pix_in_ready),
    .win_valid       (win_valid),
    .win_first       (win_first),
    .win_data        (win_data),
    .win_end         (win_end),
    .frame_start     (frame_start),
    .frame_cut       (frame_cut),
    .roi_end         (roi_end),
    .fb_write_enable (fb_write_enable),
    .fb_free_words   (fb_free_words),
    .fb_rd_req       (1'b0),
    .fb_rd_addr      (10'd0),
    .fb_rd_gnt       (fb_rd_gnt),
    .fb_rd_valid     (fb_rd_valid),
    .fb_rd_data      (fb_rd_data),
    .bist_mode       (1'b0),
    .bist_bus        ('0),
    .bist_fail       ()
  );

  mb_project u_project (
    .clk          (clk),
    .rst_n        (rst_n),
    .win_valid    (win_valid),
    .win_first    (win_first),
    .win_data     (win_data),
    .window_end   (window_end),
    .reduce_start (reduce_start),
    .prep_valid   (prep_valid),
    .prep_axis    (prep_axis),
    .prep_index   (prep_index),
    .prep_data    (prep_data),
    .reduce_done  (reduce_done),
    .bist_mode    (1'b0),
    .bist_bus     ('0),
    .bist_fail    ()
  );

  // CLOCK
  initial begin
    clk = 1'b0;
    forever begin
      #(CORE_PERIOD * 0.5) clk = 1'b1;
      #(CORE_PERIOD * 0.5) clk = 1'b0;
    end
  end

  // ==========================================================================================================
  // BOOKKEEPING
  // ==========================================================================================================
  int     checks = 0;
  int     errors = 0;
  int     errors_by_kind [string];
  longint cycle = 0;

  // What a seed covers, counted from the pixels taken, and the least that a pass needs
  int seen [string];
  int least [string];
  string coverage_order [$];

  function automatic void check(input bit ok, input string kind, input string text);
    checks++;
    if (ok) return;
    errors++;
    if (!errors_by_kind.exists(kind)) errors_by_kind[kind] = 0;
    errors_by_kind[kind]++;
    if (errors_by_kind[kind] <= ERRORS_SHOWN) begin
      $error("%s", text);
    end else if (errors_by_kind[kind] == ERRORS_SHOWN + 1) begin
      $display("window bench: further errors of kind '%s' are counted, not shown", kind);
    end
  endfunction

  function automatic void require(input string name, input int minimum);
    seen[name] = 0;
    least[name] = minimum;
    coverage_order.push_back(name);
  endfunction

  function automatic void count(input string name);
    seen[name]++;
  endfunction

  initial begin
    require("full windows", 8);
    require("cut windows", 12);
    require("windows cut in their first row", 2);
    require("windows cut between their first and last rows", 2);
    require("windows cut in their last row", 2);
    require("windows cut by a core reset", 1);
    require("frames cut before the window", 3);
    require("frames cut after the window", 2);
    require("pixels dropped outside a frame", 10);
    require("window pixels checked", 8 * WINDOW_PIXELS);
    require("reductions", 6);
    require("core resets with window pixels on their way", 2);
    require("core resets during a reduction", 1);
  end

  // ==========================================================================================================
  // REFERENCE OF THE WINDOW POSITION
  // ==========================================================================================================
  typedef struct {
    int          row;           // in the window
    int          column;
    logic [13:0] data;
    int          frame;
    longint      taken;         // cycle in which the input took it
  } window_pixel_t;

  window_pixel_t due [$];       // taken and not yet seen at win_valid
  bit            frame_open = 1'b0;
  int            frame_number = 0;
  int            pixel_index = 0;       // of the frame's last pixel taken
  int            window_sent = 0;       // window pixels of the open frame taken
  bit            end_due = 1'b0;
  bit            reduction_busy = 1'b0;
  longint        reduction_begun = 0;

  function automatic string position(input logic [5:0] row, input logic [5:0] column);
    return $sformatf("(%0d, %0d)", row, column);
  endfunction

  // A frame that ends before its 19,200th pixel is classed by how much of its window was taken.
  function automatic void close_frame(input string cause);
    string where;
    if (!frame_open) return;
    frame_open = 1'b0;
    if (window_sent == 0) begin
      count("frames cut before the window");
      where = "before the window";
    end else if (window_sent == WINDOW_PIXELS) begin
      count("frames cut after the window");
      where = "after the window";
    end else begin
      int row = (window_sent - 1) / WINDOW_SIZE;
      count("cut windows");
      if (cause == "core reset") count("windows cut by a core reset");
      if (row == 0) begin
        count("windows cut in their first row");
      end else if (row == WINDOW_SIZE - 1) begin
        count("windows cut in their last row");
      end else begin
        count("windows cut between their first and last rows");
      end
      where = $sformatf("in window row %0d after %0d window pixels", row, window_sent);
    end
    $display("frame %0d: cut by a %s after %0d pixels, %s", frame_number, cause, pixel_index + 1, where);
  endfunction

  function automatic void take_pixel(input bit sof, input logic [13:0] data);
    int row;
    int column;
    if (sof) begin
      close_frame("start of frame");
      frame_open = 1'b1;
      frame_number++;
      pixel_index = 0;
      window_sent = 0;
    end else if (frame_open) begin
      pixel_index++;
    end else begin
      count("pixels dropped outside a frame");
      return;
    end

    row = pixel_index / FRAME_COLUMNS;
    column = pixel_index % FRAME_COLUMNS;
    if (row >= WINDOW_TOP && row <= WINDOW_BOTTOM && column >= WINDOW_LEFT && column <= WINDOW_RIGHT) begin
      due.push_back('{row: row - WINDOW_TOP, column: column - WINDOW_LEFT, data: data, frame: frame_number,
                      taken: cycle});
      window_sent++;
    end

    if (pixel_index == FRAME_PIXELS - 1) begin
      frame_open = 1'b0;
      $display("frame %0d: complete", frame_number);
    end
  endfunction

  // A core reset loses the window pixels still on their way.
  always @(negedge rst_n) begin
    if (due.size() > 0) count("core resets with window pixels on their way");
    if (reduction_busy) count("core resets during a reduction");
    while (due.size() > 0) begin
      if (due[$].frame == frame_number) window_sent--;
      void'(due.pop_back());
    end
    close_frame("core reset");
    frame_open = 1'b0;
    end_due = 1'b0;
    reduction_busy = 1'b0;
  end

  // ==========================================================================================================
  // CHECKS, every cycle
  // ==========================================================================================================
  task automatic see_window_pixel();
    window_pixel_t expected;
    string         at;
    if (due.size() == 0) begin
      check(1'b0, "unexpected", $sformatf("cycle %0d: win_valid with no window pixel taken", cycle));
      return;
    end
    expected = due.pop_front();
    at = $sformatf("cycle %0d, frame %0d", cycle, expected.frame);
    count("window pixels checked");

    check(u_project.win_row === 6'(expected.row) && u_project.win_col === 6'(expected.column), "position",
          $sformatf("%s: project position %s, expected %s", at,
                    position(u_project.win_row, u_project.win_col), position(expected.row, expected.column)));
    check(win_first === (expected.row == 0 && expected.column == 0), "mark",
          $sformatf("%s: win_first %b on window pixel %s", at, win_first, position(expected.row, expected.column)));
    check(win_data === expected.data, "data",
          $sformatf("%s: win_data %h on window pixel %s, expected %h", at, win_data,
                    position(expected.row, expected.column), expected.data));
    check(u_ingest.win_row === 6'(expected.row) && u_ingest.win_col === 6'(expected.column), "ingest position",
          $sformatf("%s: ingest position %s, expected %s", at, position(u_ingest.win_row, u_ingest.win_col),
                    position(expected.row, expected.column)));

    if (expected.row == WINDOW_SIZE - 1 && expected.column == WINDOW_SIZE - 1) end_due = 1'b1;
  endtask

  always @(posedge clk) begin
    bit expect_end;
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      check(1'b0, "watchdog", $sformatf("window bench: watchdog after %0d cycles", cycle));
      finish(1'b1);
    end

    // Nothing is taken or sent while in reset
    if (rst_n !== 1'b1) begin
      check(pix_in_ready === 1'b0, "reset", $sformatf("cycle %0d: pix_in_ready %b in reset", cycle, pix_in_ready));
      check(win_valid === 1'b0 && win_first === 1'b0 && win_end === 1'b0 && window_end === 1'b0, "reset",
            $sformatf("cycle %0d: in reset win_valid %b, win_first %b, win_end %b, window_end %b", cycle,
                      win_valid, win_first, win_end, window_end));
    end else begin
      expect_end = end_due;
      end_due = 1'b0;
      if (win_valid === 1'b1) begin
        see_window_pixel();
      end else begin
        check(win_valid === 1'b0 && win_first === 1'b0, "mark",
              $sformatf("cycle %0d: win_valid %b, win_first %b", cycle, win_valid, win_first));
      end

      check(window_end === expect_end, "project end",
            $sformatf("cycle %0d: project window_end %b, expected %b", cycle, window_end, expect_end));
      check(win_end === expect_end, "ingest end",
            $sformatf("cycle %0d: ingest win_end %b, expected %b", cycle, win_end, expect_end));
      if (expect_end) count("full windows");

      if (due.size() > 0 && cycle - due[0].taken > LATENCY_LIMIT) begin
        check(1'b0, "latency", $sformatf("cycle %0d: window pixel %s of frame %0d, taken in cycle %0d, not sent",
                                         cycle, position(due[0].row, due[0].column), due[0].frame, due[0].taken));
        void'(due.pop_front());
      end

      if (pix_in_valid === 1'b1 && pix_in_ready === 1'b1) take_pixel(pix_in_sof, pix_in_data[13:0]);

      // Reductions
      if (reduce_done === 1'b1) begin
        check(reduction_busy, "reduction", $sformatf("cycle %0d: reduce_done without a reduction", cycle));
        reduction_busy = 1'b0;
        count("reductions");
      end
      if (reduce_start === 1'b1) begin
        reduction_busy = 1'b1;
        reduction_begun = cycle;
      end
      if (reduction_busy && cycle - reduction_begun > REDUCTION_LIMIT) begin
        check(1'b0, "reduction", $sformatf("cycle %0d: reduction begun in cycle %0d not done", cycle,
                                           reduction_begun));
        reduction_busy = 1'b0;
      end
    end

    if (errors >= ERROR_LIMIT) begin
      $display("window bench: stopped after %0d errors", errors);
      finish(1'b1);
    end
  end

  // ==========================================================================================================
  // DRIVING
  // ==========================================================================================================
  // As from the sequencer, reduce_start follows the ingest's win_end by a cycle. The projection is then idle,
  // and the next window is thousands of cycles away.
  always @(posedge clk) begin
    if (rst_n === 1'b1 && win_end === 1'b1) begin
      #(CORE_PERIOD * 0.2);
      reduce_start = 1'b1;
      @(posedge clk);
      #(CORE_PERIOD * 0.2);
      reduce_start = 1'b0;
    end
  end

  task automatic idle_inputs();
    pix_in_valid = 1'b0;
    pix_in_sof = 1'($urandom);
    pix_in_data = 16'($urandom);
  endtask

  bit offer_now = 1'b0;         // the next pixel goes without a gap

  // One pixel, held until taken, after random gaps in pix_in_valid and a rare long pause
  task automatic send_pixel(input bit sof, input int gap_percent);
    int pause = ($urandom_range(0, 999) == 0) ? $urandom_range(20, 300) : 0;
    while (!offer_now && (pause > 0 || $urandom_range(0, 99) < gap_percent)) begin
      idle_inputs();
      @(posedge clk);
      #(CORE_PERIOD * 0.2);
      pause--;
    end
    offer_now = 1'b0;
    pix_in_valid = 1'b1;
    pix_in_sof = sof;
    pix_in_data = 16'($urandom);
    do begin
      @(posedge clk);
    end while (pix_in_ready !== 1'b1 || rst_n !== 1'b1);
    #(CORE_PERIOD * 0.2);
    idle_inputs();
  endtask

  // The reset falls at a random point of a cycle while a pixel is offered, and the inputs stay random while
  // it is low. The first pixel after it is offered in the first cycle.
  task automatic core_reset(input int lead);
    pix_in_valid = 1'b1;
    pix_in_sof = 1'b0;
    pix_in_data = 16'($urandom);
    repeat (lead) @(posedge clk);
    #(CORE_PERIOD * (0.25 + 0.5 * $urandom_range(0, 100) / 100.0));
    rst_n = 1'b0;
    repeat (RESET_CYCLES + $urandom_range(0, 6)) begin
      @(posedge clk);
      #(CORE_PERIOD * 0.2);
      pix_in_valid = 1'($urandom);
      pix_in_sof = 1'($urandom);
      pix_in_data = 16'($urandom);
    end
    rst_n = 1'b1;
    offer_now = 1'b1;
  endtask

  // ==========================================================================================================
  // FRAME PLANS
  // ==========================================================================================================
  typedef struct {
    int length;                 // pixels taken, the start of frame included
    bit reset;                  // a core reset ends it, else the next start of frame
    int stray;                  // pixels sent after a full frame or a reset, outside any frame
    int gap_percent;
  } frame_plan_t;

  frame_plan_t plan [$];

  function automatic void add_frame(input int length, input bit reset = 1'b0);
    frame_plan_t frame;
    int          r = $urandom_range(0, 99);
    frame.length = length;
    frame.reset = reset;
    frame.stray = (reset || length == FRAME_PIXELS) ? $urandom_range(0, 8) : 0;
    frame.gap_percent = (r < 35) ? 0 : (r < 75) ? 10 : 45;
    plan.push_back(frame);
  endfunction

  task automatic run_frame(input frame_plan_t frame);
    fb_write_enable = 1'($urandom);
    fb_free_words = 10'($urandom_range(576, 1023));
    for (int k = 0; k < frame.length; k++) send_pixel(k == 0, frame.gap_percent);
    if (frame.reset) core_reset($urandom_range(0, 3));
    for (int k = 0; k < frame.stray; k++) send_pixel(1'b0, frame.gap_percent);
  endtask

  // ==========================================================================================================
  // FINISH
  // ==========================================================================================================
  // A run stopped early is not judged on its coverage.
  function automatic void finish(input bit stopped = 1'b0);
    foreach (coverage_order[k]) begin
      string name = coverage_order[k];
      $display("window bench: %0d %s (at least %0d)", seen[name], name, least[name]);
      if (!stopped) begin
        check(seen[name] >= least[name], "coverage",
              $sformatf("window bench: %0d %s, fewer than %0d", seen[name], name, least[name]));
      end
    end
    foreach (errors_by_kind[kind]) $display("window bench: %0d errors of kind '%s'", errors_by_kind[kind], kind);
    $display("window bench: %0d cycles, %0d frames started", cycle, frame_number);
    $display("window bench: %0d checks, %0d errors, %0d full windows, %0d cut windows", checks, errors,
             seen["full windows"], seen["cut windows"]);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "window bench failed");
    end
    $display("BENCH PASS");
    $finish;
  endfunction

  // ==========================================================================================================
  // TEST SEQUENCE
  // ==========================================================================================================
  initial begin
    frame_plan_t rest [$];
    rst_n = 1'b0;
    reduce_start = 1'b0;
    fb_write_enable = 1'b0;
    fb_free_words = 10'd1023;
    idle_inputs();
    repeat (RESET_CYCLES) @(posedge clk);
    #(CORE_PERIOD * 0.2);
    rst_n = 1'b1;
    offer_now = 1'b1;

    // Pixels before the first start of frame
    for (int k = 0; k < 12; k++) send_pixel(1'b0, 20);

    // A full frame first, then cuts before, inside and after the window in random order
    add_frame(FRAME_PIXELS);
    for (int k = 0; k < 5; k++) add_frame(FRAME_PIXELS);
    add_frame(1);
    add_frame(FIRST_INDEX);
    add_frame($urandom_range(2, FIRST_INDEX - 1));
    add_frame(FIRST_INDEX + 1);
    add_frame($urandom_range(FIRST_INDEX + 2, FIRST_INDEX + FRAME_COLUMNS));
    add_frame($urandom_range(FIRST_INDEX + FRAME_COLUMNS + 1, LAST_ROW_INDEX));
    add_frame($urandom_range(FIRST_INDEX + FRAME_COLUMNS + 1, LAST_ROW_INDEX));
    add_frame($urandom_range(LAST_ROW_INDEX + 1, LAST_INDEX - 1));
    add_frame(LAST_INDEX);
    add_frame(LAST_INDEX + 1);
    add_frame($urandom_range(LAST_INDEX + 2, FRAME_PIXELS - 1));
    add_frame($urandom_range(FIRST_INDEX + 1, LAST_INDEX - 8), 1'b1);
    add_frame($urandom_range(1, FIRST_INDEX - 8), 1'b1);

    // Resets with the window's first or last pixel on its way, and during a reduction
    add_frame(FIRST_INDEX + 1, 1'b1);
    add_frame(LAST_INDEX + 1, 1'b1);
    add_frame(LAST_INDEX + $urandom_range(20, 120), 1'b1);

    for (int k = 0; k < RANDOM_FRAMES; k++) add_frame($urandom_range(1, FRAME_PIXELS), $urandom_range(0, 4) == 0);
    rest = plan[1:$];
    rest.shuffle();
    plan = {plan[0], rest};

    foreach (plan[k]) run_frame(plan[k]);

    // A last start of frame closes the last planned frame
    send_pixel(1'b1, 0);
    for (int k = 0; k < 20; k++) send_pixel(1'b0, 0);
    repeat (LATENCY_LIMIT + 4) @(posedge clk);
    wait (!reduction_busy);
    repeat (4) @(posedge clk);
    finish();
  end

endmodule
