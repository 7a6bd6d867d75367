// Row and column sums of the window, reduced to 12-bit tapered samples for the transforms.
module mb_project
  import mb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  win_valid,
  input  logic                  win_first,
  input  logic [13:0]           win_data,
  output logic                  window_end,        // the window's end as counted here, for the top's check
  input  logic                  reduce_start,
  output logic                  prep_valid,
  output logic                  prep_axis,
  output logic [5:0]            prep_index,
  output logic [11:0]           prep_data,
  output logic                  reduce_done,
  input  logic                  bist_mode,
  input  logic [BIST_BUS_W-1:0] bist_bus,
  output logic                  bist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    SUM,
    STATS,
    TAPER,
    FLUSH
  } state_t;

  // window position
  logic [5:0]  next_row;           // position of the window's next pixel
  logic [5:0]  next_col;
  logic [5:0]  win_row;            // position of the pixel in win_data
  logic [5:0]  win_col;
  logic        win_end;            // pulse after the window's last pixel (63, 63)

  // accumulation
  logic        window_half;        // half that the current window writes
  logic        done_half;          // half of the last completed window
  logic [19:0] row_sum;
  logic [7:0]  row_address;
  logic        row_write;
  logic [2:0]  pixel_valid;        // read requested, read performed, read data ready
  logic [2:0]  pixel_first;        // window row 0 writes without adding
  logic [7:0]  pixel_address [3];
  logic [13:0] pixel_data [3];
  logic [19:0] column_sum;

  // reduction
  state_t      state;
  logic        axis;
  logic [5:0]  count;
  logic [1:0]  wait_count;
  logic        reduce_read;
  logic [2:0]  read_valid;
  logic [2:0]  read_taper;
  logic [5:0]  read_index [3];
  logic [19:0] sample;
  logic [25:0] total;
  logic [19:0] largest;
  logic [19:0] smallest;
  logic [19:0] mean;
  logic [19:0] spread_high;
  logic [19:0] spread_low;
  logic [19:0] spread;
  logic [3:0]  next_shift;
  logic [3:0]  block_shift;
  logic signed [20:0] deviation;
  logic signed [20:0] scaled;
  logic [11:0] taper;
  logic               taper_valid;
  logic [5:0]         taper_index;
  logic signed [11:0] taper_sample;
  logic [11:0]        taper_weight;
  logic               product_valid;
  logic [5:0]         product_index;
  logic signed [24:0] product;
  logic signed [24:0] rounded;

  // memory ports
  logic        a_men;
  logic [7:0]  a_addr;
  logic [31:0] a_dout;
  logic        b_men;
  logic [7:0]  b_addr;
  logic [19:0] b_din;

  // WINDOW POSITION
  // The ingest sends a window's pixels in raster order and marks its first pixel, which a frame cut short
  // inside the window cannot skip, so the position is counted here. The count needs no reset: every window
  // starts with its first pixel.
  assign win_row = win_first ? 6'd0 : next_row;
  assign win_col = win_first ? 6'd0 : next_col;

  always_ff @(posedge clk) begin
    if (win_valid) begin
      next_col <= win_col + 6'd1;
      next_row <= (win_col == 6'd63) ? win_row + 6'd1 : win_row;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_end <= 1'b0;
    end else begin
      win_end <= win_valid & (win_row == 6'd63) & (win_col == 6'd63);
    end
  end

  assign window_end = win_end;

  // WINDOW HALVES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_half <= 1'b0;
      done_half <= 1'b0;
    end else if (win_end) begin
      window_half <= ~window_half;
      done_half <= window_half;
    end
  end

  // ROW SUMS
  always_ff @(posedge clk) begin
    if (win_valid) begin
      row_sum <= (win_col == 6'd0) ? 20'(win_data) : row_sum + 20'(win_data);
    end
    if (win_valid && (win_col == 6'd63)) begin
      row_address <= {window_half, 1'b0, win_row};
    end
  end

  // COLUMN PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 3'b000;
      row_write <= 1'b0;
    end else begin
      pixel_valid <= {pixel_valid[1:0], win_valid};
      row_write <= pixel_valid[2] && (pixel_address[2][5:0] == 6'd63);
    end
  end

  always_ff @(posedge clk) begin
    pixel_first[0] <= (win_row == 6'd0);
    pixel_address[0] <= {window_half, 1'b1, win_col};
    pixel_data[0] <= win_data;
    for (int i = 1; i < 3; i++) begin
      pixel_first[i] <= pixel_first[i - 1];
      pixel_address[i] <= pixel_address[i - 1];
      pixel_data[i] <= pixel_data[i - 1];
    end
  end

  assign column_sum = (pixel_first[2] ? 20'd0 : a_dout[19:0]) + 20'(pixel_data[2]);

  // REDUCTION CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      axis <= 1'b0;
      count <= 6'd0;
      wait_count <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (reduce_start) begin
            state <= DRAIN;
            axis <= 1'b0;
          end
        end
        DRAIN: begin
          if ((pixel_valid == 3'b000) && !row_write) begin
            state <= SUM;
            count <= 6'd0;
          end
        end
        SUM: begin
          count <= count + 6'd1;
          wait_count <= 2'd0;
          if (count == 6'd63) begin
            state <= STATS;
          end
        end
        // The last sum lands three cycles after its read, and the block shift follows a cycle later.
        STATS: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd3) begin
            state <= TAPER;
          end
        end
        TAPER: begin
          count <= count + 6'd1;
          if (count == 6'd63) begin
            state <= FLUSH;
          end
        end
        default: begin
          if ((read_valid == 3'b000) && !taper_valid && !product_valid) begin
            state <= axis ? IDLE : SUM;
            axis <= 1'b1;
          end
        end
      endcase
    end
  end

  assign reduce_read = (state == SUM) || (state == TAPER);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 3'b000;
    end else begin
      read_valid <= {read_valid[1:0], reduce_read};
    end
  end

  always_ff @(posedge clk) begin
    read_taper[0] <= (state == TAPER);
    read_index[0] <= count;
    for (int i = 1; i < 3; i++) begin
      read_taper[i] <= read_taper[i - 1];
      read_index[i] <= read_index[i - 1];
    end
  end

  // MEAN, LARGEST AND SMALLEST
  assign sample = a_dout[19:0];

  always_ff @(posedge clk) begin
    if (read_valid[2] && !read_taper[2]) begin
      if (read_index[2] == 6'd0) begin
        total <= 26'(sample);
        largest <= sample;
        smallest <= sample;
      end else begin
        total <= total + 26'(sample);
        largest <= (sample > largest) ? sample : largest;
        smallest <= (sample < smallest) ? sample : smallest;
      end
    end
  end

  // The mean lies between the smallest and the largest sum, so both spreads are positive.
  assign mean = total[25:6];
  assign spread_high = largest - mean;
  assign spread_low = mean - smallest;
  assign spread = (spread_high > spread_low) ? spread_high : spread_low;

  // The block shift is the smallest b for which spread >> b is at most 2047.
  always_comb begin
    next_shift = 4'd0;
    for (int i = 11; i < 20; i++) begin
      if (spread[i]) begin
        next_shift = 4'(i - 10);
      end
    end
  end

  always_ff @(posedge clk) begin
    block_shift <= next_shift;
  end

  // HANN TAPER
  always_comb begin
    case (read_index[2])
      6'd0:     taper = 12'd0;
      6'd1:     taper = 12'd10;
      6'd2:     taper = 12'd39;
      6'd3:     taper = 12'd88;
      6'd4:     taper = 12'd156;
      6'd5:     taper = 12'd242;
      6'd6:     taper = 12'd345;
      6'd7:     taper = 12'd465;
      6'd8:     taper = 12'd600;
      6'd9:     taper = 12'd749;
      6'd10:    taper = 12'd910;
      6'd11:    taper = 12'd1083;
      6'd12:    taper = 12'd1264;
      6'd13:    taper = 12'd1453;
      6'd14:    taper = 12'd1648;
      6'd15:    taper = 12'd1847;
      6'd16:    taper = 12'd2048;
      6'd17:    taper = 12'd2249;
      6'd18:    taper = 12'd2448;
      6'd19:    taper = 12'd2643;
      6'd20:    taper = 12'd2832;
      6'd21:    taper = 12'd3013;
      6'd22:    taper = 12'd3186;
      6'd23:    taper = 12'd3347;
      6'd24:    taper = 12'd3496;
      6'd25:    taper = 12'd3631;
      6'd26:    taper = 12'd3751;
      6'd27:    taper = 12'd3854;
      6'd28:    taper = 12'd3940;
      6'd29:    taper = 12'd4008;
      6'd30:    taper = 12'd4057;
      6'd31:    taper = 12'd4086;
      6'd32:    taper = 12'd4095;
      6'd33:    taper = 12'd4086;
      6'd34:    taper = 12'd4057;
      6'd35:    taper = 12'd4008;
      6'd36:    taper = 12'd3940;
      6'd37:    taper = 12'd3854;
      6'd38:    taper = 12'd3751;
      6'd39:    taper = 12'd3631;
      6'd40:    taper = 12'd3496;
      6'd41:    taper = 12'd3347;
      6'd42:    taper = 12'd3186;
      6'd43:    taper = 12'd3013;
      6'd44:    taper = 12'd2832;
      6'd45:    taper = 12'd2643;
      6'd46:    taper = 12'd2448;
      6'd47:    taper = 12'd2249;
      6'd48:    taper = 12'd2048;
      6'd49:    taper = 12'd1847;
      6'd50:    taper = 12'd1648;
      6'd51:    taper = 12'd1453;
      6'd52:    taper = 12'd1264;
      6'd53:    taper = 12'd1083;
      6'd54:    taper = 12'd910;
      6'd55:    taper = 12'd749;
      6'd56:    taper = 12'd600;
      6'd57:    taper = 12'd465;
      6'd58:    taper = 12'd345;
      6'd59:    taper = 12'd242;
      6'd60:    taper = 12'd156;
      6'd61:    taper = 12'd88;
      6'd62:    taper = 12'd39;
      default:  taper = 12'd10;
    endcase
  end

  assign deviation = $signed({1'b0, sample}) - $signed({1'b0, mean});
  assign scaled = deviation >>> block_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taper_valid <= 1'b0;
      product_valid <= 1'b0;
      prep_valid <= 1'b0;
      reduce_done <= 1'b0;
    end else begin
      taper_valid <= read_valid[2] && read_taper[2];
      product_valid <= taper_valid;
      prep_valid <= product_valid;
      reduce_done <= prep_valid && prep_axis && (prep_index == 6'd63);
    end
  end

  always_ff @(posedge clk) begin
    taper_index <= read_index[2];
    taper_sample <= 12'(scaled);
    taper_weight <= taper;
    product_index <= taper_index;
    product <= taper_sample * $signed({1'b0, taper_weight});
    prep_index <= product_index;
    prep_axis <= axis;
    prep_data <= 12'(rounded >>> 12);
  end

  assign rounded = product + 25'sd2048;

  // MEMORY PORTS
  // Port A reads and port B writes. A read and a write never meet on one address, because a column comes
  // back only one frame row later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_men <= 1'b0;
      b_men <= 1'b0;
    end else begin
      a_men <= (win_valid && (win_row != 6'd0)) || reduce_read;
      b_men <= pixel_valid[2] || row_write;
    end
  end

  always_ff @(posedge clk) begin
    if (win_valid) begin
      a_addr <= {window_half, 1'b1, win_col};
    end else if (reduce_read) begin
      a_addr <= {done_half, axis, count};
    end
    if (pixel_valid[2]) begin
      b_addr <= pixel_address[2];
      b_din <= column_sum;
    end else if (row_write) begin
      b_addr <= row_address;
      b_din <= row_sum;
    end
  end

  mb_sram_2p256x32 u_projmem (
    .clk       (clk),
    .rst_n     (rst_n),
    .a_men     (a_men),
    .a_wen     (1'b0),
    .a_ren     (1'b1),
    .a_addr    (a_addr),
    .a_din     (32'd0),
    .a_dout    (a_dout),
    .b_men     (b_men),
    .b_wen     (1'b1),
    .b_ren     (1'b0),
    .b_addr    (b_addr),
    .b_din     ({12'd0, b_din}),
    .b_dout    (),
    .bist_mode (bist_mode),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail)
  );

  // CHECKS
  first_is_valid: assert property (@(posedge clk) disable iff (!rst_n) win_first |-> win_valid);

  // The next window starts thousands of cycles after the last one ends, so the reduction has the read port.
  window_after_reduction: assert property (@(posedge clk) disable iff (!rst_n) (state != IDLE) |-> !win_valid);

  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n) reduce_start |-> (state == IDLE));

  // The row sum is written in the cycle after the last column write of its row.
  row_write_alone: assert property (@(posedge clk) disable iff (!rst_n) row_write |-> !pixel_valid[2]);

endmodule
