# eco_check_corner.def : hand-written case for tests/eco/run.sh (flow/common/eco_check.py).
# near_b starts 2 nm past near_a's end, one track up: corner to corner 19.1 nm, under M2's 20 nm.
# Pins stand away from the facing ends: the router's check gives no corner marker on a pin shape.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_check_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5000 5000 ) ;
GCELLGRID X 0 DO 11 STEP 500 ;
GCELLGRID Y 0 DO 11 STEP 500 ;
PINS 4 ;
- a_in + NET near_a + DIRECTION INPUT + USE SIGNAL
  + LAYER M2 ( -9 -9 ) ( 9 9 ) + FIXED ( 1000 1008 ) N ;
- a_out + NET near_a + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M2 ( -9 -9 ) ( 9 9 ) + FIXED ( 1500 1008 ) N ;
- b_in + NET near_b + DIRECTION INPUT + USE SIGNAL
  + LAYER M2 ( -9 -9 ) ( 9 9 ) + FIXED ( 2500 1045 ) N ;
- b_out + NET near_b + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M2 ( -9 -9 ) ( 9 9 ) + FIXED ( 3000 1045 ) N ;
END PINS
NETS 2 ;
- near_a ( PIN a_in ) ( PIN a_out ) + USE SIGNAL
  + ROUTED M2 ( 1000 1008 ) ( 2000 1008 ) ;
- near_b ( PIN b_in ) ( PIN b_out ) + USE SIGNAL
  + ROUTED M2 ( 2020 1045 ) ( 3000 1045 ) ;
END NETS
END DESIGN
