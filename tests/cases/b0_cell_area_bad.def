# Hand-written bad B0 layout for the B0 cell area check to refuse: one buffer more than the eight flip-flops of b0_start.def, 2.5% more standard-cell area
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tomatillo_bm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 4860 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 40 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - u_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - u_flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1890 ) FS ;
    - u_flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - u_flop_5 SDFHx1_ASAP7_75t_R + PLACED ( 1080 2430 ) FS ;
    - u_flop_6 SDFHx1_ASAP7_75t_R + PLACED ( 1080 2700 ) N ;
    - u_flop_7 SDFHx1_ASAP7_75t_R + PLACED ( 1080 2970 ) FS ;
    - u_hold_0 BUFx2_ASAP7_75t_R + PLACED ( 2592 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 3132 1080 ) N ;
    - DECAP_0 DECAPx2_ASAP7_75t_R + PLACED ( 2808 1080 ) N ;
END COMPONENTS
END DESIGN
