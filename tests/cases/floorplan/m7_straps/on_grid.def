VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN laterite_trc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 62000 62000 ) ;
TRACKS X 16 DO 969 STEP 64 LAYER M7 ;
COMPONENTS 6 ;
    - u_capture_sw trc_capture + FIXED ( 0 0 ) N ;
    - u_capture_se trc_capture + FIXED ( 42000 0 ) N ;
    - u_capture_nw trc_capture + FIXED ( 0 32000 ) N ;
    - u_capture_ne trc_capture + FIXED ( 42000 32000 ) FN ;
    - u_sampler trc_sampler + FIXED ( 26000 0 ) N ;
    - u_station_s0/q_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 27000 10500 ) N ;
END COMPONENTS
PINS 4 ;
    - probe[0] + NET probe[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 31000 120 ) N ;
    - trace_valid + NET trace_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 30012 61880 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 31212 61880 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 32412 61880 ) N ;
END PINS
BLOCKAGES 7 ;
    - LAYER M1 RECT ( 20000 0 ) ( 42000 4000 ) ;
    - LAYER M2 RECT ( 20000 0 ) ( 42000 4000 ) ;
    - LAYER M3 RECT ( 20000 0 ) ( 42000 4000 ) ;
    - LAYER M4 RECT ( 20000 0 ) ( 42000 4000 ) ;
    - LAYER M5 RECT ( 20000 0 ) ( 42000 4000 ) ;
    - LAYER M6 RECT ( 20000 0 ) ( 42000 4000 ) ;
    - LAYER M7 RECT ( 20000 0 ) ( 42000 4000 ) ;
END BLOCKAGES
NETS 7 ;
    - probe[0] ( PIN probe[0] ) ( u_sampler probe[0] ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_station_s0/q_reg\[0\] SI ) ;
    - chain_0_top ( u_station_s0/q_reg\[0\] QN ) ( u_capture_sw scan_in[0] ) ;
    - chain_0_sw ( u_capture_sw scan_out[0] ) ( u_capture_se scan_in[0] ) ;
    - chain_0_se ( u_capture_se scan_out[0] ) ( u_capture_nw scan_in[0] ) ;
    - chain_0_nw ( u_capture_nw scan_out[0] ) ( u_capture_ne scan_in[0] ) ;
    - chain_0_ne ( u_capture_ne scan_out[0] ) ( PIN scan_out[0] ) ;
END NETS
SPECIALNETS 2 ;
    - VDD + USE POWER
      + ROUTED M7 32 + SHAPE STRIPE ( 1360 0 ) ( 1360 62000 ) ;
    - VSS + USE GROUND
      + ROUTED M7 32 + SHAPE STRIPE ( 1424 0 ) ( 1424 62000 ) ;
END SPECIALNETS
END DESIGN
