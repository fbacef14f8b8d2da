VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2343600 1171800 ) ;
ROW ROW_0 CoreSite 606240 11340 N DO 3598 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 411180 N DO 4840 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 1156680 FS DO 4840 BY 1 STEP 480 0 ;

COMPONENTS 18 ;
    - g_bank_0_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 35120 474970 ) W ;
    - g_bank_1_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 374890 474970 ) E ;
    - g_bank_2_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 614660 474970 ) W ;
    - g_bank_3_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 954430 474970 ) E ;
    - g_bank_4_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1194200 474970 ) W ;
    - g_bank_5_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1533970 474970 ) N ;
    - g_bank_6_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1773740 474970 ) W ;
    - g_bank_7_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 2113510 474970 ) E ;
    - chain_0_flop sg13g2_sdfrbpq_1 + PLACED ( 700000 200340 ) N ;
    - chain_1_flop sg13g2_sdfrbpq_1 + PLACED ( 740320 200340 ) N ;
    - chain_2_flop sg13g2_sdfrbpq_1 + PLACED ( 780640 200340 ) N ;
    - chain_3_flop sg13g2_sdfrbpq_1 + PLACED ( 820960 200340 ) N ;
    - chain_4_flop sg13g2_sdfrbpq_1 + PLACED ( 861280 200340 ) N ;
    - chain_5_flop sg13g2_sdfrbpq_1 + PLACED ( 901600 200340 ) N ;
    - chain_6_flop sg13g2_sdfrbpq_1 + PLACED ( 941920 200340 ) N ;
    - chain_7_flop sg13g2_sdfrbpq_1 + PLACED ( 982240 200340 ) N ;
    - core_buffer sg13g2_buf_4 + PLACED ( 650400 100000 ) N ;
    - stray_cell sg13g2_buf_4 + PLACED ( 300000 200000 ) N ;
END COMPONENTS

PINS 25 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 612000 360 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 616800 360 ) N ;
    - stamp_valid + NET stamp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 1200000 360 ) N ;
    - stamp_ready + NET stamp_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 1210000 360 ) N ;
    - stamp_data[0] + NET stamp_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 600000 ) N ;
    - link_clk + NET link_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 2343240 300000 ) N ;
    - link_out_valid + NET link_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 2343240 310000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 430000 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 438000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 446000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 510000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 454000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 518000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 462000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 526000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 470000 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 534000 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 478000 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 542000 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 486000 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 550000 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 494000 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 558000 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 502000 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 566000 ) N ;
END PINS

NETS 21 ;
    - core_clk ( PIN core_clk ) ( core_buffer A ) + USE CLOCK ;
    - core_leaf ( core_buffer X ) ( chain_0_flop CLK ) ( chain_1_flop CLK ) ( chain_2_flop CLK ) ( chain_4_flop CLK ) ( chain_5_flop CLK ) ( chain_6_flop CLK ) + USE CLOCK ;
    - link_clk ( PIN link_clk ) ( chain_3_flop CLK ) ( chain_7_flop CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( chain_0_flop SCE ) ( chain_1_flop SCE ) ( chain_2_flop SCE ) ( chain_3_flop SCE ) ( chain_4_flop SCE ) ( chain_5_flop SCE ) ( chain_6_flop SCE ) ( chain_7_flop SCE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_0_flop SCD ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain_0_flop Q ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain_1_flop SCD ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( chain_1_flop Q ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain_2_flop SCD ) ;
    - scan_out[2] ( PIN scan_out[2] ) ( chain_2_flop Q ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain_3_flop SCD ) ;
    - scan_out[3] ( PIN scan_out[3] ) ( chain_3_flop Q ) ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain_4_flop SCD ) ;
    - scan_out[4] ( PIN scan_out[4] ) ( chain_4_flop Q ) ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain_5_flop SCD ) ;
    - scan_out[5] ( PIN scan_out[5] ) ( chain_5_flop Q ) ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain_6_flop SCD ) ;
    - scan_out[6] ( PIN scan_out[6] ) ( chain_6_flop Q ) ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain_7_flop SCD ) ;
    - scan_out[7] ( PIN scan_out[7] ) ( chain_7_flop Q ) ;
    - stray ( stray_cell X ) + ROUTED Metal3 ( 300000 180000 ) ( 300000 230000 ) ;
END NETS

SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 900000 11340 ) ( 900000 1160460 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 1000000 11340 ) ( 1000000 1160460 )
      NEW Metal5 1800 + SHAPE STRIPE ( 10080 200000 ) ( 2333280 200000 ) ;
END SPECIALNETS

END DESIGN
