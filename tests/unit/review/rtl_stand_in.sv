// Stands in for the block under reset_window_tb.sv with the RTL alone, to run the bench on an RTL before a netlist.
module arganil_idft (
  input  logic          core_clk,
  input  logic          ring_clk,
  input  logic          core_rst_n,
  input  logic          ring_rst_n,
  input  logic          desc_valid,
  output logic          desc_ready,
  input  logic [31:0]   desc_data,
  input  logic          smp_valid,
  output logic          smp_ready,
  input  logic [127:0]  smp_data,
  output logic          out_valid,
  input  logic          out_ready,
  output logic [127:0]  out_data,
  output logic          out_hdr,
  output logic          out_last,
  input  logic          ring_in_valid,
  input  logic [31:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [31:0]   ring_out_data,
  input  logic [3:0]    ring_id,
  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  arganil_idft_new #(.TWIDDLE_LANES(`ARGANIL_TWIDDLE_LANES)) u_new (.*);

  final $display("lockstep: none, the RTL alone");

endmodule
