VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ecmp_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 100000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- u_flow_store.g_way[0].u_sram.u_macro fakeregfile_128x64 + FIXED ( 2000 2000 ) N ;
- u_bucket_store.g_sram[0].u_sram.u_macro fakeram_256x128 + FIXED ( 20000 10000 ) FN ;
- u_check.u_word.q[0] SDFHx1_ASAP7_75t_R + PLACED ( 10800 36450 ) N ;
END COMPONENTS
PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + FIXED ( 5004 99850 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + FIXED ( 1020 150 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M7 ( -12 -150 ) ( 12 150 ) + FIXED ( 50004 99850 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + FIXED ( 2004 99850 ) N ;
END PINS
NETS 4 ;
- clk ( PIN clk ) ( u_check.u_word.q[0] CLK ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_check.u_word.q[0] SI ) ;
- scan_en ( PIN scan_en ) ( u_check.u_word.q[0] SE ) ;
- scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
