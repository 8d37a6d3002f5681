// Random writes, drops and reads on the small fixed netlist, checked cycle by cycle against the RTL's function
`timescale 1ns/1ps

module sticky_tb;

  localparam int CYCLES = 2000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic write = 1'b0;
  logic hit_status = 1'b0;
  logic wdata5 = 1'b0;
  logic read = 1'b0;
  logic drop = 1'b0;
  logic rdata5;

  sticky dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .scan_in    (1'b0),
    .scan_out   (),
    .write      (write),
    .hit_status (hit_status),
    .wdata5     (wdata5),
    .read       (read),
    .drop       (drop),
    .rdata5     (rdata5)
  );

  always #0.5 clk = ~clk;

  // model
  logic line_lost;
  logic rdata5_model;
  int errors = 0;

  always @(posedge clk) begin
    line_lost <= rst ? 1'b0 : drop | (line_lost & ~(write & hit_status & wdata5));
    rdata5_model <= read & hit_status & line_lost;
  end

  // Resets come rarely and drops often enough that the bit is set between most clears.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle > 2 && rdata5 !== rdata5_model) begin
        errors++;
        if (errors <= 5)
          $display("cycle %0d: rdata5 %b, expected %b", cycle, rdata5, rdata5_model);
      end
      rst = cycle < 2 || $urandom_range(99) == 0;
      write = $urandom_range(1);
      hit_status = $urandom_range(1);
      wdata5 = $urandom_range(1);
      read = $urandom_range(1);
      drop = $urandom_range(7) == 0;
    end
    if (errors == 0)
      $display("BENCH PASS: %0d cycles", CYCLES);
    else
      $display("BENCH FAIL: %0d of %0d cycles wrong", errors, CYCLES);
    $finish;
  end

endmodule
