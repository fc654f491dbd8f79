VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN targets_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) FS ;
    - tap_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 270 ) N ;
    - \a_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 1080 0 ) FS ;
    - \a_reg\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
    - and_0 AND2x2_ASAP7_75t_R + PLACED ( 2160 540 ) FS ;
    - and_1 AND2x2_ASAP7_75t_SL + PLACED ( 2160 810 ) N ;
    - or_0 OR2x2_ASAP7_75t_SL + PLACED ( 2160 1080 ) FS ;
    - inv_0 INVx1_ASAP7_75t_SL + PLACED ( 2700 1350 ) N ;
    - buf_0 BUFx2_ASAP7_75t_SL + PLACED ( 2700 1620 ) FS ;
    - buf_1 BUFx4_ASAP7_75t_L + PLACED ( 2700 1890 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3240 2160 ) FS ;
    - delay_0 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3240 2430 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3780 2160 ) FS ;
END COMPONENTS
END DESIGN
