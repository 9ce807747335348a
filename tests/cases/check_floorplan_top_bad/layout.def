VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dory_ecmp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 120000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3600 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 118650 FS DO 3600 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
- u_bank0 ecmp_bank + FIXED ( 5000 60000 ) N ;
- u_bank2 ecmp_bank + FIXED ( 40000 60000 ) N ;
- u_bank1 ecmp_bank + FIXED ( 75000 60000 ) FS ;
- u_bank3 ecmp_bank + FIXED ( 140000 60000 ) N ;
- u_bank4 ecmp_bank + FIXED ( 5000 20000 ) N ;
- u_bank5 ecmp_bank + FIXED ( 20000 25000 ) N ;
- u_bank6 ecmp_bank + FIXED ( 185000 20000 ) N ;
- u_ingress.q0 DFFHQNx1_ASAP7_75t_R + PLACED ( 60000 100170 ) N ;
- u_ingress.q1 SDFHx1_ASAP7_75t_R + PLACED ( 70000 100170 ) N ;
- u_bridge.q2 SDFHx1_ASAP7_75t_R + PLACED ( 80000 100170 ) N ;
END COMPONENTS
PINS 7 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + FIXED ( 150012 119850 ) N ;
- hclk + NET hclk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + FIXED ( 30012 119850 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + FIXED ( 20012 119850 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + FIXED ( 2012 119850 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + FIXED ( 4012 119850 ) N ;
- scan_in[32] + NET scan_in[32] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 150 50012 ) N ;
- scan_out[32] + NET scan_out[32] + DIRECTION OUTPUT + USE SIGNAL + LAYER M8 ( -12 -150 ) ( 12 150 ) + FIXED ( 10012 119850 ) N ;
END PINS
NETS 8 ;
- clk ( PIN clk ) ( u_bank0 clk ) ( u_bank1 clk ) ( u_bank2 clk ) ( u_bank3 clk ) ( u_bank4 clk ) ( u_bank5 clk ) ( u_bank6 clk ) ( u_bridge.q2 CLK ) ( u_ingress.q0 CLK ) ;
- hclk ( PIN hclk ) ( u_ingress.q1 CLK ) ;
- scan_en ( PIN scan_en ) ( u_ingress.q1 SE ) ( u_bridge.q2 SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_bank1 scan_in[0] ) ;
- scan_out[0] ( PIN scan_out[0] ) ( u_bank1 scan_out[0] ) ;
- scan_in[32] ( PIN scan_in[32] ) ( u_ingress.q1 SI ) ;
- scan_out[32] ( PIN scan_out[32] ) ( u_ingress.q1 QN ) ;
- u_ingress.data ( u_ingress.q0 QN ) ( u_bridge.q2 D )
  + ROUTED M8 ( 60500 100300 ) ( 80500 * ) ;
END NETS
END DESIGN
