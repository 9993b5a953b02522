// Stands in for the block under the locked testbench, with release 1.3's RTL (prefix r13_) beside the current one.
module arganil_idft #(
  parameter int TWIDDLE_LANES = `ARGANIL_TWIDDLE_LANES
) (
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

  logic          old_desc_ready;
  logic          old_smp_ready;
  logic          old_out_valid;
  logic [127:0]  old_out_data;
  logic          old_out_hdr;
  logic          old_out_last;
  logic          old_ring_out_valid;
  logic [31:0]   old_ring_out_data;
  logic [15:0]   old_scan_out;

  arganil_idft_new #(.TWIDDLE_LANES(TWIDDLE_LANES)) u_new (
    .core_clk, .ring_clk, .core_rst_n, .ring_rst_n,
    .desc_valid, .desc_ready, .desc_data,
    .smp_valid, .smp_ready, .smp_data,
    .out_valid, .out_ready, .out_data, .out_hdr, .out_last,
    .ring_in_valid, .ring_in_data, .ring_out_valid, .ring_out_data, .ring_id,
    .scan_mode, .scan_en, .scan_in, .scan_out
  );

  r13_arganil_idft #(.TWIDDLE_LANES(TWIDDLE_LANES)) u_old (
    .core_clk, .ring_clk, .core_rst_n, .ring_rst_n,
    .desc_valid, .desc_ready (old_desc_ready), .desc_data,
    .smp_valid, .smp_ready (old_smp_ready), .smp_data,
    .out_valid (old_out_valid), .out_ready, .out_data (old_out_data), .out_hdr (old_out_hdr),
    .out_last (old_out_last),
    .ring_in_valid, .ring_in_data, .ring_out_valid (old_ring_out_valid), .ring_out_data (old_ring_out_data),
    .ring_id,
    .scan_mode, .scan_en, .scan_in, .scan_out (old_scan_out)
  );

  longint cycles = 0;
  longint mismatches = 0;
  longint macro_writes = 0;
  longint peaks = 0;
  longint beats = 0;

  // Nothing is compared before the first reset of each side has reached its registers, so that a random
  // start state may be used.
  bit [1:0] core_seen = '0;
  bit [1:0] ring_seen = '0;
  bit       core_armed = 1'b0;
  bit       ring_armed = 1'b0;

  always @(negedge core_clk) begin
    core_seen = {core_seen[0], u_new.core_rst && u_old.core_rst};
    if (&core_seen) core_armed = 1'b1;
  end

  always @(negedge ring_clk) begin
    ring_seen = {ring_seen[0], u_new.ring_rst && u_old.ring_rst};
    if (&ring_seen) ring_armed = 1'b1;
  end

  task automatic differ(input string what, input logic [127:0] current, input logic [127:0] reference);
    mismatches++;
    if (mismatches <= 20) begin
      $display("LOCKSTEP MISMATCH at %0t: %s is %h, release 1.3 gives %h", $time, what, current, reference);
    end
  endtask

  // ports
  always @(negedge core_clk) if (core_armed) begin
    cycles++;
    if (desc_ready !== old_desc_ready) differ("desc_ready", 128'(desc_ready), 128'(old_desc_ready));
    if (smp_ready !== old_smp_ready) differ("smp_ready", 128'(smp_ready), 128'(old_smp_ready));
    if (out_valid !== old_out_valid) differ("out_valid", 128'(out_valid), 128'(old_out_valid));
    if (out_valid && old_out_valid) begin
      beats++;
      if (out_data !== old_out_data) differ("out_data", out_data, old_out_data);
      if (out_hdr !== old_out_hdr) differ("out_hdr", 128'(out_hdr), 128'(old_out_hdr));
      if (out_last !== old_out_last) differ("out_last", 128'(out_last), 128'(old_out_last));
    end
    if (scan_out !== old_scan_out) differ("scan_out", 128'(scan_out), 128'(old_scan_out));
  end

  always @(negedge ring_clk) if (ring_armed) begin
    if (ring_out_valid !== old_ring_out_valid) differ("ring_out_valid", 128'(ring_out_valid), 128'(old_ring_out_valid));
    if (ring_out_valid && ring_out_data !== old_ring_out_data) differ("ring_out_data", 128'(ring_out_data), 128'(old_ring_out_data));
  end

  // buffer macros: every access, and the data of every write
  for (genvar s = 0; s < 3; s++) begin : g_set
    for (genvar b = 0; b < 4; b++) begin : g_bank
      always @(negedge core_clk) if (core_armed) begin
        if (u_new.u_buf_banks.g_set[s].g_bank[b].ce !== u_old.u_buf_banks.g_set[s].g_bank[b].ce
            || (u_new.u_buf_banks.g_set[s].g_bank[b].ce
                && (u_new.u_buf_banks.g_set[s].g_bank[b].we !== u_old.u_buf_banks.g_set[s].g_bank[b].we
                    || u_new.u_buf_banks.g_set[s].g_bank[b].addr !== u_old.u_buf_banks.g_set[s].g_bank[b].addr))) begin
          differ($sformatf("set %0d bank %0d ce, we, addr", s, b),
                 128'({u_new.u_buf_banks.g_set[s].g_bank[b].ce, u_new.u_buf_banks.g_set[s].g_bank[b].we,
                       u_new.u_buf_banks.g_set[s].g_bank[b].addr}),
                 128'({u_old.u_buf_banks.g_set[s].g_bank[b].ce, u_old.u_buf_banks.g_set[s].g_bank[b].we,
                       u_old.u_buf_banks.g_set[s].g_bank[b].addr}));
        end
        else if (u_new.u_buf_banks.g_set[s].g_bank[b].ce && u_new.u_buf_banks.g_set[s].g_bank[b].we) begin
          macro_writes++;
          if (u_new.u_buf_banks.g_set[s].g_bank[b].wdata !== u_old.u_buf_banks.g_set[s].g_bank[b].wdata) begin
            differ($sformatf("set %0d bank %0d write data at row %0d", s, b, u_new.u_buf_banks.g_set[s].g_bank[b].addr),
                   u_new.u_buf_banks.g_set[s].g_bank[b].wdata, u_old.u_buf_banks.g_set[s].g_bank[b].wdata);
          end
        end
      end
    end
  end

  // stage results that reach the scheduler
  always @(negedge core_clk) if (core_armed) begin
    if (u_new.peak_valid !== u_old.peak_valid) begin
      differ("peak_valid", 128'(u_new.peak_valid), 128'(u_old.peak_valid));
    end
    else if (u_new.peak_valid) begin
      peaks++;
      if ({u_new.peak_user, u_new.peak_final, u_new.peak_next_code, u_new.peak_value}
          !== {u_old.peak_user, u_old.peak_final, u_old.peak_next_code, u_old.peak_value}) begin
        differ("peak user, final, next code, value",
               128'({u_new.peak_user, u_new.peak_final, u_new.peak_next_code, u_new.peak_value}),
               128'({u_old.peak_user, u_old.peak_final, u_old.peak_next_code, u_old.peak_value}));
      end
    end
    if (u_new.req_valid !== u_old.req_valid || u_new.job_valid !== u_old.job_valid
        || u_new.load_done !== u_old.load_done || u_new.window_valid !== u_old.window_valid) begin
      differ("req_valid, job_valid, load_done, window_valid",
             128'({u_new.req_valid, u_new.job_valid, u_new.load_done, u_new.window_valid}),
             128'({u_old.req_valid, u_old.job_valid, u_old.load_done, u_old.window_valid}));
    end
    if (u_new.load_done && u_new.load_shift !== u_old.load_shift) begin
      differ("load_shift", 128'(u_new.load_shift), 128'(u_old.load_shift));
    end
    if (u_new.eng_idle !== u_old.eng_idle || u_new.eng_computing !== u_old.eng_computing
        || u_new.eng_draining !== u_old.eng_draining || u_new.eng_loading !== u_old.eng_loading) begin
      differ("engine status", 128'({u_new.eng_idle, u_new.eng_loading, u_new.eng_computing, u_new.eng_draining}),
             128'({u_old.eng_idle, u_old.eng_loading, u_old.eng_computing, u_old.eng_draining}));
    end
  end

  final begin
    $display("lockstep: %0d core cycles, %0d macro writes, %0d peaks, %0d beats compared, %0d mismatches",
             cycles, macro_writes, peaks, beats, mismatches);
    if (mismatches != 0) begin
      $display("LOCKSTEP FAIL");
    end
  end

endmodule
