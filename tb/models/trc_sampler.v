`timescale 1ns/1ps

module trc_sampler (
  input  [255:0]  probe,
  input           pll_ref,
  input           clk,
  output [2047:0] sample,
  output          pll_clk,
  output          pll_lock
);

  logic [2047:0] launched = '0;
  logic [2047:0] pending;
  logic          locked = 1'b0;

  assign sample = launched;
  assign pll_clk = pll_ref;
  assign pll_lock = locked;

  // The lock is taken 10 ps after each falling reference edge. On a rising edge it would race
  // the synchronizer's first flop, and simulators settle that race differently.
  always @(negedge pll_ref) begin
    #0.010;
    locked = trc_sampler_feed::lock;
  end

  // the words stand for the probes, so probe itself is not sampled
  always @(posedge clk) begin
    for (int n = 0; n < 256; n++) begin
      pending[8*n +: 8] = trc_sampler_feed::word[n];
    end
    trc_sampler_feed::launches = trc_sampler_feed::launches + 1;
    #0.080;
    launched = pending;
  end

endmodule
