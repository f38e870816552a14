# Top layout with a square outline, a 12 um channel and a buffer in another
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gpll_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 120000 ) ;
COMPONENTS 9 ;
    - g_tile[0].u_tile gpll_tile + FIXED ( 2000 60000 ) N ;
    - g_tile[4].u_tile gpll_tile + FIXED ( 2000 10000 ) FS ;
    - g_tile[1].u_tile gpll_tile + FIXED ( 34000 60000 ) N ;
    - g_tile[5].u_tile gpll_tile + FIXED ( 34000 10000 ) FS ;
    - g_tile[2].u_tile gpll_tile + FIXED ( 63936 60000 ) N ;
    - g_tile[6].u_tile gpll_tile + FIXED ( 63936 10000 ) FS ;
    - g_tile[3].u_tile gpll_tile + FIXED ( 93872 60000 ) N ;
    - g_tile[7].u_tile gpll_tile + FIXED ( 93872 10000 ) FS ;
    - channel_buffer BUFx2_ASAP7_75t_L + PLACED ( 93000 12000 ) N ;
END COMPONENTS
END DESIGN
