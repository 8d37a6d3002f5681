// Clock gate cell whose enable latch is stuck at 1
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enabled;

  always_latch if (!CLK) enabled <= 1'b1;

  assign GCLK = CLK & enabled;
endmodule
