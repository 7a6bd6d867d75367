module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  // The library gives this cell no function, so the scan check models it here. The latch is open while CLK
  // is low, and an unknown CLK makes it unknown.
  reg enable;

  always @(CLK or GATE or SCE) begin
    if (CLK == 1'b0) begin
      enable <= GATE | SCE;
    end else if (CLK !== 1'b1) begin
      enable <= 1'bx;
    end
  end

  assign GCLK = CLK & enable;

endmodule
