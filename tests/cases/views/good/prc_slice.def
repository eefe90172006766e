# Cut down from the slice's final DEF of revision A to seven ports
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 126144 153360 ) ;

PINS 10 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -62532 -144 ) ( 62532 144 )
        + LAYER M6 ( -62532 -5544 ) ( 62532 -5256 )
        + FIXED ( 63072 152637 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -62532 -144 ) ( 62532 144 )
        + LAYER M6 ( -62532 -5544 ) ( 62532 -5256 )
        + FIXED ( 63072 152253 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 55740 153318 ) N ;
    - lkp_req_key[0] + NET lkp_req_key[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10668 42 ) N ;
    - lkp_req_key[1] + NET lkp_req_key[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 11532 42 ) N ;
    - lkp_req_valid + NET lkp_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1452 42 ) N ;
    - lkp_rsp_hit + NET lkp_rsp_hit + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 94332 42 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 54732 153318 ) N ;
    - srch_credit + NET srch_credit + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 2268 153318 ) N ;
    - srch_valid + NET srch_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1260 153318 ) N ;
END PINS

END DESIGN
