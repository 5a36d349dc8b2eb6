# Pin order case: one east pin moved inside the die
# Run: tclsh scripts/pin_order.tcl tests/cases/pin_off_edge.def OUTPUT
# Expect: quad_data[0] at (530.000, 6.224) um is off every edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vrast ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 539460 89910 ) ;
PINS 4 ;
    - prim_valid + NET prim_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 3728 ) N ;
    - quad_valid + NET quad_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 539425 6012 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + FIXED ( 261084 89875 ) N ;
    - quad_data[0] + NET quad_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 530000 6224 ) N ;
END PINS
END DESIGN
