// Two-flop synchronizer
module trc_sync2 (
  input      clk,
  input      d,
  output reg q
);

  // first stage feeds the second and nothing else
  reg stage1;

  always @(posedge clk) begin
    stage1 <= d;
  end

  always @(posedge clk) begin
    q <= stage1;
  end

endmodule
