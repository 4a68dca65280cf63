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
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 3.024 0.192 3.048 ;
    END
  END q
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 1.0 0 1.544 5.4 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 6.4 0 6.944 5.4 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 10.8 5.4 ;
    LAYER M2 ;
      RECT 0 0 10.8 5.4 ;
  END
END road_tile

END LIBRARY
