# Bad floorplan for the floorplan check: 5:1 die, one macro lying against the
# south edge, a plain flop, a pin on the south edge and a short-edge pin on M5.
# Run: tclsh scripts/check_floorplan.tcl tests/cases/floorplan_bad.def tests/cases/floorplan_bad.mk "LEF files"
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vrast ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 80000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 7367 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 78650 N DO 7367 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_ctx.u_sram_0.u_macro fakeram_256x128 + FIXED ( 100000 1080 ) W ;
    - reset_pin DFFHQNx1_ASAP7_75t_L + PLACED ( 20000 40000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + FIXED ( 200004 79965 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + FIXED ( 150004 35 ) S ;
    - prim_valid + NET prim_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -35 -12 ) ( 35 12 )
        + FIXED ( 35 40012 ) E ;
END PINS
END DESIGN
