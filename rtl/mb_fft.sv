// Radix-2 butterfly of the transforms, whose two multipliers also form the cross products.
module mb_fft (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               butterfly_start,   // operands arrive at the next edge
  input  logic [4:0]         twiddle_index,
  input  logic               inverse,
  input  logic               cross_start,       // a bin and its reference are on the word inputs
  input  logic [23:0]        a_word,            // top operand, or the reference bin
  input  logic [23:0]        b_word,            // bottom operand, or the current bin
  output logic [23:0]        top_word,
  output logic [23:0]        bottom_word,
  output logic signed [24:0] product_sum        // cross product, real part then imaginary part
);

  logic               real_phase_1;
  logic               real_phase_2;
  logic               imag_phase;
  logic               cross_phase_1;
  logic               cross_phase_2;
  logic               cross_phase_3;
  logic [23:0]        twiddle;           // real and imaginary parts
  logic signed [11:0] table_real;
  logic signed [11:0] table_imag;
  logic signed [11:0] twiddle_imag;
  logic signed [11:0] weight_1;
  logic signed [11:0] weight_2;
  logic signed [23:0] product_1;
  logic signed [23:0] product_2;
  logic signed [24:0] term_1;
  logic signed [24:0] term_2;
  logic               negate_1;
  logic               negate_2;
  logic signed [13:0] rounded;
  logic signed [11:0] a_part;
  logic signed [14:0] top_sum;
  logic signed [14:0] bottom_sum;
  logic signed [11:0] top_part;
  logic signed [11:0] bottom_part;
  logic signed [11:0] a_imag;
  logic [11:0]        top_real;
  logic [11:0]        bottom_real;

  // PHASES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      real_phase_1 <= 1'b0;
      real_phase_2 <= 1'b0;
      imag_phase <= 1'b0;
      cross_phase_1 <= 1'b0;
      cross_phase_2 <= 1'b0;
      cross_phase_3 <= 1'b0;
    end else begin
      real_phase_1 <= butterfly_start;
      real_phase_2 <= real_phase_1;
      imag_phase <= real_phase_2;
      cross_phase_1 <= cross_start;
      cross_phase_2 <= cross_phase_1;
      cross_phase_3 <= cross_phase_2;
    end
  end

  // TWIDDLE TABLE
  always_comb begin
    case (twiddle_index)
      5'd0:     twiddle = {12'sd2047, 12'sd0};
      5'd1:     twiddle = {12'sd2037, -12'sd201};
      5'd2:     twiddle = {12'sd2008, -12'sd399};
      5'd3:     twiddle = {12'sd1959, -12'sd594};
      5'd4:     twiddle = {12'sd1891, -12'sd783};
      5'd5:     twiddle = {12'sd1805, -12'sd965};
      5'd6:     twiddle = {12'sd1702, -12'sd1137};
      5'd7:     twiddle = {12'sd1582, -12'sd1299};
      5'd8:     twiddle = {12'sd1447, -12'sd1447};
      5'd9:     twiddle = {12'sd1299, -12'sd1582};
      5'd10:    twiddle = {12'sd1137, -12'sd1702};
      5'd11:    twiddle = {12'sd965, -12'sd1805};
      5'd12:    twiddle = {12'sd783, -12'sd1891};
      5'd13:    twiddle = {12'sd594, -12'sd1959};
      5'd14:    twiddle = {12'sd399, -12'sd2008};
      5'd15:    twiddle = {12'sd201, -12'sd2037};
      5'd16:    twiddle = {12'sd0, -12'sd2047};
      5'd17:    twiddle = {-12'sd201, -12'sd2037};
      5'd18:    twiddle = {-12'sd399, -12'sd2008};
      5'd19:    twiddle = {-12'sd594, -12'sd1959};
      5'd20:    twiddle = {-12'sd783, -12'sd1891};
      5'd21:    twiddle = {-12'sd965, -12'sd1805};
      5'd22:    twiddle = {-12'sd1137, -12'sd1702};
      5'd23:    twiddle = {-12'sd1299, -12'sd1582};
      5'd24:    twiddle = {-12'sd1447, -12'sd1447};
      5'd25:    twiddle = {-12'sd1582, -12'sd1299};
      5'd26:    twiddle = {-12'sd1702, -12'sd1137};
      5'd27:    twiddle = {-12'sd1805, -12'sd965};
      5'd28:    twiddle = {-12'sd1891, -12'sd783};
      5'd29:    twiddle = {-12'sd1959, -12'sd594};
      5'd30:    twiddle = {-12'sd2008, -12'sd399};
      default:  twiddle = {-12'sd2037, -12'sd201};
    endcase
  end

  assign table_real = twiddle[23:12];
  assign table_imag = twiddle[11:0];

  assign twiddle_imag = inverse ? -table_imag : table_imag;

  // MULTIPLIER OPERANDS
  // The second operands are loaded for the real part and swapped for the imaginary part.
  always_ff @(posedge clk) begin
    if (butterfly_start) begin
      weight_1 <= table_real;
      weight_2 <= twiddle_imag;
    end else if (cross_start) begin
      weight_1 <= a_word[11:0];
      weight_2 <= a_word[23:12];
    end else if (real_phase_1 || cross_phase_1) begin
      weight_1 <= weight_2;
      weight_2 <= weight_1;
    end
  end

  // PRODUCTS
  always_ff @(posedge clk) begin
    product_1 <= $signed(b_word[11:0]) * weight_1;
    product_2 <= $signed(b_word[23:12]) * weight_2;
  end

  // SUM OF PRODUCTS
  // The butterfly takes m1 - m2 and then m1 + m2, the cross product m1 + m2 and then m2 - m1.
  assign negate_1 = cross_phase_3;
  assign negate_2 = real_phase_2;
  assign term_1 = negate_1 ? ~25'(product_1) : 25'(product_1);
  assign term_2 = negate_2 ? ~25'(product_2) : 25'(product_2);
  assign product_sum = term_1 + term_2 + 25'(negate_1 | negate_2);

  // BUTTERFLY
  assign rounded = 14'((product_sum + 25'sd1024) >>> 11);
  assign a_part = real_phase_2 ? $signed(a_word[11:0]) : a_imag;
  assign top_sum = 15'(a_part) + 15'(rounded);
  assign bottom_sum = 15'(a_part) - 15'(rounded);

  always_comb begin
    if (top_sum >= 15'sd4096) begin
      top_part = 12'sd2047;
    end else if (top_sum < -15'sd4096) begin
      top_part = -12'sd2048;
    end else begin
      top_part = 12'(top_sum >>> 1);
    end
  end

  always_comb begin
    if (bottom_sum >= 15'sd4096) begin
      bottom_part = 12'sd2047;
    end else if (bottom_sum < -15'sd4096) begin
      bottom_part = -12'sd2048;
    end else begin
      bottom_part = 12'(bottom_sum >>> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (real_phase_2) begin
      a_imag <= $signed(a_word[23:12]);
      top_real <= top_part;
      bottom_real <= bottom_part;
    end
  end

  always_ff @(posedge clk) begin
    if (imag_phase) begin
      top_word <= {top_part, top_real};
      bottom_word <= {bottom_part, bottom_real};
    end
  end

endmodule
