// Clock gate cell that loses the 40th edge enabled by ENA alone
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enabled;
  reg functional;
  reg skip = 1'b0;
  integer passed = 0;

  always_latch if (!CLK) begin
    enabled <= ENA | SE;
    functional <= ENA & !SE;
    skip <= ENA & !SE && passed == 39;
  end

  always @(posedge CLK)
    if (functional) passed <= passed + 1;

  assign GCLK = CLK & enabled & !skip;
endmodule
