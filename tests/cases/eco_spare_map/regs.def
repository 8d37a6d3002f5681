VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN regs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 33 ;
- valid_q$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 24000 24000 ) N ;
- write_q$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 24000 26000 ) N ;
- rst_q$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 50000 20000 ) N ;
- addr_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 22000 28000 ) N ;
- addr_q\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 23000 28000 ) N ;
- wdata_q\[5\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 26000 22000 ) N ;
- other_q$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 30000 ) N ;
- rdata_q\[5\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 22000 ) N ;
- u_write OR2x2_ASAP7_75t_R + PLACED ( 24000 25000 ) N ;
- u_status OR2x2_ASAP7_75t_R + PLACED ( 23000 27000 ) N ;
- u_drop_inv INVx2_ASAP7_75t_R + PLACED ( 21000 18000 ) N ;
- u_rst_buf BUFx2_ASAP7_75t_R + PLACED ( 49000 21000 ) N ;
- u_other_inv INVx2_ASAP7_75t_R + PLACED ( 30000 31000 ) N ;
- u_zero AND2x2_ASAP7_75t_R + PLACED ( 29000 30000 ) N ;
- u_decoy OR2x2_ASAP7_75t_R + PLACED ( 21000 21000 ) N ;
- u_rdata_tie TIELOx1_ASAP7_75t_R + PLACED ( 18000 23000 ) N ;
- u_rdata_out INVx2_ASAP7_75t_R + PLACED ( 18000 24000 ) N ;
- spare_bank_2_nand2xp5_0 NAND2xp5_ASAP7_75t_R + FIXED ( 19000 19000 ) N ;
- spare_bank_2_nand2xp5_1 NAND2xp5_ASAP7_75t_R + FIXED ( 19500 19000 ) N ;
- spare_bank_2_nor2xp67_0 NOR2xp67_ASAP7_75t_R + FIXED ( 20000 19000 ) N ;
- spare_bank_2_nor2xp67_1 NOR2xp67_ASAP7_75t_R + FIXED ( 20500 19000 ) N ;
- spare_bank_2_nor2xp67_2 NOR2xp67_ASAP7_75t_R + FIXED ( 21000 19000 ) N ;
- spare_bank_2_invx2_0 INVx2_ASAP7_75t_R + FIXED ( 19000 20000 ) N ;
- spare_bank_2_invx2_1 INVx2_ASAP7_75t_R + FIXED ( 19500 20000 ) N ;
- spare_bank_2_invx2_2 INVx2_ASAP7_75t_R + FIXED ( 20000 20000 ) N ;
- spare_bank_2_oai21xp5_0 OAI21xp5_ASAP7_75t_R + FIXED ( 20500 20000 ) N ;
- spare_bank_2_aoi21xp5_0 AOI21xp5_ASAP7_75t_R + FIXED ( 21000 20000 ) N ;
- spare_bank_2_oai22xp5_0 OAI22xp5_ASAP7_75t_R + FIXED ( 19000 21000 ) N ;
- spare_bank_2_sdfhx1_0 SDFHx1_ASAP7_75t_R + FIXED ( 20000 21000 ) N ;
- spare_bank_2_tielo_0 TIELOx1_ASAP7_75t_R + FIXED ( 21000 21500 ) N ;
- spare_grid_1_1_nand2xp5_0 NAND2xp5_ASAP7_75t_R + FIXED ( 80000 80000 ) N ;
- spare_grid_1_1_invx2_0 INVx2_ASAP7_75t_R + FIXED ( 80500 80000 ) N ;
- spare_grid_1_1_tielo_0 TIELOx1_ASAP7_75t_R + FIXED ( 81000 80000 ) N ;
END COMPONENTS
PINS 11 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK ;
- d_valid + NET d_valid + DIRECTION INPUT + USE SIGNAL ;
- d_write + NET d_write + DIRECTION INPUT + USE SIGNAL ;
- d_rst + NET d_rst + DIRECTION INPUT + USE SIGNAL ;
- d_addr\[0\] + NET d_addr\[0\] + DIRECTION INPUT + USE SIGNAL ;
- d_addr\[1\] + NET d_addr\[1\] + DIRECTION INPUT + USE SIGNAL ;
- d_wdata5 + NET d_wdata5 + DIRECTION INPUT + USE SIGNAL ;
- d_other + NET d_other + DIRECTION INPUT + USE SIGNAL ;
- drop + NET drop + DIRECTION INPUT + USE SIGNAL ;
- rdata5 + NET rdata5 + DIRECTION OUTPUT + USE SIGNAL ;
- marks_clear + NET decoy_run + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 34 ;
- clk ( PIN clk ) ( valid_q$_DFF_P_ CLK ) ( write_q$_DFF_P_ CLK ) ( rst_q$_DFF_P_ CLK ) ( addr_q\[0\]$_DFF_P_ CLK ) ( addr_q\[1\]$_DFF_P_ CLK ) ( wdata_q\[5\]$_DFF_P_ CLK ) ( other_q$_DFF_P_ CLK ) ( rdata_q\[5\]$_DFF_P_ CLK ) + USE CLOCK ;
- d_valid ( PIN d_valid ) ( valid_q$_DFF_P_ D ) + USE SIGNAL ;
- d_write ( PIN d_write ) ( write_q$_DFF_P_ D ) + USE SIGNAL ;
- d_rst ( PIN d_rst ) ( rst_q$_DFF_P_ D ) + USE SIGNAL ;
- d_addr\[0\] ( PIN d_addr\[0\] ) ( addr_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
- d_addr\[1\] ( PIN d_addr\[1\] ) ( addr_q\[1\]$_DFF_P_ D ) + USE SIGNAL ;
- d_wdata5 ( PIN d_wdata5 ) ( wdata_q\[5\]$_DFF_P_ D ) + USE SIGNAL ;
- d_other ( PIN d_other ) ( other_q$_DFF_P_ D ) + USE SIGNAL ;
- valid_n ( valid_q$_DFF_P_ QN ) ( u_write A ) + USE SIGNAL ;
- write_qn ( write_q$_DFF_P_ QN ) ( u_write B ) + USE SIGNAL ;
- write_n ( u_write Y ) + USE SIGNAL ;
- addr0_n ( addr_q\[0\]$_DFF_P_ QN ) ( u_status A ) + USE SIGNAL ;
- addr1_n ( addr_q\[1\]$_DFF_P_ QN ) ( u_status B ) + USE SIGNAL ;
- status_n ( u_status Y ) + USE SIGNAL ;
- wdata5_n ( wdata_q\[5\]$_DFF_P_ QN ) + USE SIGNAL ;
- drop ( PIN drop ) ( u_drop_inv A ) + USE SIGNAL ;
- drop_n ( u_drop_inv Y ) + USE SIGNAL ;
- rst_qn ( rst_q$_DFF_P_ QN ) ( u_rst_buf A ) + USE SIGNAL ;
- rst_far ( u_rst_buf Y ) ( u_decoy A ) + USE SIGNAL ;
- other_n ( other_q$_DFF_P_ QN ) ( u_other_inv A ) ( u_zero A ) + USE SIGNAL ;
- other ( u_other_inv Y ) ( u_zero B ) + USE SIGNAL ;
- zero ( u_zero Y ) ( u_decoy B ) + USE SIGNAL ;
- decoy_run ( PIN marks_clear ) ( u_decoy Y ) + USE SIGNAL ;
- rdata5_old ( u_rdata_tie L ) ( rdata_q\[5\]$_DFF_P_ D ) + USE SIGNAL ;
- rdata5_n ( rdata_q\[5\]$_DFF_P_ QN ) ( u_rdata_out A ) + USE SIGNAL ;
- rdata5 ( PIN rdata5 ) ( u_rdata_out Y ) + USE SIGNAL ;
- spare_bank_2_tie_lo ( spare_bank_2_tielo_0 L ) ( spare_bank_2_nand2xp5_0 A ) ( spare_bank_2_nand2xp5_0 B )
  ( spare_bank_2_nand2xp5_1 A ) ( spare_bank_2_nand2xp5_1 B ) ( spare_bank_2_nor2xp67_0 A ) ( spare_bank_2_nor2xp67_0 B )
  ( spare_bank_2_nor2xp67_1 A ) ( spare_bank_2_nor2xp67_1 B ) ( spare_bank_2_nor2xp67_2 A ) ( spare_bank_2_nor2xp67_2 B )
  ( spare_bank_2_invx2_0 A ) ( spare_bank_2_invx2_1 A ) ( spare_bank_2_invx2_2 A )
  ( spare_bank_2_oai21xp5_0 A1 ) ( spare_bank_2_oai21xp5_0 A2 ) ( spare_bank_2_oai21xp5_0 B )
  ( spare_bank_2_aoi21xp5_0 A1 ) ( spare_bank_2_aoi21xp5_0 A2 ) ( spare_bank_2_aoi21xp5_0 B )
  ( spare_bank_2_oai22xp5_0 A1 ) ( spare_bank_2_oai22xp5_0 A2 ) ( spare_bank_2_oai22xp5_0 B1 ) ( spare_bank_2_oai22xp5_0 B2 )
  ( spare_bank_2_sdfhx1_0 D ) ( spare_bank_2_sdfhx1_0 SE ) ( spare_bank_2_sdfhx1_0 SI ) ( spare_bank_2_sdfhx1_0 CLK )
  + USE SIGNAL ;
- spare_grid_1_1_tie_lo ( spare_grid_1_1_tielo_0 L ) ( spare_grid_1_1_nand2xp5_0 A ) ( spare_grid_1_1_nand2xp5_0 B )
  ( spare_grid_1_1_invx2_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
