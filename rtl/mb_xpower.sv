// Normalization of a cross product to unit magnitude by twelve CORDIC steps, one a cycle.
module mb_xpower (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,          // product_sum holds the real part
  input  logic signed [24:0] product_sum,    // the imaginary part follows one cycle later
  output logic               result_valid,
  output logic [23:0]        result_word     // imaginary and real part
);

  localparam logic signed [12:0] UNIT = 13'sd1240;

  logic               imag_next;
  logic               load;
  logic signed [24:0] cross_real;
  logic signed [24:0] cross_imag;
  logic               flip;
  logic               real_near_zero;
  logic               imag_near_zero;
  logic [5:0]         real_magnitude;
  logic [5:0]         imag_magnitude;
  logic [6:0]         magnitude_sum;
  logic               below_threshold;
  logic               busy;
  logic [3:0]         step;
  logic               last_step;
  logic               zero;
  logic signed [26:0] x;
  logic signed [26:0] y;
  logic signed [12:0] unit_x;
  logic signed [12:0] unit_y;
  logic               clockwise;
  logic signed [26:0] x_shifted;
  logic signed [26:0] y_shifted;
  logic signed [12:0] unit_x_shifted;
  logic signed [12:0] unit_y_shifted;
  logic signed [26:0] x_next;
  logic signed [26:0] y_next;
  logic signed [12:0] unit_x_next;
  logic signed [12:0] unit_y_next;
  logic signed [11:0] real_out;
  logic signed [11:0] imag_out;

  // INPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      imag_next <= 1'b0;
      load <= 1'b0;
    end else begin
      imag_next <= start;
      load <= imag_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      cross_real <= product_sum;
    end
    if (imag_next) begin
      cross_imag <= product_sum;
    end
  end

  assign flip = cross_real[24];

  // SMALL PRODUCTS
  // |cr| + |ci| < 32 needs both parts within -31 to 31, so only their low six bits are added.
  assign real_near_zero = (cross_real[24:5] == '0) || ((cross_real[24:5] == '1) && (cross_real[4:0] != 5'd0));
  assign imag_near_zero = (cross_imag[24:5] == '0) || ((cross_imag[24:5] == '1) && (cross_imag[4:0] != 5'd0));
  assign real_magnitude = cross_real[5] ? -cross_real[5:0] : cross_real[5:0];
  assign imag_magnitude = cross_imag[5] ? -cross_imag[5:0] : cross_imag[5:0];
  assign magnitude_sum = 7'(real_magnitude) + 7'(imag_magnitude);
  assign below_threshold = real_near_zero && imag_near_zero && (magnitude_sum < 7'd32);

  // STEP CONTROL
  assign last_step = (step == 4'd11);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 4'd0;
    end else if (load) begin
      busy <= 1'b1;
      step <= 4'd0;
    end else if (busy) begin
      busy <= !last_step;
      step <= step + 4'd1;
    end
  end

  // ONE STEP
  assign clockwise = ~y[26];
  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;
  assign unit_x_shifted = unit_x >>> step;
  assign unit_y_shifted = unit_y >>> step;
  assign x_next = clockwise ? x + y_shifted : x - y_shifted;
  assign y_next = clockwise ? y - x_shifted : y + x_shifted;
  assign unit_x_next = clockwise ? unit_x - unit_y_shifted : unit_x + unit_y_shifted;
  assign unit_y_next = clockwise ? unit_y + unit_x_shifted : unit_y - unit_x_shifted;

  // STATE
  always_ff @(posedge clk) begin
    if (load) begin
      x <= flip ? -27'(cross_real) : 27'(cross_real);
      y <= flip ? -27'(cross_imag) : 27'(cross_imag);
      unit_x <= flip ? -UNIT : UNIT;
      unit_y <= 13'sd0;
      zero <= below_threshold;
    end else if (busy) begin
      x <= x_next;
      y <= y_next;
      unit_x <= unit_x_next;
      unit_y <= unit_y_next;
    end
  end

  // OUTPUT
  always_comb begin
    if (unit_x_next > 13'sd2047) begin
      real_out = 12'sd2047;
    end else if (unit_x_next < -13'sd2048) begin
      real_out = -12'sd2048;
    end else begin
      real_out = 12'(unit_x_next);
    end
  end

  always_comb begin
    if (unit_y_next > 13'sd2047) begin
      imag_out = 12'sd2047;
    end else if (unit_y_next < -13'sd2048) begin
      imag_out = -12'sd2048;
    end else begin
      imag_out = 12'(unit_y_next);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= busy && last_step;
    end
  end

  always_ff @(posedge clk) begin
    if (busy && last_step) begin
      result_word <= zero ? 24'd0 : {imag_out, real_out};
    end
  end

  // CHECKS
  // A bin may load only as the previous one leaves, so bins come at least twelve cycles apart.
  bin_spacing: assert property (@(posedge clk) disable iff (!rst_n) load |-> (!busy || last_step));

endmodule
