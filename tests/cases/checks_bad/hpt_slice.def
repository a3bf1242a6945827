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
    - u_ram_west fakeregfile_128x64 + FIXED ( 540 25860 ) FN ;
    - u_ram_east fakeregfile_128x64 + FIXED ( 51100 25860 ) N ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 20000 10000 ) N ;
    - buffer_a BUFx2_ASAP7_75t_SL + PLACED ( 30000 10000 ) N ;
    - inverter_a INVx1_ASAP7_75t_SL + PLACED ( 31000 10000 ) N ;
END COMPONENTS
PINS 3 ;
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
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + PLACED ( 59880 6000 ) N ;
END PINS
BLOCKAGES 1 ;
    - LAYER M6 RECT ( 0 20000 ) ( 60000 35000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD + USE POWER
      + ROUTED M6 576 + SHAPE STRIPE ( 0 10000 ) ( 60000 10000 ) ;
    - VSS + USE GROUND
      + ROUTED M6 576 + SHAPE STRIPE ( 0 45000 ) ( 60000 45000 ) ;
END SPECIALNETS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - chain_a ( flop_a QN ) ( buffer_a A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( buffer_a Y ) + USE SIGNAL ;
    - snoop_valid ( PIN snoop_valid ) ( inverter_a A ) + USE SIGNAL
      + ROUTED M6 ( 10000 25000 ) ( 40000 * ) ;
END NETS
END DESIGN
