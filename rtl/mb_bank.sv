// Accumulator bank: paired read-add-write with forwarding, readout access and the bank memory. Its registers
// stand behind five clock gates on the free clock: one on the unit's enable alone for the schedule, the port
// and the macro, and one each for the first pixel's, the second pixel's and the pending sum's registers and the
// macro's read register, each on the unit's enable and the cycles in which that group loads.
module mb_bank
  import mb_pkg::*;
#(
  parameter int COLUMN = 0,   // hx mod 3 of the points held
  parameter int ROW = 0       // hy mod 3 of the points held
) (
  input  logic                  clk,              // free clock, ahead of the bank's gates
  input  logic                  enable,           // the banks' unit enable
  input  logic                  scan_en,
  input  logic                  rst_n,
  input  logic                  pixel_valid,
  input  logic                  pixel_slot,       // second pixel of a pair
  input  logic                  pixel_row_start,  // first pixel of an ROI row
  input  logic                  pixel_last,
  input  logic [13:0]           base,             // {qy[4:0], ry, qx[4:0], rx}
  input  logic                  tap_valid,
  input  logic [7:0]            tap_weight,
  input  logic [21:0]           tap_value,
  output logic                  pixel_written,    // a pixel's write slot ended at the last edge
  output logic                  last_written,
  input  logic                  acc_sel,
  input  logic                  acc_read,
  input  logic                  acc_clear,
  input  logic [9:0]            acc_addr,
  output logic [63:0]           acc_data,
  input  logic                  bist_mode,
  input  logic [BIST_BUS_W-1:0] bist_bus,
  output logic                  bist_fail
);

  logic [9:0]  tap_address;

  logic        first_valid;
  logic [9:0]  first_address;
  logic [7:0]  first_weight;
  logic [21:0] first_value;
  logic        second_valid;
  logic [9:0]  second_address;
  logic [7:0]  second_weight;
  logic [21:0] second_value;
  logic        second_last;
  logic        forward;
  logic        tap_shared;         // the arriving tap hits the word of the pixel before it
  logic        second_shared;
  logic        carry;              // this pair's first tap takes the sum left unwritten by the pair ahead

  logic        read_first_next;    // the first pixel waits one cycle to pair with the second
  logic        reading_second;     // the port holds the second pixel's read
  logic        writing_first;      // the port holds the first pixel's write
  logic        writing_second;
  logic        clear_next;         // the port holds a readout read, to be followed by its clearing write

  logic        mem_enable;
  logic        mem_write;
  logic        mem_read;
  logic [9:0]  mem_address;
  logic        select_read;
  logic        select_pending;
  logic [7:0]  add_weight;         // the tap of the pixel written in this cycle, else zero
  logic [21:0] add_value;
  logic [63:0] pending;            // the first pixel's sum, written at the same edge
  logic [63:0] read_data;
  logic [63:0] operand;
  logic [63:0] write_data;
  logic        pending_load;       // select_pending's next value: the pending sum is read in the next cycle

  logic        clk_control;
  logic        clk_first;
  logic        clk_second;
  logic        clk_pending;

  // Grid index div 3 of the tap in this bank's column or row, modulo 32.
  function automatic logic [4:0] grid_index(input int unsigned bank_index, input logic [4:0] quotient,
                                            input logic [1:0] remainder);
    if ((bank_index == 0) && (remainder == 2'd2)) begin
      grid_index = quotient + 5'd1;
    end else if ((bank_index == 2) && (remainder == 2'd0)) begin
      grid_index = quotient - 5'd1;
    end else begin
      grid_index = quotient;
    end
  endfunction

  // TAP ADDRESS
  assign tap_address = {grid_index(ROW, base[13:9], base[8:7]), grid_index(COLUMN, base[6:2], base[1:0])};

  // CLOCK GATES
  // The schedule, the port registers and the macro run whenever the unit's gate is open. The first pixel's
  // registers load only at a first pixel, the second pixel's only at a second one, each one cycle in four at
  // full rate; the pending sum only at the edges after which it is selected.
  mb_clock_gate u_cg_control (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (clk_control)
  );

  mb_clock_gate u_cg_first (
    .clk         (clk),
    .enable      (enable & pixel_valid & ~pixel_slot),
    .test_enable (scan_en),
    .gated_clk   (clk_first)
  );

  mb_clock_gate u_cg_second (
    .clk         (clk),
    .enable      (enable & pixel_valid & pixel_slot),
    .test_enable (scan_en),
    .gated_clk   (clk_second)
  );

  mb_clock_gate u_cg_pending (
    .clk         (clk),
    .enable      (enable & pending_load),
    .test_enable (scan_en),
    .gated_clk   (clk_pending)
  );

  // PAIR REGISTERS
  // Loaded at every edge of their gated clocks: the first pixel's at a first pixel, the second pixel's at a
  // second one.
  always_ff @(posedge clk_first) begin
    first_valid <= tap_valid;
    first_address <= tap_address;
    first_weight <= tap_weight;
    first_value <= tap_value;
  end

  always_ff @(posedge clk_second) begin
    second_valid <= tap_valid;
    second_address <= tap_address;
    second_weight <= tap_weight;
    second_value <= tap_value;
    second_last <= pixel_last;
    second_shared <= tap_shared & first_valid;
  end

  // The address compare takes the cycle of the first write, so that the cycle of the second write holds only
  // the select, the add and the write port.
  assign forward = first_valid & (first_address == second_address);

  // WORDS SHARED BY NEIGHBOURS
  // A pixel's footprint lies two grid points east of the one before it in the row, so its west column is the
  // east column of that pixel. The bank holds that column where (bx - 1) mod 3 is its own. Such a word is not
  // written by the earlier tap and not read by the later one: the sum stays in the pending register, which
  // carries it within a pair by the forward path, and across pairs when the next pair's first pixel arrives in
  // the cycle of the first write. The pixel before keeps its tap in that column whenever this one does, and the
  // enables check it all the same, so that a dropped tap never hands on a sum.
  assign tap_shared = tap_valid & ~pixel_row_start & (base[1:0] == 2'((COLUMN + 1) % 3));

  // SCHEDULE
  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      read_first_next <= 1'b0;
      reading_second <= 1'b0;
      writing_first <= 1'b0;
      writing_second <= 1'b0;
      pixel_written <= 1'b0;
      last_written <= 1'b0;
      carry <= 1'b0;
    end else begin
      read_first_next <= pixel_valid & ~pixel_slot;
      reading_second <= pixel_valid & pixel_slot;
      writing_first <= reading_second;
      writing_second <= writing_first;
      pixel_written <= writing_first | writing_second;
      last_written <= writing_second & second_last;
      if (writing_first) begin
        carry <= pixel_valid & ~pixel_slot & tap_shared & second_valid;
      end
    end
  end

  // PORT REGISTERS
  // Order per pair: read first, read second, write first, write second. Readout requests never meet the scatter.
  // A carried sum circulates through the adder with nothing added while the next pair reads.
  // The pending sum is selected after a carry in the first three slots of a pair, and after a shared word in
  // the first write.
  always_comb begin
    if (pixel_valid && pixel_slot) begin
      pending_load = carry;
    end else if (read_first_next) begin
      pending_load = carry;
    end else if (reading_second) begin
      pending_load = carry;
    end else if (writing_first) begin
      pending_load = forward;
    end else begin
      pending_load = 1'b0;
    end
  end

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
      mem_read <= 1'b0;
      select_read <= 1'b0;
      select_pending <= 1'b0;
      clear_next <= 1'b0;
    end else begin
      clear_next <= 1'b0;
      select_read <= 1'b0;
      select_pending <= pending_load;
      if (pixel_valid && pixel_slot) begin
        mem_enable <= tap_valid & ~(tap_shared & first_valid);
        mem_write <= 1'b0;
        mem_read <= 1'b1;
      end else if (read_first_next) begin
        mem_enable <= first_valid & ~carry;
        mem_write <= 1'b0;
        mem_read <= 1'b1;
      end else if (reading_second) begin
        mem_enable <= first_valid & ~second_shared;
        mem_write <= 1'b1;
        mem_read <= 1'b0;
        select_read <= ~carry;
      end else if (writing_first) begin
        mem_enable <= second_valid & ~(pixel_valid & ~pixel_slot & tap_shared);
        mem_write <= 1'b1;
        mem_read <= 1'b0;
        select_read <= ~forward;
      end else if (clear_next) begin
        mem_enable <= 1'b1;
        mem_write <= 1'b1;
        mem_read <= 1'b0;
      end else if (acc_sel && acc_read) begin
        mem_enable <= 1'b1;
        mem_write <= 1'b0;
        mem_read <= 1'b1;
        clear_next <= 1'b1;
      end else if (acc_sel && acc_clear) begin
        mem_enable <= 1'b1;
        mem_write <= 1'b1;
        mem_read <= 1'b0;
      end else begin
        mem_enable <= 1'b0;
        mem_write <= 1'b0;
        mem_read <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_control) begin
    if (pixel_valid && pixel_slot) begin
      mem_address <= tap_address;
    end else if (read_first_next || reading_second) begin
      mem_address <= first_address;
    end else if (writing_first) begin
      mem_address <= second_address;
    end else if (!clear_next && acc_sel && (acc_read || acc_clear)) begin
      mem_address <= acc_addr;
    end
  end

  // ADD
  // This is the bank's critical path: registered read data, select, 40-bit add, write port. A clearing write
  // selects neither operand and adds zero.
  assign add_weight = ({8{writing_first}} & first_weight) | ({8{writing_second}} & second_weight);
  assign add_value = ({22{writing_first}} & first_value) | ({22{writing_second}} & second_value);
  assign operand = ({64{select_read}} & read_data) | ({64{select_pending}} & pending);
  assign write_data[39:0] = operand[39:0] + {18'd0, add_value};
  assign write_data[63:40] = operand[63:40] + {16'd0, add_weight};

  // Loaded at every edge of its gated clock, the edges after which it is selected. The sum captured at a
  // write edge is selected in the cycle that follows, or held through the next pair's reads by selecting it
  // with nothing added.
  always_ff @(posedge clk_pending) begin
    pending <= write_data;
  end

  // MEMORY
  mb_sram_1p1024x64 u_mem (
    .clk       (clk_control),
    .clk_free  (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .men       (mem_enable),
    .wen       (mem_write),
    .ren       (mem_read),
    .addr      (mem_address),
    .din       (write_data),
    .dout      (read_data),
    .bist_mode (bist_mode),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail)
  );

  assign acc_data = read_data;

`ifndef SYNTHESIS
  // CHECKS
  // The checks of the schedule count the cycles of the unit's clock, in which the bank runs.
  logic [63:0]   shadow [1024];
  logic [1023:0] shadow_known;
  logic [63:0]   shadow_word;
  logic [63:0]   expected_sum;

  pair_spacing: assert property (@(posedge clk_control) disable iff (!rst_n)
    $past(pixel_valid && !pixel_slot, 2) |-> pixel_valid && pixel_slot);

  pixel_spacing: assert property (@(posedge clk_control) disable iff (!rst_n) pixel_valid |=> !pixel_valid);

  readout_alone: assert property (@(posedge clk_control) disable iff (!rst_n)
    acc_sel && (acc_read || acc_clear) |-> !(pixel_valid || read_first_next || reading_second || writing_first));

  // The shared flag, taken from the footprint's geometry, names exactly the words that the addresses share.
  shared_word: assert property (@(posedge clk_control) disable iff (!rst_n)
    pixel_valid && tap_valid && !pixel_row_start
    |-> tap_shared == (pixel_slot ? first_valid && (first_address == tap_address)
                                  : second_valid && (second_address == tap_address)));

  readout_kind: assert property (@(posedge clk_control) disable iff (!rst_n) acc_sel && acc_read |-> !acc_clear);

  readout_spacing: assert property (@(posedge clk_control) disable iff (!rst_n)
    acc_sel && acc_read |=> !(acc_sel && (acc_read || acc_clear)));

  // The word as the grid should hold it after every write slot, whether the slot wrote it or left it to a
  // later tap, and the one word that the macro may hold behind it. Both survive a reset, as the macro does.
  logic       slot_valid;
  logic       slot_deferred;
  logic       deferred;
  logic [9:0] deferred_address;
  int         deferred_age;

  initial begin
    shadow_known = '0;
    deferred = 1'b0;
    deferred_age = 0;
  end

  assign slot_valid = (writing_first && first_valid) || (writing_second && second_valid);
  assign slot_deferred = slot_valid && !mem_enable;

  always @(posedge clk_control) begin
    if (bist_mode) begin
      shadow_known <= '0;
    end else if (slot_valid || (mem_enable && mem_write)) begin
      shadow[mem_address] <= write_data;
      shadow_known[mem_address] <= 1'b1;
    end
  end

  always @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      deferred <= 1'b0;
      deferred_age <= 0;
    end else if (slot_deferred) begin
      deferred <= 1'b1;
      deferred_address <= mem_address;
      deferred_age <= deferred && (deferred_address == mem_address) ? deferred_age + 1 : 1;
    end else if (mem_enable && mem_write && (mem_address == deferred_address)) begin
      deferred <= 1'b0;
      deferred_age <= 0;
    end else if (deferred) begin
      deferred_age <= deferred_age + 1;
    end
  end

  assign shadow_word = shadow[mem_address];
  assign expected_sum = {shadow_word[63:40] + 24'(add_weight), shadow_word[39:0] + 40'(add_value)};

  // A pixel's write slot holds what the grid holds after every earlier slot, plus its tap, whether its operand
  // came from the read, from the forwarded sum or from a sum carried over from the pair ahead.
  forward_rule: assert property (@(posedge clk_control) disable iff (!rst_n)
    !bist_mode && slot_valid && shadow_known[mem_address] |-> write_data == expected_sum);

  clear_rule: assert property (@(posedge clk_control) disable iff (!rst_n)
    !bist_mode && mem_enable && mem_write && !(writing_first || writing_second) |-> write_data == 64'd0);

  // A word left unwritten is never read from the macro and reaches it within four cycles, before any readout.
  // The slots left out, found from the addresses: the second read and the first write of a pair on one word,
  // and the second write and the next pair's first read where that pair follows at once on the same word.
  shared_read_left_out: assert property (@(posedge clk_control) disable iff (!rst_n)
    reading_second && second_valid && forward |-> !mem_enable);

  shared_write_left_out: assert property (@(posedge clk_control) disable iff (!rst_n)
    writing_first && second_valid && forward |-> !mem_enable);

  carried_write_left_out: assert property (@(posedge clk_control) disable iff (!rst_n)
    writing_second && $past(pixel_valid && !pixel_slot) && first_valid && second_valid
    && (first_address == second_address) |-> !mem_enable);

  carried_read_left_out: assert property (@(posedge clk_control) disable iff (!rst_n)
    $past(writing_second) && $past(pixel_valid && !pixel_slot, 2) && first_valid && second_valid
    && (first_address == second_address) |-> !mem_enable);

  deferred_single: assert property (@(posedge clk_control) disable iff (!rst_n)
    slot_deferred && deferred |-> mem_address == deferred_address);

  deferred_unread: assert property (@(posedge clk_control) disable iff (!rst_n)
    deferred && mem_enable && !mem_write |-> mem_address != deferred_address);

  deferred_written: assert property (@(posedge clk_control) disable iff (!rst_n) deferred |-> deferred_age <= 4);

  deferred_before_readout: assert property (@(posedge clk_control) disable iff (!rst_n)
    acc_sel && (acc_read || acc_clear) |-> !deferred);

  // GATED REGISTERS
  // A shut gate never withholds a load. Shadows on the free clock load each pair group at its pixel, as the
  // unit's enable and the pixel controls name it, and the gated registers equal them wherever they are read:
  // in the cycles of the pair's reads and writes and at the second pixel, which reads the first one's.
  logic [40:0] first_shadow;
  logic [41:0] second_shadow;
  always @(posedge clk) begin
    if (enable && pixel_valid && !pixel_slot) begin
      first_shadow <= {tap_valid, tap_address, tap_weight, tap_value};
    end
    if (enable && pixel_valid && pixel_slot) begin
      second_shadow <= {tap_valid, tap_address, tap_weight, tap_value, pixel_last};
    end
  end

  first_group_loaded: assert property (@(posedge clk) disable iff (!rst_n)
    enable && (read_first_next || reading_second || writing_first || writing_second || pixel_valid && pixel_slot)
    |-> {first_valid, first_address, first_weight, first_value} == first_shadow);

  second_group_loaded: assert property (@(posedge clk) disable iff (!rst_n)
    enable && (reading_second || writing_first || writing_second)
    |-> {second_valid, second_address, second_weight, second_value, second_last} == second_shadow);

  // The pending sum, wherever it is selected, is the sum written at the edge before.
  pending_loaded: assert property (@(posedge clk) disable iff (!rst_n)
    enable && $past(enable) && select_pending |-> pending == $past(write_data));
`endif

endmodule
