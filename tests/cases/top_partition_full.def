# Hand-written partition floorplan for scripts/check_floorplan_top.py: one
# row of 100.8 um holding 67.2 um of flops, over the 62% utilization limit.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fdc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100800 3780 ) ;
ROW ROW_0 CoreSite 0 0 N DO 210 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - flop0 sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - flop1 sg13g2_sdfrbpq_1 + PLACED ( 16800 0 ) N ;
    - flop2 sg13g2_sdfrbpq_1 + PLACED ( 33600 0 ) N ;
    - flop3 sg13g2_sdfrbpq_1 + PLACED ( 50400 0 ) N ;
END COMPONENTS
END DESIGN
