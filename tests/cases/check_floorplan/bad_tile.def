# Tile layout that breaks the floorplan check: a pin on the north edge, a clock pin on M7,
# routing above M6, no lane or result pins, no lanes and chains of one and three flops
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gpll_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 180 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - f0 SDFHx1_ASAP7_75t_L + PLACED ( 1080 540 ) N ;
    - f1 SDFHx1_ASAP7_75t_L + PLACED ( 2700 540 ) N ;
    - f2 SDFHx1_ASAP7_75t_L + PLACED ( 4320 540 ) N ;
    - f3 SDFHx1_ASAP7_75t_L + PLACED ( 5940 810 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M7 ( -16 0 ) ( 16 100 ) + PLACED ( 5400 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 1008 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 2016 5400 ) S ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 3024 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 4032 0 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( f0 CLK ) ( f1 CLK ) ( f2 CLK ) ( f3 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( f0 QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( f1 SI ) + USE SIGNAL ;
    - link_1 ( f1 QN ) ( f2 SI ) + USE SIGNAL ;
    - link_2 ( f2 QN ) ( f3 SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( f3 QN ) + USE SIGNAL ;
END NETS
END DESIGN
