// AXI clock gate enable from div_phase
//
// The enable register passes one core edge out of two at most: it is set
// in the cycle before an AXI edge when div_phase was 1, and never in two
// successive cycles. When the synchronized lock falls, one more AXI edge is
// let through so that the AXI block drives its outputs low, then the gate is
// held off until lock returns.
module trc_axi_clock_ctrl (
  input      clk,
  input      rst_n_q,
  input      div_phase,
  input      lock,
  output reg gate_enable,
  output     gate_enable_next
);

  reg stopped;

  assign gate_enable_next = div_phase && !gate_enable && (lock || !stopped);

  always @(posedge clk) begin
    gate_enable <= gate_enable_next;
  end

  // Stop after the AXI block has seen lock low at one of its edges
  // Cleared while rst_n is low so the gate starts from a known state at
  // power-up; the AXI outputs are held low by the low lock meanwhile.
  always @(posedge clk) begin
    if (!rst_n_q || lock) begin
      stopped <= 1'b0;
    end else if (gate_enable) begin
      stopped <= 1'b1;
    end
  end

endmodule
