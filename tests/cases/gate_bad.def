VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gate_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 10800 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 555 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 555 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 FS DO 555 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 N DO 555 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 FS DO 555 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 N DO 555 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 FS DO 555 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 N DO 555 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - first_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 0 ) FS ;
    - middle_inv INVx1_ASAP7_75t_R + PLACED ( 3240 0 ) FS ;
    - second_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 0 ) FS ;
    - out_buf BUFx2_ASAP7_75t_R + PLACED ( 3240 0 ) FS ;
    - free_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 400 ) N ;
    - ram fakeram7_64x28 + FIXED ( 20000 4000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 1000 ) N ;
    - d_in + NET d_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 2000 ) N ;
    - spare_in + NET spare_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 3000 ) N ;
    - q_out + NET q_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 29900 1000 ) N ;
    - q_free + NET q_free + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 29900 2000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( first_flop VDD ) ( middle_inv VDD ) ( second_flop VDD ) ( out_buf VDD ) ( ram VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 9 ;
    - clk ( PIN clk ) ( first_flop CLK ) ( second_flop CLK ) ( free_flop CLK ) + USE CLOCK
      + ROUTED M2 ( 100 1000 ) ( 4320 * ) ;
    - d_in ( PIN d_in ) ( first_flop D ) ( free_flop D ) + USE SIGNAL
      + ROUTED M2 ( 100 2000 ) ( 1080 * ) ;
    - spare_in ( PIN spare_in ) + USE SIGNAL ;
    - first_q ( first_flop QN ) ( middle_inv A ) + USE SIGNAL
      + ROUTED M2 ( 2000 100 ) ( 3240 * ) ;
    - middle ( middle_inv Y ) ( second_flop D ) + USE SIGNAL ;
    - second_q ( second_flop QN ) ( out_buf A ) + USE SIGNAL
      + ROUTED M2 ( 5000 100 ) ( 3300 * ) ;
    - q_out ( out_buf Y ) ( PIN q_out ) + USE SIGNAL
      + ROUTED M2 ( 3400 100 ) ( 29900 * ) ;
    - q_free ( free_flop QN ) ( PIN q_free ) + USE SIGNAL ;
    - ram_clk ( ram clk ) + USE SIGNAL ;
END NETS
END DESIGN
