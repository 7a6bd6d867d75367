// Pipelined restoring divider of the readout, two quotient bits a stage.
module mb_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [39:0] in_value,
  input  logic [23:0] in_weight,
  output logic        out_valid,
  output logic [15:0] out_quotient
);

  localparam int STAGES = 8;
  localparam int STEPS = 2;

  // STAGE REGISTERS
  // Bits holds the dividend bits still to be shifted in at the top and the quotient bits formed so far below.
  logic [STAGES-2:0] stage_valid;
  logic [23:0] stage_remainder [STAGES-1];
  logic [23:0] stage_weight [STAGES-1];
  logic [15:0] stage_bits [STAGES-1];

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic        valid;
    logic [23:0] weight;
    logic [23:0] remainder [STEPS+1];
    logic [15:0] bits [STEPS+1];

    // The quotient of 4 value / weight fits 16 bits only while value is below 2^14 weight, which holds for
    // every accumulated word. Bits 39 and 38 of the value are then zero, and the first remainder fits 24 bits.
    if (s == 0) begin : g_input
      assign valid = in_valid;
      assign weight = in_weight;
      assign remainder[0] = in_value[37:14];
      assign bits[0] = {in_value[13:0], 2'b00};
    end else begin : g_chain
      assign valid = stage_valid[s-1];
      assign weight = stage_weight[s-1];
      assign remainder[0] = stage_remainder[s-1];
      assign bits[0] = stage_bits[s-1];
    end

    // RESTORING STEPS
    for (genvar k = 0; k < STEPS; k++) begin : g_step
      logic [24:0] trial;
      logic [24:0] difference;

      assign trial = {remainder[k], bits[k][15]};
      assign difference = trial - {1'b0, weight};
      assign remainder[k+1] = difference[24] ? trial[23:0] : difference[23:0];
      assign bits[k+1] = {bits[k][14:0], ~difference[24]};
    end

    if (s < STAGES - 1) begin : g_register
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          stage_valid[s] <= 1'b0;
        end else begin
          stage_valid[s] <= valid;
        end
      end

      always_ff @(posedge clk) begin
        stage_weight[s] <= weight;
        stage_remainder[s] <= remainder[STEPS];
        stage_bits[s] <= bits[STEPS];
      end
    end else begin : g_output
      // A weight sum of zero gives zero.
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          out_valid <= 1'b0;
          out_quotient <= 16'd0;
        end else begin
          out_valid <= valid;
          out_quotient <= (weight == 24'd0) ? 16'd0 : bits[STEPS];
        end
      end
    end
  end

endmodule
