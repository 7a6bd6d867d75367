VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN microburst ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2546400 1818180 ) ;
COMPONENTS 14 ;
    - u_accum.g_bank\[0\].u_bank.u_mem.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 0 0 ) FS ;
    - u_accum.g_bank\[1\].u_bank.u_mem.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 977440 0 ) FS ;
    - u_accum.g_bank\[2\].u_bank.u_mem.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1761920 0 ) FS ;
    - u_accum.g_bank\[3\].u_bank.u_mem.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 977440 572625 ) N ;
    - u_accum.g_bank\[4\].u_bank.u_mem.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1761920 572625 ) FS ;
    - u_accum.g_bank\[5\].u_bank.u_mem.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 977440 909085 ) FS ;
    - u_accum.g_bank\[6\].u_bank.u_mem.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1761920 909085 ) FS ;
    - u_accum.g_bank\[7\].u_bank.u_mem.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 0 1481710 ) N ;
    - u_accum.g_bank\[8\].u_bank.u_mem.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 977440 1481710 ) N ;
    - u_ingest.u_fbmem.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 0 572625 ) N ;
    - u_project.u_projmem.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 0 971605 ) N ;
    - u_register.u_fftmem.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 0 1108575 ) FS ;
    - u_ring.stage\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 2100000 1500660 ) N ;
    - u_ring.stage\[1\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1000000 400680 ) N ;
END COMPONENTS
PINS 3 ;
    - pix_in_data[0] + NET pix_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 900000 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 901920 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 902880 360 ) N ;
END PINS
BLOCKAGES 6 ;
    - LAYER Metal1 RECT ( 2037120 1363635 ) ( 2546400 1818180 ) ;
    - LAYER Metal2 RECT ( 2037120 1363635 ) ( 2546400 1818180 ) ;
    - LAYER Metal3 RECT ( 2037120 1363635 ) ( 2546400 1818180 ) ;
    - LAYER Metal4 RECT ( 2037120 1363635 ) ( 2546400 1818180 ) ;
    - LAYER Metal5 RECT ( 2037120 1363635 ) ( 2546400 1818180 ) ;
    - PLACEMENT RECT ( 2037120 1363635 ) ( 2546400 1818180 ) ;
END BLOCKAGES
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_ring.stage\[1\]$_DFF_PP0_ SCD ) ;
    - u_ring.stage\[1\] ( u_ring.stage\[1\]$_DFF_PP0_ Q ) ( u_ring.stage\[0\]$_DFF_PP0_ SCD ) ;
    - u_ring.stage\[0\] ( u_ring.stage\[0\]$_DFF_PP0_ Q ) ( PIN scan_out[0] )
      + ROUTED Metal3 ( 2000000 1500000 ) ( 2200000 * ) ;
END NETS
END DESIGN
