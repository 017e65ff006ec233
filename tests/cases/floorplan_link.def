VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mtr_link ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 170000 ) ;
ROW ROW_0 asap7sc7p5t 14700 4320 N DO 570 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 14700 4590 FS DO 570 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_bank0 fakeregfile_128x64 + FIXED ( 2160 2160 ) FN ;
    - u_bank1 fakeregfile_128x64 + FIXED ( 2160 35760 ) FN ;
    - u_bank2 fakeregfile_128x64 + FIXED ( 2160 69360 ) FN ;
    - u_bank3 fakeregfile_128x64 + FIXED ( 2160 102960 ) FN ;
    - u_bank4 fakeregfile_128x64 + FIXED ( 49480 2160 ) N ;
    - u_bank5 fakeregfile_128x64 + FIXED ( 49480 35760 ) N ;
    - u_bank6 fakeregfile_128x64 + FIXED ( 49480 69360 ) N ;
    - u_bank7 fakeregfile_128x64 + FIXED ( 49480 102960 ) N ;
    - u_hist0 fakeregfile_64x64 + FIXED ( 2160 136560 ) FN ;
    - u_hist1 fakeregfile_64x64 + FIXED ( 49480 136560 ) N ;
    - u_fifo fakeregfile_64x64 + FIXED ( 25820 139840 ) N ;
END COMPONENTS
PINS 6 ;
    - req_valid[0] + NET req_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20012 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 22012 42 ) N ;
    - rec_valid + NET rec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30012 169958 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 32012 169958 ) N ;
    - VDD + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -27840 -144 ) ( 27840 144 )
        + PLACED ( 30000 10144 ) N ;
    - VSS + NET VSS + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -27840 -144 ) ( 27840 144 )
        + PLACED ( 30000 12844 ) N ;
END PINS
NETS 4 ;
    - req_valid[0] ( PIN req_valid[0] ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - rec_valid ( PIN rec_valid ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
