# Tile layout far under its utilization target
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gpll_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 180 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - f0 SDFHx1_ASAP7_75t_L + PLACED ( 1080 540 ) N ;
    - tap0 TAPCELL_ASAP7_75t_L + FIXED ( 540 540 ) N ;
    - fill0 FILLERxp5_ASAP7_75t_L + PLACED ( 3000 810 ) FS ;
END COMPONENTS
END DESIGN
