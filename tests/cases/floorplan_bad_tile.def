# ============================================================================
# floorplan_bad_tile.def : placed tile with a misplaced pin, M6 and a cut chain
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nlc_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5940 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 70 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 70 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - first_reg SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - second_reg SDFHx1_ASAP7_75t_L + PLACED ( 2484 1080 ) N ;
    - third_reg SDFHx1_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - clock_buffer BUFx2_ASAP7_75t_L + PLACED ( 2484 1350 ) FS ;
END COMPONENTS
PINS 7 ;
    - smp_clk + NET smp_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 5400 96 ) N ;
    - x_in[0] + NET x_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 10704 2970 ) N ;
    - y_out[0] + NET y_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -96 -16 ) ( 96 16 )
        + FIXED ( 10704 3970 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 2160 96 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 2640 96 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 7680 96 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 8160 96 ) N ;
END PINS
NETS 8 ;
    - smp_clk ( PIN smp_clk ) ( clock_buffer A ) + USE SIGNAL ;
    - clock_leaf ( clock_buffer Y ) ( first_reg CLK ) ( second_reg CLK ) ( third_reg CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_reg SI ) + USE SIGNAL ;
    - first_q ( first_reg QN ) ( second_reg SI ) ( second_reg D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( second_reg QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( third_reg SI ) + USE SIGNAL ;
    - third_q ( third_reg QN ) ( PIN y_out[0] ) + USE SIGNAL ;
    - x_in[0] ( PIN x_in[0] ) ( first_reg D ) ( third_reg D ) + USE SIGNAL ;
END NETS
END DESIGN
