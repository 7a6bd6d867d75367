// Rotating crossbar from the scatter lanes to the accumulator banks, registered per bank. The banks' tap
// registers stand behind a clock gate of their own on the free clock, open in the cycles in which a pixel
// leaves the lanes.
module mb_xbar
  import mb_pkg::*;
(
  input  logic                   clk,              // the scatter's gated clock
  input  logic                   clk_free,         // the clock ahead of the scatter's gate
  input  logic                   enable,           // the scatter's gate enable, on whenever clk runs
  input  logic                   scan_en,
  input  logic                   rst_n,
  input  logic                   pixel_valid,
  input  logic                   pixel_slot,
  input  logic                   pixel_row_start,
  input  logic                   pixel_last,
  input  logic [6:0]             quotient_x,
  input  logic [1:0]             remainder_x,
  input  logic [6:0]             quotient_y,
  input  logic [1:0]             remainder_y,
  input  logic [LANES-1:0][7:0]  lane_weight,
  input  logic [LANES-1:0][21:0] lane_value,
  output logic [1:0]             bank_pixel_valid, // a copy for banks 0 to 4 and one for banks 5 to 8
  output logic [1:0]             bank_pixel_slot,
  output logic [1:0]             bank_pixel_row_start,
  output logic [1:0]             bank_pixel_last,
  output logic [1:0][13:0]       bank_base,        // {qy[4:0], ry, qx[4:0], rx}
  output logic [BANKS-1:0]       tap_valid,
  output logic [BANKS-1:0][7:0]  tap_weight,
  output logic [BANKS-1:0][21:0] tap_value
);

  logic [LANES-1:0][29:0] lane_tap;
  logic [2:0][2:0][29:0]  row_tap;        // lane row, bank column
  logic [BANKS-1:0][29:0] bank_tap;
  logic [2:0]             column_inside;
  logic [2:0]             row_inside;

  logic                   spine_a_pixel_valid;   // banks 0 to 4
  logic                   spine_a_pixel_slot;
  logic                   spine_a_pixel_row_start;
  logic                   spine_a_pixel_last;
  logic [13:0]            spine_a_base;
  logic                   spine_b_pixel_valid;   // banks 5 to 8
  logic                   spine_b_pixel_slot;
  logic                   spine_b_pixel_row_start;
  logic                   spine_b_pixel_last;
  logic [13:0]            spine_b_base;
  logic                   clk_tap;
  logic                   clk_spine_a;
  logic                   clk_spine_b;

  // Lane tap index (0 to 2) that lands in bank column m for a base with this remainder.
  function automatic logic [1:0] lane_index(input int unsigned bank_index, input logic [1:0] remainder);
    case (remainder)
      2'd0:    lane_index = 2'((bank_index + 1) % 3);
      2'd1:    lane_index = 2'(bank_index);
      default: lane_index = 2'((bank_index + 2) % 3);
    endcase
  endfunction

  // The tap in bank column m is point 3 (q + adjust) + m, inside the grid for q + adjust in 0 to 31.
  function automatic logic inside_grid(input int unsigned bank_index, input logic [6:0] quotient,
                                       input logic [1:0] remainder);
    logic [7:0] point;
    point = {quotient[6], quotient};
    if ((bank_index == 0) && (remainder == 2'd2)) begin
      point = point + 8'd1;
    end else if ((bank_index == 2) && (remainder == 2'd0)) begin
      point = point - 8'd1;
    end
    inside_grid = (point[7:5] == 3'b000);
  endfunction

  // ROTATION
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_tap[l] = {lane_weight[l], lane_value[l]};
    end
  end

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      for (int m = 0; m < 3; m++) begin
        row_tap[j][m] = lane_tap[3 * j + int'(lane_index(m, remainder_x))];
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 3; n++) begin
      for (int m = 0; m < 3; m++) begin
        bank_tap[3 * n + m] = row_tap[lane_index(n, remainder_y)][m];
      end
    end
  end

  // GRID LIMITS
  always_comb begin
    for (int m = 0; m < 3; m++) begin
      column_inside[m] = inside_grid(m, quotient_x, remainder_x);
      row_inside[m] = inside_grid(m, quotient_y, remainder_y);
    end
  end

  // BANK REGISTERS
  // Banks 0 to 4 and banks 5 to 8 lie on either side of the vertical channel. Each group has its own copy of
  // the pixel controls and base, named for its spine so that the layout places the copy beside its banks.
  // The base then crosses the channel once, and the address and pair logic of banks 5 to 8 stays north of it.
  // Each copy stands behind a gate of its own, open while a pixel arrives or the copy still shows one, so that
  // the valid flag falls after the pixel. The controls and base are read only with the flag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= '0;
    end else begin
      for (int n = 0; n < 3; n++) begin
        for (int m = 0; m < 3; m++) begin
          tap_valid[3 * n + m] <= pixel_valid & column_inside[m] & row_inside[n];
        end
      end
    end
  end

  mb_clock_gate u_cg_spine_a (
    .clk         (clk_free),
    .enable      (enable & (pixel_valid | spine_a_pixel_valid)),
    .test_enable (scan_en),
    .gated_clk   (clk_spine_a)
  );

  mb_clock_gate u_cg_spine_b (
    .clk         (clk_free),
    .enable      (enable & (pixel_valid | spine_b_pixel_valid)),
    .test_enable (scan_en),
    .gated_clk   (clk_spine_b)
  );

  always_ff @(posedge clk_spine_a or negedge rst_n) begin
    if (!rst_n) begin
      spine_a_pixel_valid <= 1'b0;
    end else begin
      spine_a_pixel_valid <= pixel_valid;
    end
  end

  always_ff @(posedge clk_spine_a) begin
    spine_a_pixel_slot <= pixel_slot;
    spine_a_pixel_row_start <= pixel_row_start;
    spine_a_pixel_last <= pixel_last;
    spine_a_base <= {quotient_y[4:0], remainder_y, quotient_x[4:0], remainder_x};
  end

  always_ff @(posedge clk_spine_b or negedge rst_n) begin
    if (!rst_n) begin
      spine_b_pixel_valid <= 1'b0;
    end else begin
      spine_b_pixel_valid <= pixel_valid;
    end
  end

  always_ff @(posedge clk_spine_b) begin
    spine_b_pixel_slot <= pixel_slot;
    spine_b_pixel_row_start <= pixel_row_start;
    spine_b_pixel_last <= pixel_last;
    spine_b_base <= {quotient_y[4:0], remainder_y, quotient_x[4:0], remainder_x};
  end

  // The taps load at every edge of their gated clock: one in two at full rate.
  mb_clock_gate u_cg_tap (
    .clk         (clk_free),
    .enable      (enable & pixel_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_tap)
  );

  always_ff @(posedge clk_tap) begin
    for (int b = 0; b < BANKS; b++) begin
      tap_weight[b] <= bank_tap[b][29:22];
      tap_value[b] <= bank_tap[b][21:0];
    end
  end

  assign bank_pixel_valid = {spine_b_pixel_valid, spine_a_pixel_valid};
  assign bank_pixel_slot = {spine_b_pixel_slot, spine_a_pixel_slot};
  assign bank_pixel_row_start = {spine_b_pixel_row_start, spine_a_pixel_row_start};
  assign bank_pixel_last = {spine_b_pixel_last, spine_a_pixel_last};
  assign bank_base = {spine_b_base, spine_a_base};

`ifndef SYNTHESIS
  // CHECKS
  // A shut tap gate never withholds a load: wherever a pixel reaches the banks, each bank's tap is the one
  // that the rotation chose at the edge before.
  for (genvar b = 0; b < BANKS; b++) begin : g_tap_check
    tap_loaded: assert property (@(posedge clk) disable iff (!rst_n)
      spine_a_pixel_valid |-> {tap_weight[b], tap_value[b]} == $past(bank_tap[b]));
  end

  // After every edge at which the scatter's clock ran, both copies show the flag of that edge, and the
  // pixel's controls and base where the flag is set.
  spine_copies_loaded: assert property (@(posedge clk_free) disable iff (!rst_n)
    $past(enable) |-> spine_a_pixel_valid == $past(pixel_valid) && spine_b_pixel_valid == $past(pixel_valid)
                      && (!spine_a_pixel_valid
                          || {spine_a_pixel_slot, spine_a_pixel_row_start, spine_a_pixel_last, spine_a_base}
                             == $past({pixel_slot, pixel_row_start, pixel_last, quotient_y[4:0], remainder_y,
                                       quotient_x[4:0], remainder_x}))
                      && (!spine_b_pixel_valid
                          || {spine_b_pixel_slot, spine_b_pixel_row_start, spine_b_pixel_last, spine_b_base}
                             == $past({pixel_slot, pixel_row_start, pixel_last, quotient_y[4:0], remainder_y,
                                       quotient_x[4:0], remainder_x})));
`endif

endmodule
