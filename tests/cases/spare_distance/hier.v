module sched(clk, a, y);
  input clk;
  input a;
  output y;
  wire b;
  SDFHx1_ASAP7_75t_R \state_a$_DFF_P_  (.CLK(clk), .D(a), .SE(1'b0), .SI(1'b0), .QN(b));
  SDFHx1_ASAP7_75t_R \state_b$_DFF_P_  (.CLK(clk), .D(b), .SE(1'b0), .SI(1'b0), .QN(y));
endmodule

module ring_node(clk, a, y);
  input clk;
  input a;
  output y;
  SDFHx1_ASAP7_75t_R \count$_DFF_P_  (.CLK(clk), .D(a), .SE(1'b0), .SI(1'b0), .QN(y));
endmodule

module mini(clk, a, y);
  input clk;
  input a;
  output y;
  wire b;
  sched u_sched (.clk(clk), .a(a), .y(b));
  ring_node u_ring_node (.clk(clk), .a(b), .y(y));
endmodule
