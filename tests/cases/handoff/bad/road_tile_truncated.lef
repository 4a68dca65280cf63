# Test input of the hand-off checks, written by scripts/handoff/test_checks.sh
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO road_tile
  CLASS BLOCK ;
  FOREIGN road_tile 0 0 ;
  ORIGIN 0 0 ;
  SIZE 10.8 BY 5.4 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.008 0.192 1.032 ;
    END
  END clk
  PIN d
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 2.016 0.192 2.040 ;
    END
  END d
  PIN q
