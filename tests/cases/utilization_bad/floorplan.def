# The flops fill about 80% of the rows at the floorplan, against the 62% target.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ecmp_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 38880 1620 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 700 BY 1 STEP 54 0 ;
COMPONENTS 48 ;
- u_flow_store.entry_reg_0 SDFHx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
- u_flow_store.entry_reg_1 SDFHx1_ASAP7_75t_R + PLACED ( 1890 540 ) N ;
- u_flow_store.entry_reg_2 SDFHx1_ASAP7_75t_R + PLACED ( 3240 540 ) N ;
- u_flow_store.entry_reg_3 SDFHx1_ASAP7_75t_R + PLACED ( 4590 540 ) N ;
- u_flow_store.entry_reg_4 SDFHx1_ASAP7_75t_R + PLACED ( 5940 540 ) N ;
- u_flow_store.entry_reg_5 SDFHx1_ASAP7_75t_R + PLACED ( 7290 540 ) N ;
- u_flow_store.entry_reg_6 SDFHx1_ASAP7_75t_R + PLACED ( 8640 540 ) N ;
- u_flow_store.entry_reg_7 SDFHx1_ASAP7_75t_R + PLACED ( 9990 540 ) N ;
- u_flow_store.entry_reg_8 SDFHx1_ASAP7_75t_R + PLACED ( 11340 540 ) N ;
- u_flow_store.entry_reg_9 SDFHx1_ASAP7_75t_R + PLACED ( 12690 540 ) N ;
- u_flow_store.entry_reg_10 SDFHx1_ASAP7_75t_R + PLACED ( 14040 540 ) N ;
- u_flow_store.entry_reg_11 SDFHx1_ASAP7_75t_R + PLACED ( 15390 540 ) N ;
- u_flow_store.entry_reg_12 SDFHx1_ASAP7_75t_R + PLACED ( 16740 540 ) N ;
- u_flow_store.entry_reg_13 SDFHx1_ASAP7_75t_R + PLACED ( 18090 540 ) N ;
- u_flow_store.entry_reg_14 SDFHx1_ASAP7_75t_R + PLACED ( 19440 540 ) N ;
- u_flow_store.entry_reg_15 SDFHx1_ASAP7_75t_R + PLACED ( 20790 540 ) N ;
- u_flow_store.entry_reg_16 SDFHx1_ASAP7_75t_R + PLACED ( 22140 540 ) N ;
- u_flow_store.entry_reg_17 SDFHx1_ASAP7_75t_R + PLACED ( 23490 540 ) N ;
- u_flow_store.entry_reg_18 SDFHx1_ASAP7_75t_R + PLACED ( 24840 540 ) N ;
- u_flow_store.entry_reg_19 SDFHx1_ASAP7_75t_R + PLACED ( 26190 540 ) N ;
- u_flow_store.entry_reg_20 SDFHx1_ASAP7_75t_R + PLACED ( 27540 540 ) N ;
- u_flow_store.entry_reg_21 SDFHx1_ASAP7_75t_R + PLACED ( 28890 540 ) N ;
- u_flow_store.entry_reg_22 SDFHx1_ASAP7_75t_R + PLACED ( 30240 540 ) N ;
- u_flow_store.entry_reg_23 SDFHx1_ASAP7_75t_R + PLACED ( 31590 540 ) N ;
- u_flow_store.entry_reg_24 SDFHx1_ASAP7_75t_R + PLACED ( 32940 540 ) N ;
- u_flow_store.entry_reg_25 SDFHx1_ASAP7_75t_R + PLACED ( 34290 540 ) N ;
- u_flow_store.entry_reg_26 SDFHx1_ASAP7_75t_R + PLACED ( 35640 540 ) N ;
- u_flow_store.entry_reg_27 SDFHx1_ASAP7_75t_R + PLACED ( 36990 540 ) N ;
- u_flow_store.entry_reg_28 SDFHx1_ASAP7_75t_R + PLACED ( 540 810 ) FS ;
- u_flow_store.entry_reg_29 SDFHx1_ASAP7_75t_R + PLACED ( 1890 810 ) FS ;
- u_flow_store.entry_reg_30 SDFHx1_ASAP7_75t_R + PLACED ( 3240 810 ) FS ;
- u_flow_store.entry_reg_31 SDFHx1_ASAP7_75t_R + PLACED ( 4590 810 ) FS ;
- u_flow_store.entry_reg_32 SDFHx1_ASAP7_75t_R + PLACED ( 5940 810 ) FS ;
- u_flow_store.entry_reg_33 SDFHx1_ASAP7_75t_R + PLACED ( 7290 810 ) FS ;
- u_flow_store.entry_reg_34 SDFHx1_ASAP7_75t_R + PLACED ( 8640 810 ) FS ;
- u_flow_store.entry_reg_35 SDFHx1_ASAP7_75t_R + PLACED ( 9990 810 ) FS ;
- u_flow_store.entry_reg_36 SDFHx1_ASAP7_75t_R + PLACED ( 11340 810 ) FS ;
- u_flow_store.entry_reg_37 SDFHx1_ASAP7_75t_R + PLACED ( 12690 810 ) FS ;
- u_flow_store.entry_reg_38 SDFHx1_ASAP7_75t_R + PLACED ( 14040 810 ) FS ;
- u_flow_store.entry_reg_39 SDFHx1_ASAP7_75t_R + PLACED ( 15390 810 ) FS ;
- u_flow_store.entry_reg_40 SDFHx1_ASAP7_75t_R + PLACED ( 16740 810 ) FS ;
- u_flow_store.entry_reg_41 SDFHx1_ASAP7_75t_R + PLACED ( 18090 810 ) FS ;
- u_flow_store.entry_reg_42 SDFHx1_ASAP7_75t_R + PLACED ( 19440 810 ) FS ;
- u_flow_store.entry_reg_43 SDFHx1_ASAP7_75t_R + PLACED ( 20790 810 ) FS ;
- TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 22140 810 ) FS ;
- TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 22248 810 ) FS ;
- TAP_2 TAPCELL_ASAP7_75t_R + PLACED ( 22356 810 ) FS ;
- TAP_3 TAPCELL_ASAP7_75t_R + PLACED ( 22464 810 ) FS ;
END COMPONENTS
END DESIGN
