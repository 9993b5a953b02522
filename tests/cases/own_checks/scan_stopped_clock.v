module scan_pair (core_clk, ring_clk, core_rst_n, ring_rst_n, scan_en, scan_mode, data_in, data_out, scan_in, scan_out);
 input core_clk;
 input ring_clk;
 input core_rst_n;
 input ring_rst_n;
 input scan_en;
 input scan_mode;
 input [1:0] data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire core_d0;
 wire core_q0;
 wire core_d1;
 wire core_q1;
 wire core_q1_buffered;
 wire core_d2;
 wire core_q2;
 wire ring_d0;
 wire ring_q0;
 wire ring_q0_inverted;
 wire ring_d1;
 wire ring_q1;
 wire scan_en_buffered;
 wire gated_clk;

 NAND2xp5_ASAP7_75t_R core_gate0 (.A(data_in[0]), .B(core_rst_n), .Y(core_d0));
 SDFHx1_ASAP7_75t_R core_reg0 (.CLK(core_clk), .D(core_d0), .SE(scan_en), .SI(scan_in[0]), .QN(core_q0));
 XOR2xp5_ASAP7_75t_R core_gate1 (.A(core_q0), .B(data_in[1]), .Y(core_d1));
 ICGx1_ASAP7_75t_R core_clock_gate (.CLK(core_clk), .ENA(data_in[1]), .SE(scan_mode), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R core_reg1 (.CLK(1'b0), .D(core_d1), .SE(scan_en), .SI(core_q0), .QN(core_q1));
 BUFx2_ASAP7_75t_L core_buffer (.A(core_q1), .Y(core_q1_buffered));
 INVx1_ASAP7_75t_SL core_gate2 (.A(core_q1), .Y(core_d2));
 BUFx2_ASAP7_75t_R scan_en_buffer (.A(scan_en), .Y(scan_en_buffered));
 SDFHx2_ASAP7_75t_R core_reg2 (.CLK(core_clk), .D(core_d2), .SE(scan_en_buffered), .SI(core_q1_buffered), .QN(core_q2));

 NAND2xp5_ASAP7_75t_R ring_gate0 (.A(ring_q1), .B(ring_rst_n), .Y(ring_d0));
 SDFHx1_ASAP7_75t_R ring_reg0 (.CLK(ring_clk), .D(ring_d0), .SE(scan_en), .SI(scan_in[1]), .QN(ring_q0));
 INVx1_ASAP7_75t_R ring_inverter (.A(ring_q0), .Y(ring_q0_inverted));
 AND2x2_ASAP7_75t_R ring_gate1 (.A(ring_q0), .B(core_q2), .Y(ring_d1));
 SDFHx1_ASAP7_75t_R ring_reg1 (.CLK(ring_clk), .D(ring_d1), .SE(scan_en_buffered), .SI(ring_q0_inverted), .QN(ring_q1));
 TAPCELL_ASAP7_75t_R tap0 ();

 assign data_out = ring_q1;
 assign scan_out[0] = core_q2;
 assign scan_out[1] = ring_q1;
endmodule
