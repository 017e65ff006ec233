VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mtr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 680000 0 ) ( 680000 260000 ) ( 340000 260000 ) ( 340000 520000 ) ( 0 520000 ) ;
ROW ROW_0 asap7sc7p5t 10044 230040 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 232000 300000 N DO 1500 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
    - u_link0 mtr_link + FIXED ( 20000 290000 ) N ;
    - u_link1 mtr_link + FIXED ( 128000 290000 ) N ;
    - u_link2 mtr_link + FIXED ( 20000 20000 ) N ;
    - u_link3 mtr_link + FIXED ( 128000 20000 ) N ;
    - u_link4 mtr_link + FIXED ( 236000 20000 ) N ;
    - u_link5 mtr_link + FIXED ( 344000 20000 ) N ;
    - u_link6 mtr_link + FIXED ( 452000 20000 ) N ;
    - u_link7 mtr_link + FIXED ( 560000 20000 ) N ;
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 20034 230040 ) N ;
    - f8 SDFHx1_ASAP7_75t_R + PLACED ( 100008 230040 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 40014 230040 ) N ;
    - f2 SDFHx1_ASAP7_75t_R + PLACED ( 50004 230040 ) N ;
    - f3 SDFHx1_ASAP7_75t_R + PLACED ( 60048 230040 ) N ;
    - f4 SDFHx1_ASAP7_75t_R + PLACED ( 70038 230040 ) N ;
    - f5 SDFHx1_ASAP7_75t_R + PLACED ( 80028 230040 ) N ;
    - f6 SDFHx1_ASAP7_75t_R + PLACED ( 90018 230040 ) N ;
    - f7 SDFHx1_ASAP7_75t_R + PLACED ( 250020 300000 ) N ;
END COMPONENTS
PINS 36 ;
    - msg0_req_valid[0] + NET msg0_req_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 320000 ) N ;
    - tck + NET tck + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 240000 ) N ;
    - msg1_req_valid[0] + NET msg1_req_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 250000 ) N ;
    - msg2_req_valid[0] + NET msg2_req_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60000 42 ) N ;
    - msg3_req_valid[0] + NET msg3_req_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 180000 42 ) N ;
    - msg4_req_valid[0] + NET msg4_req_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 280000 42 ) N ;
    - msg5_req_valid[0] + NET msg5_req_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 390000 42 ) N ;
    - msg6_req_valid[0] + NET msg6_req_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 500000 42 ) N ;
    - msg7_req_valid[0] + NET msg7_req_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 600000 42 ) N ;
    - time_in[0] + NET time_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 350000 259958 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 360000 259958 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 339958 265000 ) N ;
    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 339958 266000 ) N ;
    - rec_valid + NET rec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 339958 270000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 250000 519958 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 251000 519958 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 252000 519958 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 253000 519958 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 254000 519958 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 255000 519958 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 256000 519958 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 257000 519958 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 258000 519958 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 259000 519958 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 679958 100000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 679958 101000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 679958 102000 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 679958 103000 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 679958 104000 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 679958 105000 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 679958 106000 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 679958 107000 ) N ;
    - link_scan_in[0] + NET link_scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 519958 ) N ;
    - link_scan_out[0] + NET link_scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 32000 519958 ) N ;
    - link_scan_in[16] + NET link_scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 140000 519958 ) N ;
    - link_scan_in[32] + NET link_scan_in[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + ROUTED M9 1600 ( 25000 2000 ) ( 25000 518000 ) NEW M8 1600 ( 2000 25000 ) ( 678000 25000 ) + USE POWER ;
    - VSS ( * VSS ) + ROUTED M9 1600 ( 28200 2000 ) ( 28200 518000 ) NEW M8 1600 ( 2000 28200 ) ( 678000 28200 ) + USE GROUND ;
END SPECIALNETS
NETS 37 ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) + USE SIGNAL ;
    - chain0_cfg ( f0 QN ) ( f8 SI ) + USE SIGNAL ;
    - scan_out[0] ( f8 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( f1 SI ) + USE SIGNAL ;
    - scan_out[1] ( f1 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( f2 SI ) + USE SIGNAL ;
    - scan_out[2] ( f2 QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( f3 SI ) + USE SIGNAL ;
    - scan_out[3] ( f3 QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( f4 SI ) + USE SIGNAL ;
    - scan_out[4] ( f4 QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( f5 SI ) + USE SIGNAL ;
    - scan_out[5] ( f5 QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( f6 SI ) + USE SIGNAL ;
    - scan_out[6] ( f6 QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( f7 SI ) + USE SIGNAL ;
    - scan_out[7] ( f7 QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( f0 CLK ) ( f1 CLK ) ( f2 CLK ) ( f3 CLK ) ( f4 CLK ) ( f5 CLK ) ( f6 CLK ) ( f7 CLK ) + USE CLOCK ;
    - cfg_clk ( PIN cfg_clk ) ( f8 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( f0 SE ) ( f1 SE ) ( f2 SE ) ( f3 SE ) ( f4 SE ) ( f5 SE ) ( f6 SE ) ( f7 SE ) ( f8 SE ) + USE SIGNAL ;
    - link_scan_in[0] ( PIN link_scan_in[0] ) ( u_link0 scan_in[0] ) + USE SIGNAL ;
    - link_scan_out[0] ( u_link0 scan_out[0] ) ( PIN link_scan_out[0] ) + USE SIGNAL ;
    - link_scan_in[16] ( PIN link_scan_in[16] ) ( u_link1 scan_in[0] ) + USE SIGNAL ;
    - link_scan_in[32] ( PIN link_scan_in[32] ) ( u_link2 scan_in[0] ) + USE SIGNAL ;
    - msg0_req_valid[0] ( PIN msg0_req_valid[0] ) + USE SIGNAL ;
    - tck ( PIN tck ) + USE SIGNAL ;
    - msg1_req_valid[0] ( PIN msg1_req_valid[0] ) + USE SIGNAL ;
    - msg2_req_valid[0] ( PIN msg2_req_valid[0] ) + USE SIGNAL ;
    - msg3_req_valid[0] ( PIN msg3_req_valid[0] ) + USE SIGNAL ;
    - msg4_req_valid[0] ( PIN msg4_req_valid[0] ) + USE SIGNAL ;
    - msg5_req_valid[0] ( PIN msg5_req_valid[0] ) + USE SIGNAL ;
    - msg6_req_valid[0] ( PIN msg6_req_valid[0] ) + USE SIGNAL ;
    - msg7_req_valid[0] ( PIN msg7_req_valid[0] ) + USE SIGNAL ;
    - time_in[0] ( PIN time_in[0] ) + USE SIGNAL ;
    - reg_req ( PIN reg_req ) + USE SIGNAL ;
    - rec_valid ( PIN rec_valid ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) + USE SIGNAL ;
END NETS
END DESIGN
