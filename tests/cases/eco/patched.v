module t(a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire n1;
  wire n2;
  wire q1;
  wire q2;
  DFFHQNx1_ASAP7_75t_R \r2$_DFF_P_ (.CLK(clk), .D(a), .QN(q2));
  NOR2xp33_ASAP7_75t_R g1 (.A(b), .B(q2), .Y(n1));
  INVx1_ASAP7_75t_R g3 (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R \r1$_DFF_P_ (.CLK(clk), .D(n2), .QN(q1));
  INVx1_ASAP7_75t_R g2 (.A(q1), .Y(y));
endmodule
