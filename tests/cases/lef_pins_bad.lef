# ============================================================================
# lef_pins_bad.lef : abstract with covered, crowded and buried signal pins
# ============================================================================
# Written by hand in the form of the tile's abstract. good_in has a proper
# window, 0.072 um clear of the obstruction. covered_in lies under the M4
# obstruction, tight_out is only 0.012 um from the M5 one, buried_out sits
# inside the die with no path out, and the M4 obstruction stops 0.5 um short
# of the north edge. VDD stays covered, as supply pins do.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO lef_pins_bad
  FOREIGN lef_pins_bad 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 8 ;
  PIN good_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.003 0.192 2.027 ;
    END
  END good_in
  PIN covered_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.003 0.192 4.027 ;
    END
  END covered_in
  PIN tight_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3 0 3.024 0.192 ;
    END
  END tight_out
  PIN buried_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6 3 6.024 3.192 ;
    END
  END buried_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  1 1 1.12 7 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 10 8 ;
    LAYER M2 ;
     RECT  0 0 10 8 ;
    LAYER M3 ;
     RECT  0 0 10 8 ;
    LAYER M4 ;
     RECT  0 0 10 1.931 ;
     RECT  0.264 1.931 10 2.099 ;
     RECT  0 2.099 10 7.5 ;
    LAYER M5 ;
     RECT  0 0 2.988 8 ;
     RECT  2.988 0.204 3.036 8 ;
     RECT  3.036 0 10 2.928 ;
     RECT  3.036 2.928 5.928 8 ;
     RECT  5.928 3.264 6.096 8 ;
     RECT  6.096 2.928 10 8 ;
  END
END lef_pins_bad

END LIBRARY
