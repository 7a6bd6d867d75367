module microburst (clk,
    d,
    ring_clk,
    q);
 input clk;
 input d;
 input ring_clk;
 output q;

 wire clknet_0_clk;
 wire clknet_0_ring_clk;
 wire clknet_0__4_;
 wire _1_;
 wire _4_;
 wire _5_;
 wire _6_;
 wire net2;
 wire spare_tie_low_0_net;

 sg13g2_buf_16 clkbuf_0_clk (.X(clknet_0_clk),
    .A(clk));
 sg13g2_buf_4 clkbuf_0_ring_clk (.X(clknet_0_ring_clk),
    .A(ring_clk));
 sg13g2_slgcp_1 \u_cg_readout.u_cell  (.GATE(d),
    .SCE(d),
    .CLK(clknet_0_clk),
    .GCLK(_4_));
 sg13g2_buf_8 clkbuf_0__4_ (.X(clknet_0__4_),
    .A(_4_));
 sg13g2_slgcp_1 \u_accum.g_bank[0].u_bank.u_cg_first.u_cell  (.GATE(d),
    .SCE(d),
    .CLK(clknet_0_clk),
    .GCLK(_5_));
 sg13g2_slgcp_1 \u_accum.g_bank[1].u_bank.u_cg_first.u_cell  (.GATE(d),
    .SCE(d),
    .CLK(clknet_0_clk),
    .GCLK(_6_));
 sg13g2_nand2_1 _3_ (.Y(_1_),
    .A(d),
    .B(\u_accum.g_bank[0].u_bank.mem_read ));
 sg13g2_dlygate4sd3_1 hold4 (.X(net2),
    .A(_1_));
 sg13g2_sdfrbpq_1 \u_accum.g_bank[0].u_bank.mem_read$_DFF_PP0_  (.Q(\u_accum.g_bank[0].u_bank.mem_read ),
    .CLK(_5_),
    .RESET_B(d),
    .SCD(d),
    .D(net2),
    .SCE(d));
 sg13g2_sdfrbpq_1 \u_accum.g_bank[1].u_bank.first_sum$_DFF_PP0_  (.Q(\u_accum.g_bank[1].u_bank.first_sum ),
    .CLK(_6_),
    .RESET_B(d),
    .SCD(d),
    .D(d),
    .SCE(d));
 sg13g2_sdfrbpq_1 \u_readout.valid$_DFF_PP0_  (.Q(\u_readout.valid ),
    .CLK(clknet_0__4_),
    .RESET_B(d),
    .SCD(d),
    .D(d),
    .SCE(d));
 sg13g2_sdfrbpq_1 \u_ring.sof$_DFF_PP0_  (.Q(\u_ring.sof ),
    .CLK(clknet_0_ring_clk),
    .RESET_B(d),
    .SCD(d),
    .D(d),
    .SCE(d));
 RM_IHPSG13_1P_1024x64_c2_bm_bist \u_ingest.u_framebuf.u_macro  (.A_CLK(clknet_0_clk),
    .A_MEN(d),
    .A_BIST_CLK(clknet_0_clk));
 sg13g2_buf_1 output5 (.X(q),
    .A(\u_accum.g_bank[0].u_bank.mem_read ));
 sg13g2_tielo spare_tie_low_0_0 (.L_LO(spare_tie_low_0_net));
 sg13g2_nand2_1 spare_0_0 (.A(spare_tie_low_0_net),
    .B(spare_tie_low_0_net));
 sg13g2_dfrbpq_1 spare_1_0 (.Q(),
    .CLK(clknet_0_clk),
    .D(spare_tie_low_0_net),
    .RESET_B(spare_tie_low_0_net));
 sg13g2_fill_1 FILLER_0_0 ();
endmodule
