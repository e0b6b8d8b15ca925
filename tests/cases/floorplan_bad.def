VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gingham_trk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 2150820 ) ( 2366880 2150820 ) ( 2366880 1288980 ) ( 3550080 1288980 ) ( 3550080 0 ) ;
COMPONENTS 23 ;
    - u_engine.u_ref\[0\].u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 40320 1916460 ) N ;
    - u_engine.u_ref\[1\].u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 904800 1916460 ) N ;
    - u_engine.u_ref\[2\].u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 40320 1462860 ) FS ;
    - u_engine.u_ref\[3\].u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 904800 1462860 ) FS ;
    - u_engine.u_spec\[0\].u_sram.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 40320 41580 ) FS ;
    - u_engine.u_spec\[1\].u_sram.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 935040 41580 ) FS ;
    - u_engine.u_spec\[2\].u_sram.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 40320 910980 ) FS ;
    - u_engine.u_spec\[3\].u_sram.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 944640 910980 ) N ;
    - u_engine.u_spec\[4\].u_sram.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1829760 41580 ) FS ;
    - u_engine.u_spec\[5\].u_sram.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 2724480 41580 ) FS ;
    - u_engine.u_spec\[6\].u_sram.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1848960 910980 ) N ;
    - u_engine.u_spec\[7\].u_sram.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 2724480 910980 ) N ;
    - bad_tie sg13g2_tiehi + PLACED ( 1000320 500220 ) N ;
    - bad_flop_0 sg13g2_sdfrbpq_1 + PLACED ( 1000320 500220 ) N ;
    - bad_flop_1 sg13g2_sdfrbpq_1 + PLACED ( 1005120 500220 ) N ;
    - bad_flop_2 sg13g2_sdfrbpq_1 + PLACED ( 1009920 500220 ) N ;
    - bad_flop_3 sg13g2_sdfrbpq_1 + PLACED ( 1014720 500220 ) N ;
    - bad_flop_4 sg13g2_sdfrbpq_1 + PLACED ( 1019520 500220 ) N ;
    - bad_flop_5 sg13g2_sdfrbpq_1 + PLACED ( 1000320 504000 ) N ;
    - bad_flop_6 sg13g2_sdfrbpq_1 + PLACED ( 1005120 504000 ) N ;
    - bad_flop_7 sg13g2_sdfrbpq_1 + PLACED ( 1009920 504000 ) N ;
    - bad_flop_8 sg13g2_sdfrbpq_1 + PLACED ( 1014720 504000 ) N ;
    - bad_flop_9 sg13g2_sdfrbpq_1 + PLACED ( 1300320 500220 ) N ;
END COMPONENTS
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1775520 360 ) N ;
    - pix_tvalid + NET pix_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1743420 ) N ;
    - plan_in_valid + NET plan_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2400000 1288620 ) N ;
    - plan_out_valid + NET plan_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2500000 360 ) N ;
END PINS
NETS 1 ;
    - bad_tie_net ( bad_tie L_HI ) ( bad_flop_0 RESET_B ) ( bad_flop_1 RESET_B ) ( bad_flop_2 RESET_B ) ( bad_flop_3 RESET_B ) ( bad_flop_4 RESET_B ) ( bad_flop_5 RESET_B ) ( bad_flop_6 RESET_B ) ( bad_flop_7 RESET_B ) ( bad_flop_8 RESET_B ) ( bad_flop_9 RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
