VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sram_gates ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 13 ;
  - u_bank.write_q SDFHx1_ASAP7_75t_R ;
  - u_bank.read_q SDFHx1_ASAP7_75t_R ;
  - u_bank.decode_0 AND2x2_ASAP7_75t_R ;
  - u_bank.decode_1 NOR2xp33_ASAP7_75t_R ;
  - u_bank.ce_buffer BUFx2_ASAP7_75t_R ;
  - u_scan_en_buffer BUFx2_ASAP7_75t_R ;
  - u_clock_buffer BUFx4_ASAP7_75t_R ;
  - u_bank.g_sram_0.u_gate ICGx1_ASAP7_75t_R ;
  - u_bank.g_sram_1.u_gate ICGx1_ASAP7_75t_R ;
  - u_bank.g_sram_0.u_feed BUFx4_ASAP7_75t_R ;
  - u_bank.g_sram_0.u_macro fakeram_256x64 ;
  - u_bank.g_sram_1.u_macro fakeram_256x64 ;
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
NETS 18 ;
  - clk ( PIN clk ) ( u_clock_buffer A ) ;
  - clk_leaf ( u_clock_buffer Y ) ( u_bank.write_q CLK ) ( u_bank.read_q CLK ) ( u_bank.g_sram_0.u_gate CLK ) ( u_bank.g_sram_1.u_gate CLK ) ;
  - d ( PIN d ) ( u_bank.write_q D ) ( u_bank.read_q D ) ;
  - enable ( PIN enable ) ;
  - scan_en ( PIN scan_en ) ( u_scan_en_buffer A ) ;
  - scan_en_buffered ( u_scan_en_buffer Y ) ( u_bank.write_q SE ) ( u_bank.read_q SE ) ( u_bank.g_sram_0.u_gate SE ) ( u_bank.g_sram_1.u_gate SE ) ;
  - scan_in ( PIN scan_in ) ( u_bank.write_q SI ) ;
  - write_n ( u_bank.write_q QN ) ( u_bank.read_q SI ) ( u_bank.decode_0 A ) ( u_bank.decode_1 A ) ;
  - read_n ( u_bank.read_q QN ) ( u_bank.decode_0 B ) ( u_bank.decode_1 B ) ( PIN scan_out ) ;
  - ce_0 ( u_bank.decode_0 Y ) ( u_bank.g_sram_0.u_gate ENA ) ( u_bank.ce_buffer A ) ;
  - ce_0_copy ( u_bank.ce_buffer Y ) ( u_bank.g_sram_0.u_macro ce_in ) ;
  - ce_1 ( u_bank.decode_1 Y ) ( u_bank.g_sram_1.u_gate ENA ) ( u_bank.g_sram_1.u_macro ce_in ) ;
  - gated_clk_0 ( u_bank.g_sram_0.u_gate GCLK ) ( u_bank.g_sram_0.u_feed A ) ;
  - sram_clk_0 ( u_bank.g_sram_0.u_feed Y ) ( u_bank.g_sram_0.u_macro clk ) ;
  - gated_clk_1 ( u_bank.g_sram_1.u_gate GCLK ) ( u_bank.g_sram_1.u_macro clk ) ;
  - tie_lo ( u_tie L ) ;
  - rd_0 ( u_bank.g_sram_0.u_macro rd_out[0] ) ;
  - rd_1 ( u_bank.g_sram_1.u_macro rd_out[0] ) ;
END NETS
END DESIGN
