// One scatter lane: the weight and weighted value of one footprint tap. Each stage loads at every edge of
// its gated clock, which runs in the cycles in which a pixel enters that stage.
module mb_lane (
  input  logic        clk_weight,   // edges at which the weights of a pixel are valid
  input  logic        clk_tap,      // edges at which its value and the weight product are valid
  input  logic [3:0]  weight_x,
  input  logic [3:0]  weight_y,
  input  logic [13:0] pixel,        // one cycle after the weights
  output logic [7:0]  tap_weight,
  output logic [21:0] tap_value
);

  logic [7:0] weight;

  // WEIGHT PRODUCT
  always_ff @(posedge clk_weight) begin
    weight <= weight_x * weight_y;
  end

  // VALUE PRODUCT
  always_ff @(posedge clk_tap) begin
    tap_weight <= weight;
    tap_value <= pixel * weight;
  end

endmodule
