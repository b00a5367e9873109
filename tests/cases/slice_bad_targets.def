VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mtc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 370 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - hold1 HB4xp67_ASAP7_75t_R + PLACED ( 1000 0 ) FS ;
    - hold2 HB4xp67_ASAP7_75t_R + PLACED ( 2000 0 ) FS ;
    - first_flop SDFHx4_ASAP7_75t_SL + PLACED ( 3000 0 ) FS ;
    - second_flop SDFHx4_ASAP7_75t_SL + PLACED ( 6000 0 ) FS ;
    - buffer BUFx2_ASAP7_75t_R + PLACED ( 9000 270 ) N ;
    - filler FILLER_ASAP7_75t_R + PLACED ( 12000 270 ) N ;
END COMPONENTS
END DESIGN
