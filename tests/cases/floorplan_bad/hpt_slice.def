VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hpt_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1091 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 59190 N DO 1091 BY 1 STEP 54 0 ;
TRACKS Y 16 DO 937 STEP 64 LAYER M6 ;
COMPONENTS 5 ;
    - u_ram_west fakeregfile_128x64 + FIXED ( 540 25860 ) N ;
    - u_ram_east fakeregfile_128x64 + FIXED ( 51100 25860 ) N ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 2000 26000 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 30000 10000 ) N ;
    - buffer_a BUFx2_ASAP7_75t_R + PLACED ( 31000 10000 ) N ;
END COMPONENTS
PINS 4 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + PLACED ( 59880 5000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + PLACED ( 59880 5200 ) N ;
    - snoop_valid + NET snoop_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + PLACED ( 30000 59880 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -288 -30000 ) ( 288 30000 )
        + FIXED ( 30000 30000 ) N ;
END PINS
BLOCKAGES 1 ;
    - LAYER M6 RECT ( 0 20000 ) ( 60000 35000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M6 576 + SHAPE STRIPE ( 0 30000 ) ( 60000 30000 )
      NEW M7 576 + SHAPE STRIPE ( 30000 0 ) ( 30000 60000 ) ;
END SPECIALNETS
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - chain_a ( flop_a QN ) ( buffer_a A ) + USE SIGNAL ;
    - chain_b ( buffer_a Y ) ( flop_b D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_b QN ) + USE SIGNAL ;
    - snoop_valid ( PIN snoop_valid ) ( flop_b SE ) + USE SIGNAL ;
END NETS
END DESIGN
