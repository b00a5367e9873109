VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mtc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 548000 795000 ) ;
ROW ROW_0 asap7sc7p5t 169020 100170 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 185220 300150 N DO 3588 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 184140 500130 N DO 3608 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 169020 680130 N DO 3888 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - gen_slice\[0\].u_slice mtc_slice + FIXED ( 6000 595000 ) FN ;
    - gen_slice\[1\].u_slice mtc_slice + FIXED ( 384000 595000 ) N ;
    - gen_slice\[2\].u_slice mtc_slice + FIXED ( 6000 410000 ) FN ;
    - gen_slice\[3\].u_slice mtc_slice + FIXED ( 384000 410000 ) N ;
    - gen_slice\[4\].u_slice mtc_slice + FIXED ( 22000 225000 ) FN ;
    - gen_slice\[5\].u_slice mtc_slice + FIXED ( 384000 225000 ) N ;
    - gen_slice\[6\].u_slice mtc_slice + FIXED ( 6000 25000 ) FN ;
    - gen_slice\[7\].u_slice mtc_slice + FIXED ( 384000 25000 ) N ;
END COMPONENTS
END DESIGN
