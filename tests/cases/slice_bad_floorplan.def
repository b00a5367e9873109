VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mtc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 153000 175000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 2833 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 2833 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_data.g_bank\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 80000 2640 ) N ;
    - u_data.g_bank\[1\].u_sram.u_macro fakeram_256x128 + FIXED ( 100000 2640 ) N ;
    - u_data.g_bank\[2\].u_sram.u_macro fakeram_256x128 + FIXED ( 130000 2640 ) FS ;
    - u_tags.g_way\[0\].u_sram.u_macro fakeram7_64x28 + FIXED ( 10000 80000 ) N ;
    - first_flop SDFHx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - second_flop SDFHx1_ASAP7_75t_R + PLACED ( 97500 40000 ) N ;
    - plain_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 270 ) FS ;
END COMPONENTS
PINS 4 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 1000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 2000 ) N ;
    - lkp_valid[0] + NET lkp_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -100 ) ( 12 100 )
        + PLACED ( 50000 174900 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 87500 ) N ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_flop SI ) + USE SIGNAL ;
    - chain_link ( first_flop QN ) ( second_flop SI ) + USE SIGNAL ;
    - lkp_valid[0] ( PIN lkp_valid[0] ) ( first_flop D ) + USE SIGNAL
      + ROUTED M7 ( 50000 174900 ) ( 50000 100000 ) ;
    - clk_core ( PIN clk_core ) ( first_flop CLK ) ( second_flop CLK ) + USE CLOCK ;
END NETS
END DESIGN
