module top(clk, ab, c, y);
  input clk;
  input [1:0] ab;
  input c;
  output y;
  wire m1, m2, m3, m4, m5, m6, p0, p1, p2;
  AND2x2_ASAP7_75t_SL u1 (.A(ab[1]), .B(ab[0]), .Y(m1));
  DFFHQNx1_ASAP7_75t_R \r0$_DFF_P_  (.CLK(clk), .D(m1), .QN(p0));
  XNOR2xp5_ASAP7_75t_R u2 (.A(p0), .B(c), .Y(m2));
  INVx1_ASAP7_75t_L u3 (.A(m2), .Y(m3));
  DFFHQNx1_ASAP7_75t_R \r1$_DFF_P_  (.CLK(clk), .D(m3), .QN(p1));
  NOR2xp33_ASAP7_75t_R u4 (.A(p1), .B(ab[0]), .Y(m4));
  INVx1_ASAP7_75t_R u5 (.A(m4), .Y(m5));
  BUFx2_ASAP7_75t_R u6 (.A(m5), .Y(m6));
  DFFHQNx1_ASAP7_75t_R \r2$_DFF_P_  (.CLK(clk), .D(m6), .QN(p2));
  INVx2_ASAP7_75t_R u7 (.A(p2), .Y(y));
endmodule
