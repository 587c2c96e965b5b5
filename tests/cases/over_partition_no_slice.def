VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fdc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3349920 2832480 ) ;
TRACKS X 480 DO 6978 STEP 480 LAYER Metal2 ;
TRACKS Y 420 DO 6743 STEP 420 LAYER Metal3 ;
TRACKS X 1460 DO 1469 STEP 2280 LAYER TopMetal1 ;
COMPONENTS 3 ;
    - u_slice0 fdc_slice_standin + FIXED ( 151200 151200 ) N ;
    - u_buffer_a sg13g2_buf_4 + PLACED ( 100800 68040 ) N ;
    - u_buffer_b sg13g2_buf_4 + PLACED ( 100800 1481760 ) N ;
END COMPONENTS
NETS 1 ;
    - cfg_wdata_5 ( u_buffer_a X ) ( u_buffer_b A ) + USE SIGNAL
      + ROUTED TopMetal1 ( 233540 68040 ) ( * 1481760 ) ;
END NETS
END DESIGN
