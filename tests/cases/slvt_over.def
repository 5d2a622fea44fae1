# Hand-written bad layout for the SLVT share check to refuse: four SLVT cells among ten
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tomatillo_bm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21060 4860 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 350 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + PLACED ( 2484 1080 ) N ;
    - u_pick_0 AO21x1_ASAP7_75t_SL + PLACED ( 3888 1080 ) N ;
    - u_pick_1 INVx1_ASAP7_75t_SL + PLACED ( 5292 1080 ) N ;
    - u_pick_2 AO21x1_ASAP7_75t_SL + PLACED ( 6696 1080 ) N ;
    - u_pick_3 INVx1_ASAP7_75t_SL + PLACED ( 8100 1080 ) N ;
    - u_pick_4 NAND2xp5_ASAP7_75t_R + PLACED ( 9504 1080 ) N ;
    - u_pick_5 BUFx2_ASAP7_75t_L + PLACED ( 10908 1080 ) N ;
    - u_pick_6 NAND2xp5_ASAP7_75t_R + PLACED ( 12312 1080 ) N ;
    - u_pick_7 INVx1_ASAP7_75t_R + PLACED ( 13716 1080 ) N ;
    - u_pick_8 SDFHx1_ASAP7_75t_R + PLACED ( 15120 1080 ) N ;
    - u_pick_9 SDFHx1_ASAP7_75t_R + PLACED ( 16524 1080 ) N ;
END COMPONENTS
END DESIGN
