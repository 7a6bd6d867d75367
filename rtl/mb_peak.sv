// Peak search over each correlation and its parabolic fit to a sixteenth of a pixel.
module mb_peak (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,          // a new registration: the next sample is y sample 0
  input  logic               clear,          // reference frame: the results are zero
  input  logic               sample_valid,   // y samples 0 to 63, then x samples 0 to 63
  input  logic signed [11:0] sample_data,
  output logic               result_valid,
  output logic [10:0]        shift_x,
  output logic [10:0]        shift_y,
  output logic [11:0]        peak_x,
  output logic [11:0]        peak_y
);

  logic [6:0]         sample_count;
  logic [5:0]         index;
  logic signed [11:0] best;
  logic [5:0]         best_index;
  logic signed [11:0] left_sample;
  logic signed [11:0] right_sample;
  logic signed [11:0] first;
  logic signed [11:0] previous;
  logic               right_pending;
  logic               fit_load;
  logic               fit_axis;
  logic signed [11:0] left_neighbour;
  logic signed [11:0] right_neighbour;
  logic signed [12:0] slope;
  logic [2:0]         fit_step;
  logic               fit_x;
  logic [13:0]        denominator;
  logic [12:0]        magnitude;
  logic               negative;
  logic [5:0]         fit_index;
  logic signed [11:0] fit_peak;
  logic [18:0]        remainder;
  logic [18:0]        divisor;
  logic [3:0]         quotient;
  logic signed [4:0]  fraction_magnitude;
  logic signed [4:0]  fraction;
  logic signed [10:0] shift;
  logic [10:0]        staged_shift;
  logic [11:0]        staged_peak;

  // SAMPLE COUNT
  assign index = sample_count[5:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= 7'd0;
      fit_load <= 1'b0;
      fit_axis <= 1'b0;
    end else begin
      if (start) begin
        sample_count <= 7'd0;
      end else if (sample_valid) begin
        sample_count <= sample_count + 7'd1;
      end
      fit_load <= sample_valid && (index == 6'd63);
      fit_axis <= sample_count[6];
    end
  end

  // TRACKER
  // A later sample replaces the peak only when it is larger, so a tie keeps the lowest index.
  always_ff @(posedge clk) begin
    if (sample_valid) begin
      previous <= sample_data;
      if (index == 6'd0) begin
        best <= sample_data;
        best_index <= 6'd0;
        first <= sample_data;
        right_pending <= 1'b1;
      end else if (sample_data > best) begin
        best <= sample_data;
        best_index <= index;
        left_sample <= previous;
        right_pending <= 1'b1;
      end else if (right_pending) begin
        right_sample <= sample_data;
        right_pending <= 1'b0;
      end
    end
  end

  // NEIGHBOURS
  // The circular neighbours of a peak at 0 or 63 are the last or the first sample.
  assign left_neighbour = (best_index == 6'd0) ? previous : left_sample;
  assign right_neighbour = right_pending ? first : right_sample;
  assign slope = 13'(right_neighbour) - 13'(left_neighbour);

  // FIT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_step <= 3'd0;
    end else if (fit_load) begin
      fit_step <= 3'd1;
    end else if (fit_step != 3'd0) begin
      fit_step <= (fit_step == 3'd6) ? 3'd0 : fit_step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fit_load) begin
      fit_x <= fit_axis;
      denominator <= 14'(15'(best) + 15'(best) - 15'(left_neighbour) - 15'(right_neighbour));
      negative <= slope[12];
      magnitude <= slope[12] ? 13'(-slope) : 13'(slope);
      fit_index <= best_index;
      fit_peak <= best;
    end
  end

  // Restoring division of 16 |cp - cm| + den by 2 den, one quotient bit a cycle from bit 3.
  always_ff @(posedge clk) begin
    if (fit_step == 3'd1) begin
      remainder <= {2'b00, magnitude, 4'b0000} + 19'(denominator);
      divisor <= {1'b0, denominator, 4'b0000};
      quotient <= 4'd0;
    end else if ((fit_step >= 3'd2) && (fit_step <= 3'd5)) begin
      if (remainder >= divisor) begin
        remainder <= remainder - divisor;
        quotient <= {quotient[2:0], 1'b1};
      end else begin
        quotient <= {quotient[2:0], 1'b0};
      end
      divisor <= divisor >> 1;
    end
  end

  assign fraction_magnitude = {1'b0, quotient};
  assign fraction = (denominator == 14'd0) ? 5'sd0 : (negative ? -fraction_magnitude : fraction_magnitude);
  assign shift = $signed({fit_index, 4'b0000}) + 11'(fraction);

  // RESULTS
  // The y result waits for the x fit, so both shifts change at one edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      staged_shift <= 11'd0;
      staged_peak <= 12'd0;
      shift_x <= 11'd0;
      shift_y <= 11'd0;
      peak_x <= 12'd0;
      peak_y <= 12'd0;
    end else begin
      result_valid <= clear || ((fit_step == 3'd6) && fit_x);
      if (clear) begin
        shift_x <= 11'd0;
        shift_y <= 11'd0;
        peak_x <= 12'd0;
        peak_y <= 12'd0;
      end else if (fit_step == 3'd6) begin
        if (fit_x) begin
          shift_x <= shift;
          peak_x <= fit_peak;
          shift_y <= staged_shift;
          peak_y <= staged_peak;
        end else begin
          staged_shift <= shift;
          staged_peak <= fit_peak;
        end
      end
    end
  end

endmodule
