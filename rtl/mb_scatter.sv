// ROI reader, grid position, tent weights and the lanes of the scatter. The lanes' two stages stand behind
// clock gates of their own on the free clock, open in the cycles in which a pixel enters the stage.
module mb_scatter
  import mb_pkg::*;
(
  input  logic                   clk,            // the scatter's gated clock
  input  logic                   clk_free,       // the clock ahead of the scatter's gate
  input  logic                   enable,         // the scatter's gate enable, on whenever clk runs
  input  logic                   scan_en,
  input  logic                   rst_n,
  input  logic                   scatter_start,
  input  logic [10:0]            shift_x,
  input  logic [10:0]            shift_y,
  output logic [15:0]            scatter_cycles,
  output logic [9:0]             fb_read_count,
  output logic                   fb_rd_req,
  output logic [9:0]             fb_rd_addr,
  input  logic                   fb_rd_gnt,
  input  logic                   fb_rd_valid,
  input  logic [63:0]            fb_rd_data,
  output logic                   pixel_accept,   // a pixel entered the scatter at the last edge
  output logic                   pixel_valid,
  output logic                   pixel_slot,     // second pixel of a pair
  output logic                   pixel_row_start,
  output logic                   pixel_last,
  output logic [6:0]             quotient_x,     // bx div 3, signed
  output logic [1:0]             remainder_x,    // bx mod 3
  output logic [6:0]             quotient_y,
  output logic [1:0]             remainder_y,
  output logic [LANES-1:0][7:0]  lane_weight,
  output logic [LANES-1:0][21:0] lane_value
);

  logic [11:0]      offset_x;          // 4 - shift, so that base = (16 u + offset) >>> 3
  logic [11:0]      offset_y;
  logic [9:0]       fetch_count;       // words requested
  logic             fetch_next;
  logic             word_full;         // the frame buffer's read register holds an unread word
  logic             word_ready;
  logic [5:0]       column;            // u of the next pixel
  logic [5:0]       row;               // v of the next pixel
  logic             spacing;
  logic             accept;
  logic             first_pending;
  logic             counting;
  logic [15:0]      cycle_count;
  logic [15:0]      cycle_count_next;
  logic             last_accept;

  logic             slot0;
  logic             row_start0;
  logic             last0;
  logic [13:0]      pixel0;
  logic [5:0]       column0;
  logic [5:0]       row0;

  logic [11:0]      position_x;
  logic [11:0]      position_y;
  logic             valid1;
  logic             slot1;
  logic             row_start1;
  logic             last1;
  logic [13:0]      pixel1;
  logic [8:0]       base_x1;
  logic [8:0]       base_y1;
  logic [2:0][3:0]  weight_x1;         // taps -1, 0, +1
  logic [2:0][3:0]  weight_y1;

  logic [7:0]       shifted_base_x;
  logic [7:0]       shifted_base_y;
  logic [15:0]      product_x;
  logic [15:0]      product_y;
  logic [7:0]       triple_x;
  logic [7:0]       triple_y;
  logic             valid2;
  logic             slot2;
  logic             row_start2;
  logic             last2;
  logic [13:0]      pixel2;
  logic [6:0]       quotient_x2;
  logic [1:0]       remainder_x2;
  logic [6:0]       quotient_y2;
  logic [1:0]       remainder_y2;
  logic             clk_lane_weight;
  logic             clk_lane_tap;

  // Tent weights by phase index (phase + 4), taps {+1, 0, -1}.
  function automatic logic [2:0][3:0] tent_weights(input logic [2:0] phase_index);
    case (phase_index)
      3'd0:    tent_weights = {4'd0, 4'd10, 4'd10};
      3'd1:    tent_weights = {4'd1, 4'd11, 4'd9};
      3'd2:    tent_weights = {4'd3, 4'd13, 4'd8};
      3'd3:    tent_weights = {4'd4, 4'd14, 4'd6};
      3'd4:    tent_weights = {4'd5, 4'd15, 4'd5};
      3'd5:    tent_weights = {4'd6, 4'd14, 4'd4};
      3'd6:    tent_weights = {4'd8, 4'd13, 4'd3};
      default: tent_weights = {4'd9, 4'd11, 4'd1};
    endcase
  endfunction

  // SHIFT
  always_ff @(posedge clk) begin
    if (scatter_start) begin
      offset_x <= 12'd4 - {shift_x[10], shift_x};
      offset_y <= 12'd4 - {shift_y[10], shift_y};
    end
  end

  // FRAME BUFFER REQUESTS
  // Pixels are taken straight from the frame buffer's read register, which holds its word until the next read.
  // The next word is asked for when the third pixel is taken, so that it replaces the word after the fourth
  // pixel has left and, with the data two or three cycles after the grant, in time for the next pixel slot.
  assign fetch_next = accept & (column[1:0] == 2'd2) & (fetch_count != 10'(ROI_WORDS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_rd_req <= 1'b0;
      fb_rd_addr <= '0;
      fetch_count <= '0;
    end else if (scatter_start) begin
      fb_rd_req <= 1'b1;
      fb_rd_addr <= '0;
      fetch_count <= 10'd1;
    end else if (fetch_next) begin
      fb_rd_req <= 1'b1;
      fb_rd_addr <= fetch_count;
      fetch_count <= fetch_count + 10'd1;
    end else if (fb_rd_gnt) begin
      fb_rd_req <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_read_count <= '0;
    end else if (scatter_start) begin
      fb_read_count <= '0;
    end else if (fb_rd_valid) begin
      fb_read_count <= fb_read_count + 10'd1;
    end
  end

  // WORD STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_full <= 1'b0;
    end else if (fb_rd_valid) begin
      word_full <= 1'b1;
    end else if (accept && (column[1:0] == 2'd3)) begin
      word_full <= 1'b0;
    end
  end

  // ACCEPTANCE
  assign word_ready = word_full | fb_rd_valid;
  assign accept = word_ready & ~spacing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing <= 1'b0;
      column <= '0;
      row <= '0;
    end else begin
      spacing <= accept;
      if (scatter_start) begin
        column <= '0;
        row <= '0;
      end else if (accept && (column == 6'(ROI_SIZE - 1))) begin
        column <= '0;
        row <= row + 6'd1;
      end else if (accept) begin
        column <= column + 6'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_accept <= 1'b0;
    end else begin
      pixel_accept <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      pixel0 <= fb_rd_data[16 * column[1:0] +: 14];
      column0 <= column;
      row0 <= row;
      slot0 <= column[0];
      row_start0 <= (column == 6'd0);
      last0 <= last_accept;
    end
  end

  // CYCLE COUNT
  // The count runs from the first acceptance and reaches the port at the last, which keeps the last frame's
  // figure readable during the next scatter.
  assign last_accept = accept & (column == 6'(ROI_SIZE - 1)) & (row == 6'(ROI_SIZE - 1));

  always_comb begin
    if (accept && first_pending) begin
      cycle_count_next = 16'd2;
    end else if (counting && (cycle_count != 16'hffff)) begin
      cycle_count_next = cycle_count + 16'd1;
    end else begin
      cycle_count_next = cycle_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
      counting <= 1'b0;
      cycle_count <= '0;
      scatter_cycles <= '0;
    end else begin
      if (scatter_start) begin
        first_pending <= 1'b1;
      end else if (accept) begin
        first_pending <= 1'b0;
      end

      if (accept && first_pending) begin
        counting <= 1'b1;
      end else if (last_accept) begin
        counting <= 1'b0;
      end

      cycle_count <= cycle_count_next;
      if (last_accept) begin
        scatter_cycles <= cycle_count_next;
      end
    end
  end

  // PHASE AND WEIGHTS
  assign position_x = {2'b00, column0, 4'b0000} + offset_x;
  assign position_y = {2'b00, row0, 4'b0000} + offset_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= pixel_accept;
    end
  end

  always_ff @(posedge clk) begin
    slot1 <= slot0;
    row_start1 <= row_start0;
    last1 <= last0;
    pixel1 <= pixel0;
    base_x1 <= position_x[11:3];
    base_y1 <= position_y[11:3];
    weight_x1 <= tent_weights(position_x[2:0]);
    weight_y1 <= tent_weights(position_y[2:0]);
  end

  // BASE DIVIDED BY THREE
  // The base lies in -63 to 159. Adding 63 keeps it positive, and n * 171 >> 9 equals n div 3 below 512.
  assign shifted_base_x = 8'(base_x1 + 9'd63);
  assign shifted_base_y = 8'(base_y1 + 9'd63);
  assign product_x = shifted_base_x * 16'd171;
  assign product_y = shifted_base_y * 16'd171;
  assign triple_x = {product_x[15:9], 1'b0} + {1'b0, product_x[15:9]};
  assign triple_y = {product_y[15:9], 1'b0} + {1'b0, product_y[15:9]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    slot2 <= slot1;
    row_start2 <= row_start1;
    last2 <= last1;
    pixel2 <= pixel1;
    quotient_x2 <= product_x[15:9] - 7'd21;
    quotient_y2 <= product_y[15:9] - 7'd21;
    remainder_x2 <= 2'(shifted_base_x - triple_x);
    remainder_y2 <= 2'(shifted_base_y - triple_y);
  end

  // LANES
  // The weight product loads as a pixel leaves stage 1, the tap as it leaves stage 2: one cycle in two at full
  // rate.
  mb_clock_gate u_cg_lane_weight (
    .clk         (clk_free),
    .enable      (enable & valid1),
    .test_enable (scan_en),
    .gated_clk   (clk_lane_weight)
  );

  mb_clock_gate u_cg_lane_tap (
    .clk         (clk_free),
    .enable      (enable & valid2),
    .test_enable (scan_en),
    .gated_clk   (clk_lane_tap)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    mb_lane u_lane (
      .clk_weight (clk_lane_weight),
      .clk_tap    (clk_lane_tap),
      .weight_x   (weight_x1[l % 3]),
      .weight_y   (weight_y1[l / 3]),
      .pixel      (pixel2),
      .tap_weight (lane_weight[l]),
      .tap_value  (lane_value[l])
    );
  end

  // BESIDE THE LANE PRODUCTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    pixel_slot <= slot2;
    pixel_row_start <= row_start2;
    pixel_last <= last2;
    quotient_x <= quotient_x2;
    quotient_y <= quotient_y2;
    remainder_x <= remainder_x2;
    remainder_y <= remainder_y2;
  end

`ifndef SYNTHESIS
  // CHECKS
  // Lane l serves tap (l mod 3 - 1, l div 3 - 1); fewer lanes would need several passes per pixel.
  initial begin
    nine_lanes: assert (LANES == 9);
  end

  word_overrun: assert property (@(posedge clk) disable iff (!rst_n) fb_rd_valid |-> !word_full);

  word_held: assert property (@(posedge clk) disable iff (!rst_n) word_full && !fb_rd_valid |-> $stable(fb_rd_data));

  start_idle: assert property (@(posedge clk) disable iff (!rst_n) scatter_start |-> !word_full && !fb_rd_req);

  // A shut lane gate never withholds a load: wherever a pixel leaves the lanes, each lane's tap is the product
  // of the weights that the pixel had in stage 1 and its value in stage 2.
  for (genvar l = 0; l < LANES; l++) begin : g_lane_check
    lane_loaded: assert property (@(posedge clk) disable iff (!rst_n)
      pixel_valid |-> lane_weight[l] == 8'($past(weight_x1[l % 3], 2) * $past(weight_y1[l / 3], 2))
                      && lane_value[l] == 22'($past(pixel2) * lane_weight[l]));
  end
`endif

endmodule
