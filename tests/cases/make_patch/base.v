module top(clk, ab, c, y);
  input clk;
  input [1:0] ab;
  input c;
  output y;
  wire n1, n2, n3, n4, q0, q1, q2;
  NAND2xp5_ASAP7_75t_R g1 (.A(ab[0]), .B(ab[1]), .Y(n1));
  INVx1_ASAP7_75t_R g2 (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R \r0$_DFF_P_  (.CLK(clk), .D(n2), .QN(q0));
  XOR2xp5_ASAP7_75t_R g3 (.A(q0), .B(c), .Y(n3));
  DFFHQNx1_ASAP7_75t_R \r1$_DFF_P_  (.CLK(clk), .D(n3), .QN(q1));
  OR2x2_ASAP7_75t_R g4 (.A(ab[0]), .B(q1), .Y(n4));
  DFFHQNx1_ASAP7_75t_R \r2$_DFF_P_  (.CLK(clk), .D(n4), .QN(q2));
  INVx1_ASAP7_75t_R g5 (.A(q2), .Y(y));
endmodule
