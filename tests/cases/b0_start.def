# Hand-written A0 layout, the start against which the B0 utilization, cell area and pin checks refuse b0_utilization_bad.def, b0_cell_area_bad.def and b0_pins_bad.def
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tomatillo_bm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 5130 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - u_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - u_flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1890 ) FS ;
    - u_flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - u_flop_5 SDFHx1_ASAP7_75t_R + PLACED ( 1080 2430 ) FS ;
    - u_flop_6 SDFHx1_ASAP7_75t_R + PLACED ( 1080 2700 ) N ;
    - u_flop_7 SDFHx1_ASAP7_75t_R + PLACED ( 1080 2970 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 3024 1080 ) N ;
END COMPONENTS
PINS 8 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -272 -1485 ) ( 272 1485 )
        + FIXED ( 2160 2565 ) N ;
    - desc_a + NET desc_a + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1500 5088 ) N ;
    - desc_b + NET desc_b + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 2004 5088 ) N ;
    - desc_c + NET desc_c + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 2508 5088 ) N ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 2004 ) N ;
    - mem_a + NET mem_a + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1512 42 ) N ;
    - mem_b + NET mem_b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 2808 42 ) N ;
    - out_a + NET out_a + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 4278 2004 ) N ;
END PINS
END DESIGN
