VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pce_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2100000 800000 ) ;
ROW ROW_0 CoreSite 9600 7560 N DO 4000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 9600 11340 FS DO 4000 BY 1 STEP 480 0 ;
COMPONENTS 31 ;
    - u_const_a/g_512x64/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 9600 600000 ) N ;
    - u_const_b/g_512x32/u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 854400 600000 ) FS ;
    - u_mean/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1400000 480000 ) N ;
    - u_var/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + PLACED ( 1400000 7560 ) N ;
    - first_flop sg13g2_sdfrbpq_1 + PLACED ( 100000 7560 ) N ;
    - near_macro sg13g2_buf_1 + PLACED ( 20000 590000 ) N ;
    - far_flop sg13g2_sdfrbpq_1 + PLACED ( 1600000 350000 ) N ;
    - spare_g00_00 sg13g2_sdfrbpq_1 + FIXED ( 117600 90720 ) N ;
    - spare_g00_01 sg13g2_sdfrbpq_1 + FIXED ( 134400 90720 ) N ;
    - spare_g00_02 sg13g2_sdfrbpq_1 + FIXED ( 117600 94500 ) FS ;
    - spare_g00_03 sg13g2_slgcp_1 + FIXED ( 134400 94500 ) FS ;
    - spare_g00_04 sg13g2_mux2_1 + FIXED ( 142560 94500 ) FS ;
    - spare_g00_05 sg13g2_xor2_1 + FIXED ( 157440 94500 ) FS ;
    - spare_g00_06 sg13g2_xor2_1 + FIXED ( 117600 98280 ) N ;
    - spare_g00_07 sg13g2_xor2_1 + FIXED ( 121440 98280 ) N ;
    - spare_g00_08 sg13g2_buf_4 + FIXED ( 125280 98280 ) N ;
    - spare_g00_09 sg13g2_nand4_1 + FIXED ( 129120 98280 ) N ;
    - spare_g00_10 sg13g2_nor4_1 + FIXED ( 132000 98280 ) N ;
    - spare_g00_11 sg13g2_a21oi_1 + FIXED ( 134880 98280 ) N ;
    - spare_g00_12 sg13g2_o21ai_1 + FIXED ( 137280 98280 ) N ;
    - spare_g00_13 sg13g2_nand2_1 + FIXED ( 139680 98280 ) N ;
    - spare_g00_14 sg13g2_nand2_1 + FIXED ( 141600 98280 ) N ;
    - spare_g00_15 sg13g2_nor2_1 + FIXED ( 143520 98280 ) N ;
    - spare_g00_16 sg13g2_nor2_1 + FIXED ( 145440 98280 ) N ;
    - spare_g00_17 sg13g2_inv_1 + FIXED ( 147360 98280 ) N ;
    - spare_g00_19 sg13g2_tielo + FIXED ( 150240 98280 ) N ;
    - spare_g00_20 sg13g2_tielo + FIXED ( 117600 102060 ) FS ;
    - spare_g00_21 sg13g2_tielo + FIXED ( 119520 102060 ) FS ;
    - spare_g00_22 sg13g2_tielo + FIXED ( 121440 102060 ) FS ;
    - spare_g00_23 sg13g2_tielo + FIXED ( 123360 102060 ) FS ;
    - spare_g00_24 sg13g2_tiehi + FIXED ( 125280 102060 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal4 ( -100 0 ) ( 100 500 ) + PLACED ( 354720 0 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal4 ( -100 0 ) ( 100 500 ) + PLACED ( 900000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal4 ( -100 0 ) ( 100 500 ) + PLACED ( 365280 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER TopMetal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 400000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 125280 102060 ) ( 130000 110000 ) ;
END BLOCKAGES
NETS 17 ;
    - clk ( PIN clk ) ( first_flop CLK ) ( far_flop CLK ) ( spare_g00_02 CLK ) ( spare_g00_03 CLK ) ;
    - in_valid ( PIN in_valid ) ( near_macro A ) ;
    - scan_en ( PIN scan_en ) ( far_flop SCE ) ( spare_g00_00 SCE ) ( spare_g00_01 SCE ) ( spare_g00_02 SCE )
      ( spare_g00_03 SCE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_flop SCD ) ;
    - first_flop_q ( first_flop Q ) ( spare_g00_00 SCD ) ;
    - spare_g00_enable ( spare_g00_00 Q ) ( spare_g00_01 SCD ) ;
    - spare_g00_01_scan_q ( spare_g00_01 Q ) ( spare_g00_02 SCD ) ;
    - spare_g00_02_scan_q ( spare_g00_02 Q ) ( far_flop SCD ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
    - reset_n ( first_flop RESET_B ) ( far_flop RESET_B ) ( spare_g00_00 RESET_B ) ;
    - spare_g00_clock ( spare_g00_03 GCLK ) ( spare_g00_00 CLK ) ( spare_g00_01 CLK ) + USE CLOCK ;
    - spare_g00_lo0 ( spare_g00_19 L_LO ) ( spare_g00_00 D ) ( spare_g00_01 D ) ( spare_g00_02 D )
      ( spare_g00_04 A0 ) ( spare_g00_04 A1 ) ( spare_g00_04 S ) ( spare_g00_05 A ) ( spare_g00_05 B ) ( spare_g00_06 A ) ;
    - spare_g00_lo1 ( spare_g00_20 L_LO ) ( spare_g00_06 B ) ( spare_g00_07 A ) ( spare_g00_07 B ) ( spare_g00_08 A )
      ( spare_g00_09 A ) ( spare_g00_09 B ) ( spare_g00_09 C ) ( spare_g00_09 D ) ;
    - spare_g00_lo2 ( spare_g00_21 L_LO ) ( spare_g00_10 A ) ( spare_g00_10 B ) ( spare_g00_10 C ) ( spare_g00_10 D )
      ( spare_g00_11 A1 ) ( spare_g00_11 A2 ) ( spare_g00_11 B1 ) ( spare_g00_12 A1 ) ;
    - spare_g00_lo3 ( spare_g00_22 L_LO ) ( spare_g00_12 A2 ) ( spare_g00_12 B1 ) ( spare_g00_13 A ) ( spare_g00_13 B )
      ( spare_g00_14 A ) ( spare_g00_15 A ) ( spare_g00_15 B ) ;
    - spare_g00_lo4 ( spare_g00_23 L_LO ) ( spare_g00_16 A ) ( spare_g00_16 B ) ( spare_g00_17 A ) ;
    - spare_g00_hi0 ( spare_g00_24 L_HI ) ( spare_g00_01 RESET_B ) ( spare_g00_02 RESET_B ) ( spare_g00_03 GATE ) ;
END NETS
END DESIGN
