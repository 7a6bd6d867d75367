// Unit bench of one accumulator bank against the specification's bank schedule.
module bank_tb;

  import mb_pkg::*;

  localparam real CORE_PERIOD = 9.434;         // in the default time unit, as the RTL has none
  localparam int  NB = 2;                       // banks under test
  localparam int  COLUMNS [NB] = '{1, 0};       // grid x mod 3 of each bank's points
  localparam int  ROWS [NB] = '{1, 2};          // grid y mod 3
  localparam int  WORDS = 1024;
  localparam int  ERRORS_SHOWN = 8;          // of each kind
  localparam int  RANDOM_FRAMES = 150;

  // PORTS
  logic              clk;
  logic              rst_n;
  logic              pixel_valid;
  logic              pixel_slot;
  logic              pixel_row_start;
  logic              pixel_last;
  logic [13:0]       base;
  logic              tap_valid [NB];
  logic [7:0]        tap_weight [NB];
  logic [21:0]       tap_value [NB];
  logic              pixel_written [NB];
  logic              last_written [NB];
  logic              acc_sel [NB];
  logic              acc_read;
  logic              acc_clear;
  logic [9:0]        acc_addr;
  logic [63:0]       acc_data [NB];
  logic              bist_fail [NB];

  // MACRO PINS, seen through the hierarchy
  logic              pin_men [NB];
  logic              pin_wen [NB];
  logic              pin_ren [NB];
  logic [9:0]        pin_addr [NB];
  logic [63:0]       pin_din [NB];

  // The generate block is named so that the memory log numbers its macros 0 and 1 (g_bank[0], g_bank[1]).
  for (genvar i = 0; i < NB; i++) begin : g_bank
    mb_bank #(.COLUMN(COLUMNS[i]), .ROW(ROWS[i])) u_bank (
      .clk           (clk),
      .enable        (1'b1),
      .scan_en       (1'b0),
      .rst_n         (rst_n),
      .pixel_valid   (pixel_valid),
      .pixel_slot    (pixel_slot),
      .pixel_row_start (pixel_row_start),
      .pixel_last    (pixel_last),
      .base          (base),
      .tap_valid     (tap_valid[i]),
      .tap_weight    (tap_weight[i]),
      .tap_value     (tap_value[i]),
      .pixel_written (pixel_written[i]),
      .last_written  (last_written[i]),
      .acc_sel       (acc_sel[i]),
      .acc_read      (acc_read),
      .acc_clear     (acc_clear),
      .acc_addr      (acc_addr),
      .acc_data      (acc_data[i]),
      .bist_mode     (1'b0),
      .bist_bus      ('0),
      .bist_fail     (bist_fail[i])
    );
    assign pin_men[i] = u_bank.u_mem.u_macro.A_MEN;
    assign pin_wen[i] = u_bank.u_mem.u_macro.A_WEN;
    assign pin_ren[i] = u_bank.u_mem.u_macro.A_REN;
    assign pin_addr[i] = u_bank.u_mem.u_macro.A_ADDR;
    assign pin_din[i] = u_bank.u_mem.u_macro.A_DIN;
  end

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
  int checks = 0;
  int errors = 0;
  bit verbose = 1'b0;

  // Errors are counted by kind, and the first few of each kind are shown.
  int errors_by_kind [string];

  function automatic void check(input bit ok, input string kind, input string text);
    checks++;
    if (ok) return;
    errors++;
    if (!errors_by_kind.exists(kind)) errors_by_kind[kind] = 0;
    errors_by_kind[kind]++;
    if (errors_by_kind[kind] <= ERRORS_SHOWN) begin
      $error("%s", text);
    end else if (errors_by_kind[kind] == ERRORS_SHOWN + 1) begin
      $display("bank bench: further errors of kind '%s' are counted, not shown", kind);
    end
  endfunction

  function automatic string bank_name(input int b);
    return $sformatf("bank (%0d,%0d)", COLUMNS[b], ROWS[b]);
  endfunction

  // ==========================================================================================================
  // REFERENCE OF THE GRID (specification: Scatter, Accumulation)
  // ==========================================================================================================
  function automatic int floor_div(input int a, input int d);
    return (a >= 0) ? a / d : -((-a + d - 1) / d);
  endfunction

  function automatic int modulo(input int a, input int d);
    return a - d * floor_div(a, d);
  endfunction

  // The tap of the footprint centred on grid point (cx, cy) that falls in bank b: the one of cx-1..cx+1 whose
  // x mod 3 is the bank's column, and likewise for y.
  function automatic int tap_x(input int b, input int cx);
    for (int i = -1; i <= 1; i++) if (modulo(cx + i, 3) == COLUMNS[b]) return cx + i;
    return 0;
  endfunction

  function automatic int tap_y(input int b, input int cy);
    for (int j = -1; j <= 1; j++) if (modulo(cy + j, 3) == ROWS[b]) return cy + j;
    return 0;
  endfunction

  // Word of grid point (hx, hy): 32 (hy div 3) + (hx div 3), each quotient modulo 32 as the base fields wrap.
  function automatic logic [9:0] word_of(input int hx, input int hy);
    return 10'(modulo(floor_div(hy, 3), 32) * 32 + modulo(floor_div(hx, 3), 32));
  endfunction

  function automatic logic [9:0] tap_word(input int b, input int cx, input int cy);
    return word_of(tap_x(b, cx), tap_y(b, cy));
  endfunction

  // base = {qy[4:0], ry[1:0], qx[4:0], rx[1:0]} of centre (cx, cy)
  function automatic logic [13:0] base_of(input int cx, input int cy);
    return {5'(modulo(floor_div(cy, 3), 32)), 2'(modulo(cy, 3)), 5'(modulo(floor_div(cx, 3), 32)),
            2'(modulo(cx, 3))};
  endfunction

  // Per-axis weight of a tap at distance d8 eighths: floor((124 - 10 d8) / 8) up to 12, else 0.
  function automatic int axis_weight(input int d8);
    return (d8 <= 12) ? floor_div(124 - 10 * d8, 8) : 0;
  endfunction

  // Weight of tap offset i (-1, 0, +1) at phase p (-4..3).
  function automatic int tap_axis_weight(input int i, input int p);
    case (i)
      -1: return axis_weight(8 + p);
      0: return axis_weight(p < 0 ? -p : p);
      default: return axis_weight(8 - p);
    endcase
  endfunction

  function automatic logic [63:0] add_tap(input logic [63:0] word, input logic [7:0] weight,
                                          input logic [21:0] value);
    logic [63:0] sum;
    sum[63:40] = word[63:40] + 24'(weight);
    sum[39:0] = word[39:0] + 40'(value);
    return sum;
  endfunction

  logic [63:0] grid [NB][WORDS];
  logic [63:0] due [NB][WORDS];
  logic [63:0] image [NB][WORDS];
  bit          owed [NB][WORDS];        // a tap fell due on it and the macro has not been written since
  bit          known [NB][WORDS];       // written by a clear or a read since the last reset: judged
  bit          touched [NB][WORDS];     // took a tap since its last read

  // ==========================================================================================================
  // EXPECTED PORT ACTIVITY, per bank and cycle
  // ==========================================================================================================
  typedef enum int {NONE = 0, READ = 1, WRITE = 2} kind_e;
  typedef enum int {DUE_KEEP = 0, DUE_ADD = 1, DUE_SET = 2} due_e;

  typedef struct {
    kind_e       kind;
    logic [9:0]  addr;
    logic [63:0] data;
    due_e        due_op;          // what falls due at the end of this cycle
    logic [9:0]  due_addr;
    logic [63:0] due_word;        // ADD: {weight, value} of the tap; SET: the word
    bit          scatter;         // a slot of a pair with a valid tap
    bit          left_out;        // the schedule leaves this slot out
    int          pair;
    string       what;
  } slot_t;

  slot_t       plan [NB][int];
  logic [63:0] acc_expect [NB][int];
  int          acc_expect_word [NB][int];
  bit          written_expect [int];      // pixel_written high in this cycle
  bit          last_expect [int];         // last_written high in this cycle

  int  cycle = 0;
  bit  hold_valid [NB];
  logic [63:0] hold_word [NB];

  // Counts at the pins. The scatter's are kept per pair of the frame in progress.
  int  reads [NB];
  int  writes [NB];
  int  scatter_reads [NB];
  int  scatter_writes [NB];
  int  readout_reads [NB];
  int  zero_writes [NB];
  int  left_out_seen [NB];
  int  frame_left [NB][4];                 // slots left out in the frame planned: R1, R2, W1, W2
  // Totals over the frames run to their end
  int  total_reads [NB];
  int  total_writes [NB];
  int  total_left [NB][4];
  int  total_left_seen [NB];
  int  total_pairs = 0;
  int  total_frames = 0;
  int  pair_reads [NB][$];
  int  pair_writes [NB][$];
  int  pair_left [NB][$];
  int  pair_reads_expected [NB][$];
  int  pair_writes_expected [NB][$];
  int  pair_left_expected [NB][$];
  int  frame_number = 0;
  string frame_name = "";

  function automatic void expect_slot(input int b, input int at, input slot_t s);
    if (plan[b].exists(at)) begin
      $fatal(1, "bank bench: two accesses planned for %s in cycle %0d (%s, %s)", bank_name(b), at,
             plan[b][at].what, s.what);
    end
    plan[b][at] = s;
  endfunction

  function automatic slot_t idle_slot(input string what);
    slot_t s;
    s.kind = NONE;
    s.addr = 'x;
    s.data = 'x;
    s.due_op = DUE_KEEP;
    s.due_addr = 'x;
    s.due_word = 'x;
    s.scatter = 1'b0;
    s.left_out = 1'b0;
    s.pair = -1;
    s.what = what;
    return s;
  endfunction

  // ==========================================================================================================
  // MONITOR: one pass per clock edge over the cycle that it ends
  // ==========================================================================================================
  function automatic string access_text(input kind_e kind, input logic [9:0] addr, input logic [63:0] data);
    case (kind)
      NONE: return "no access";
      READ: return $sformatf("a read of word %0d", addr);
      default: return $sformatf("a write of word %0d = %h", addr, data);
    endcase
  endfunction

  function automatic void monitor_bank(input int b, input int c);
    slot_t s;
    kind_e seen;
    bit    odd;
    if (plan[b].exists(c)) begin
      s = plan[b][c];
      plan[b].delete(c);
    end else begin
      s = idle_slot("no request");
    end

    // What the pins do. An enable without a read or a write, or any unknown control, is an error.
    odd = 1'b0;
    if ($isunknown(pin_men[b]) || (pin_men[b] && ($isunknown(pin_wen[b]) || $isunknown(pin_ren[b])))) begin
      odd = 1'b1;
      seen = NONE;
    end else if (!pin_men[b]) begin
      seen = NONE;
    end else if (pin_wen[b]) begin
      seen = WRITE;
    end else if (pin_ren[b]) begin
      seen = READ;
    end else begin
      odd = 1'b1;
      seen = NONE;
    end
    check(!odd, "control", $sformatf("%s cycle %0d (%s): macro control men=%b wen=%b ren=%b", bank_name(b), c,
                                     s.what, pin_men[b], pin_wen[b], pin_ren[b]));

    // The port against the schedule: kind, word and written data.
    if (!odd) begin
      bit ok = (seen == s.kind);
      if (ok && seen != NONE) ok = (pin_addr[b] === s.addr);
      if (ok && seen == WRITE && !$isunknown(s.data)) ok = (pin_din[b] === s.data);
      check(ok, "access", $sformatf("%s cycle %0d (%s): the macro took %s, expected %s%s", bank_name(b), c, s.what,
                          access_text(seen, pin_addr[b], pin_din[b]), access_text(s.kind, s.addr, s.data),
                          s.left_out ? " (slot left out)" : ""));
    end

    // A word left unwritten must not be read from the macro before it is written.
    if (seen == READ && !$isunknown(pin_addr[b])) begin
      check(!owed[b][pin_addr[b]], "stale read",
            $sformatf("%s cycle %0d (%s): macro read word %0d before the sum left unwritten in it (%h, macro %h)",
                      bank_name(b), c, s.what, pin_addr[b], due[b][pin_addr[b]], image[b][pin_addr[b]]));
    end
    if (seen == WRITE && !$isunknown(pin_addr[b])) begin
      image[b][pin_addr[b]] = pin_din[b];
      owed[b][pin_addr[b]] = 1'b0;
    end

    // Counts
    if (seen == READ) reads[b]++;
    if (seen == WRITE) writes[b]++;
    if (s.pair >= 0) begin
      if (seen == READ) begin
        scatter_reads[b]++;
        pair_reads[b][s.pair]++;
      end
      if (seen == WRITE) begin
        scatter_writes[b]++;
        pair_writes[b][s.pair]++;
      end
      if (s.scatter && seen == NONE && !odd) begin
        left_out_seen[b]++;
        pair_left[b][s.pair]++;
      end
    end else begin
      if (seen == READ) readout_reads[b]++;
      if (seen == WRITE) zero_writes[b]++;
    end

    // What falls due at the end of this cycle
    case (s.due_op)
      DUE_ADD: begin
        due[b][s.due_addr] = add_tap(due[b][s.due_addr], s.due_word[63:40], s.due_word[21:0]);
        if (!(seen == WRITE && pin_addr[b] === s.due_addr)) owed[b][s.due_addr] = 1'b1;
      end
      DUE_SET: due[b][s.due_addr] = s.due_word;
      default: ;
    endcase

    // Readout data: shown 3 cycles after acc_read, held after it.
    if (acc_expect[b].exists(c)) begin
      logic [63:0] word = acc_expect[b][c];
      int          address = acc_expect_word[b][c];
      acc_expect[b].delete(c);
      acc_expect_word[b].delete(c);
      if (!$isunknown(word)) begin
        check(acc_data[b] === word, "readout",
              $sformatf("%s readout of word %0d in cycle %0d: acc_data %h, expected %h", bank_name(b), address, c,
                        acc_data[b], word));
      end
      hold_valid[b] = !$isunknown(acc_data[b]);
      hold_word[b] = acc_data[b];
    end else if (hold_valid[b]) begin
      check(acc_data[b] === hold_word[b], "readout hold",
            $sformatf("%s cycle %0d: acc_data %h did not hold %h", bank_name(b), c, acc_data[b], hold_word[b]));
    end

    // Pair outputs
    check(pixel_written[b] === written_expect.exists(c), "pair outputs",
          $sformatf("%s cycle %0d: pixel_written %b, expected %b", bank_name(b), c, pixel_written[b],
                    written_expect.exists(c)));
    check(last_written[b] === last_expect.exists(c), "pair outputs",
          $sformatf("%s cycle %0d: last_written %b, expected %b", bank_name(b), c, last_written[b],
                    last_expect.exists(c)));
  endfunction

  always @(posedge clk) begin
    for (int b = 0; b < NB; b++) begin
      monitor_bank(b, cycle);
    end
    written_expect.delete(cycle);
    last_expect.delete(cycle);
    cycle++;
  end

  // ==========================================================================================================
  // DRIVING
  // ==========================================================================================================
  // Every qualified input carries random values while its qualifier is low.
  task automatic drive_idle();
    pixel_valid = 1'b0;
    pixel_slot = 1'($urandom);
    pixel_row_start = 1'($urandom);
    pixel_last = 1'($urandom);
    base = 14'($urandom);
    for (int b = 0; b < NB; b++) begin
      tap_valid[b] = 1'($urandom);
      tap_weight[b] = 8'($urandom);
      tap_value[b] = 22'($urandom);
      acc_sel[b] = 1'($urandom);
    end
    acc_read = 1'b0;
    acc_clear = 1'b0;
    acc_addr = 10'($urandom);
  endtask

  task automatic next_cycle();
    @(negedge clk);
    drive_idle();
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) next_cycle();
  endtask

  // A core reset, from the middle of the cycle in progress (called just after a falling edge), clear of the
  // clock edges, over `length` rising edges. Whatever the bank was doing is cut off, and the grid is unknown
  // until the next clear.
  task automatic core_reset(input int length);
    #(CORE_PERIOD * 0.2);
    rst_n = 1'b0;
    drive_idle();
    forget_all();
    repeat (length) @(posedge clk);
    #(CORE_PERIOD * 0.2);
    rst_n = 1'b1;
    next_cycle();
  endtask

  function automatic void forget_all();
    for (int b = 0; b < NB; b++) begin
      plan[b].delete();
      acc_expect[b].delete();
      acc_expect_word[b].delete();
      hold_valid[b] = 1'b0;
      for (int a = 0; a < WORDS; a++) begin
        known[b][a] = 1'b0;
        touched[b][a] = 1'b0;
        owed[b][a] = 1'b0;
        grid[b][a] = 'x;
        due[b][a] = 'x;
      end
    end
    written_expect.delete();
    last_expect.delete();
  endfunction

  // ==========================================================================================================
  // READOUT PORT
  // ==========================================================================================================
  // acc_clear alone writes zero in the next cycle; one per cycle.
  task automatic clear_words(input int words [$], input bit select [NB]);
    for (int k = 0; k < words.size(); k++) begin
      int c = cycle;
      acc_clear = 1'b1;
      acc_addr = 10'(words[k]);
      for (int b = 0; b < NB; b++) begin
        acc_sel[b] = select[b];
        if (select[b]) begin
          slot_t s = idle_slot($sformatf("clear of word %0d", words[k]));
          s.kind = WRITE;
          s.addr = 10'(words[k]);
          s.data = '0;
          s.due_op = DUE_SET;
          s.due_addr = 10'(words[k]);
          s.due_word = '0;
          expect_slot(b, c + 1, s);
          grid[b][words[k]] = '0;
          known[b][words[k]] = 1'b1;
          touched[b][words[k]] = 1'b0;
        end
      end
      next_cycle();
    end
  endtask

  task automatic clear_all();
    int  words [$];
    bit  select [NB];
    for (int a = 0; a < WORDS; a++) words.push_back(a);
    for (int b = 0; b < NB; b++) select[b] = 1'b1;
    clear_words(words, select);
    wait_cycles(2);
  endtask

  // acc_read reads the word, the bank clears it in the next cycle and acc_data shows it 3 cycles after the
  // request. Requests come every other cycle, or later with `slow`.
  task automatic read_words(input int words [$], input bit select [NB], input bit slow);
    for (int k = 0; k < words.size(); k++) begin
      int c = cycle;
      acc_read = 1'b1;
      acc_addr = 10'(words[k]);
      for (int b = 0; b < NB; b++) begin
        acc_sel[b] = select[b];
        if (select[b]) begin
          slot_t s = idle_slot($sformatf("readout read of word %0d", words[k]));
          s.kind = READ;
          s.addr = 10'(words[k]);
          expect_slot(b, c + 1, s);
          s = idle_slot($sformatf("readout clear of word %0d", words[k]));
          s.kind = WRITE;
          s.addr = 10'(words[k]);
          s.data = '0;
          s.due_op = DUE_SET;
          s.due_addr = 10'(words[k]);
          s.due_word = '0;
          expect_slot(b, c + 2, s);
          acc_expect[b][c + 3] = known[b][words[k]] ? grid[b][words[k]] : 'x;
          acc_expect_word[b][c + 3] = words[k];
          grid[b][words[k]] = '0;
          known[b][words[k]] = 1'b1;
          touched[b][words[k]] = 1'b0;
        end
      end
      next_cycle();
      wait_cycles(slow ? $urandom_range(1, 3) : 1);
    end
    wait_cycles(4);
  endtask

  // Every word touched since its last read in either bank, read from both banks.
  task automatic read_touched(input bit slow);
    int words [$];
    bit select [NB];
    for (int a = 0; a < WORDS; a++) begin
      bit any = 1'b0;
      for (int b = 0; b < NB; b++) any |= touched[b][a];
      if (any) words.push_back(a);
    end
    for (int b = 0; b < NB; b++) select[b] = 1'b1;
    read_words(words, select, slow);
  endtask

  task automatic read_all();
    int words [$];
    bit select [NB];
    for (int a = 0; a < WORDS; a++) words.push_back(a);
    for (int b = 0; b < NB; b++) select[b] = 1'b1;
    read_words(words, select, 1'b0);
  endtask

  // ==========================================================================================================
  // PAIRS AND FRAMES (specification: Bank schedule)
  // ==========================================================================================================
  typedef struct {
    int          gap;                 // cycles from the previous pair's first pixel, 4 or more
    int          cx [2];              // footprint centres of the two pixels
    int          cy [2];
    bit          row_start [2];       // the pixel does not continue a row: not two grid points east of the last
    bit          valid [2][NB];       // each bank's tap of each pixel
    logic [7:0]  weight [2][NB];
    logic [21:0] value [2][NB];
  } pair_t;

  pair_t pairs [$];

  function automatic void set_pixel(inout pair_t pr, input int s, input int cx, input int cy,
                                    input bit valid [NB]);
    pr.cx[s] = cx;
    pr.cy[s] = cy;
    for (int b = 0; b < NB; b++) begin
      pr.valid[s][b] = valid[b];
      pr.weight[s][b] = 8'($urandom);
      pr.value[s][b] = 22'($urandom);
    end
  endfunction

  function automatic void all_valid(output bit valid [NB]);
    for (int b = 0; b < NB; b++) valid[b] = 1'b1;
  endfunction

  // Long deferrals: the specification says that a word left unwritten is written at most four cycles later.
  int longest_deferral = 0;

  // Plans the frame in `pairs` from cycle t0 on and returns the cycle of the last pair's first pixel.
  function automatic int plan_frame(input int t0);
    int t [$];
    int tt = t0;
    for (int p = 0; p < pairs.size(); p++) begin
      if (p > 0) tt += pairs[p].gap;
      t.push_back(tt);
    end

    for (int p = 0; p < pairs.size(); p++) begin
      written_expect[t[p] + 5] = 1'b1;
      written_expect[t[p] + 6] = 1'b1;
    end
    last_expect[t[pairs.size() - 1] + 6] = 1'b1;

    for (int b = 0; b < NB; b++) begin
      for (int k = 0; k < 4; k++) frame_left[b][k] = 0;
      pair_reads[b].delete();
      pair_writes[b].delete();
      pair_left[b].delete();
      pair_reads_expected[b].delete();
      pair_writes_expected[b].delete();
      pair_left_expected[b].delete();
      for (int p = 0; p < pairs.size(); p++) begin
        bit          fv = pairs[p].valid[0][b];
        bit          sv = pairs[p].valid[1][b];
        logic [9:0]  fa = tap_word(b, pairs[p].cx[0], pairs[p].cy[0]);
        logic [9:0]  sa = tap_word(b, pairs[p].cx[1], pairs[p].cy[1]);
        bit          shared = fv && sv && (fa == sa);
        bit          carry_in = 1'b0;
        bit          carry_out = 1'b0;
        logic [63:0] first_sum;
        logic [63:0] second_sum;
        slot_t       s;
        string       pair_text;
        int          expect_reads = 0;
        int          expect_writes = 0;
        int          expect_left = 0;

        if (p > 0 && t[p] == t[p - 1] + 4) begin
          carry_in = pairs[p - 1].valid[1][b] && fv
                     && tap_word(b, pairs[p - 1].cx[1], pairs[p - 1].cy[1]) == fa;
        end
        if (p + 1 < pairs.size() && t[p + 1] == t[p] + 4) begin
          carry_out = sv && pairs[p + 1].valid[0][b]
                      && tap_word(b, pairs[p + 1].cx[0], pairs[p + 1].cy[0]) == sa;
        end

        // Running sums in the order of the taps
        if (fv) begin
          first_sum = add_tap(grid[b][fa], pairs[p].weight[0][b], pairs[p].value[0][b]);
          grid[b][fa] = first_sum;
          touched[b][fa] = 1'b1;
        end
        if (sv) begin
          second_sum = add_tap(grid[b][sa], pairs[p].weight[1][b], pairs[p].value[1][b]);
          grid[b][sa] = second_sum;
          touched[b][sa] = 1'b1;
        end

        pair_text = $sformatf("frame %0d (%s) pair %0d", frame_number, frame_name, p);

        // t+2: R1, left out where the pair ahead carries its sum into this pair's first tap
        s = idle_slot($sformatf("R1 of %s", pair_text));
        s.pair = p;
        if (fv) begin
          s.scatter = 1'b1;
          if (carry_in) begin
            s.left_out = 1'b1;
            frame_left[b][0]++;
            expect_left++;
          end else begin
            s.kind = READ;
            s.addr = fa;
            expect_reads++;
          end
        end
        expect_slot(b, t[p] + 2, s);

        // t+3: R2, left out where the second tap hits the first tap's word
        s = idle_slot($sformatf("R2 of %s", pair_text));
        s.pair = p;
        if (sv) begin
          s.scatter = 1'b1;
          if (shared) begin
            s.left_out = 1'b1;
            frame_left[b][1]++;
            expect_left++;
          end else begin
            s.kind = READ;
            s.addr = sa;
            expect_reads++;
          end
        end
        expect_slot(b, t[p] + 3, s);

        // t+4: W1, left out where the second tap takes the first pixel's sum
        s = idle_slot($sformatf("W1 of %s", pair_text));
        s.pair = p;
        if (fv) begin
          s.scatter = 1'b1;
          s.due_op = DUE_ADD;
          s.due_addr = fa;
          s.due_word = {24'(pairs[p].weight[0][b]), 18'd0, pairs[p].value[0][b]};
          if (shared) begin
            s.left_out = 1'b1;
            frame_left[b][2]++;
            expect_left++;
          end else begin
            s.kind = WRITE;
            s.addr = fa;
            s.data = first_sum;
            expect_writes++;
          end
        end
        expect_slot(b, t[p] + 4, s);

        // t+5: W2, left out where the next pair's first tap arrives at t+4 and takes the sum
        s = idle_slot($sformatf("W2 of %s", pair_text));
        s.pair = p;
        if (sv) begin
          s.scatter = 1'b1;
          s.due_op = DUE_ADD;
          s.due_addr = sa;
          s.due_word = {24'(pairs[p].weight[1][b]), 18'd0, pairs[p].value[1][b]};
          if (carry_out) begin
            s.left_out = 1'b1;
            frame_left[b][3]++;
            expect_left++;
          end else begin
            s.kind = WRITE;
            s.addr = sa;
            s.data = second_sum;
            expect_writes++;
          end
        end
        expect_slot(b, t[p] + 5, s);

        pair_reads_expected[b].push_back(expect_reads);
        pair_writes_expected[b].push_back(expect_writes);
        pair_left_expected[b].push_back(expect_left);
        pair_reads[b].push_back(0);
        pair_writes[b].push_back(0);
        pair_left[b].push_back(0);
      end
      longest_deferral = max_int(longest_deferral, deferral_of_frame(b, t));
    end
    return t[pairs.size() - 1];
  endfunction

  function automatic int max_int(input int a, input int b);
    return a > b ? a : b;
  endfunction

  // The longest time, in cycles, from a write slot left out to the write that carries its sum, in bank b.
  function automatic int deferral_of_frame(input int b, input int t [$]);
    int longest = 0;
    int open_since = -1;         // slot cycle of the oldest sum still unwritten
    for (int p = 0; p < pairs.size(); p++) begin
      for (int s = 0; s < 2; s++) begin
        int at = t[p] + 4 + s;
        bit left;
        bit wrote;
        bit fv = pairs[p].valid[0][b];
        bit sv = pairs[p].valid[1][b];
        logic [9:0] fa = tap_word(b, pairs[p].cx[0], pairs[p].cy[0]);
        logic [9:0] sa = tap_word(b, pairs[p].cx[1], pairs[p].cy[1]);
        if (s == 0) begin
          left = fv && sv && fa == sa;
          wrote = fv && !left;
        end else begin
          left = sv && p + 1 < pairs.size() && t[p + 1] == t[p] + 4 && pairs[p + 1].valid[0][b]
                 && tap_word(b, pairs[p + 1].cx[0], pairs[p + 1].cy[0]) == sa;
          wrote = sv && !left;
        end
        if (left && open_since < 0) open_since = at;
        if (wrote && open_since >= 0) begin
          longest = max_int(longest, at - open_since);
          open_since = -1;
        end
      end
    end
    return longest;
  endfunction

  // A row is a run of pixels each two grid points east of the one before it, as the scatter's ROI rows are. Each
  // pixel that starts one is marked for pixel_row_start.
  function automatic void mark_rows();
    int last_cx = 0;
    int last_cy = 0;
    for (int p = 0; p < pairs.size(); p++) begin
      for (int s = 0; s < 2; s++) begin
        pairs[p].row_start[s] = (p == 0 && s == 0) || pairs[p].cx[s] != last_cx + 2 || pairs[p].cy[s] != last_cy;
        last_cx = pairs[p].cx[s];
        last_cy = pairs[p].cy[s];
      end
    end
  endfunction

  // Drives the frame held in `pairs`, from the next cycle on. With cut >= 0 a core reset falls that many
  // cycles after the first pixel, and the frame is abandoned.
  task automatic run_frame(input string name, input int cut = -1);
    int t0;
    int last_t;
    int first_at [int];
    int second_at [int];
    int reads_before [NB];
    int writes_before [NB];
    int left_before [NB];
    int expected_reads [NB];
    int expected_writes [NB];
    int expected_left [NB];

    frame_number++;
    frame_name = name;
    for (int b = 0; b < NB; b++) begin
      hold_valid[b] = 1'b0;           // the scatter's reads pass through the read register too
      reads_before[b] = scatter_reads[b];
      writes_before[b] = scatter_writes[b];
      left_before[b] = left_out_seen[b];
    end
    mark_rows();
    t0 = cycle + 1;
    last_t = plan_frame(t0);
    begin
      int tt = t0;
      for (int p = 0; p < pairs.size(); p++) begin
        if (p > 0) tt += pairs[p].gap;
        first_at[tt] = p;
        second_at[tt + 2] = p;
      end
    end

    next_cycle();
    while (cycle <= last_t + 2) begin
      if (cut >= 0 && cycle == t0 + cut) begin
        core_reset($urandom_range(2, 5));
        if (verbose) $display("frame %0d (%s): core reset %0d cycles after its first pixel", frame_number, name,
                              cut);
        return;
      end
      if (first_at.exists(cycle) || second_at.exists(cycle)) begin
        int s = first_at.exists(cycle) ? 0 : 1;
        int p = s ? second_at[cycle] : first_at[cycle];
        pixel_valid = 1'b1;
        pixel_slot = 1'(s);
        pixel_last = (p == pairs.size() - 1);
        pixel_row_start = pairs[p].row_start[s];
        base = base_of(pairs[p].cx[s], pairs[p].cy[s]);
        for (int b = 0; b < NB; b++) begin
          tap_valid[b] = pairs[p].valid[s][b];
          if (pairs[p].valid[s][b]) begin
            tap_weight[b] = pairs[p].weight[s][b];
            tap_value[b] = pairs[p].value[s][b];
          end
        end
      end
      @(negedge clk);
      drive_idle();
    end
    // last_written comes at t+6 of the last pair; let the monitor pass t+7 before the counts.
    while (cycle <= last_t + 8) next_cycle();

    // Counts per pair and per frame
    for (int b = 0; b < NB; b++) begin
      expected_reads[b] = 0;
      expected_writes[b] = 0;
      expected_left[b] = 0;
      for (int p = 0; p < pairs.size(); p++) begin
        expected_reads[b] += pair_reads_expected[b][p];
        expected_writes[b] += pair_writes_expected[b][p];
        expected_left[b] += pair_left_expected[b][p];
        check(pair_reads[b][p] == pair_reads_expected[b][p] && pair_writes[b][p] == pair_writes_expected[b][p]
              && pair_left[b][p] == pair_left_expected[b][p], "pair counts",
              $sformatf({"%s frame %0d (%s) pair %0d: %0d reads, %0d writes, %0d slots left out, ",
                         "expected %0d, %0d, %0d"},
                        bank_name(b), frame_number, name, p, pair_reads[b][p], pair_writes[b][p], pair_left[b][p],
                        pair_reads_expected[b][p], pair_writes_expected[b][p], pair_left_expected[b][p]));
      end
      check(scatter_reads[b] - reads_before[b] == expected_reads[b]
            && scatter_writes[b] - writes_before[b] == expected_writes[b]
            && left_out_seen[b] - left_before[b] == expected_left[b], "frame counts",
            $sformatf({"%s frame %0d (%s): %0d reads, %0d writes, %0d slots left out at the macro, ",
                       "expected %0d, %0d, %0d"},
                      bank_name(b), frame_number, name, scatter_reads[b] - reads_before[b],
                      scatter_writes[b] - writes_before[b], left_out_seen[b] - left_before[b], expected_reads[b],
                      expected_writes[b], expected_left[b]));
      // Every word is complete when the frame is reported done.
      for (int a = 0; a < WORDS; a++) begin
        check(!owed[b][a], "unwritten at frame end",
              $sformatf("%s frame %0d (%s): word %0d still owes its sum after last_written (%h, macro %h)",
                        bank_name(b), frame_number, name, a, due[b][a], image[b][a]));
      end
      if (verbose) begin
        $display("frame %0d (%s) %s: %0d pairs, %0d reads, %0d writes, %0d slots left out", frame_number, name,
                 bank_name(b), pairs.size(), expected_reads[b], expected_writes[b], expected_left[b]);
      end
      total_reads[b] += scatter_reads[b] - reads_before[b];
      total_writes[b] += scatter_writes[b] - writes_before[b];
      total_left_seen[b] += left_out_seen[b] - left_before[b];
      for (int k = 0; k < 4; k++) total_left[b][k] += frame_left[b][k];
    end
    total_pairs += pairs.size();
    total_frames++;
  endtask

  // ==========================================================================================================
  // FRAME MAKERS
  // ==========================================================================================================
  // ROI rows v0..v0+rows-1 in raster order as the scatter takes them (specification: Scatter): pixel u of row v
  // with shift (sx, sy) has base point floor((16u - sx + 4) / 8) and its nine taps' weights from the phase.
  // Pairs follow each other every 4 cycles; `stall` percent of them come 1 to 3 cycles later, and each row's
  // first pair `row_gap` cycles later.
  function automatic void make_raster(input int sx, input int sy, input int v0, input int rows, input int stall,
                                      input int row_gap);
    pairs.delete();
    for (int v = v0; v < v0 + rows; v++) begin
      for (int k = 0; k < ROI_SIZE / 2; k++) begin
        pair_t pr;
        pr.gap = 4;
        if ($urandom_range(0, 99) < stall) pr.gap += $urandom_range(1, 3);
        if (k == 0) pr.gap += row_gap;
        for (int s = 0; s < 2; s++) begin
          int u = 2 * k + s;
          int hx8 = 16 * u - sx;
          int hy8 = 16 * v - sy;
          int bx = floor_div(hx8 + 4, 8);
          int by = floor_div(hy8 + 4, 8);
          int px = hx8 - 8 * bx;
          int py = hy8 - 8 * by;
          int p = $urandom_range(0, 16383);
          pr.cx[s] = bx;
          pr.cy[s] = by;
          for (int b = 0; b < NB; b++) begin
            int hx = tap_x(b, bx);
            int hy = tap_y(b, by);
            int w = tap_axis_weight(hx - bx, px) * tap_axis_weight(hy - by, py);
            pr.valid[s][b] = (hx >= 0) && (hx < GRID_SIZE) && (hy >= 0) && (hy < GRID_SIZE);
            pr.weight[s][b] = 8'(w);
            pr.value[s][b] = 22'(p * w);
          end
        end
        pairs.push_back(pr);
      end
    end
  endfunction

  // ROWS OF NEIGHBOURS
  // Streams as the scatter makes them, built of rows: each pixel of a row lies two grid points east of the one
  // before it, so that neighbours share the words of one tap column, and a tap is valid where its grid point
  // lies in the window of valid points (0 to 95 in the scatter; a narrower window moves the edges across the
  // pattern of shared words). Both taps on a shared word are therefore valid or both invalid, as in the scatter.
  // Weights and values are random.
  localparam int GAPS_BACK_TO_BACK = 0;   // every pair 4 cycles after the one before
  localparam int GAPS_CYCLE = 1;          // 4, 5, 6, 7 cycles in turn
  localparam int GAPS_RANDOM = 2;         // 4 with 55%, 5 to 7 with 30%, 8 to 16 with 15%

  int window_x0 = 0;
  int window_x1 = GRID_SIZE - 1;
  int window_y0 = 0;
  int window_y1 = GRID_SIZE - 1;
  int stream_cx [$];
  int stream_cy [$];

  function automatic void full_window();
    window_x0 = 0;
    window_x1 = GRID_SIZE - 1;
    window_y0 = 0;
    window_y1 = GRID_SIZE - 1;
  endfunction

  function automatic void add_row(input int cx0, input int cy, input int length);
    for (int k = 0; k < length; k++) begin
      stream_cx.push_back(cx0 + 2 * k);
      stream_cy.push_back(cy);
    end
  endfunction

  // The pixels of the stream in pairs; an odd last pixel is left out.
  function automatic void pair_stream(input int gaps);
    pairs.delete();
    for (int p = 0; 2 * p + 1 < stream_cx.size(); p++) begin
      pair_t pr;
      int    r = $urandom_range(0, 99);
      case (gaps)
        GAPS_BACK_TO_BACK: pr.gap = 4;
        GAPS_CYCLE: pr.gap = 4 + p % 4;
        default: pr.gap = (r < 55) ? 4 : (r < 85) ? $urandom_range(5, 7) : $urandom_range(8, 16);
      endcase
      for (int s = 0; s < 2; s++) begin
        pr.cx[s] = stream_cx[2 * p + s];
        pr.cy[s] = stream_cy[2 * p + s];
        for (int b = 0; b < NB; b++) begin
          int hx = tap_x(b, pr.cx[s]);
          int hy = tap_y(b, pr.cy[s]);
          pr.valid[s][b] = hx >= window_x0 && hx <= window_x1 && hy >= window_y0 && hy <= window_y1;
          pr.weight[s][b] = 8'($urandom);
          pr.value[s][b] = 22'($urandom);
        end
      end
      pairs.push_back(pr);
    end
  endfunction

  // Rows of random length from random starting points anywhere on the grid and just outside it. A row's first
  // pixel never hits a word of the pixel before it, as at the scatter's row ends.
  function automatic void make_rows(input int count);
    stream_cx.delete();
    stream_cy.delete();
    while (stream_cx.size() < count) begin
      int cx0;
      int cy;
      int length = $urandom_range(1, 40);
      bit apart;
      do begin
        cx0 = $urandom_range(0, GRID_SIZE + 3) - 3;
        cy = $urandom_range(0, GRID_SIZE + 3) - 2;
        apart = 1'b1;
        if (stream_cx.size() > 0) begin
          for (int b = 0; b < NB; b++) begin
            if (tap_word(b, cx0, cy) == tap_word(b, stream_cx[$], stream_cy[$])) apart = 1'b0;
          end
        end
      end while (!apart);
      while (length > 1 && cx0 + 2 * (length - 1) > GRID_SIZE + 1) length--;
      add_row(cx0, cy, length);
    end
  endfunction

  function automatic void random_window();
    full_window();
    if ($urandom_range(0, 3) == 0) begin
      window_x0 = $urandom_range(0, 30);
      window_x1 = $urandom_range(60, GRID_SIZE - 1);
      window_y0 = $urandom_range(0, 30);
      window_y1 = $urandom_range(60, GRID_SIZE - 1);
    end
  endfunction

  // BEYOND THE SCATTER (+beyond)
  // The streams below share words between pixels that are not neighbours of a row, or give the two taps on a
  // shared word different validity, which the scatter never does. The specification's rules, read by word
  // ("where the second tap hits the first tap's word"), still say what a bank does with them.

  // A row of neighbours whose taps are valid at random, so that one tap on a shared word may be valid and the
  // other not.
  function automatic void make_mixed_row(input int cx0, input int cy, input int length);
    stream_cx.delete();
    stream_cy.delete();
    add_row(cx0, cy, length);
    pair_stream(GAPS_CYCLE);
    for (int p = 0; p < pairs.size(); p++) begin
      for (int s = 0; s < 2; s++) begin
        for (int b = 0; b < NB; b++) pairs[p].valid[s][b] = $urandom_range(0, 99) < 65;
      end
    end
  endfunction

  // Pixel centres whose taps hit different words in every bank: x = 3 k + 1 gives word column k in every column.
  function automatic int lane_x(input int k);
    return 3 * modulo(k, 32) + 1;
  endfunction

  // Across pairs: the stream P0 P1 | P1 P2 | P2 P3 ..., so that each pair's second tap hits the word of the next
  // pair's first in every bank. The next pair comes 4, 5, 6 or 7 cycles after, and each bank's two taps on the
  // shared word are valid or not in all four ways (the two banks in different ways).
  function automatic void make_across(input int count, input int cy);
    pairs.delete();
    for (int k = 0; k < count; k++) begin
      pair_t pr;
      bit    valid [NB];
      int    combo [NB];
      pr.gap = 4 + (k / 4) % 4;
      // combo bit 0: this pair's first tap (on the word of the pair ahead) invalid
      for (int b = 0; b < NB; b++) combo[b] = (k + 2 * b) % 4;
      for (int b = 0; b < NB; b++) valid[b] = !combo[b][0];
      set_pixel(pr, 0, lane_x(k), cy, valid);
      for (int b = 0; b < NB; b++) valid[b] = 1'b1;
      set_pixel(pr, 1, lane_x(k + 1), cy, valid);
      pairs.push_back(pr);
    end
    // combo bit 1: the second tap of the pair ahead invalid
    for (int k = 1; k < count; k++) begin
      int combo [NB];
      for (int b = 0; b < NB; b++) combo[b] = (k + 2 * b) % 4;
      for (int b = 0; b < NB; b++) pairs[k - 1].valid[1][b] = !combo[b][1];
    end
  endfunction

  // Within pairs and three taps on one word: pairs (Q, Q) alone, (P, Q) | (Q, Q) and (Q, Q) | (Q, R) back to
  // back, each with the shared taps valid or not in all four ways, then a gap.
  function automatic void make_within(input int rounds, input int cy);
    pairs.delete();
    for (int k = 0; k < rounds; k++) begin
      pair_t pr;
      bit    valid [NB];
      bit    valid2 [NB];
      int    kind = k % 3;
      for (int b = 0; b < NB; b++) begin
        int combo = (k / 3 + b) % 4;
        valid[b] = !combo[0];
        valid2[b] = !combo[1];
      end
      case (kind)
        0: begin                                  // (Q, Q) alone
          pr.gap = 4 + $urandom_range(1, 3);
          set_pixel(pr, 0, lane_x(3 * k), cy, valid);
          set_pixel(pr, 1, lane_x(3 * k), cy, valid2);
          pairs.push_back(pr);
        end
        1: begin                                  // (P, Q) | (Q, Q): carried into a pair that shares
          bit all [NB];
          all_valid(all);
          pr.gap = 4 + $urandom_range(1, 3);
          set_pixel(pr, 0, lane_x(3 * k), cy, all);
          set_pixel(pr, 1, lane_x(3 * k + 1), cy, valid);
          pairs.push_back(pr);
          pr.gap = 4;
          set_pixel(pr, 0, lane_x(3 * k + 1), cy, valid2);
          set_pixel(pr, 1, lane_x(3 * k + 1), cy, all);
          pairs.push_back(pr);
        end
        default: begin                            // (Q, Q) | (Q, R): a shared pair that carries on
          bit all [NB];
          all_valid(all);
          pr.gap = 4 + $urandom_range(1, 3);
          set_pixel(pr, 0, lane_x(3 * k), cy, all);
          set_pixel(pr, 1, lane_x(3 * k), cy, valid);
          pairs.push_back(pr);
          pr.gap = 4;
          set_pixel(pr, 0, lane_x(3 * k), cy, valid2);
          set_pixel(pr, 1, lane_x(3 * k + 1), cy, all);
          pairs.push_back(pr);
        end
      endcase
    end
  endfunction

  // Random bases and data. Each pixel's centre follows the one before it (two grid points on, as the scatter
  // does), stays on it, moves by one, or jumps anywhere; taps are valid with 85%; pairs come back to back with
  // 55%, else up to 12 cycles later. Streams where four taps in a row would share one word in a bank (which the
  // scatter never makes, and which would leave a word unwritten longer than four cycles) are drawn again.
  function automatic void make_random(input int count, input int window);
    int cx = $urandom_range(0, 95);
    int cy = $urandom_range(0, 95);
    int chain [NB];                // taps in a row on one word, ending at the previous pair's second tap
    pairs.delete();
    for (int b = 0; b < NB; b++) chain[b] = 0;
    for (int k = 0; k < count; k++) begin
      pair_t pr;
      int    tries = 0;
      bit    ok;
      int    new_chain [NB];
      do begin
        int ncx = cx;
        int ncy = cy;
        int r = $urandom_range(0, 99);
        pr.gap = 4;
        if (r < 30) pr.gap += $urandom_range(1, 3);
        else if (r < 45) pr.gap += $urandom_range(4, 12);
        for (int s = 0; s < 2; s++) begin
          bit valid [NB];
          r = $urandom_range(0, 99);
          if (r < 45) ncx = ncx + 2;
          else if (r < 65) ;
          else if (r < 85) begin
            ncx = ncx + $urandom_range(0, 2) - 1;
            ncy = ncy + $urandom_range(0, 2) - 1;
          end else begin
            ncx = $urandom_range(0, window - 1);
            ncy = $urandom_range(0, window - 1);
          end
          if (ncx > 97) begin
            ncx = $urandom_range(0, 2) - 1;
            ncy = ncy + 2;
          end
          if (ncy > 97) ncy = $urandom_range(0, 2) - 1;
          for (int b = 0; b < NB; b++) valid[b] = $urandom_range(0, 99) < 85;
          set_pixel(pr, s, ncx, ncy, valid);
        end
        if (tries > 50) begin                   // give up on this pair: break every chain
          pr.gap = 5;
          pr.cx[1] = modulo(pr.cx[0] + 48, 96);
        end
        ok = 1'b1;
        for (int b = 0; b < NB; b++) begin
          int f = 0;
          int s2 = 0;
          if (pr.valid[0][b]) begin
            f = 1;
            if (k > 0 && pr.gap == 4 && pairs[k - 1].valid[1][b]
                && tap_word(b, pairs[k - 1].cx[1], pairs[k - 1].cy[1]) == tap_word(b, pr.cx[0], pr.cy[0]))
              f = chain[b] + 1;
          end
          if (pr.valid[1][b]) begin
            s2 = 1;
            if (pr.valid[0][b] && tap_word(b, pr.cx[0], pr.cy[0]) == tap_word(b, pr.cx[1], pr.cy[1])) s2 = f + 1;
          end
          if (f >= 4 || s2 >= 4) ok = 1'b0;
          new_chain[b] = s2;
        end
        tries++;
      end while (!ok);
      for (int b = 0; b < NB; b++) chain[b] = new_chain[b];
      cx = pr.cx[1];
      cy = pr.cy[1];
      pairs.push_back(pr);
    end
  endfunction

  // ==========================================================================================================
  // TEST SEQUENCE
  // ==========================================================================================================
  task automatic readout_after(input string name);
    read_touched($urandom_range(0, 3) == 0);
  endtask

  initial begin
    bit select [NB];
    int words [$];
    verbose = $test$plusargs("verbose");
    rst_n = 1'b0;
    for (int b = 0; b < NB; b++) begin
      reads[b] = 0;
      writes[b] = 0;
      scatter_reads[b] = 0;
      scatter_writes[b] = 0;
      readout_reads[b] = 0;
      zero_writes[b] = 0;
      left_out_seen[b] = 0;
      total_reads[b] = 0;
      total_writes[b] = 0;
      total_left_seen[b] = 0;
      for (int k = 0; k < 4; k++) total_left[b][k] = 0;
    end
    drive_idle();
    forget_all();
    repeat (4) @(posedge clk);
    #(CORE_PERIOD * 0.2);
    rst_n = 1'b1;
    next_cycle();

    // Every word cleared, then read back as zero
    clear_all();
    read_all();

    // The scatter's raster: back to back through row ends, with stalls and row gaps, and with shifts that drop
    // taps at the grid's edges.
    make_raster(0, 0, 0, 8, 0, 0);
    run_frame("raster back to back");
    readout_after("raster");
    make_raster(-37, 21, 20, 8, 25, 0);
    run_frame("raster with stalls");
    readout_after("raster");
    make_raster(85, -83, 0, 6, 0, 3);
    run_frame("raster, edges dropped, row gaps");
    readout_after("raster");
    make_raster(-90, 77, 42, 6, 10, 0);
    run_frame("raster, far edges dropped");
    readout_after("raster");
    make_raster(13, -5, 0, 48, 5, 0);
    run_frame("raster, whole ROI");
    readout_after("raster");

    // Rows whose pairs come 4, 5, 6 and 7 cycles apart in turn, which meets every phase of the sharing pattern
    // (period three pairs) with every arrival, in three phases of the row against the banks' columns.
    for (int k = 0; k < 3; k++) begin
      full_window();
      stream_cx.delete();
      stream_cy.delete();
      add_row(k, 10 + k, 48);
      add_row(k + 1, 13 + k, 48);
      pair_stream(GAPS_CYCLE);
      run_frame($sformatf("rows, pairs 4 to 7 cycles apart, phase %0d", k));
      readout_after("rows");
    end

    // Edges of the valid window in every phase of the sharing pattern: the taps on a shared word are both
    // dropped, the neighbours' other taps not, back to back and 4 to 7 cycles apart.
    for (int k = 0; k < 6; k++) begin
      window_x0 = 5 + k % 3;
      window_x1 = 40 + k / 2;
      window_y0 = 12 + k % 2;
      window_y1 = 14;
      stream_cx.delete();
      stream_cy.delete();
      for (int r = 0; r < 4; r++) add_row(k % 3, 11 + r, 24);
      pair_stream(k % 2 ? GAPS_CYCLE : GAPS_BACK_TO_BACK);
      run_frame($sformatf("rows across the window's edges %0d", k));
      readout_after("edges");
    end
    full_window();

    // Rows of odd and even length back to back, so that rows end after either pixel of a pair.
    stream_cx.delete();
    stream_cy.delete();
    for (int r = 0; r < 24; r++) add_row(3 * r % 11, 3 * r, 1 + r % 9);
    pair_stream(GAPS_BACK_TO_BACK);
    run_frame("short rows back to back");
    readout_after("rows");

    // Deep sums: one short row repeated 700 times with near-full values and weights, so that value sums pass
    // 2^32 and weight sums 2^16 (the specification's frames stay far below; the fields are 40 and 24 bits).
    full_window();
    stream_cx.delete();
    stream_cy.delete();
    for (int r = 0; r < 700; r++) add_row(30, 60, 8);
    pair_stream(GAPS_BACK_TO_BACK);
    for (int p = 0; p < pairs.size(); p++) begin
      for (int s2 = 0; s2 < 2; s2++) begin
        for (int b = 0; b < NB; b++) begin
          pairs[p].weight[s2][b] = 8'($urandom_range(240, 255));
          pairs[p].value[s2][b] = 22'($urandom_range(22'h3F0000, 22'h3FFFFF));
        end
      end
    end
    run_frame("deep sums");
    readout_after("deep");

    // A burst of three frames read out only after the last, the readout of one bank at a time
    make_raster(-11, 6, 10, 4, 20, 0);
    run_frame("burst frame 1");
    make_raster(-3, 2, 10, 4, 20, 0);
    run_frame("burst frame 2");
    make_rows(200);
    pair_stream(GAPS_RANDOM);
    run_frame("burst frame 3");
    words.delete();
    for (int a = 0; a < WORDS; a++) if (touched[0][a] || touched[1][a]) words.push_back(a);
    select[0] = 1'b1;
    select[1] = 1'b0;
    read_words(words, select, 1'b1);
    select[0] = 1'b0;
    select[1] = 1'b1;
    read_words(words, select, 1'b0);

    // Clears alone of a third of the touched words, in one bank or both, then every word read
    make_rows(400);
    pair_stream(GAPS_RANDOM);
    run_frame("rows, then clears alone");
    for (int k = 0; k < 3; k++) begin
      words.delete();
      for (int a = 0; a < WORDS; a++) begin
        if ((touched[0][a] || touched[1][a]) && $urandom_range(0, 2) == 0) words.push_back(a);
      end
      select[0] = k != 1;
      select[1] = k != 0;
      clear_words(words, select);
    end
    wait_cycles(1);
    read_all();

    // Random rows, windows, arrivals and data
    for (int f = 0; f < RANDOM_FRAMES; f++) begin
      random_window();
      make_rows($urandom_range(2, 240));
      pair_stream($urandom_range(0, 3) == 0 ? GAPS_BACK_TO_BACK : GAPS_RANDOM);
      run_frame($sformatf("random rows %0d", f));
      if ($urandom_range(0, 4) != 0) readout_after("random");
    end
    readout_after("random");
    full_window();

    // Core resets in mid-traffic, at points spread over the schedule: then a clear pass, new traffic and every
    // word read back.
    for (int r = 0; r < 6; r++) begin
      stream_cx.delete();
      stream_cy.delete();
      add_row(r % 3, 30 + r, 48);
      pair_stream(GAPS_BACK_TO_BACK);
      run_frame($sformatf("cut by reset %0d", r), 8 + 9 * r + r % 4);
      clear_all();
      make_rows(160);
      pair_stream(GAPS_RANDOM);
      run_frame($sformatf("after reset %0d", r));
      read_all();
    end
    make_raster(0, 0, 0, 6, 0, 0);
    run_frame("raster cut by reset", 150);
    clear_all();
    make_raster(5, -7, 3, 6, 10, 0);
    run_frame("raster after reset");
    read_all();

    // Beyond the scatter, on request
    // Streams that the scatter never makes, judged by the schedule read word by word: words shared by pixels
    // that are not neighbours of a row, and a shared word with one tap valid and the other not.
    if ($test$plusargs("beyond")) begin
      make_across(64, 10);
      run_frame("beyond: shared words of pixels three points apart, 4 to 7 cycles apart");
      readout_after("beyond");
      make_within(48, 40);
      run_frame("beyond: pixels on one point, three taps on a word");
      readout_after("beyond");
      for (int k = 0; k < 4; k++) begin
        make_mixed_row(k, 20 + k, 96);
        run_frame($sformatf("beyond: neighbours with taps valid at random %0d", k));
        readout_after("beyond");
      end
      for (int f = 0; f < 20; f++) begin
        make_random($urandom_range(1, 120), (f % 2) ? 12 : 96);
        run_frame($sformatf("beyond: random points %0d", f));
        readout_after("beyond");
      end
    end

    // Beyond the scatter: every pixel on one point, back to back, so that one word is carried from pair to pair
    // for as long as the stream lasts. The specification's rules still say which slots are left out, but the
    // word then stays unwritten longer than the four cycles that it promises.
    // One point hit back to back by every pixel, which the rules carry for longer than four cycles.
    if ($test$plusargs("degenerate")) begin
      bit all [NB];
      all_valid(all);
      pairs.delete();
      for (int k = 0; k < 6; k++) begin
        pair_t pr;
        pr.gap = 4;
        set_pixel(pr, 0, 40, 40, all);
        set_pixel(pr, 1, 40, 40, all);
        pairs.push_back(pr);
      end
      run_frame("one point, back to back");
      read_touched(1'b0);
    end

    // The totals, over the frames run to their end
    $display("bank bench: %0d frames, %0d pixel pairs run to their end", total_frames, total_pairs);
    for (int b = 0; b < NB; b++) begin
      $display("%s", $sformatf({"%s: scatter %0d reads, %0d writes, %0d slots left out (R1 %0d, R2 %0d, W1 %0d, ",
                                "W2 %0d), %0d seen left out at the macro"},
                         bank_name(b), total_reads[b], total_writes[b],
                         total_left[b][0] + total_left[b][1] + total_left[b][2] + total_left[b][3],
                         total_left[b][0], total_left[b][1], total_left[b][2], total_left[b][3],
                         total_left_seen[b]));
      $display("%s: readout %0d reads, %0d zero writes; all accesses %0d reads, %0d writes", bank_name(b),
               readout_reads[b], zero_writes[b], reads[b], writes[b]);
      check(mb_memory_log::reads[b][0] == reads[b] && mb_memory_log::writes[b][0] == writes[b], "memory log",
            $sformatf("%s: the memory log counts %0d reads and %0d writes, the pins %0d and %0d", bank_name(b),
                      mb_memory_log::reads[b][0], mb_memory_log::writes[b][0], reads[b], writes[b]));
    end
    for (int b = 0; b < NB; b++) begin
      check(bist_fail[b] === 1'b0, "bist", $sformatf("%s: bist_fail %b", bank_name(b), bist_fail[b]));
    end
    $display("bank bench: longest deferral of a sum %0d cycles", longest_deferral);
    check(longest_deferral <= 4, "deferral",
          $sformatf("bank bench: a stream left a word unwritten %0d cycles, more than the specification's four",
                    longest_deferral));
    foreach (errors_by_kind[kind]) $display("bank bench: %0d errors of kind '%s'", errors_by_kind[kind], kind);
    $display("bank bench: %0d checks, %0d errors", checks, errors);
    if (errors != 0) $fatal(1, "bank bench failed");
    $finish;
  end

endmodule
