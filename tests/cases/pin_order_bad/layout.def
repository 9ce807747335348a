# req_valid is west of req_set[0], clk is 2 um east of the middle, res_valid is on the south edge, res_tag[0] is on M4,
# stat_init_done is missing from the written order and res_tag[1] has no port.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ecmp_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 350 BY 1 STEP 54 0 ;
PINS 7 ;
- req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + FIXED ( 1008 9850 ) N ;
- req_set[0] + NET req_set[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + FIXED ( 2004 9850 ) N ;
- req_set[1] + NET req_set[1] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + FIXED ( 6036 9850 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + FIXED ( 12012 9850 ) N ;
- res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + FIXED ( 14004 150 ) N ;
- res_tag[0] + NET res_tag[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 16008 9988 ) N ;
- stat_init_done + NET stat_init_done + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + FIXED ( 18000 9850 ) N ;
END PINS
END DESIGN
