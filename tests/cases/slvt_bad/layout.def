# Two of the four logic cells are SLVT. The fill, decap and tap cells would dilute them under 25% if they were counted.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ecmp_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21060 2160 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 370 BY 1 STEP 54 0 ;
COMPONENTS 34 ;
- u_check.way_q_reg_0 SDFHx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
- u_check.way_q_reg_1 SDFHx1_ASAP7_75t_R + PLACED ( 1890 540 ) N ;
- u_decide.select_0 NAND2x1_ASAP7_75t_SL + PLACED ( 3240 540 ) N ;
- u_decide.select_1 INVx2_ASAP7_75t_SL + PLACED ( 3564 540 ) N ;
- FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 3780 540 ) N ;
- FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 3888 540 ) N ;
- FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 3996 540 ) N ;
- FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 4104 540 ) N ;
- FILLER_4 FILLER_ASAP7_75t_R + PLACED ( 4212 540 ) N ;
- FILLER_5 FILLER_ASAP7_75t_R + PLACED ( 4320 540 ) N ;
- FILLER_6 FILLER_ASAP7_75t_R + PLACED ( 4428 540 ) N ;
- FILLER_7 FILLER_ASAP7_75t_R + PLACED ( 4536 540 ) N ;
- FILLER_8 FILLER_ASAP7_75t_R + PLACED ( 4644 540 ) N ;
- FILLER_9 FILLER_ASAP7_75t_R + PLACED ( 4752 540 ) N ;
- FILLER_D0 DECAPx10_ASAP7_75t_R + PLACED ( 4860 540 ) N ;
- FILLER_D1 DECAPx10_ASAP7_75t_R + PLACED ( 6048 540 ) N ;
- FILLER_D2 DECAPx10_ASAP7_75t_R + PLACED ( 7236 540 ) N ;
- FILLER_D3 DECAPx10_ASAP7_75t_R + PLACED ( 8424 540 ) N ;
- FILLER_D4 DECAPx10_ASAP7_75t_R + PLACED ( 9612 540 ) N ;
- FILLER_D5 DECAPx10_ASAP7_75t_R + PLACED ( 10800 540 ) N ;
- FILLER_D6 DECAPx10_ASAP7_75t_R + PLACED ( 11988 540 ) N ;
- FILLER_D7 DECAPx10_ASAP7_75t_R + PLACED ( 13176 540 ) N ;
- FILLER_D8 DECAPx10_ASAP7_75t_R + PLACED ( 14364 540 ) N ;
- FILLER_D9 DECAPx10_ASAP7_75t_R + PLACED ( 15552 540 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 16740 540 ) N ;
- TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 16848 540 ) N ;
- TAP_2 TAPCELL_ASAP7_75t_R + PLACED ( 16956 540 ) N ;
- TAP_3 TAPCELL_ASAP7_75t_R + PLACED ( 17064 540 ) N ;
- TAP_4 TAPCELL_ASAP7_75t_R + PLACED ( 17172 540 ) N ;
- TAP_5 TAPCELL_ASAP7_75t_R + PLACED ( 17280 540 ) N ;
- TAP_6 TAPCELL_ASAP7_75t_R + PLACED ( 17388 540 ) N ;
- TAP_7 TAPCELL_ASAP7_75t_R + PLACED ( 17496 540 ) N ;
- TAP_8 TAPCELL_ASAP7_75t_R + PLACED ( 17604 540 ) N ;
- TAP_9 TAPCELL_ASAP7_75t_R + PLACED ( 17712 540 ) N ;
END COMPONENTS
END DESIGN
