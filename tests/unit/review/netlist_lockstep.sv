// Stands in for the block under the review bench: a routed netlist (module arganil_idft_net) drives the ports, and
// the RTL under review (arganil_idft_new) runs beside it on the same inputs. The ports and the pins of the twelve
// data macros are compared every cycle.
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

  logic          rtl_desc_ready;
  logic          rtl_smp_ready;
  logic          rtl_out_valid;
  logic [127:0]  rtl_out_data;
  logic          rtl_out_hdr;
  logic          rtl_out_last;
  logic          rtl_ring_out_valid;
  logic [31:0]   rtl_ring_out_data;
  logic [15:0]   rtl_scan_out;

  arganil_idft_new #(.TWIDDLE_LANES(`ARGANIL_TWIDDLE_LANES)) u_new (
    .core_clk, .ring_clk, .core_rst_n, .ring_rst_n,
    .desc_valid, .desc_ready (rtl_desc_ready), .desc_data,
    .smp_valid, .smp_ready (rtl_smp_ready), .smp_data,
    .out_valid (rtl_out_valid), .out_ready, .out_data (rtl_out_data), .out_hdr (rtl_out_hdr), .out_last (rtl_out_last),
    .ring_in_valid, .ring_in_data, .ring_out_valid (rtl_ring_out_valid), .ring_out_data (rtl_ring_out_data), .ring_id,
    .scan_mode, .scan_en, .scan_in, .scan_out (rtl_scan_out)
  );

  arganil_idft_net u_net (
    .core_clk, .ring_clk, .core_rst_n, .ring_rst_n,
    .desc_valid, .desc_ready, .desc_data,
    .smp_valid, .smp_ready, .smp_data,
    .out_valid, .out_ready, .out_data, .out_hdr, .out_last,
    .ring_in_valid, .ring_in_data, .ring_out_valid, .ring_out_data, .ring_id,
    .scan_mode, .scan_en, .scan_in, .scan_out
  );

  // With +unpatched each register input of the metal fix of release 2.1 takes its base net again, which gives
  // release 2.0's function, so that the bench can be seen to fail on the layout.
  initial if ($test$plusargs("unpatched")) begin
    force u_net.eco21_second_read_ce0_d = u_net.\u_compute_loop._08869_ ;
    force u_net.eco21_second_read_ce1_d = u_net.\u_compute_loop._08872_ ;
    force u_net.eco21_second_read_ce2_d = u_net.\u_compute_loop._08945_ ;
    force u_net.eco21_second_read_ce3_d = u_net.\u_compute_loop._08873_ ;
  end

  longint cycles = 0;
  longint macro_cycles = 0;
  longint beats = 0;
  longint mismatches = 0;

  // Nothing is compared before each side's first reset has reached its registers, nor from a scan until four
  // cycles of the reset of the exit from test mode, because the RTL has no chains.
  bit [3:0] core_seen = '0;
  bit [3:0] ring_seen = '0;
  bit       core_armed = 1'b0;
  bit       ring_armed = 1'b0;

  always @(negedge core_clk) begin
    core_seen = (scan_en || scan_mode) ? 4'b0000 : {core_seen[2:0], u_new.core_rst};
    if (scan_en || scan_mode) core_armed = 1'b0;
    if (&core_seen) core_armed = 1'b1;
  end

  always @(negedge ring_clk) begin
    ring_seen = (scan_en || scan_mode) ? 4'b0000 : {ring_seen[2:0], u_new.ring_rst};
    if (scan_en || scan_mode) ring_armed = 1'b0;
    if (&ring_seen) ring_armed = 1'b1;
  end

  task automatic differ(input string what, input logic [127:0] netlist, input logic [127:0] reference);
    mismatches++;
    if (mismatches <= 20) begin
      $display("NETLIST MISMATCH at %0t: %s is %h on the netlist, the RTL gives %h", $time, what, netlist, reference);
    end
  endtask

  // ports
  always @(negedge core_clk) if (core_armed && !scan_en && !scan_mode) begin
    cycles++;
    if (desc_ready !== rtl_desc_ready) differ("desc_ready", 128'(desc_ready), 128'(rtl_desc_ready));
    if (smp_ready !== rtl_smp_ready) differ("smp_ready", 128'(smp_ready), 128'(rtl_smp_ready));
    if (out_valid !== rtl_out_valid) differ("out_valid", 128'(out_valid), 128'(rtl_out_valid));
    if (out_valid && rtl_out_valid) begin
      beats++;
      if ({out_last, out_hdr, out_data} !== {rtl_out_last, rtl_out_hdr, rtl_out_data}) begin
        differ("out_data", out_data, rtl_out_data);
      end
    end
  end

  always @(negedge ring_clk) if (ring_armed && !scan_en && !scan_mode) begin
    if (ring_out_valid !== rtl_ring_out_valid) differ("ring_out_valid", 128'(ring_out_valid), 128'(rtl_ring_out_valid));
    if (ring_out_valid && ring_out_data !== rtl_ring_out_data) differ("ring_out_data", 128'(ring_out_data), 128'(rtl_ring_out_data));
  end

  // data macros: select, write enable and row of every access, and the data of every write
  always @(negedge core_clk) if (core_armed && !scan_en && !scan_mode) begin
    macro_cycles++;
    if (u_net.\u_buf_banks.g_set[0].g_bank[0].u_sram.u_macro .ce_in !== u_new.u_buf_banks.g_set[0].g_bank[0].u_sram.u_macro.ce_in
        || (u_new.u_buf_banks.g_set[0].g_bank[0].u_sram.u_macro.ce_in && (u_net.\u_buf_banks.g_set[0].g_bank[0].u_sram.u_macro .we_in !== u_new.u_buf_banks.g_set[0].g_bank[0].u_sram.u_macro.we_in || u_net.\u_buf_banks.g_set[0].g_bank[0].u_sram.u_macro .addr_in !== u_new.u_buf_banks.g_set[0].g_bank[0].u_sram.u_macro.addr_in))
        || (u_new.u_buf_banks.g_set[0].g_bank[0].u_sram.u_macro.ce_in && u_new.u_buf_banks.g_set[0].g_bank[0].u_sram.u_macro.we_in && u_net.\u_buf_banks.g_set[0].g_bank[0].u_sram.u_macro .wd_in !== u_new.u_buf_banks.g_set[0].g_bank[0].u_sram.u_macro.wd_in)) begin
      differ("set 0 bank 0 ce, we, addr, write data", {u_net.\u_buf_banks.g_set[0].g_bank[0].u_sram.u_macro .ce_in, u_net.\u_buf_banks.g_set[0].g_bank[0].u_sram.u_macro .we_in, u_net.\u_buf_banks.g_set[0].g_bank[0].u_sram.u_macro .addr_in, u_net.\u_buf_banks.g_set[0].g_bank[0].u_sram.u_macro .wd_in[63:0]},
             {u_new.u_buf_banks.g_set[0].g_bank[0].u_sram.u_macro.ce_in, u_new.u_buf_banks.g_set[0].g_bank[0].u_sram.u_macro.we_in, u_new.u_buf_banks.g_set[0].g_bank[0].u_sram.u_macro.addr_in, u_new.u_buf_banks.g_set[0].g_bank[0].u_sram.u_macro.wd_in[63:0]});
    end
  end

  always @(negedge core_clk) if (core_armed && !scan_en && !scan_mode) begin
    macro_cycles++;
    if (u_net.\u_buf_banks.g_set[0].g_bank[1].u_sram.u_macro .ce_in !== u_new.u_buf_banks.g_set[0].g_bank[1].u_sram.u_macro.ce_in
        || (u_new.u_buf_banks.g_set[0].g_bank[1].u_sram.u_macro.ce_in && (u_net.\u_buf_banks.g_set[0].g_bank[1].u_sram.u_macro .we_in !== u_new.u_buf_banks.g_set[0].g_bank[1].u_sram.u_macro.we_in || u_net.\u_buf_banks.g_set[0].g_bank[1].u_sram.u_macro .addr_in !== u_new.u_buf_banks.g_set[0].g_bank[1].u_sram.u_macro.addr_in))
        || (u_new.u_buf_banks.g_set[0].g_bank[1].u_sram.u_macro.ce_in && u_new.u_buf_banks.g_set[0].g_bank[1].u_sram.u_macro.we_in && u_net.\u_buf_banks.g_set[0].g_bank[1].u_sram.u_macro .wd_in !== u_new.u_buf_banks.g_set[0].g_bank[1].u_sram.u_macro.wd_in)) begin
      differ("set 0 bank 1 ce, we, addr, write data", {u_net.\u_buf_banks.g_set[0].g_bank[1].u_sram.u_macro .ce_in, u_net.\u_buf_banks.g_set[0].g_bank[1].u_sram.u_macro .we_in, u_net.\u_buf_banks.g_set[0].g_bank[1].u_sram.u_macro .addr_in, u_net.\u_buf_banks.g_set[0].g_bank[1].u_sram.u_macro .wd_in[63:0]},
             {u_new.u_buf_banks.g_set[0].g_bank[1].u_sram.u_macro.ce_in, u_new.u_buf_banks.g_set[0].g_bank[1].u_sram.u_macro.we_in, u_new.u_buf_banks.g_set[0].g_bank[1].u_sram.u_macro.addr_in, u_new.u_buf_banks.g_set[0].g_bank[1].u_sram.u_macro.wd_in[63:0]});
    end
  end

  always @(negedge core_clk) if (core_armed && !scan_en && !scan_mode) begin
    macro_cycles++;
    if (u_net.\u_buf_banks.g_set[0].g_bank[2].u_sram.u_macro .ce_in !== u_new.u_buf_banks.g_set[0].g_bank[2].u_sram.u_macro.ce_in
        || (u_new.u_buf_banks.g_set[0].g_bank[2].u_sram.u_macro.ce_in && (u_net.\u_buf_banks.g_set[0].g_bank[2].u_sram.u_macro .we_in !== u_new.u_buf_banks.g_set[0].g_bank[2].u_sram.u_macro.we_in || u_net.\u_buf_banks.g_set[0].g_bank[2].u_sram.u_macro .addr_in !== u_new.u_buf_banks.g_set[0].g_bank[2].u_sram.u_macro.addr_in))
        || (u_new.u_buf_banks.g_set[0].g_bank[2].u_sram.u_macro.ce_in && u_new.u_buf_banks.g_set[0].g_bank[2].u_sram.u_macro.we_in && u_net.\u_buf_banks.g_set[0].g_bank[2].u_sram.u_macro .wd_in !== u_new.u_buf_banks.g_set[0].g_bank[2].u_sram.u_macro.wd_in)) begin
      differ("set 0 bank 2 ce, we, addr, write data", {u_net.\u_buf_banks.g_set[0].g_bank[2].u_sram.u_macro .ce_in, u_net.\u_buf_banks.g_set[0].g_bank[2].u_sram.u_macro .we_in, u_net.\u_buf_banks.g_set[0].g_bank[2].u_sram.u_macro .addr_in, u_net.\u_buf_banks.g_set[0].g_bank[2].u_sram.u_macro .wd_in[63:0]},
             {u_new.u_buf_banks.g_set[0].g_bank[2].u_sram.u_macro.ce_in, u_new.u_buf_banks.g_set[0].g_bank[2].u_sram.u_macro.we_in, u_new.u_buf_banks.g_set[0].g_bank[2].u_sram.u_macro.addr_in, u_new.u_buf_banks.g_set[0].g_bank[2].u_sram.u_macro.wd_in[63:0]});
    end
  end

  always @(negedge core_clk) if (core_armed && !scan_en && !scan_mode) begin
    macro_cycles++;
    if (u_net.\u_buf_banks.g_set[0].g_bank[3].u_sram.u_macro .ce_in !== u_new.u_buf_banks.g_set[0].g_bank[3].u_sram.u_macro.ce_in
        || (u_new.u_buf_banks.g_set[0].g_bank[3].u_sram.u_macro.ce_in && (u_net.\u_buf_banks.g_set[0].g_bank[3].u_sram.u_macro .we_in !== u_new.u_buf_banks.g_set[0].g_bank[3].u_sram.u_macro.we_in || u_net.\u_buf_banks.g_set[0].g_bank[3].u_sram.u_macro .addr_in !== u_new.u_buf_banks.g_set[0].g_bank[3].u_sram.u_macro.addr_in))
        || (u_new.u_buf_banks.g_set[0].g_bank[3].u_sram.u_macro.ce_in && u_new.u_buf_banks.g_set[0].g_bank[3].u_sram.u_macro.we_in && u_net.\u_buf_banks.g_set[0].g_bank[3].u_sram.u_macro .wd_in !== u_new.u_buf_banks.g_set[0].g_bank[3].u_sram.u_macro.wd_in)) begin
      differ("set 0 bank 3 ce, we, addr, write data", {u_net.\u_buf_banks.g_set[0].g_bank[3].u_sram.u_macro .ce_in, u_net.\u_buf_banks.g_set[0].g_bank[3].u_sram.u_macro .we_in, u_net.\u_buf_banks.g_set[0].g_bank[3].u_sram.u_macro .addr_in, u_net.\u_buf_banks.g_set[0].g_bank[3].u_sram.u_macro .wd_in[63:0]},
             {u_new.u_buf_banks.g_set[0].g_bank[3].u_sram.u_macro.ce_in, u_new.u_buf_banks.g_set[0].g_bank[3].u_sram.u_macro.we_in, u_new.u_buf_banks.g_set[0].g_bank[3].u_sram.u_macro.addr_in, u_new.u_buf_banks.g_set[0].g_bank[3].u_sram.u_macro.wd_in[63:0]});
    end
  end

  always @(negedge core_clk) if (core_armed && !scan_en && !scan_mode) begin
    macro_cycles++;
    if (u_net.\u_buf_banks.g_set[1].g_bank[0].u_sram.u_macro .ce_in !== u_new.u_buf_banks.g_set[1].g_bank[0].u_sram.u_macro.ce_in
        || (u_new.u_buf_banks.g_set[1].g_bank[0].u_sram.u_macro.ce_in && (u_net.\u_buf_banks.g_set[1].g_bank[0].u_sram.u_macro .we_in !== u_new.u_buf_banks.g_set[1].g_bank[0].u_sram.u_macro.we_in || u_net.\u_buf_banks.g_set[1].g_bank[0].u_sram.u_macro .addr_in !== u_new.u_buf_banks.g_set[1].g_bank[0].u_sram.u_macro.addr_in))
        || (u_new.u_buf_banks.g_set[1].g_bank[0].u_sram.u_macro.ce_in && u_new.u_buf_banks.g_set[1].g_bank[0].u_sram.u_macro.we_in && u_net.\u_buf_banks.g_set[1].g_bank[0].u_sram.u_macro .wd_in !== u_new.u_buf_banks.g_set[1].g_bank[0].u_sram.u_macro.wd_in)) begin
      differ("set 1 bank 0 ce, we, addr, write data", {u_net.\u_buf_banks.g_set[1].g_bank[0].u_sram.u_macro .ce_in, u_net.\u_buf_banks.g_set[1].g_bank[0].u_sram.u_macro .we_in, u_net.\u_buf_banks.g_set[1].g_bank[0].u_sram.u_macro .addr_in, u_net.\u_buf_banks.g_set[1].g_bank[0].u_sram.u_macro .wd_in[63:0]},
             {u_new.u_buf_banks.g_set[1].g_bank[0].u_sram.u_macro.ce_in, u_new.u_buf_banks.g_set[1].g_bank[0].u_sram.u_macro.we_in, u_new.u_buf_banks.g_set[1].g_bank[0].u_sram.u_macro.addr_in, u_new.u_buf_banks.g_set[1].g_bank[0].u_sram.u_macro.wd_in[63:0]});
    end
  end

  always @(negedge core_clk) if (core_armed && !scan_en && !scan_mode) begin
    macro_cycles++;
    if (u_net.\u_buf_banks.g_set[1].g_bank[1].u_sram.u_macro .ce_in !== u_new.u_buf_banks.g_set[1].g_bank[1].u_sram.u_macro.ce_in
        || (u_new.u_buf_banks.g_set[1].g_bank[1].u_sram.u_macro.ce_in && (u_net.\u_buf_banks.g_set[1].g_bank[1].u_sram.u_macro .we_in !== u_new.u_buf_banks.g_set[1].g_bank[1].u_sram.u_macro.we_in || u_net.\u_buf_banks.g_set[1].g_bank[1].u_sram.u_macro .addr_in !== u_new.u_buf_banks.g_set[1].g_bank[1].u_sram.u_macro.addr_in))
        || (u_new.u_buf_banks.g_set[1].g_bank[1].u_sram.u_macro.ce_in && u_new.u_buf_banks.g_set[1].g_bank[1].u_sram.u_macro.we_in && u_net.\u_buf_banks.g_set[1].g_bank[1].u_sram.u_macro .wd_in !== u_new.u_buf_banks.g_set[1].g_bank[1].u_sram.u_macro.wd_in)) begin
      differ("set 1 bank 1 ce, we, addr, write data", {u_net.\u_buf_banks.g_set[1].g_bank[1].u_sram.u_macro .ce_in, u_net.\u_buf_banks.g_set[1].g_bank[1].u_sram.u_macro .we_in, u_net.\u_buf_banks.g_set[1].g_bank[1].u_sram.u_macro .addr_in, u_net.\u_buf_banks.g_set[1].g_bank[1].u_sram.u_macro .wd_in[63:0]},
             {u_new.u_buf_banks.g_set[1].g_bank[1].u_sram.u_macro.ce_in, u_new.u_buf_banks.g_set[1].g_bank[1].u_sram.u_macro.we_in, u_new.u_buf_banks.g_set[1].g_bank[1].u_sram.u_macro.addr_in, u_new.u_buf_banks.g_set[1].g_bank[1].u_sram.u_macro.wd_in[63:0]});
    end
  end

  always @(negedge core_clk) if (core_armed && !scan_en && !scan_mode) begin
    macro_cycles++;
    if (u_net.\u_buf_banks.g_set[1].g_bank[2].u_sram.u_macro .ce_in !== u_new.u_buf_banks.g_set[1].g_bank[2].u_sram.u_macro.ce_in
        || (u_new.u_buf_banks.g_set[1].g_bank[2].u_sram.u_macro.ce_in && (u_net.\u_buf_banks.g_set[1].g_bank[2].u_sram.u_macro .we_in !== u_new.u_buf_banks.g_set[1].g_bank[2].u_sram.u_macro.we_in || u_net.\u_buf_banks.g_set[1].g_bank[2].u_sram.u_macro .addr_in !== u_new.u_buf_banks.g_set[1].g_bank[2].u_sram.u_macro.addr_in))
        || (u_new.u_buf_banks.g_set[1].g_bank[2].u_sram.u_macro.ce_in && u_new.u_buf_banks.g_set[1].g_bank[2].u_sram.u_macro.we_in && u_net.\u_buf_banks.g_set[1].g_bank[2].u_sram.u_macro .wd_in !== u_new.u_buf_banks.g_set[1].g_bank[2].u_sram.u_macro.wd_in)) begin
      differ("set 1 bank 2 ce, we, addr, write data", {u_net.\u_buf_banks.g_set[1].g_bank[2].u_sram.u_macro .ce_in, u_net.\u_buf_banks.g_set[1].g_bank[2].u_sram.u_macro .we_in, u_net.\u_buf_banks.g_set[1].g_bank[2].u_sram.u_macro .addr_in, u_net.\u_buf_banks.g_set[1].g_bank[2].u_sram.u_macro .wd_in[63:0]},
             {u_new.u_buf_banks.g_set[1].g_bank[2].u_sram.u_macro.ce_in, u_new.u_buf_banks.g_set[1].g_bank[2].u_sram.u_macro.we_in, u_new.u_buf_banks.g_set[1].g_bank[2].u_sram.u_macro.addr_in, u_new.u_buf_banks.g_set[1].g_bank[2].u_sram.u_macro.wd_in[63:0]});
    end
  end

  always @(negedge core_clk) if (core_armed && !scan_en && !scan_mode) begin
    macro_cycles++;
    if (u_net.\u_buf_banks.g_set[1].g_bank[3].u_sram.u_macro .ce_in !== u_new.u_buf_banks.g_set[1].g_bank[3].u_sram.u_macro.ce_in
        || (u_new.u_buf_banks.g_set[1].g_bank[3].u_sram.u_macro.ce_in && (u_net.\u_buf_banks.g_set[1].g_bank[3].u_sram.u_macro .we_in !== u_new.u_buf_banks.g_set[1].g_bank[3].u_sram.u_macro.we_in || u_net.\u_buf_banks.g_set[1].g_bank[3].u_sram.u_macro .addr_in !== u_new.u_buf_banks.g_set[1].g_bank[3].u_sram.u_macro.addr_in))
        || (u_new.u_buf_banks.g_set[1].g_bank[3].u_sram.u_macro.ce_in && u_new.u_buf_banks.g_set[1].g_bank[3].u_sram.u_macro.we_in && u_net.\u_buf_banks.g_set[1].g_bank[3].u_sram.u_macro .wd_in !== u_new.u_buf_banks.g_set[1].g_bank[3].u_sram.u_macro.wd_in)) begin
      differ("set 1 bank 3 ce, we, addr, write data", {u_net.\u_buf_banks.g_set[1].g_bank[3].u_sram.u_macro .ce_in, u_net.\u_buf_banks.g_set[1].g_bank[3].u_sram.u_macro .we_in, u_net.\u_buf_banks.g_set[1].g_bank[3].u_sram.u_macro .addr_in, u_net.\u_buf_banks.g_set[1].g_bank[3].u_sram.u_macro .wd_in[63:0]},
             {u_new.u_buf_banks.g_set[1].g_bank[3].u_sram.u_macro.ce_in, u_new.u_buf_banks.g_set[1].g_bank[3].u_sram.u_macro.we_in, u_new.u_buf_banks.g_set[1].g_bank[3].u_sram.u_macro.addr_in, u_new.u_buf_banks.g_set[1].g_bank[3].u_sram.u_macro.wd_in[63:0]});
    end
  end

  always @(negedge core_clk) if (core_armed && !scan_en && !scan_mode) begin
    macro_cycles++;
    if (u_net.\u_buf_banks.g_set[2].g_bank[0].u_sram.u_macro .ce_in !== u_new.u_buf_banks.g_set[2].g_bank[0].u_sram.u_macro.ce_in
        || (u_new.u_buf_banks.g_set[2].g_bank[0].u_sram.u_macro.ce_in && (u_net.\u_buf_banks.g_set[2].g_bank[0].u_sram.u_macro .we_in !== u_new.u_buf_banks.g_set[2].g_bank[0].u_sram.u_macro.we_in || u_net.\u_buf_banks.g_set[2].g_bank[0].u_sram.u_macro .addr_in !== u_new.u_buf_banks.g_set[2].g_bank[0].u_sram.u_macro.addr_in))
        || (u_new.u_buf_banks.g_set[2].g_bank[0].u_sram.u_macro.ce_in && u_new.u_buf_banks.g_set[2].g_bank[0].u_sram.u_macro.we_in && u_net.\u_buf_banks.g_set[2].g_bank[0].u_sram.u_macro .wd_in !== u_new.u_buf_banks.g_set[2].g_bank[0].u_sram.u_macro.wd_in)) begin
      differ("set 2 bank 0 ce, we, addr, write data", {u_net.\u_buf_banks.g_set[2].g_bank[0].u_sram.u_macro .ce_in, u_net.\u_buf_banks.g_set[2].g_bank[0].u_sram.u_macro .we_in, u_net.\u_buf_banks.g_set[2].g_bank[0].u_sram.u_macro .addr_in, u_net.\u_buf_banks.g_set[2].g_bank[0].u_sram.u_macro .wd_in[63:0]},
             {u_new.u_buf_banks.g_set[2].g_bank[0].u_sram.u_macro.ce_in, u_new.u_buf_banks.g_set[2].g_bank[0].u_sram.u_macro.we_in, u_new.u_buf_banks.g_set[2].g_bank[0].u_sram.u_macro.addr_in, u_new.u_buf_banks.g_set[2].g_bank[0].u_sram.u_macro.wd_in[63:0]});
    end
  end

  always @(negedge core_clk) if (core_armed && !scan_en && !scan_mode) begin
    macro_cycles++;
    if (u_net.\u_buf_banks.g_set[2].g_bank[1].u_sram.u_macro .ce_in !== u_new.u_buf_banks.g_set[2].g_bank[1].u_sram.u_macro.ce_in
        || (u_new.u_buf_banks.g_set[2].g_bank[1].u_sram.u_macro.ce_in && (u_net.\u_buf_banks.g_set[2].g_bank[1].u_sram.u_macro .we_in !== u_new.u_buf_banks.g_set[2].g_bank[1].u_sram.u_macro.we_in || u_net.\u_buf_banks.g_set[2].g_bank[1].u_sram.u_macro .addr_in !== u_new.u_buf_banks.g_set[2].g_bank[1].u_sram.u_macro.addr_in))
        || (u_new.u_buf_banks.g_set[2].g_bank[1].u_sram.u_macro.ce_in && u_new.u_buf_banks.g_set[2].g_bank[1].u_sram.u_macro.we_in && u_net.\u_buf_banks.g_set[2].g_bank[1].u_sram.u_macro .wd_in !== u_new.u_buf_banks.g_set[2].g_bank[1].u_sram.u_macro.wd_in)) begin
      differ("set 2 bank 1 ce, we, addr, write data", {u_net.\u_buf_banks.g_set[2].g_bank[1].u_sram.u_macro .ce_in, u_net.\u_buf_banks.g_set[2].g_bank[1].u_sram.u_macro .we_in, u_net.\u_buf_banks.g_set[2].g_bank[1].u_sram.u_macro .addr_in, u_net.\u_buf_banks.g_set[2].g_bank[1].u_sram.u_macro .wd_in[63:0]},
             {u_new.u_buf_banks.g_set[2].g_bank[1].u_sram.u_macro.ce_in, u_new.u_buf_banks.g_set[2].g_bank[1].u_sram.u_macro.we_in, u_new.u_buf_banks.g_set[2].g_bank[1].u_sram.u_macro.addr_in, u_new.u_buf_banks.g_set[2].g_bank[1].u_sram.u_macro.wd_in[63:0]});
    end
  end

  always @(negedge core_clk) if (core_armed && !scan_en && !scan_mode) begin
    macro_cycles++;
    if (u_net.\u_buf_banks.g_set[2].g_bank[2].u_sram.u_macro .ce_in !== u_new.u_buf_banks.g_set[2].g_bank[2].u_sram.u_macro.ce_in
        || (u_new.u_buf_banks.g_set[2].g_bank[2].u_sram.u_macro.ce_in && (u_net.\u_buf_banks.g_set[2].g_bank[2].u_sram.u_macro .we_in !== u_new.u_buf_banks.g_set[2].g_bank[2].u_sram.u_macro.we_in || u_net.\u_buf_banks.g_set[2].g_bank[2].u_sram.u_macro .addr_in !== u_new.u_buf_banks.g_set[2].g_bank[2].u_sram.u_macro.addr_in))
        || (u_new.u_buf_banks.g_set[2].g_bank[2].u_sram.u_macro.ce_in && u_new.u_buf_banks.g_set[2].g_bank[2].u_sram.u_macro.we_in && u_net.\u_buf_banks.g_set[2].g_bank[2].u_sram.u_macro .wd_in !== u_new.u_buf_banks.g_set[2].g_bank[2].u_sram.u_macro.wd_in)) begin
      differ("set 2 bank 2 ce, we, addr, write data", {u_net.\u_buf_banks.g_set[2].g_bank[2].u_sram.u_macro .ce_in, u_net.\u_buf_banks.g_set[2].g_bank[2].u_sram.u_macro .we_in, u_net.\u_buf_banks.g_set[2].g_bank[2].u_sram.u_macro .addr_in, u_net.\u_buf_banks.g_set[2].g_bank[2].u_sram.u_macro .wd_in[63:0]},
             {u_new.u_buf_banks.g_set[2].g_bank[2].u_sram.u_macro.ce_in, u_new.u_buf_banks.g_set[2].g_bank[2].u_sram.u_macro.we_in, u_new.u_buf_banks.g_set[2].g_bank[2].u_sram.u_macro.addr_in, u_new.u_buf_banks.g_set[2].g_bank[2].u_sram.u_macro.wd_in[63:0]});
    end
  end

  always @(negedge core_clk) if (core_armed && !scan_en && !scan_mode) begin
    macro_cycles++;
    if (u_net.\u_buf_banks.g_set[2].g_bank[3].u_sram.u_macro .ce_in !== u_new.u_buf_banks.g_set[2].g_bank[3].u_sram.u_macro.ce_in
        || (u_new.u_buf_banks.g_set[2].g_bank[3].u_sram.u_macro.ce_in && (u_net.\u_buf_banks.g_set[2].g_bank[3].u_sram.u_macro .we_in !== u_new.u_buf_banks.g_set[2].g_bank[3].u_sram.u_macro.we_in || u_net.\u_buf_banks.g_set[2].g_bank[3].u_sram.u_macro .addr_in !== u_new.u_buf_banks.g_set[2].g_bank[3].u_sram.u_macro.addr_in))
        || (u_new.u_buf_banks.g_set[2].g_bank[3].u_sram.u_macro.ce_in && u_new.u_buf_banks.g_set[2].g_bank[3].u_sram.u_macro.we_in && u_net.\u_buf_banks.g_set[2].g_bank[3].u_sram.u_macro .wd_in !== u_new.u_buf_banks.g_set[2].g_bank[3].u_sram.u_macro.wd_in)) begin
      differ("set 2 bank 3 ce, we, addr, write data", {u_net.\u_buf_banks.g_set[2].g_bank[3].u_sram.u_macro .ce_in, u_net.\u_buf_banks.g_set[2].g_bank[3].u_sram.u_macro .we_in, u_net.\u_buf_banks.g_set[2].g_bank[3].u_sram.u_macro .addr_in, u_net.\u_buf_banks.g_set[2].g_bank[3].u_sram.u_macro .wd_in[63:0]},
             {u_new.u_buf_banks.g_set[2].g_bank[3].u_sram.u_macro.ce_in, u_new.u_buf_banks.g_set[2].g_bank[3].u_sram.u_macro.we_in, u_new.u_buf_banks.g_set[2].g_bank[3].u_sram.u_macro.addr_in, u_new.u_buf_banks.g_set[2].g_bank[3].u_sram.u_macro.wd_in[63:0]});
    end
  end
  final begin
    $display("lockstep: %0d core cycles, %0d macro cycles, %0d beats compared, %0d netlist mismatches", cycles,
             macro_cycles, beats, mismatches);
    if (mismatches != 0) $display("LOCKSTEP FAIL");
  end

endmodule
