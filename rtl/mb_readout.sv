// Grid readout with read and clear, division and the output stream, and the clear pass of the banks.
module mb_readout
  import mb_pkg::*;
(
  input  logic         clk,            // the readout's gated clock in spine A
  input  logic         clk_spine_b,    // the same enable's gated clock in spine B
  input  logic         rst_n,

  input  logic         clear_start,
  output logic         clear_done,
  input  logic         readout_start,
  output logic         readout_done,

  output logic [8:0]   acc_sel,
  output logic         acc_read,
  output logic         acc_clear,
  output logic [9:0]   acc_addr,
  input  logic [575:0] acc_data,

  output logic [15:0]  pix_out_data,
  output logic         pix_out_valid,
  output logic         pix_out_sof,
  input  logic         pix_out_ready
);

  // Every read holds a credit until its point has left the output register. The loop from a read decision to the
  // credit coming back is the read register, 3 bank cycles, the spine register, the word register, the divider,
  // the buffer, the output register and the registered pop, so this many credits keep one point a cycle.
  localparam int DIVIDER_LATENCY = 8;
  localparam int CREDITS = 9 + DIVIDER_LATENCY;
  localparam int BUFFER_DEPTH = CREDITS - 2;
  localparam int INDEX_W = $clog2(BUFFER_DEPTH);
  localparam int COUNT_W = $clog2(BUFFER_DEPTH + 1);
  localparam int SPINE_BANK0 = 5;

  logic                clearing;
  logic [9:0]          clear_address;
  logic [2:0]          clear_tail;

  logic                reading;
  logic                walking;
  logic [1:0]          column_phase;      // grid column mod 3
  logic [4:0]          column_third;      // grid column div 3
  logic [1:0]          row_phase;
  logic [4:0]          row_third;
  logic                row_last_point;
  logic                grid_last_point;
  logic [8:0]          bank_select;
  logic                issue;
  logic [4:0]          credits;
  logic                pop_delayed;
  logic                finished;

  logic [8:0]          bank_tag [4];
  logic [63:0]         near_selected;
  logic [63:0]         near_word;
  logic [63:0]         spine_selected;
  logic [63:0]         spine_word;
  logic [63:0]         selected;
  logic                word_valid;
  logic [63:0]         word;
  logic                quotient_valid;
  logic [15:0]         quotient;

  logic [15:0]         buffer_entry [BUFFER_DEPTH];
  logic [INDEX_W-1:0]  buffer_write_index;
  logic [INDEX_W-1:0]  buffer_read_index;
  logic [COUNT_W-1:0]  buffer_count;
  logic                buffer_pop;
  logic [15:0]         buffer_head;
  logic                sof_pending;

  logic                spare_valid;
  logic [15:0]         spare_data;
  logic                spare_sof;
  logic                output_load;

  // CLEAR PASS
  // clear_done follows the last clear by the bank read latency, so the banks have written it by then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clear_address <= 10'd0;
      clear_tail <= 3'd0;
      clear_done <= 1'b0;
    end else begin
      if (clear_start) begin
        clearing <= 1'b1;
        clear_address <= 10'd0;
      end else if (clearing) begin
        clearing <= clear_address != 10'd1023;
        clear_address <= clear_address + 10'd1;
      end
      clear_tail <= {clear_tail[1:0], clearing & (clear_address == 10'd1023)};
      clear_done <= clear_tail[2];
    end
  end

  // GRID WALK
  assign row_last_point = (column_phase == 2'd2) & (column_third == 5'd31);
  assign grid_last_point = row_last_point & (row_phase == 2'd2) & (row_third == 5'd31);
  assign issue = walking & ((credits != 5'd0) | pop_delayed);

  for (genvar i = 0; i < 9; i++) begin : g_bank_select
    assign bank_select[i] = (row_phase == 2'(i / 3)) & (column_phase == 2'(i % 3));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking <= 1'b0;
      column_phase <= 2'd0;
      column_third <= 5'd0;
      row_phase <= 2'd0;
      row_third <= 5'd0;
    end else if (readout_start) begin
      walking <= 1'b1;
      column_phase <= 2'd0;
      column_third <= 5'd0;
      row_phase <= 2'd0;
      row_third <= 5'd0;
    end else if (issue) begin
      walking <= ~grid_last_point;
      if (column_phase == 2'd2) begin
        column_phase <= 2'd0;
        column_third <= column_third + 5'd1;
      end else begin
        column_phase <= column_phase + 2'd1;
      end
      if (row_last_point) begin
        if (row_phase == 2'd2) begin
          row_phase <= 2'd0;
          row_third <= row_third + 5'd1;
        end else begin
          row_phase <= row_phase + 2'd1;
        end
      end
    end
  end

  // BANK REQUESTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_sel <= 9'd0;
      acc_read <= 1'b0;
      acc_clear <= 1'b0;
      acc_addr <= 10'd0;
    end else begin
      acc_read <= issue;
      acc_clear <= clearing;
      if (clearing) begin
        acc_sel <= 9'h1ff;
        acc_addr <= clear_address;
      end else if (issue) begin
        acc_sel <= bank_select;
        acc_addr <= {row_third, column_third};
      end else begin
        acc_sel <= 9'd0;
      end
    end
  end

  // CREDITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 5'(CREDITS);
      pop_delayed <= 1'b0;
    end else begin
      credits <= credits - 5'(issue) + 5'(pop_delayed);
      pop_delayed <= pix_out_valid & pix_out_ready;
    end
  end

  assign finished = reading & ~walking & (credits == 5'(CREDITS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      readout_done <= 1'b0;
    end else begin
      reading <= readout_start | (reading & ~finished);
      readout_done <= finished;
    end
  end

  // READ DATA
  // Every bank holds its word until its next read, at least three cycles later, so the word can be selected
  // in the cycle where it appears. Banks 0 to 4 and banks 5 to 8 lie on either side of the channel, so each
  // group is selected and registered on its own side, and only one 64-bit word crosses.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_tag[0] <= 9'd0;
      bank_tag[1] <= 9'd0;
      bank_tag[2] <= 9'd0;
      bank_tag[3] <= 9'd0;
      word_valid <= 1'b0;
    end else begin
      bank_tag[0] <= acc_read ? acc_sel : 9'd0;
      bank_tag[1] <= bank_tag[0];
      bank_tag[2] <= bank_tag[1];
      bank_tag[3] <= bank_tag[2];
      word_valid <= bank_tag[3] != 9'd0;
    end
  end

  always_comb begin
    near_selected = 64'd0;
    for (int i = 0; i < SPINE_BANK0; i++) begin
      near_selected = near_selected | (acc_data[64*i +: 64] & {64{bank_tag[2][i]}});
    end
  end

  always_comb begin
    spine_selected = 64'd0;
    for (int i = SPINE_BANK0; i < 9; i++) begin
      spine_selected = spine_selected | (acc_data[64*i +: 64] & {64{bank_tag[2][i]}});
    end
  end

  // The word of banks 5 to 8, the word register, the divider, the point buffer and the output stage stand in
  // spine B, on that spine's copy of the readout's gate.
  always_ff @(posedge clk) begin
    near_word <= near_selected;
  end

  always_ff @(posedge clk_spine_b) begin
    spine_word <= spine_selected;
  end

  assign selected = (bank_tag[3][8:SPINE_BANK0] != 4'd0) ? spine_word : near_word;

  always_ff @(posedge clk_spine_b) begin
    word <= selected;
  end

  // DIVIDER
  mb_divider u_divider (
    .clk          (clk_spine_b),
    .rst_n        (rst_n),
    .in_valid     (word_valid),
    .in_value     (word[39:0]),
    .in_weight    (word[63:40]),
    .out_valid    (quotient_valid),
    .out_quotient (quotient)
  );

  // POINT BUFFER
  // The credits keep it from overflowing, so a quotient is always written.
  assign buffer_pop = (buffer_count != '0) & ~spare_valid;
  assign buffer_head = buffer_entry[buffer_read_index];

  always_ff @(posedge clk_spine_b) begin
    if (quotient_valid) begin
      buffer_entry[buffer_write_index] <= quotient;
    end
  end

  always_ff @(posedge clk_spine_b or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write_index <= '0;
      buffer_read_index <= '0;
      buffer_count <= '0;
      sof_pending <= 1'b0;
    end else begin
      if (quotient_valid) begin
        buffer_write_index <= (buffer_write_index == INDEX_W'(BUFFER_DEPTH - 1)) ? '0 : buffer_write_index + 1'b1;
      end
      if (buffer_pop) begin
        buffer_read_index <= (buffer_read_index == INDEX_W'(BUFFER_DEPTH - 1)) ? '0 : buffer_read_index + 1'b1;
      end
      buffer_count <= buffer_count + COUNT_W'(quotient_valid) - COUNT_W'(buffer_pop);
      if (readout_start) begin
        sof_pending <= 1'b1;
      end else if (buffer_pop) begin
        sof_pending <= 1'b0;
      end
    end
  end

  // OUTPUT STAGE
  // pix_out_ready reaches only the output register and its spare. The buffer moves a point forward only when
  // the spare is empty, so that decision waits for no input.
  assign output_load = ~pix_out_valid | pix_out_ready;

  always_ff @(posedge clk_spine_b or negedge rst_n) begin
    if (!rst_n) begin
      pix_out_valid <= 1'b0;
      pix_out_data <= 16'd0;
      pix_out_sof <= 1'b0;
      spare_valid <= 1'b0;
      spare_data <= 16'd0;
      spare_sof <= 1'b0;
    end else begin
      if (output_load) begin
        if (spare_valid) begin
          pix_out_valid <= 1'b1;
          pix_out_data <= spare_data;
          pix_out_sof <= spare_sof;
        end else if (buffer_pop) begin
          pix_out_valid <= 1'b1;
          pix_out_data <= buffer_head;
          pix_out_sof <= sof_pending;
        end else begin
          pix_out_valid <= 1'b0;
        end
      end
      if (spare_valid) begin
        spare_valid <= ~output_load;
      end else if (buffer_pop && !output_load) begin
        spare_valid <= 1'b1;
        spare_data <= buffer_head;
        spare_sof <= sof_pending;
      end
    end
  end

endmodule
