// One scatter lane: the weight and weighted value of one footprint tap.
module mb_lane (
  input  logic        clk,
  input  logic [3:0]  weight_x,
  input  logic [3:0]  weight_y,
  input  logic [13:0] pixel,        // one cycle after the weights
  output logic [7:0]  tap_weight,
  output logic [21:0] tap_value
);

  logic [7:0] weight;

  // WEIGHT PRODUCT
  always_ff @(posedge clk) begin
    weight <= weight_x * weight_y;
  end

  // VALUE PRODUCT
  always_ff @(posedge clk) begin
    tap_weight <= weight;
    tap_value <= pixel * weight;
  end

endmodule
