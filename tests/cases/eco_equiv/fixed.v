// sticky.v as a metal-only fix builds it: the sticky bit in a spare scan flop and spare gates of
// group spare_bank_2, on a release whose rdata5 read 0
module sticky(clk, rst, scan_en, scan_in, scan_out, write, hit_status, wdata5, read, drop, rdata5);
  input clk;
  input rst;
  input scan_en;
  input scan_in;
  output scan_out;
  input write;
  input hit_status;
  input wdata5;
  input read;
  input drop;
  output rdata5;
  wire rdata5_n;
  wire rdata5_old;
  wire spare_bank_2_tie_lo;
  wire status_write_n;
  wire wdata5_n;
  wire lost_clear;
  wire drop_n;
  wire lost_hold;
  wire run;
  wire lost_next_n;
  wire lost_next;
  wire line_lost_n;
  wire status_n;
  wire lost_read;
  wire rdata5_read;
  wire rdata5_next;

  // release cells
  SDFHx1_ASAP7_75t_R rdata5$_SDFF_PP0_ (.QN(rdata5_n), .CLK(clk), .D(rdata5_next), .SE(scan_en), .SI(line_lost_n));
  INVx2_ASAP7_75t_R u_rdata5_out (.Y(rdata5), .A(rdata5_n));
  BUFx2_ASAP7_75t_R u_scan_out (.Y(scan_out), .A(rdata5_n));
  TIELOx1_ASAP7_75t_R u_rdata5_tie (.L(rdata5_old));

  // spares taken by the fix
  NAND2xp5_ASAP7_75t_R spare_bank_2_nand2xp5_0 (.Y(status_write_n), .A(write), .B(hit_status));
  INVx2_ASAP7_75t_R spare_bank_2_invx2_0 (.Y(wdata5_n), .A(wdata5));
  NOR2xp67_ASAP7_75t_R spare_bank_2_nor2xp67_0 (.Y(lost_clear), .A(status_write_n), .B(wdata5_n));
  INVx2_ASAP7_75t_R spare_bank_2_invx2_1 (.Y(drop_n), .A(drop));
  OAI21xp5_ASAP7_75t_R spare_bank_2_oai21xp5_0 (.Y(lost_hold), .A1(line_lost_n), .A2(lost_clear), .B(drop_n));
  INVx2_ASAP7_75t_R spare_bank_2_invx2_2 (.Y(run), .A(rst));
  NAND2xp5_ASAP7_75t_R spare_bank_2_nand2xp5_1 (.Y(lost_next_n), .A(run), .B(lost_hold));
  INVx2_ASAP7_75t_R spare_bank_2_invx2_3 (.Y(lost_next), .A(lost_next_n));
  SDFHx1_ASAP7_75t_R spare_bank_2_sdfhx1_0 (.QN(line_lost_n), .CLK(clk), .D(lost_next), .SE(scan_en), .SI(scan_in));
  INVx2_ASAP7_75t_R spare_bank_2_invx2_4 (.Y(status_n), .A(hit_status));
  NOR2xp67_ASAP7_75t_R spare_bank_2_nor2xp67_1 (.Y(lost_read), .A(status_n), .B(line_lost_n));
  AOI21xp5_ASAP7_75t_R spare_bank_2_aoi21xp5_0 (.Y(rdata5_read), .A1(read), .A2(lost_read), .B(rdata5_old));
  INVx2_ASAP7_75t_R spare_bank_2_invx2_5 (.Y(rdata5_next), .A(rdata5_read));

  // spares left
  TIELOx1_ASAP7_75t_R spare_bank_2_tielo_0 (.L(spare_bank_2_tie_lo));
  OAI22xp5_ASAP7_75t_R spare_bank_2_oai22xp5_0 (.Y(), .A1(spare_bank_2_tie_lo), .A2(spare_bank_2_tie_lo),
    .B1(spare_bank_2_tie_lo), .B2(spare_bank_2_tie_lo));
endmodule
