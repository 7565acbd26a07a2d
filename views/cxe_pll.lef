VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO cxe_pll
  CLASS BLOCK ;
  FOREIGN cxe_pll 0 0 ;
  ORIGIN 0 0 ;
  SIZE 30.000 BY 40.000 ;
  SYMMETRY X Y ;

  # SIGNAL PINS
  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 5.964 39.520 6.036 40.000 ;
    END
  END ref_clk

  PIN reset_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.044 39.520 10.116 40.000 ;
    END
  END reset_n

  PIN locked
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.884 39.520 19.956 40.000 ;
    END
  END locked

  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 23.964 39.520 24.036 40.000 ;
    END
  END clk_out

  # SUPPLY STRIPES
  # Pitch 4.8 um on the M8 track grid, reached from M9 straps above.
  PIN VDDPLL
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 0.400 1.760 29.600 3.360 ;
        RECT 0.400 11.360 29.600 12.960 ;
        RECT 0.400 20.960 29.600 22.560 ;
        RECT 0.400 30.560 29.600 32.160 ;
    END
  END VDDPLL

  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 0.400 6.560 29.600 8.160 ;
        RECT 0.400 16.160 29.600 17.760 ;
        RECT 0.400 25.760 29.600 27.360 ;
        RECT 0.400 35.360 29.600 36.960 ;
    END
  END VSS

  # OBSTRUCTIONS
  # The 0.516 um strip along the north edge is open on M5, and on M6 in a
  # 0.6 um slot above each pin, so the router reaches a pin by a wire from
  # the north and a via to M6. With 0.072 um slots on M5 only, pin access
  # found no access point (DRT-0073). Below the strip, nothing crosses the
  # macro under M8.
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 30.000 40.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 30.000 40.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 30.000 40.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 30.000 40.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 30.000 39.484 ;
    LAYER M6 ;
      RECT 0.000 0.000 30.000 39.484 ;
      RECT 0.000 39.484 5.700 40.000 ;
      RECT 6.300 39.484 9.780 40.000 ;
      RECT 10.380 39.484 19.620 40.000 ;
      RECT 20.220 39.484 23.700 40.000 ;
      RECT 24.300 39.484 30.000 40.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 30.000 40.000 ;
  END
END cxe_pll

END LIBRARY
