VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN microburst ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2546400 1818180 ) ;
COMPONENTS 6 ;
    - spare_0_4 sg13g2_inv_1 + PLACED ( 1000000 400680 ) N ;
    - spare_0_9 sg13g2_dfrbpq_1 + PLACED ( 1004800 400680 ) N ;
    - spare_tie_high_0 sg13g2_tiehi + PLACED ( 1000000 404460 ) FS ;
    - spare_1_4 sg13g2_inv_1 + PLACED ( 1200000 400680 ) N ;
    - spare_1_9 sg13g2_dfrbpq_1 + PLACED ( 1204800 400680 ) N ;
    - spare_tie_high_1 sg13g2_tiehi + PLACED ( 1200000 404460 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 900000 360 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( spare_0_9 CLK ) ( spare_1_9 CLK ) + USE CLOCK ;
    - eco_short_frame_next ( spare_0_4 Y ) ( spare_0_9 D ) + USE SIGNAL ;
    - u_seq.short_frame ( spare_0_9 Q ) ( spare_0_4 A ) + USE SIGNAL ;
    - spare_tie_high_0_net ( spare_tie_high_0 L_HI ) ( spare_0_9 RESET_B ) + USE SIGNAL ;
    - spare_tie_high_1_net ( spare_tie_high_1 L_HI ) ( spare_1_9 RESET_B ) ( spare_1_9 D ) ( spare_1_4 A ) + USE SIGNAL ;
END NETS
END DESIGN
