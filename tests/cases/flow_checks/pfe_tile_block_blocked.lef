# Abstract of the stand-in tile block with an M4 obstruction 26 nm above the ch_in pin,
# which leaves the router no way into it
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pfe_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN pfe_tile 0 0 ;
  SIZE 20 BY 10 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 9.988 0 10.012 0.2 ;
    END
  END clk
  PIN ch_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.0 0.2 1.024 ;
    END
  END ch_in
  PIN ch_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 19.8 1.0 20 1.024 ;
    END
  END ch_out
  OBS
    LAYER M4 ;
      RECT 0 1.05 5 1.2 ;
    LAYER M1 ;
      RECT 0.5 0.5 19.5 9.5 ;
  END
END pfe_tile

END LIBRARY
