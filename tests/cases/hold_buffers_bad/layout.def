# Three of the seven logic cells are hold buffers. The decap cells would dilute them under 7% if they were counted.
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
COMPONENTS 51 ;
- u_check.way_q_reg_0 SDFHx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
- u_check.way_q_reg_1 SDFHx1_ASAP7_75t_R + PLACED ( 1890 540 ) N ;
- u_decide.select_0 NAND2x1_ASAP7_75t_SL + PLACED ( 3240 540 ) N ;
- u_decide.select_1 INVx2_ASAP7_75t_SL + PLACED ( 3564 540 ) N ;
- hold1 BUFx2_ASAP7_75t_R + PLACED ( 3780 540 ) N ;
- hold2 BUFx2_ASAP7_75t_R + PLACED ( 4050 540 ) N ;
- hold3 BUFx2_ASAP7_75t_R + PLACED ( 4320 540 ) N ;
- FILLER_0 DECAPx10_ASAP7_75t_R + PLACED ( 4590 540 ) N ;
- FILLER_1 DECAPx10_ASAP7_75t_R + PLACED ( 5778 540 ) N ;
- FILLER_2 DECAPx10_ASAP7_75t_R + PLACED ( 6966 540 ) N ;
- FILLER_3 DECAPx10_ASAP7_75t_R + PLACED ( 8154 540 ) N ;
- FILLER_4 DECAPx10_ASAP7_75t_R + PLACED ( 9342 540 ) N ;
- FILLER_5 DECAPx10_ASAP7_75t_R + PLACED ( 10530 540 ) N ;
- FILLER_6 DECAPx10_ASAP7_75t_R + PLACED ( 11718 540 ) N ;
- FILLER_7 DECAPx10_ASAP7_75t_R + PLACED ( 12906 540 ) N ;
- FILLER_8 DECAPx10_ASAP7_75t_R + PLACED ( 14094 540 ) N ;
- FILLER_9 DECAPx10_ASAP7_75t_R + PLACED ( 15282 540 ) N ;
- FILLER_10 DECAPx10_ASAP7_75t_R + PLACED ( 16470 540 ) N ;
- FILLER_11 DECAPx10_ASAP7_75t_R + PLACED ( 17658 540 ) N ;
- FILLER_12 DECAPx10_ASAP7_75t_R + PLACED ( 18846 540 ) N ;
- FILLER_13 DECAPx10_ASAP7_75t_R + PLACED ( 540 810 ) FS ;
- FILLER_14 DECAPx10_ASAP7_75t_R + PLACED ( 1728 810 ) FS ;
- FILLER_15 DECAPx10_ASAP7_75t_R + PLACED ( 2916 810 ) FS ;
- FILLER_16 DECAPx10_ASAP7_75t_R + PLACED ( 4104 810 ) FS ;
- FILLER_17 DECAPx10_ASAP7_75t_R + PLACED ( 5292 810 ) FS ;
- FILLER_18 DECAPx10_ASAP7_75t_R + PLACED ( 6480 810 ) FS ;
- FILLER_19 DECAPx10_ASAP7_75t_R + PLACED ( 7668 810 ) FS ;
- FILLER_20 DECAPx10_ASAP7_75t_R + PLACED ( 8856 810 ) FS ;
- FILLER_21 DECAPx10_ASAP7_75t_R + PLACED ( 10044 810 ) FS ;
- FILLER_22 DECAPx10_ASAP7_75t_R + PLACED ( 11232 810 ) FS ;
- FILLER_23 DECAPx10_ASAP7_75t_R + PLACED ( 12420 810 ) FS ;
- FILLER_24 DECAPx10_ASAP7_75t_R + PLACED ( 13608 810 ) FS ;
- FILLER_25 DECAPx10_ASAP7_75t_R + PLACED ( 14796 810 ) FS ;
- FILLER_26 DECAPx10_ASAP7_75t_R + PLACED ( 15984 810 ) FS ;
- FILLER_27 DECAPx10_ASAP7_75t_R + PLACED ( 17172 810 ) FS ;
- FILLER_28 DECAPx10_ASAP7_75t_R + PLACED ( 18360 810 ) FS ;
- FILLER_29 DECAPx10_ASAP7_75t_R + PLACED ( 540 1080 ) N ;
- FILLER_30 DECAPx10_ASAP7_75t_R + PLACED ( 1728 1080 ) N ;
- FILLER_31 DECAPx10_ASAP7_75t_R + PLACED ( 2916 1080 ) N ;
- FILLER_32 DECAPx10_ASAP7_75t_R + PLACED ( 4104 1080 ) N ;
- FILLER_33 DECAPx10_ASAP7_75t_R + PLACED ( 5292 1080 ) N ;
- FILLER_34 DECAPx10_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
- FILLER_35 DECAPx10_ASAP7_75t_R + PLACED ( 7668 1080 ) N ;
- FILLER_36 DECAPx10_ASAP7_75t_R + PLACED ( 8856 1080 ) N ;
- FILLER_37 DECAPx10_ASAP7_75t_R + PLACED ( 10044 1080 ) N ;
- FILLER_38 DECAPx10_ASAP7_75t_R + PLACED ( 11232 1080 ) N ;
- FILLER_39 DECAPx10_ASAP7_75t_R + PLACED ( 12420 1080 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 13608 1080 ) N ;
- TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 13716 1080 ) N ;
- TAP_2 TAPCELL_ASAP7_75t_R + PLACED ( 13824 1080 ) N ;
- TAP_3 TAPCELL_ASAP7_75t_R + PLACED ( 13932 1080 ) N ;
END COMPONENTS
END DESIGN
