module trc_capture (scan_in,
    scan_out);
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire net1;

 SDFHx1_ASAP7_75t_R \u_flop_c  (.CLK(clk),
    .D(net9),
    .QN(net1),
    .SE(scan_en),
    .SI(scan_in[0]));
 INVx1_ASAP7_75t_R inverter1 (.A(net1),
    .Y(scan_out[0]));
 TIELOx1_ASAP7_75t_R spare_grid_0_0_tie (.L(spare_grid_0_0_tie_lo));
 SDFHx1_ASAP7_75t_R spare_grid_0_0_sdfhx1_0 (.CLK(spare_grid_0_0_tie_lo),
    .D(spare_grid_0_0_tie_lo),
    .QN(),
    .SE(spare_grid_0_0_tie_lo),
    .SI(spare_grid_0_0_tie_lo));
endmodule
module laterite_trc (scan_in,
    scan_out);
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire net2;
 wire net3;
 wire net4;
 wire net5;

 BUFx2_ASAP7_75t_R hold1 (.A(scan_in[0]),
    .Y(net2));
 SDFHx1_ASAP7_75t_R \u_flop_a  (.CLK(clk),
    .D(net9),
    .QN(net3),
    .SE(scan_en),
    .SI(net2));
 SDFHx1_ASAP7_75t_R \u_lock_sync.u_stage1  (.CLK(clk),
    .D(net3),
    .QN(net4),
    .SE(scan_en),
    .SI(net3));
 SDFHx1_ASAP7_75t_R \u_flop_b  (.CLK(clk),
    .D(net9),
    .QN(net7),
    .SE(scan_en),
    .SI(net4));
 DLLx1_ASAP7_75t_R scan_lockup_0_0 (.CLK(clk),
    .D(net7),
    .Q(net5));
 TIELOx1_ASAP7_75t_R spare_arbiter_0_tie (.L(spare_arbiter_0_tie_lo));
 SDFHx1_ASAP7_75t_R spare_arbiter_0_sdfhx1_0 (.CLK(spare_arbiter_0_tie_lo),
    .D(spare_arbiter_0_tie_lo),
    .QN(),
    .SE(spare_arbiter_0_tie_lo),
    .SI(spare_arbiter_0_tie_lo));
 trc_capture u_capture_sw (.scan_in({scan_in[7],
    scan_in[6],
    scan_in[5],
    scan_in[4],
    scan_in[3],
    scan_in[2],
    scan_in[1],
    net5}),
    .scan_out({scan_out[7],
    scan_out[6],
    scan_out[5],
    scan_out[4],
    scan_out[3],
    scan_out[2],
    scan_out[1],
    scan_out[0]}));
endmodule
