// Sync input register and 64-bit timestamp base
module trc_timestamp (
  input             clk,
  input             rst,
  input             sync_in,
  output reg        sync_q,
  output reg [63:0] timestamp
);

  reg [1:0] sync_delay;

  // North input register
  always @(posedge clk) begin
    sync_q <= sync_in;
  end

  // The sample marked by sync_q enters the instances' input registers two
  // edges after sync_q, so the base is cleared at that same edge.
  always @(posedge clk) begin
    sync_delay <= {sync_delay[0], sync_q};
  end

  always @(posedge clk) begin
    if (rst || sync_delay[1]) begin
      timestamp <= 64'd0;
    end else begin
      timestamp <= timestamp + 64'd1;
    end
  end

endmodule
