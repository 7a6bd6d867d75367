// Pixel input, frame counters, window feed and the frame buffer with its overwrite interlock.
module mb_ingest
  import mb_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,          // test enable of the frame buffer's clock gates
  input  logic                  rst_n,

  input  logic [15:0]           pix_in_data,
  input  logic                  pix_in_valid,
  input  logic                  pix_in_sof,
  output logic                  pix_in_ready,

  output logic                  win_valid,
  output logic                  win_first,             // the window's first pixel, (0, 0)
  output logic [13:0]           win_data,
  output logic                  win_end,

  output logic                  frame_start,
  output logic                  frame_cut,             // start of frame taken before the 19,200th pixel
  output logic                  roi_end,
  input  logic                  fb_write_enable,
  input  logic [9:0]            fb_free_words,

  input  logic                  fb_rd_req,
  input  logic [9:0]            fb_rd_addr,
  output logic                  fb_rd_gnt,
  output logic                  fb_rd_valid,
  output logic [63:0]           fb_rd_data,

  input  logic                  bist_mode,
  input  logic [BIST_BUS_W-1:0] bist_bus,
  output logic                  bist_fail
);

  logic [14:0] skid_entry [2];          // {sof, pixel}
  logic        skid_write_index;
  logic        skid_read_index;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_push;
  logic        skid_pop;
  logic        head_valid;
  logic        head_sof;
  logic [13:0] head_pixel;

  logic [6:0]  row;                     // position of the next pixel
  logic [5:0]  win_row;                 // position of the window pixel in win_data, for win_end
  logic [5:0]  win_col;
  logic [7:0]  column;
  logic        frame_active;
  logic        frame_write;
  logic [9:0]  roi_word;
  logic [1:0]  roi_lane;
  logic        in_window;
  logic        in_roi;
  logic        frame_pixel;
  logic        roi_pixel;
  logic        word_complete;
  logic        word_free;
  logic        blocked;

  logic [13:0] pack [3];
  logic [55:0] write_word;
  logic        write_pending;
  logic [9:0]  write_address;
  logic        write_last;
  logic        write_issue;

  logic        port_open;
  logic        memory_enable;
  logic        memory_write;
  logic        memory_read;
  logic [9:0]  memory_address;
  logic [63:0] memory_din;
  logic [2:0]  read_delay;

  // INPUT SKID BUFFER
  assign skid_push = pix_in_valid & pix_in_ready;
  assign head_valid = skid_count != 2'd0;
  assign head_sof = skid_entry[skid_read_index][14];
  assign head_pixel = skid_entry[skid_read_index][13:0];
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  // Bits 15 and 14 of a pixel are ignored, so they are not stored.
  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_entry[skid_write_index] <= {pix_in_sof, pix_in_data[13:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_write_index <= 1'b0;
      skid_read_index <= 1'b0;
      skid_count <= 2'd0;
      pix_in_ready <= 1'b0;
    end else begin
      skid_write_index <= skid_write_index ^ skid_push;
      skid_read_index <= skid_read_index ^ skid_pop;
      skid_count <= skid_count_next;
      pix_in_ready <= (skid_count_next != 2'd2) && !bist_mode;
    end
  end

  // POSITION OF THE HEAD PIXEL
  assign in_window = (row >= 7'(WIN_ROW0)) & (row < 7'(WIN_ROW0 + WIN_SIZE))
                   & (column >= 8'(WIN_COL0)) & (column < 8'(WIN_COL0 + WIN_SIZE));
  assign in_roi = (row >= 7'(ROI_ROW0)) & (row < 7'(ROI_ROW0 + ROI_SIZE))
                & (column >= 8'(ROI_COL0)) & (column < 8'(ROI_COL0 + ROI_SIZE));
  assign roi_lane = 2'(column - 8'(ROI_COL0));
  assign frame_pixel = ~head_sof & frame_active;
  assign roi_pixel = frame_write & in_roi;
  assign word_complete = roi_pixel & (roi_lane == 2'd3);

  // WRITE INTERLOCK
  // The pixel that completes a word waits until the word may be written and the previous word has gone.
  // A start of frame also waits for a pending word, so that roi_end always comes before the next frame_start.
  assign blocked = head_sof ? write_pending : (frame_active & word_complete & (write_pending | ~word_free));
  assign skid_pop = head_valid & ~blocked;
  assign frame_cut = skid_pop & head_sof & frame_active;

  // The compare is registered because fb_free_words comes from across the die. A stale result is safe, because
  // the count never falls while a ROI is written and words complete at least four pixels apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_free <= 1'b0;
    end else begin
      word_free <= roi_word < fb_free_words;
    end
  end

  // FRAME COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= 7'd0;
      column <= 8'd0;
      frame_active <= 1'b0;
      frame_write <= 1'b0;
      roi_word <= 10'd0;
    end else if (skid_pop) begin
      if (head_sof) begin
        row <= 7'd0;
        column <= 8'd1;
        frame_active <= 1'b1;
        frame_write <= fb_write_enable;
        roi_word <= 10'd0;
      end else if (frame_active) begin
        if (column == 8'(FRAME_COLS - 1)) begin
          column <= 8'd0;
          row <= row + 7'd1;
          frame_active <= row != 7'(FRAME_ROWS - 1);
        end else begin
          column <= column + 8'd1;
        end
        if (word_complete) begin
          roi_word <= roi_word + 10'd1;
        end
      end
    end
  end

  // WINDOW OUTPUT
  // The window's pixels go out in raster order with the first of each window marked; the projection counts
  // their position itself, so that only the pixel and two flags cross to it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      win_first <= 1'b0;
      win_row <= 6'd0;
      win_col <= 6'd0;
      win_data <= 14'd0;
      win_end <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      win_valid <= skid_pop & frame_pixel & in_window;
      win_first <= skid_pop & frame_pixel & (row == 7'(WIN_ROW0)) & (column == 8'(WIN_COL0));
      if (skid_pop) begin
        win_row <= 6'(row - 7'(WIN_ROW0));
        win_col <= 6'(column - 8'(WIN_COL0));
        win_data <= head_pixel;
      end
      win_end <= win_valid & (win_row == 6'(WIN_SIZE - 1)) & (win_col == 6'(WIN_SIZE - 1));
      frame_start <= skid_pop & head_sof;
    end
  end

  // ROI PACKING
  always_ff @(posedge clk) begin
    if (skid_pop && frame_pixel && roi_pixel) begin
      if (roi_lane == 2'd3) begin
        write_word <= {head_pixel, pack[2], pack[1], pack[0]};
      end else begin
        pack[roi_lane] <= head_pixel;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_address <= 10'd0;
      write_last <= 1'b0;
    end else if (skid_pop && frame_pixel && word_complete) begin
      write_pending <= 1'b1;
      write_address <= roi_word;
      write_last <= roi_word == 10'(ROI_WORDS - 1);
    end else if (write_issue) begin
      write_pending <= 1'b0;
    end
  end

  // FRAME BUFFER PORT
  // Reads of the scatter always win, and a pending word goes in at the next cycle without a read.
  assign fb_rd_gnt = fb_rd_req & port_open;
  assign write_issue = write_pending & ~fb_rd_gnt;
  assign fb_rd_valid = read_delay[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_open <= 1'b0;
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_read <= 1'b0;
      memory_address <= 10'd0;
      read_delay <= 3'd0;
      roi_end <= 1'b0;
    end else begin
      port_open <= 1'b1;
      memory_enable <= fb_rd_gnt | write_issue;
      memory_write <= write_issue;
      memory_read <= fb_rd_gnt;
      if (fb_rd_gnt) begin
        memory_address <= fb_rd_addr;
      end else if (write_issue) begin
        memory_address <= write_address;
      end
      read_delay <= {read_delay[1:0], fb_rd_gnt};
      roi_end <= write_issue & write_last;
    end
  end

  // The word register drives the data pins directly, because it changes only after its write has been issued.
  assign memory_din = {2'b00, write_word[55:42], 2'b00, write_word[41:28], 2'b00, write_word[27:14], 2'b00, write_word[13:0]};

  mb_sram_1p1024x64 u_fbmem (
    .clk       (clk),
    .clk_free  (clk),
    .enable    (1'b1),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .men       (memory_enable),
    .wen       (memory_write),
    .ren       (memory_read),
    .addr      (memory_address),
    .din       (memory_din),
    .dout      (fb_rd_data),
    .bist_mode (bist_mode),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail)
  );

endmodule
