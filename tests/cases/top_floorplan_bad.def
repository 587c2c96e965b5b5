# Hand-written bad top floorplan for scripts/check_floorplan_top.py, which
# must reject it: a 40 um channel, a partition in R180, an SRAM not turned,
# a cell and a wire in the keep-out, no routing blockage there, a camera pin
# on the east edge and a TopMetal2 strap.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fdc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3350000 2830000 ) ;
ROW ROW_0 CoreSite 0 0 N DO 6979 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
    - u_slice0 fdc_slice + FIXED ( 150000 150000 ) N ;
    - u_slice1 fdc_slice + FIXED ( 1504000 150000 ) N ;
    - u_slice2 fdc_slice + FIXED ( 150000 1494000 ) S ;
    - u_slice3 fdc_slice + FIXED ( 1504000 1494000 ) N ;
    - u_rec_lo.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 2900000 900000 ) N ;
    - u_rec_hi.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 3080000 1600000 ) E ;
    - stray sg13g2_inv_1 + PLACED ( 3000000 2500000 ) N ;
END COMPONENTS
PINS 2 ;
    - cam_data[0] + NET cam_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3349640 1000000 ) N ;
    - rec_tvalid + NET rec_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3349640 1200000 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 2850000 2330000 ) ( 3350000 2830000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 0 2700000 ) ( 3350000 2700000 ) ;
END SPECIALNETS
NETS 2 ;
    - cam_data[0] ( PIN cam_data[0] ) + USE SIGNAL ;
    - rec_tvalid ( PIN rec_tvalid ) + USE SIGNAL ;
END NETS
END DESIGN
