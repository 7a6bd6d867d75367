// Unit bench of the single-port memory wrapper, with exits from BIST mode at every stage of its compare pipeline.
module memory_tb;

  import mb_pkg::*;

  localparam real CORE_PERIOD = 9.434;          // in the default time unit, as the RTL has none
  localparam int  WORDS = 1024;
  localparam int  RESET_CYCLES = 4;
  localparam int  FUNCTIONAL_OPERATIONS = 4000;
  localparam int  STALL_PERCENT = 4;
  localparam int  REST_EDGES = 3;               // the compare pipeline's depth
  localparam int  LAST_EXIT_EDGE = 4;
  localparam int  ERRORS_SHOWN = 8;             // of each kind
  localparam int  ERROR_LIMIT = 200;

  // PORTS
  logic                  clk_free;
  logic                  clk;
  logic                  enable;
  logic                  rst_n;
  logic                  men;
  logic                  wen;
  logic                  ren;
  logic [9:0]            addr;
  logic [63:0]           din;
  logic [63:0]           dout;
  logic                  bist_mode;
  logic [BIST_BUS_W-1:0] bist_bus;
  logic                  bist_fail;

  // The unit's gate, as in a bank. While enable is high, clk follows clk_free as in the frame buffer.
  mb_clock_gate u_cg_unit (
    .clk         (clk_free),
    .enable      (enable),
    .test_enable (1'b0),
    .gated_clk   (clk)
  );

  mb_sram_1p1024x64 u_mem (
    .clk       (clk),
    .clk_free  (clk_free),
    .enable    (enable),
    .scan_en   (1'b0),
    .rst_n     (rst_n),
    .men       (men),
    .wen       (wen),
    .ren       (ren),
    .addr      (addr),
    .din       (din),
    .dout      (dout),
    .bist_mode (bist_mode),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail)
  );

  // CLOCK
  initial begin
    clk_free = 1'b0;
    forever begin
      #(CORE_PERIOD * 0.5) clk_free = 1'b1;
      #(CORE_PERIOD * 0.5) clk_free = 1'b0;
    end
  end

  // ==========================================================================================================
  // BOOKKEEPING
  // ==========================================================================================================
  int     checks = 0;
  int     errors = 0;
  int     errors_by_kind [string];
  longint cycle = 0;
  bit     checking = 1'b0;

  int    seen [string];
  int    least [string];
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
      $display("memory bench: further errors of kind '%s' are counted, not shown", kind);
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

  // The BIST registers, in this order wherever they are listed
  localparam int BIST_REGISTERS = 5;
  localparam string REGISTER_NAMES [BIST_REGISTERS] = '{"bist_q", "check_read", "check_data", "compare_read",
                                                         "compare_data"};

  function automatic logic [BIST_REGISTERS-1:0] bist_registers();
    return {u_mem.compare_data, u_mem.compare_read, u_mem.check_data, u_mem.check_read, |u_mem.bist_q};
  endfunction

  initial begin
    require("functional reads checked", FUNCTIONAL_OPERATIONS / 4);
    require("BIST reads compared", 2 * WORDS);
    require("unit clock stops", 50);
    require("injected faults found", 1);
    require("exits from BIST mode", 5 * (LAST_EXIT_EDGE + 1));
    for (int r = 0; r < BIST_REGISTERS; r++) begin
      require($sformatf("exits with %s alone loaded", REGISTER_NAMES[r]), 1);
    end
    require("reads checked after an exit", 3 * 5 * (LAST_EXIT_EDGE + 1));
  end

  // ==========================================================================================================
  // REFERENCE
  // ==========================================================================================================
  // A request on the BIST bus is registered at an edge, performed at the next one if bist_mode is still high,
  // and compared with dout two edges after that.
  logic [63:0]           expected_memory [WORDS];
  logic [63:0]           expected_macro_dout;
  logic                  expected_read_issued = 1'b0;
  bit                    expected_read_bist = 1'b0;
  logic [63:0]           expected_dout;
  logic [BIST_BUS_W-1:0] expected_request = '0;
  logic                  expected_check_read = 1'b0;
  logic                  expected_check_data = 1'b0;
  logic                  expected_compare_read = 1'b0;
  logic                  expected_compare_data = 1'b0;
  logic                  expected_fail = 1'b0;
  bit                    read_landed = 1'b0;    // at the last edge

  // Stuck cell of the model's fault hook, mirrored here
  bit fault_armed = 1'b0;
  int fault_address;
  int fault_bit;
  bit fault_value;

  function automatic logic [63:0] with_fault(input logic [63:0] word, input int address);
    if (fault_armed && address == fault_address) word[fault_bit] = fault_value;
    return word;
  endfunction

  function automatic logic [BIST_REGISTERS-1:0] expected_registers();
    return {expected_compare_data, expected_compare_read, expected_check_data, expected_check_read,
            |expected_request};
  endfunction

  function automatic void access_macro(input logic [BIST_BUS_W-1:0] request);
    int address;
    if (bist_mode === 1'b1) begin
      if (request[BIST_REQ] && !request[BIST_PORT_B]) begin
        address = request[BIST_ADDR_LSB +: 10];
        if (request[BIST_WRITE]) begin
          expected_memory[address] = with_fault({64{request[BIST_DATA]}}, address);
        end else begin
          expected_macro_dout = with_fault(expected_memory[address], address);
        end
      end
    end else if (men === 1'b1) begin
      address = addr;
      if (wen === 1'b1) begin
        expected_memory[address] = with_fault(din, address);
        if (ren === 1'b1) expected_macro_dout = expected_memory[address];
      end else if (ren === 1'b1) begin
        expected_macro_dout = with_fault(expected_memory[address], address);
      end
    end
  endfunction

  // Unit clock stops
  typedef struct packed {
    logic [63:0]           dout;
    logic [63:0]           macro_dout;
    logic                  read_issued;
    logic [BIST_BUS_W-1:0] bist_q;
    logic [3:0]            pipeline;
    logic                  bist_fail;
  } held_t;

  function automatic held_t held_state();
    return '{dout: dout, macro_dout: u_mem.macro_dout, read_issued: u_mem.read_issued, bist_q: u_mem.bist_q,
             pipeline: {u_mem.compare_data, u_mem.compare_read, u_mem.check_data, u_mem.check_read},
             bist_fail: bist_fail};
  endfunction

  held_t state_at_stop;
  bit    stopped_edge = 1'b0;

  always @(posedge clk_free) begin
    logic [63:0]           macro_dout_before;
    logic [BIST_BUS_W-1:0] request;
    logic                  bist_read;
    cycle++;
    read_landed = 1'b0;
    stopped_edge = enable !== 1'b1;
    if (stopped_edge) begin
      state_at_stop = held_state();
    end else begin
      // The reset clears the request register at once
      request = (rst_n === 1'b1) ? expected_request : '0;
      macro_dout_before = expected_macro_dout;
      access_macro(request);

      if (rst_n !== 1'b1) begin
        expected_request = '0;
        expected_check_read = 1'b0;
        expected_check_data = 1'b0;
        expected_compare_read = 1'b0;
        expected_compare_data = 1'b0;
        expected_fail = 1'b0;
        expected_read_issued = 1'b0;
      end else begin
        bist_read = request[BIST_REQ] & ~request[BIST_PORT_B] & ~request[BIST_WRITE];
        if (request[BIST_CLEAR]) begin
          expected_fail = 1'b0;
        end else if (expected_compare_read && expected_dout != {64{expected_compare_data}}) begin
          expected_fail = 1'b1;
        end
        if (expected_compare_read === 1'b1) count("BIST reads compared");
        expected_compare_read = expected_check_read;
        expected_compare_data = expected_check_data;
        expected_check_read = bist_read;
        expected_check_data = request[BIST_DATA];

        if (expected_read_issued) begin
          expected_dout = macro_dout_before;
          read_landed = 1'b1;
          if (!expected_read_bist) count("functional reads checked");
        end
        expected_read_issued = (bist_mode === 1'b1) ? bist_read : men & ren & ~wen;
        expected_read_bist = bist_mode === 1'b1;
        expected_request = (bist_mode === 1'b1) ? bist_bus : '0;
      end
    end
  end

  // ==========================================================================================================
  // CHECKS, at every falling edge
  // ==========================================================================================================
  always @(negedge clk_free) begin
    if (checking && rst_n === 1'b1) begin
      check(dout === expected_dout, read_landed ? "read data" : "dout held",
            $sformatf("cycle %0d: dout %h, expected %h%s", cycle, dout, expected_dout,
                      read_landed ? " after a read" : " held since the last read"));
      check(bist_fail === expected_fail, "bist_fail",
            $sformatf("cycle %0d: bist_fail %b, expected %b", cycle, bist_fail, expected_fail));
      check(u_mem.bist_q === expected_request && bist_registers() === expected_registers(), "BIST registers",
            $sformatf("cycle %0d: bist_q %h and pipeline %b, expected %h and %b", cycle, u_mem.bist_q,
                      bist_registers(), expected_request, expected_registers()));
      if (stopped_edge) begin
        check(held_state() === state_at_stop, "clock stopped",
              $sformatf("cycle %0d: the wrapper changed while the unit's clock was stopped", cycle));
      end
    end
    if (errors >= ERROR_LIMIT) begin
      $display("memory bench: stopped after %0d errors", errors);
      finish(1'b1);
    end
  end

  // ==========================================================================================================
  // DRIVING
  // ==========================================================================================================
  int stall_percent = 0;

  // Inputs change a fifth of a period after the rising edge.
  task automatic next_edge();
    @(posedge clk_free);
    #(CORE_PERIOD * 0.2);
  endtask

  function automatic void idle_ports();
    men = 1'b0;
    wen = 1'($urandom);
    ren = 1'($urandom);
    addr = 10'($urandom);
    din = {$urandom, $urandom};
  endfunction

  function automatic void random_ports();
    men = 1'($urandom);
    wen = 1'($urandom);
    ren = 1'($urandom);
    addr = 10'($urandom);
    din = {$urandom, $urandom};
  endfunction

  // Ignored requests, never a clear
  function automatic logic [BIST_BUS_W-1:0] ignored_request();
    logic [BIST_BUS_W-1:0] word = BIST_BUS_W'($urandom);
    word[BIST_CLEAR] = 1'b0;
    if (word[BIST_REQ]) word[BIST_PORT_B] = 1'b1;
    return word;
  endfunction

  function automatic logic [BIST_BUS_W-1:0] request(input bit write, input bit background,
                                                    input logic [9:0] address, input bit port_b = 1'b0);
    logic [BIST_BUS_W-1:0] word = '0;
    word[BIST_ADDR_LSB +: 10] = address;
    word[BIST_REQ] = 1'b1;
    word[BIST_WRITE] = write;
    word[BIST_DATA] = background;
    word[BIST_PORT_B] = port_b;
    return word;
  endfunction

  function automatic logic [BIST_BUS_W-1:0] clear_request();
    logic [BIST_BUS_W-1:0] word = '0;
    word[BIST_CLEAR] = 1'b1;
    return word;
  endfunction

  // The unit's clock stops for a few cycles with every input but bist_mode scrambled, then runs again with
  // the inputs restored.
  task automatic stop_unit_clock();
    logic                  men_kept = men;
    logic                  wen_kept = wen;
    logic                  ren_kept = ren;
    logic [9:0]            addr_kept = addr;
    logic [63:0]           din_kept = din;
    logic [BIST_BUS_W-1:0] bus_kept = bist_bus;
    count("unit clock stops");
    enable = 1'b0;
    repeat ($urandom_range(1, 6)) begin
      random_ports();
      bist_bus = BIST_BUS_W'($urandom);
      next_edge();
    end
    men = men_kept;
    wen = wen_kept;
    ren = ren_kept;
    addr = addr_kept;
    din = din_kept;
    bist_bus = bus_kept;
    enable = 1'b1;
  endtask

  task automatic unit_cycle();
    if (stall_percent > 0 && $urandom_range(0, 99) < stall_percent) stop_unit_clock();
    next_edge();
  endtask

  // The functional ports are scrambled, since the macro takes only its BIST pins in BIST mode.
  task automatic bist_cycle(input logic [BIST_BUS_W-1:0] word);
    bist_bus = word;
    random_ports();
    unit_cycle();
    bist_bus = '0;
  endtask

  task automatic reset(input bit with_bist);
    idle_ports();
    bist_bus = '0;
    rst_n = 1'b0;
    bist_mode = with_bist;
    repeat (RESET_CYCLES) next_edge();
    rst_n = 1'b1;
  endtask

  // ==========================================================================================================
  // FUNCTIONAL RUNS
  // ==========================================================================================================
  task automatic fill_memory();
    for (int a = 0; a < WORDS; a++) begin
      men = 1'b1;
      wen = 1'b1;
      ren = 1'b0;
      addr = 10'(a);
      din = {$urandom, $urandom};
      next_edge();
    end
    idle_ports();
  endtask

  task automatic read_word(input logic [9:0] address);
    men = 1'b1;
    wen = 1'b0;
    ren = 1'b1;
    addr = address;
    din = {$urandom, $urandom};
    unit_cycle();
  endtask

  // Random reads and writes, with clock stops and an ignored BIST bus
  task automatic functional_run(input int operations);
    for (int n = 0; n < operations; n++) begin
      int r = $urandom_range(0, 99);
      random_ports();
      bist_bus = ignored_request() | (BIST_BUS_W'($urandom_range(0, 1)) << BIST_CLEAR);
      if (r < 45) begin
        men = 1'b1;
        wen = 1'b0;
        ren = 1'b1;
      end else if (r < 75) begin
        men = 1'b1;
        wen = 1'b1;
        ren = 1'b0;
      end else if (r < 85) begin
        men = 1'b1;
        wen = 1'b1;
        ren = 1'b1;
      end else begin
        men = 1'b0;
      end
      unit_cycle();
    end
    idle_ports();
    bist_bus = '0;
    repeat (2) next_edge();
  endtask

  // ==========================================================================================================
  // BIST RUNS
  // ==========================================================================================================
  // Back-to-back writes and reads of one background
  task automatic march(input bit background);
    for (int a = 0; a < WORDS; a++) begin
      if ($urandom_range(0, 9) == 0) bist_cycle(ignored_request());
      bist_cycle(request(1'b1, background, 10'(a)));
    end
    for (int a = WORDS - 1; a >= 0; a--) begin
      if ($urandom_range(0, 9) == 0) bist_cycle(ignored_request());
      bist_cycle(request(1'b0, background, 10'(a)));
    end
    repeat (REST_EDGES) next_edge();
    check(bist_fail === 1'b0, "march", $sformatf("bist_fail %b after the march of background %b", bist_fail,
                                                  background));
  endtask

  // The model's hook is armed from here rather than by its plusargs, so that the stuck cell exists only for
  // this test and the functional runs see a good memory.
  task automatic set_fault(input bit armed, input int address = 0, input int bit_index = 0, input bit value = 1'b0);
    fault_armed = armed;
    fault_address = address;
    fault_bit = bit_index;
    fault_value = value;
    u_mem.u_macro.fault_address = address;
    u_mem.u_macro.fault_bit = bit_index;
    u_mem.u_macro.fault_value = value;
    u_mem.u_macro.fault_armed = armed;
  endtask

  task automatic injected_fault();
    logic [9:0] address = 10'($urandom);
    logic [9:0] other = address ^ 10'($urandom_range(1, WORDS - 1));
    int         bit_index = $urandom_range(0, 63);
    bit         value = 1'($urandom);
    $display("memory bench: word %0d bit %0d stuck at %0d", address, bit_index, value);
    set_fault(1'b1, address, bit_index, value);

    bist_cycle(request(1'b1, !value, address));
    bist_cycle(request(1'b0, !value, address));
    repeat (REST_EDGES) next_edge();
    check(bist_fail === 1'b1, "fault", $sformatf("bist_fail %b after a read of the stuck word", bist_fail));
    if (bist_fail === 1'b1) count("injected faults found");

    // A passing read keeps the flag
    bist_cycle(request(1'b1, value, other));
    bist_cycle(request(1'b0, value, other));
    repeat (REST_EDGES) next_edge();
    check(bist_fail === 1'b1, "fault", $sformatf("bist_fail %b after a passing read that followed a fault",
                                                 bist_fail));

    bist_cycle(clear_request());
    next_edge();
    check(bist_fail === 1'b0, "clear", $sformatf("bist_fail %b after a clear", bist_fail));

    set_fault(1'b0);
    bist_cycle(request(1'b1, !value, address));
    repeat (REST_EDGES) next_edge();
  endtask

  // ==========================================================================================================
  // EXITS FROM BIST MODE WITHOUT A RESET
  // ==========================================================================================================
  // bist_mode falls a given number of edges after the edge that registers the request, with the functional
  // ports idle. The pipeline is empty and dout holds the background before the request, so the compare that
  // a read request leaves behind passes whether or not the read was performed.
  typedef enum {READ_ZERO, READ_ONE, WRITE_ONE, WRITE_ZERO, PORT_B} exit_request_e;

  function automatic string request_text(input exit_request_e kind, input bit background);
    case (kind)
      READ_ZERO, READ_ONE: return $sformatf("read of background %b", background);
      WRITE_ZERO, WRITE_ONE: return $sformatf("write of background %b", background);
      default: return $sformatf("port B read of background %b", background);
    endcase
  endfunction

  task automatic leave_bist_mode(input exit_request_e kind, input int edges, input bit with_fail);
    logic [9:0]                address = 10'($urandom);
    logic [9:0]                other = address ^ 10'($urandom_range(1, WORDS - 1));
    bit                        background = (kind == PORT_B) ? 1'($urandom)
                                                              : (kind == READ_ONE || kind == WRITE_ONE);
    logic [BIST_BUS_W-1:0]     word;
    logic [BIST_REGISTERS-1:0] loaded;
    logic [BIST_REGISTERS-1:0] expected_loaded;
    logic                      fail_at_exit;
    int                        rest_edges = 0;
    string                     name;

    case (kind)
      READ_ZERO, READ_ONE: word = request(1'b0, background, address);
      WRITE_ZERO, WRITE_ONE: word = request(1'b1, background, other);
      default: word = request(1'b0, background, address, 1'b1);
    endcase
    name = $sformatf("exit %0d edges after a %s", edges, request_text(kind, background));

    stall_percent = 0;
    idle_ports();
    bist_bus = '0;
    bist_mode = 1'b1;
    next_edge();

    bist_cycle(clear_request());
    bist_cycle(request(1'b1, background, address));
    if (with_fail) bist_cycle(request(1'b0, !background, address));
    bist_cycle(request(1'b0, background, address));
    idle_ports();
    repeat (REST_EDGES) next_edge();
    check(bist_registers() === '0 && bist_fail === with_fail, "exit",
          $sformatf("%s: BIST registers %b and bist_fail %b before the request", name, bist_registers(),
                    bist_fail));

    bist_bus = word;
    next_edge();
    bist_bus = '0;
    repeat (edges) next_edge();
    bist_mode = 1'b0;

    // The state that the first edge outside BIST mode sees
    loaded = bist_registers();
    expected_loaded = expected_registers();
    fail_at_exit = bist_fail;
    count("exits from BIST mode");
    check(loaded === expected_loaded, "exit",
          $sformatf("%s: BIST registers %b when bist_mode falls, expected %b", name, loaded, expected_loaded));
    for (int r = 0; r < BIST_REGISTERS; r++) begin
      if (loaded === BIST_REGISTERS'(1) << r) count($sformatf("exits with %s alone loaded", REGISTER_NAMES[r]));
    end

    while (bist_registers() !== '0 && rest_edges < REST_EDGES) begin
      next_edge();
      rest_edges++;
    end
    check(bist_registers() === '0, "rest",
          $sformatf("%s: BIST registers %b %0d edges after bist_mode fell", name, bist_registers(), rest_edges));
    repeat (2) next_edge();
    check(bist_registers() === '0 && u_mem.bist_q === '0, "rest",
          $sformatf("%s: BIST registers %b, bist_q %h after rest", name, bist_registers(), u_mem.bist_q));
    check(bist_fail === fail_at_exit && fail_at_exit === with_fail, "fail kept",
          $sformatf("%s: bist_fail %b, %b when bist_mode fell", name, bist_fail, fail_at_exit));
    $display("%s: loaded %b when bist_mode fell, rest after %0d edges, bist_fail %b", name, loaded, rest_edges,
             bist_fail);

    // The reference checks the data as each read lands.
    read_word(address);
    read_word(other);
    read_word(10'($urandom));
    idle_ports();
    repeat (2) next_edge();
    for (int n = 0; n < 3; n++) count("reads checked after an exit");
  endtask

  // ==========================================================================================================
  // FINISH
  // ==========================================================================================================
  // A run stopped early is not judged on its coverage.
  function automatic void finish(input bit stopped = 1'b0);
    foreach (coverage_order[k]) begin
      string name = coverage_order[k];
      $display("memory bench: %0d %s (at least %0d)", seen[name], name, least[name]);
      if (!stopped) begin
        check(seen[name] >= least[name], "coverage",
              $sformatf("memory bench: %0d %s, fewer than %0d", seen[name], name, least[name]));
      end
    end
    foreach (errors_by_kind[kind]) $display("memory bench: %0d errors of kind '%s'", errors_by_kind[kind], kind);
    $display("memory bench: %0d cycles", cycle);
    $display("memory bench: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "memory bench failed");
    end
    $display("BENCH PASS");
    $finish;
  endfunction

  // ==========================================================================================================
  // TEST SEQUENCE
  // ==========================================================================================================
  initial begin
    int seed;
    bit first_background;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
      $display("memory bench: seed %0d", seed);
    end else begin
      $display("memory bench: seed of the simulator");
    end

    enable = 1'b1;
    reset(1'b0);
    checking = 1'b1;

    // Functional
    fill_memory();
    stall_percent = STALL_PERCENT;
    functional_run(FUNCTIONAL_OPERATIONS);

    // BIST, entered in reset as the block does
    reset(1'b1);
    first_background = 1'($urandom);
    march(first_background);
    march(!first_background);
    injected_fault();

    // Exits without a reset, each followed by a new entry
    stall_percent = 0;
    for (int edges = 0; edges <= LAST_EXIT_EDGE; edges++) begin
      leave_bist_mode(READ_ZERO, edges, edges % 2 == 0);
      leave_bist_mode(READ_ONE, edges, edges % 2 == 1);
      leave_bist_mode(WRITE_ONE, edges, edges % 2 == 1);
      leave_bist_mode(WRITE_ZERO, edges, edges % 2 == 0);
      leave_bist_mode(PORT_B, edges, 1'($urandom));
    end

    // Functional again after the last exit
    stall_percent = STALL_PERCENT;
    functional_run(FUNCTIONAL_OPERATIONS / 4);
    finish();
  end

endmodule
