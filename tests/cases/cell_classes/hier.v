module bfly_wfta5(clk, a, y);
  input clk;
  input a;
  output y;
  NAND2x1_ASAP7_75t_R _01_ (.A(a), .B(a), .Y(y));
endmodule

module tw_lane$1(clk, a, y);
  input clk;
  input a;
  output y;
  INVx1_ASAP7_75t_R _01_ (.A(a), .Y(y));
endmodule

module compute_loop(clk, a, y);
  input clk;
  input a;
  output y;
  wire b;
  bfly_wfta5 u_bfly (.clk(clk), .a(a), .y(b));
  tw_lane$1 \g_lane[0].u_lane  (.clk(clk), .a(b), .y(y));
endmodule

module sched(clk, a, y);
  input clk;
  input a;
  output y;
  SDFHx1_ASAP7_75t_R \state$_DFF_P_  (.CLK(clk), .D(a), .SE(1'b0), .SI(1'b0), .QN(y));
endmodule

module mini(clk, a, y);
  input clk;
  input a;
  output y;
  wire b;
  sched u_sched (.clk(clk), .a(a), .y(b));
  compute_loop u_compute_loop (.clk(clk), .a(b), .y(y));
  ICGx1_ASAP7_75t_R \u_top_clock_gate.u_icg  (.CLK(clk), .ENA(a), .SE(1'b0), .GCLK());
endmodule
