module microburst (scan_in, scan_out);
 input [7:0] scan_in;
 output [7:0] scan_out;
 sg13g2_dfrbpq_1 \u_ring.stage[0]$_DFF_PP0_  (.Q(\u_ring.stage[0] ));
 sg13g2_dfrbpq_1 \u_ring.stage[1]$_DFF_PP0_  (.Q(\u_ring.stage[1] ));
endmodule
