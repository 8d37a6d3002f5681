// Two-flop synchronizer
module trc_sync2 (
  input  clk,
  input  d,
  output q
);

  wire stage1_n;

  // The kit flops have QN only, so the first stage stores ~d and the
  // second stage restores the polarity.
  DFFHQNx1_ASAP7_75t_R u_stage1 (
    .CLK (clk),
    .D   (d),
    .QN  (stage1_n)
  );

  DFFHQNx1_ASAP7_75t_R u_stage2 (
    .CLK (clk),
    .D   (stage1_n),
    .QN  (q)
  );

endmodule
