VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mtc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 158000 175000 ) ;
COMPONENTS 5 ;
    - u_tags.g_way\[2\].u_sram.u_macro fakeram7_64x28 + FIXED ( 10000 90000 ) FN ;
    - hold1 HB4xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 30000 90180 ) N ;
    - tag_flop SDFHx1_ASAP7_75t_SL + PLACED ( 31080 90180 ) N ;
    - compare_nand NAND2x1_ASAP7_75t_R + PLACED ( 33000 90180 ) N ;
    - filler FILLER_ASAP7_75t_R + PLACED ( 34000 90180 ) N ;
END COMPONENTS
END DESIGN
