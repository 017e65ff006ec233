VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mtr_link ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 56 ;
    - tap_0_left TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - tap_0_right TAPCELL_ASAP7_75t_R + FIXED ( 5292 0 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 5184 0 ) N ;
    - tap_1_left TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) FS ;
    - tap_1_right TAPCELL_ASAP7_75t_R + FIXED ( 5292 270 ) FS ;
    - fill_1 FILLER_ASAP7_75t_R + PLACED ( 5184 270 ) FS ;
    - tap_2_left TAPCELL_ASAP7_75t_R + FIXED ( 0 540 ) N ;
    - tap_2_right TAPCELL_ASAP7_75t_R + FIXED ( 5292 540 ) N ;
    - fill_2 FILLER_ASAP7_75t_R + PLACED ( 5184 540 ) N ;
    - tap_3_left TAPCELL_ASAP7_75t_R + FIXED ( 0 810 ) FS ;
    - tap_3_right TAPCELL_ASAP7_75t_R + FIXED ( 5292 810 ) FS ;
    - fill_3 FILLER_ASAP7_75t_R + PLACED ( 5184 810 ) FS ;
    - tap_4_left TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
    - tap_4_right TAPCELL_ASAP7_75t_R + FIXED ( 5292 1080 ) N ;
    - fill_4 FILLER_ASAP7_75t_R + PLACED ( 5184 1080 ) N ;
    - tap_5_left TAPCELL_ASAP7_75t_R + FIXED ( 0 1350 ) FS ;
    - tap_5_right TAPCELL_ASAP7_75t_R + FIXED ( 5292 1350 ) FS ;
    - fill_5 FILLER_ASAP7_75t_R + PLACED ( 5184 1350 ) FS ;
    - tap_6_left TAPCELL_ASAP7_75t_R + FIXED ( 0 1620 ) N ;
    - tap_6_right TAPCELL_ASAP7_75t_R + FIXED ( 5292 1620 ) N ;
    - fill_6 FILLER_ASAP7_75t_R + PLACED ( 5184 1620 ) N ;
    - tap_7_left TAPCELL_ASAP7_75t_R + FIXED ( 0 1890 ) FS ;
    - tap_7_right TAPCELL_ASAP7_75t_R + FIXED ( 5292 1890 ) FS ;
    - fill_7 FILLER_ASAP7_75t_R + PLACED ( 5184 1890 ) FS ;
    - tap_8_left TAPCELL_ASAP7_75t_R + FIXED ( 0 2160 ) N ;
    - tap_8_right TAPCELL_ASAP7_75t_R + FIXED ( 5292 2160 ) N ;
    - fill_8 FILLER_ASAP7_75t_R + PLACED ( 5184 2160 ) N ;
    - tap_9_left TAPCELL_ASAP7_75t_R + FIXED ( 0 2430 ) FS ;
    - tap_9_right TAPCELL_ASAP7_75t_R + FIXED ( 5292 2430 ) FS ;
    - fill_9 FILLER_ASAP7_75t_R + PLACED ( 5184 2430 ) FS ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 108 0 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 0 ) N ;
    - flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 0 ) N ;
    - flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 0 ) N ;
    - flop_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 108 270 ) FS ;
    - flop_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 270 ) FS ;
    - flop_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 270 ) FS ;
    - flop_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 270 ) FS ;
    - flop_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 108 540 ) N ;
    - flop_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 540 ) N ;
    - flop_10 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 540 ) N ;
    - flop_11 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 540 ) N ;
    - flop_12 DFFHQNx1_ASAP7_75t_R + PLACED ( 108 810 ) FS ;
    - flop_13 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 810 ) FS ;
    - flop_14 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 810 ) FS ;
    - flop_15 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 810 ) FS ;
    - flop_16 DFFHQNx1_ASAP7_75t_R + PLACED ( 108 1080 ) N ;
    - flop_17 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
    - flop_18 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 1080 ) N ;
    - flop_19 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 1080 ) N ;
    - flop_20 DFFHQNx1_ASAP7_75t_R + PLACED ( 108 1350 ) FS ;
    - flop_21 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 1350 ) FS ;
    - flop_22 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 1350 ) FS ;
    - flop_23 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 1350 ) FS ;
    - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 4428 0 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 4428 270 ) FS ;
END COMPONENTS
END DESIGN
