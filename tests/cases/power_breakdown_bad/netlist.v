module microburst (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire clknet_0_clk;
 wire _1_;
 wire net2;
 wire spare_tie_low_0_net;

 sg13g2_buf_16 clkbuf_0_clk (.X(clknet_0_clk),
    .A(clk));
 sg13g2_nand2_1 _3_ (.Y(_1_),
    .A(d),
    .B(\u_accum.g_bank[0].u_bank.mem_read ));
 sg13g2_dlygate4sd3_1 hold4 (.X(net2),
    .A(_1_));
 sg13g2_sdfrbpq_1 \u_accum.g_bank[0].u_bank.mem_read$_DFF_PP0_  (.Q(\u_accum.g_bank[0].u_bank.mem_read ),
    .CLK(clknet_0_clk),
    .RESET_B(d),
    .SCD(d),
    .D(net2),
    .SCE(d));
 sg13g2_buf_1 output5 (.X(q),
    .A(\u_accum.g_bank[0].u_bank.mem_read ));
 sg13g2_tielo spare_tie_low_0_0 (.L_LO(spare_tie_low_0_net));
 sg13g2_nand2_1 spare_0_0 (.A(spare_tie_low_0_net),
    .B(spare_tie_low_0_net));
 sg13g2_fill_1 FILLER_0_0 ();
endmodule
