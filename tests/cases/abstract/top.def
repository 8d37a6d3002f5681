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
    - u_sampler trc_sampler + FIXED ( 26000 1000 ) N ;
    - u_station_s0/q_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 27000 11500 ) N ;
END COMPONENTS
PINS 6 ;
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
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -1000 -31000 ) ( 1000 31000 )
        + FIXED ( 15000 31000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -1000 -31000 ) ( 1000 31000 )
        + FIXED ( 47000 31000 ) N ;
END PINS
BLOCKAGES 13 ;
    - LAYER M1 RECT ( 20000 1000 ) ( 42000 5000 ) ;
    - LAYER M2 RECT ( 20000 1000 ) ( 42000 5000 ) ;
    - LAYER M3 RECT ( 20000 1000 ) ( 42000 5000 ) ;
    - LAYER M4 RECT ( 20000 1000 ) ( 42000 5000 ) ;
    - LAYER M5 RECT ( 20000 1000 ) ( 42000 5000 ) ;
    - LAYER M6 RECT ( 20000 1000 ) ( 42000 5000 ) ;
    - LAYER M7 RECT ( 20000 1000 ) ( 42000 5000 ) ;
    - LAYER M1 RECT ( 20000 0 ) ( 42000 1000 ) ;
    - LAYER M2 RECT ( 20000 0 ) ( 42000 1000 ) ;
    - LAYER M3 RECT ( 20000 0 ) ( 42000 1000 ) ;
    - LAYER M4 RECT ( 20000 0 ) ( 42000 1000 ) ;
    - LAYER M6 RECT ( 20000 0 ) ( 42000 1000 ) ;
    - LAYER M7 RECT ( 20000 0 ) ( 42000 1000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 2000 + SHAPE STRIPE ( 0 20000 ) ( 62000 20000 )
      NEW M9 2000 + SHAPE STRIPE ( 15000 0 ) ( 15000 62000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M8 2000 + SHAPE STRIPE ( 0 40000 ) ( 62000 40000 )
      NEW M9 2000 + SHAPE STRIPE ( 47000 0 ) ( 47000 62000 ) ;
END SPECIALNETS
NETS 8 ;
    - probe[0] ( PIN probe[0] ) ( u_sampler probe[0] )
      + ROUTED M5 ( 31000 120 ) ( 31000 1120 ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_station_s0/q_reg\[0\] SI ) ;
    - chain_0_top ( u_station_s0/q_reg\[0\] QN ) ( u_capture_sw scan_in[0] ) ;
    - chain_0_sw ( u_capture_sw scan_out[0] ) ( u_capture_se scan_in[0] ) ;
    - chain_0_se ( u_capture_se scan_out[0] ) ( u_capture_nw scan_in[0] ) ;
    - chain_0_nw ( u_capture_nw scan_out[0] ) ( u_capture_ne scan_in[0] ) ;
    - chain_0_ne ( u_capture_ne scan_out[0] ) ( PIN scan_out[0] ) ;
    - sample[0] ( u_sampler sample[0] ) ( u_station_s0/q_reg\[0\] D )
      + ROUTED M3 ( 31000 4880 ) ( 31000 11500 ) ;
END NETS
END DESIGN
