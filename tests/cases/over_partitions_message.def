VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mtr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 500000 ) ( 335000 500000 ) ( 335000 250000 ) ( 670000 250000 ) ( 670000 0 ) ;
NONDEFAULTRULES 1 ;
    - crossing_spacing
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
    ;
END NONDEFAULTRULES
COMPONENTS 12 ;
    - u_link0 mtr_link + FIXED ( 10000 290000 ) N ;
    - u_link1 mtr_link + FIXED ( 10000 10000 ) N ;
    - u_link2 mtr_link + FIXED ( 120000 10000 ) N ;
    - u_link3 mtr_link + FIXED ( 120000 290000 ) N ;
    - u_link4 mtr_link + FIXED ( 230000 10000 ) N ;
    - u_link5 mtr_link + FIXED ( 340000 10000 ) N ;
    - u_link6 mtr_link + FIXED ( 450000 10000 ) N ;
    - u_link7 mtr_link + FIXED ( 560000 10000 ) N ;
    - u_msg3_in BUFx2_ASAP7_75t_R + PLACED ( 204930 4050 ) N ;
    - u_msg3_rep0 INVx2_ASAP7_75t_R + PLACED ( 204930 250020 ) N ;
    - u_msg3_rep1 INVx2_ASAP7_75t_R + PLACED ( 164970 270000 ) N ;
    - u_time_rep0 BUFx4f_ASAP7_75t_R + PLACED ( 169920 250020 ) N ;
END COMPONENTS
PINS 2 ;
    - msg3_req_valid[0] + NET msg3_req_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -42 ) ( 16 42 )
        + FIXED ( 205104 42 ) N ;
    - time_in[0] + NET time_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 340008 249958 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 2000 + SHAPE STRIPE ( 0 100000 ) ( 670000 * ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M8 2000 + SHAPE STRIPE ( 0 150000 ) ( 670000 * ) ;
END SPECIALNETS
NETS 6 ;
    - msg3_req_valid[0] ( PIN msg3_req_valid[0] ) ( u_msg3_in A ) + USE SIGNAL
      + ROUTED M7 ( 205104 16 ) ( * 4208 )
      NEW M6 ( 205047 4208 ) ( 205104 * )
      NEW M6 ( 205104 4208 ) VIA67
      NEW M5 ( 205047 4208 ) VIA56
      NEW M4 ( 205047 4208 ) VIA45
      NEW M3 ( 205047 4208 ) VIA34
      NEW M2 ( 205047 4208 ) VIA23
      NEW M1 ( 205047 4208 ) VIA12 ;
    - net101 ( u_msg3_in Y ) ( u_msg3_rep0 A ) + USE SIGNAL
      + ROUTED M7 ( 205168 4256 ) ( * 250128 )
      NEW M6 ( 205155 4256 ) ( 205168 * )
      NEW M6 ( 205047 250128 ) ( 205168 * )
      NEW M6 ( 205168 4256 ) VIA67
      NEW M6 ( 205168 250128 ) VIA67
      NEW M5 ( 205155 4256 ) VIA56
      NEW M4 ( 205155 4256 ) VIA45
      NEW M3 ( 205155 4256 ) VIA34
      NEW M2 ( 205155 4256 ) VIA23
      NEW M1 ( 205155 4256 ) VIA12
      NEW M5 ( 205047 250128 ) VIA56
      NEW M4 ( 205047 250128 ) VIA45
      NEW M3 ( 205047 250128 ) VIA34
      NEW M2 ( 205047 250128 ) VIA23
      NEW M1 ( 205047 250128 ) VIA12 ;
    - net102 ( u_msg3_rep0 Y ) ( u_msg3_rep1 A ) + USE SIGNAL
      + ROUTED M4 ( 165105 260016 ) ( 205209 * )
      NEW M3 ( 205209 250128 ) ( * 260016 )
      NEW M3 ( 165105 260016 ) ( * 270108 )
      NEW M3 ( 205209 260016 ) VIA34
      NEW M3 ( 165105 260016 ) VIA34
      NEW M2 ( 205209 250128 ) VIA23
      NEW M2 ( 165105 270108 ) VIA23
      NEW M1 ( 205209 250128 ) VIA12
      NEW M1 ( 165105 270108 ) VIA12 ;
    - net103 ( u_msg3_rep1 Y ) ( u_link3 req_valid[0] ) + USE SIGNAL
      + ROUTED M5 ( 165024 270108 ) ( * 290042 )
      NEW M4 ( 165024 270108 ) ( 165213 * )
      NEW M4 ( 165024 270108 ) VIA45
      NEW M3 ( 165213 270108 ) VIA34
      NEW M2 ( 165213 270108 ) VIA23
      NEW M1 ( 165213 270108 ) VIA12
      NEW M5 ( 165024 290042 ) RECT ( -12 -28 12 28 ) ;
    - time_in[0] ( PIN time_in[0] ) ( u_time_rep0 A ) + USE SIGNAL
      + ROUTED M5 ( 340008 249000 ) ( * 249984 )
      NEW M4 ( 170049 249000 ) ( 340008 * )
      NEW M4 ( 340008 249000 ) VIA45
      NEW M3 ( 170049 249000 ) ( * 250128 )
      NEW M3 ( 170049 249000 ) VIA34
      NEW M2 ( 170049 250128 ) VIA23
      NEW M1 ( 170049 250128 ) VIA12 ;
    - net201 ( u_time_rep0 Y ) ( u_link0 time_now[0] ) + USE SIGNAL + NONDEFAULTRULE crossing_spacing
      + ROUTED M7 ( 170208 250128 ) ( * 495040 )
      NEW M6 ( 50024 495040 ) ( 170208 * )
      NEW M5 ( 50024 489958 ) ( * 495040 )
      NEW M6 ( 170208 495040 ) VIA67
      NEW M5 ( 50024 495040 ) VIA56
      NEW M6 ( 170208 250128 ) VIA67
      NEW M5 ( 170208 250128 ) VIA56
      NEW M4 ( 170208 250128 ) VIA45
      NEW M3 ( 170208 250128 ) VIA34
      NEW M2 ( 170208 250128 ) VIA23
      NEW M1 ( 170208 250128 ) VIA12 ;
END NETS
END DESIGN
