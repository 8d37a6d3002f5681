// Core clock source select, built from kit cells so synthesis keeps it
module trc_clock_mux (
  input  pll_clk,
  input  scan_clk,
  input  select,
  output clk_out
);

  wire select_n;

  INVx1_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (pll_clk),
    .A2 (select_n),
    .B1 (scan_clk),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
