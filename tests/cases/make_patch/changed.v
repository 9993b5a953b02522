module top(clk, ab, c, y);
  input clk;
  input [1:0] ab;
  input c;
  output y;
  wire k1, k2, k3, k4, k5, s0, s1, s2;
  NAND2xp5_ASAP7_75t_R h1 (.A(ab[0]), .B(ab[1]), .Y(k1));
  INVx1_ASAP7_75t_R h2 (.A(k1), .Y(k2));
  DFFHQNx1_ASAP7_75t_R \r0$_DFF_P_  (.CLK(clk), .D(k2), .QN(s0));
  XOR2xp5_ASAP7_75t_R h3 (.A(s0), .B(c), .Y(k3));
  AND2x2_ASAP7_75t_R h4 (.A(k3), .B(ab[1]), .Y(k4));
  DFFHQNx1_ASAP7_75t_R \r1$_DFF_P_  (.CLK(clk), .D(k4), .QN(s1));
  AND2x2_ASAP7_75t_R h5 (.A(ab[0]), .B(s1), .Y(k5));
  DFFHQNx1_ASAP7_75t_R \r2$_DFF_P_  (.CLK(clk), .D(k5), .QN(s2));
  NAND2xp5_ASAP7_75t_R h6 (.A(s2), .B(s0), .Y(y));
endmodule
