VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trc_capture ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 30000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 370 BY 111 STEP 54 270 ;
COMPONENTS 5 ;
    - u_logic logic_block + FIXED ( 0 0 ) N ;
    - chain_0_reg SDFHx1_ASAP7_75t_R + PLACED ( 1000 25000 ) N ;
    - scan_buffer BUFx2_ASAP7_75t_R + PLACED ( 2000 25000 ) N ;
    - logic_buffer BUFx2_ASAP7_75t_R + PLACED ( 3000 25000 ) N ;
    - logic_inverter INVx1_ASAP7_75t_R + PLACED ( 4000 25000 ) N ;
END COMPONENTS
PINS 3 ;
    - smp_data[0] + NET smp_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 19850 12012 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 19850 20012 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 19850 21012 ) N ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( logic_buffer A ) ( scan_buffer A ) ;
    - scan_net ( scan_buffer Y ) ( chain_0_reg SI ) ;
    - logic_net ( logic_buffer Y ) ( logic_inverter A ) ;
    - scan_out[0] ( chain_0_reg QN ) ( PIN scan_out[0] ) ;
END NETS
END DESIGN
