VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tied_scan_enable ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 4 ;
  - u_flop SDFHx1_ASAP7_75t_R ;
  - u_gate ICGx1_ASAP7_75t_R ;
  - u_scan_en_buffer BUFx2_ASAP7_75t_R ;
  - u_tie TIELOx1_ASAP7_75t_R ;
END COMPONENTS
PINS 6 ;
  - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
  - d + NET d + DIRECTION INPUT + USE SIGNAL ;
  - enable + NET enable + DIRECTION INPUT + USE SIGNAL ;
  - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
  - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
  - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 9 ;
  - clk ( PIN clk ) ( u_gate CLK ) ;
  - gated_clk ( u_gate GCLK ) ( u_flop CLK ) ;
  - d ( PIN d ) ( u_flop D ) ;
  - enable ( PIN enable ) ( u_gate ENA ) ;
  - scan_en ( PIN scan_en ) ( u_scan_en_buffer A ) ;
  - scan_en_buffered ( u_scan_en_buffer Y ) ( u_gate SE ) ;
  - tie_lo ( u_tie L ) ( u_flop SE ) ;
  - scan_in ( PIN scan_in ) ( u_flop SI ) ;
  - scan_out ( PIN scan_out ) ( u_flop QN ) ;
END NETS
END DESIGN
