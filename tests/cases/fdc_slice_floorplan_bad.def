VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fdc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1300000 1300000 ) ;
ROW ROW_0 CoreSite 232320 3780 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 232320 7560 FS DO 20 BY 1 STEP 480 0 ;
VIAS 1 ;
    - via4_5_demo + VIARULE via4Array + CUTSIZE 190 190 + LAYERS Metal4 Via4 Metal5 + CUTSPACING 290 290 + ENCLOSURE 50 50 50 50 + ROWCOL 1 1 ;
END VIAS
COMPONENTS 5 ;
    - u_gain.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 2400 1100000 ) N ;
    - u_buf_df.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 2400 3780 ) N ;
    - u_buf_tr.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 612001 3780 ) FS ;
    - u_buf_bf.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1078000 610000 ) E ;
    - u_logic sg13g2_nand2_1 + PLACED ( 500000 500000 ) N ;
END COMPONENTS
PINS 4 ;
    - pix_data[0] + NET pix_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1299640 800000 ) N ;
    - lbl_sol + NET lbl_sol + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1299640 400000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2000 0 ) ( 2000 1300000 )
        + FIXED ( 30000 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 30000 0 ) ( 30000 1300000 ) ;
END SPECIALNETS
NETS 1 ;
    - lbl_sol ( PIN lbl_sol ) + USE SIGNAL
      + ROUTED TopMetal1 ( 1200000 400000 ) ( 1299640 * ) ;
END NETS
END DESIGN
