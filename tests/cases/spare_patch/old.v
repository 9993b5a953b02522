module top (clk, d, en, q);
  input clk;
  input d;
  input en;
  output q;
  wire n1;
  wire qn;
  AND2x2_ASAP7_75t_R g1 (.A(d), .B(en), .Y(n1));
  DFFHQNx1_ASAP7_75t_R \u_loop.ce[0]$_DFFE_PP_  (.CLK(clk), .D(n1), .QN(qn));
  INVx1_ASAP7_75t_R g2 (.A(qn), .Y(q));
endmodule
