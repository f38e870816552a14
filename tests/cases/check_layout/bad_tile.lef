# Abstract of a small tile for the bad top
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO gpll_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.976 0 10.024 0.1 ;
    END
  END clk
  OBS
    LAYER M1 ;
      RECT 0 0 20 10 ;
  END
END gpll_tile
END LIBRARY
