VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hpt_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 160000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 3000 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_slice0 hpt_slice + FIXED ( 540 80000 ) N ;
    - u_slice1 hpt_slice + FIXED ( 540 540 ) N ;
    - u_slice2 hpt_slice + FIXED ( 139000 80000 ) FN ;
    - u_slice3 hpt_slice + FIXED ( 139000 540 ) FN ;
    - u_staging.g_ram\[0\].u_ram.u_ram fakeram7_64x256 + FIXED ( 80000 20000 ) N ;
    - u_staging.g_ram\[1\].u_ram.u_ram fakeram7_64x256 + FIXED ( 80000 90000 ) N ;
    - buffer_scan BUFx2_ASAP7_75t_SL + PLACED ( 100000 5000 ) N ;
END COMPONENTS
PINS 2 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + PLACED ( 100000 120 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + PLACED ( 100500 120 ) N ;
END PINS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) ( buffer_scan A ) + USE SIGNAL
      + ROUTED M6 ( 5000 105000 ) ( 60000 * ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_slice1 scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
