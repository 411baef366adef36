VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pce_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2100000 800000 ) ;
ROW ROW_0 CoreSite 9600 7560 N DO 4000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 9600 11340 FS DO 4000 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_const_a/g_512x64/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 9600 600000 ) N ;
    - u_const_b/g_512x32/u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 854400 600000 ) FS ;
    - u_mean/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1400000 480000 ) N ;
    - u_var/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + PLACED ( 1400000 7560 ) N ;
    - first_flop sg13g2_sdfrbpq_1 + PLACED ( 100000 7560 ) N ;
    - near_macro sg13g2_buf_1 + PLACED ( 20000 590000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal4 ( -100 0 ) ( 100 500 ) + PLACED ( 354720 0 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal4 ( -100 0 ) ( 100 500 ) + PLACED ( 900000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER TopMetal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 400000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( first_flop CLK ) ;
    - in_valid ( PIN in_valid ) ( near_macro A ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_flop SCD ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
