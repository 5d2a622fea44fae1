# Hand-written bad layout for the utilization check to refuse: cells over 55% of a small core
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tomatillo_bm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 4860 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 44 ;
    - u_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 2430 1080 ) N ;
    - u_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
    - u_flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 5130 1080 ) N ;
    - u_flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - u_flop_5 SDFHx1_ASAP7_75t_R + PLACED ( 7830 1080 ) N ;
    - u_flop_6 SDFHx1_ASAP7_75t_R + PLACED ( 9180 1080 ) N ;
    - u_flop_7 SDFHx1_ASAP7_75t_R + PLACED ( 10530 1080 ) N ;
    - u_flop_8 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - u_flop_9 SDFHx1_ASAP7_75t_R + PLACED ( 2430 1350 ) FS ;
    - u_flop_10 SDFHx1_ASAP7_75t_R + PLACED ( 3780 1350 ) FS ;
    - u_flop_11 SDFHx1_ASAP7_75t_R + PLACED ( 5130 1350 ) FS ;
    - u_flop_12 SDFHx1_ASAP7_75t_R + PLACED ( 6480 1350 ) FS ;
    - u_flop_13 SDFHx1_ASAP7_75t_R + PLACED ( 7830 1350 ) FS ;
    - u_flop_14 SDFHx1_ASAP7_75t_R + PLACED ( 9180 1350 ) FS ;
    - u_flop_15 SDFHx1_ASAP7_75t_R + PLACED ( 10530 1350 ) FS ;
    - u_flop_16 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - u_flop_17 SDFHx1_ASAP7_75t_R + PLACED ( 2430 1620 ) N ;
    - u_flop_18 SDFHx1_ASAP7_75t_R + PLACED ( 3780 1620 ) N ;
    - u_flop_19 SDFHx1_ASAP7_75t_R + PLACED ( 5130 1620 ) N ;
    - u_flop_20 SDFHx1_ASAP7_75t_R + PLACED ( 6480 1620 ) N ;
    - u_flop_21 SDFHx1_ASAP7_75t_R + PLACED ( 7830 1620 ) N ;
    - u_flop_22 SDFHx1_ASAP7_75t_R + PLACED ( 9180 1620 ) N ;
    - u_flop_23 SDFHx1_ASAP7_75t_R + PLACED ( 10530 1620 ) N ;
    - u_flop_24 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1890 ) FS ;
    - u_flop_25 SDFHx1_ASAP7_75t_R + PLACED ( 2430 1890 ) FS ;
    - u_flop_26 SDFHx1_ASAP7_75t_R + PLACED ( 3780 1890 ) FS ;
    - u_flop_27 SDFHx1_ASAP7_75t_R + PLACED ( 5130 1890 ) FS ;
    - u_flop_28 SDFHx1_ASAP7_75t_R + PLACED ( 6480 1890 ) FS ;
    - u_flop_29 SDFHx1_ASAP7_75t_R + PLACED ( 7830 1890 ) FS ;
    - u_flop_30 SDFHx1_ASAP7_75t_R + PLACED ( 9180 1890 ) FS ;
    - u_flop_31 SDFHx1_ASAP7_75t_R + PLACED ( 10530 1890 ) FS ;
    - u_flop_32 SDFHx1_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - u_flop_33 SDFHx1_ASAP7_75t_R + PLACED ( 2430 2160 ) N ;
    - u_flop_34 SDFHx1_ASAP7_75t_R + PLACED ( 3780 2160 ) N ;
    - u_flop_35 SDFHx1_ASAP7_75t_R + PLACED ( 5130 2160 ) N ;
    - u_flop_36 SDFHx1_ASAP7_75t_R + PLACED ( 6480 2160 ) N ;
    - u_flop_37 SDFHx1_ASAP7_75t_R + PLACED ( 7830 2160 ) N ;
    - u_flop_38 SDFHx1_ASAP7_75t_R + PLACED ( 9180 2160 ) N ;
    - u_flop_39 SDFHx1_ASAP7_75t_R + PLACED ( 10530 2160 ) N ;
    - u_flop_40 SDFHx1_ASAP7_75t_R + PLACED ( 1080 2430 ) FS ;
    - u_flop_41 SDFHx1_ASAP7_75t_R + PLACED ( 2430 2430 ) FS ;
    - u_flop_42 SDFHx1_ASAP7_75t_R + PLACED ( 3780 2430 ) FS ;
    - u_flop_43 SDFHx1_ASAP7_75t_R + PLACED ( 5130 2430 ) FS ;
END COMPONENTS
END DESIGN
