module t(a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire n1;
  wire q1;
  NAND2xp5_ASAP7_75t_R g1 (.A(a), .B(b), .Y(n1));
  DFFHQNx1_ASAP7_75t_R \r1$_DFF_P_ (.CLK(clk), .D(n1), .QN(q1));
  INVx1_ASAP7_75t_R g2 (.A(q1), .Y(y));
endmodule
