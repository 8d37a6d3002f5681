// Station S0: sample register at the sampler's north edge
module trc_station_s0 (
  input             clk,
  input      [2047:0] sample,
  output reg [2047:0] sample_q
);

  always @(posedge clk) begin
    sample_q <= sample;
  end

endmodule
