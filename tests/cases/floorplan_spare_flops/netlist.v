module microburst (clk);
 input clk;
 sg13g2_inv_1 spare_0_4 (.A(\u_seq.short_frame ), .Y(eco_short_frame_next));
 sg13g2_dfrbpq_1 spare_0_9 (.CLK(clk), .D(eco_short_frame_next), .RESET_B(spare_tie_high_0_net), .Q(\u_seq.short_frame ));
 sg13g2_tiehi spare_tie_high_0 (.L_HI(spare_tie_high_0_net));
 sg13g2_inv_1 spare_1_4 (.A(spare_tie_high_1_net));
 sg13g2_dfrbpq_1 spare_1_9 (.CLK(clk), .D(spare_tie_high_1_net), .RESET_B(spare_tie_high_1_net));
 sg13g2_tiehi spare_tie_high_1 (.L_HI(spare_tie_high_1_net));
endmodule
