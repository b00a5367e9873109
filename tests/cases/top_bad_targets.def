VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mtc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 548000 795000 ) ;
COMPONENTS 13 ;
    - gen_slice\[0\].u_slice mtc_slice + FIXED ( 5994 580032 ) FN ;
    - gen_slice\[1\].u_slice mtc_slice + FIXED ( 383994 580032 ) N ;
    - gen_slice\[2\].u_slice mtc_slice + FIXED ( 5994 395136 ) FN ;
    - gen_slice\[3\].u_slice mtc_slice + FIXED ( 383994 395136 ) N ;
    - gen_slice\[4\].u_slice mtc_slice + FIXED ( 5994 210048 ) FN ;
    - gen_slice\[5\].u_slice mtc_slice + FIXED ( 383994 210048 ) N ;
    - gen_slice\[6\].u_slice mtc_slice + FIXED ( 5994 25152 ) FN ;
    - gen_slice\[7\].u_slice mtc_slice + FIXED ( 383994 25152 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 270000 400140 ) N ;
    - rebuffer7 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 271080 400140 ) N ;
    - head_flop SDFHx1_ASAP7_75t_SL + PLACED ( 272160 400140 ) N ;
    - lane_inverter INVx2_ASAP7_75t_SL
      + PLACED ( 274320 400140 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 268920 400140 ) N ;
END COMPONENTS
END DESIGN
