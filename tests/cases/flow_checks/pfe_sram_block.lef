# Abstracts of stand-in SRAMs for the flow checks' tests, under the names of the top's
# two SRAM masters: 20 x 2.16 um and 20 x 1.08 um, pins on the west edge when upright
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fakeram_256x128
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN fakeram_256x128 0 0 ;
  SIZE 20 BY 2.16 ;
  SYMMETRY X Y R90 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0 1.068 0.2 1.092 ;
    END
  END clk
  OBS
    LAYER M1 ;
      RECT 0.5 0.2 19.5 1.96 ;
  END
END fakeram_256x128

MACRO fakeram_256x64
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN fakeram_256x64 0 0 ;
  SIZE 20 BY 1.08 ;
  SYMMETRY X Y R90 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0 0.528 0.2 0.552 ;
    END
  END clk
  OBS
    LAYER M1 ;
      RECT 0.5 0.2 19.5 0.88 ;
  END
END fakeram_256x64

END LIBRARY
