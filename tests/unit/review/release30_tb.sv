`timescale 1ns/1ps

module release30_tb;

  localparam logic [3:0] NODE = 4'h6;
  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ = 4'h2;
  localparam logic [3:0] OP_COMPLETION = 4'hC;
  localparam logic [3:0] ST_OK = 4'd0;
  localparam logic [3:0] ST_RESET = 4'd2;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_ERRORS = 8'h04;
  localparam logic [7:0] REG_TBL_ADDR = 8'h06;
  localparam logic [7:0] REG_TBL_LO = 8'h07;
  localparam logic [7:0] REG_TBL_HI = 8'h08;
  localparam logic [7:0] REG_SCRATCH = 8'h09;

  real core_half = 0.4069;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    real period;
    if ($value$plusargs("core_period_ns=%f", period)) core_half = period / 2.0;
    forever #(core_half) core_clk = ~core_clk;
  end

  initial begin
    #1.3717;
    forever #2.5 ring_clk = ~ring_clk;
  end

  logic          desc_valid = 1'b0;
  logic [31:0]   desc_data = '0;
  logic          smp_valid = 1'b0;
  logic [127:0]  smp_data = '0;
  logic          out_ready = 1'b1;
  logic          ring_in_valid = 1'b0;
  logic [31:0]   ring_in_data = '0;
  logic          scan_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;

  logic          desc_ready;
  logic          smp_ready;
  logic          out_valid;
  logic [127:0]  out_data;
  logic          out_hdr;
  logic          out_last;
  logic          ring_out_valid;
  logic [31:0]   ring_out_data;
  logic [15:0]   scan_out;

  logic          old_desc_ready;
  logic          old_smp_ready;
  logic          old_out_valid;
  logic [127:0]  old_out_data;
  logic          old_out_hdr;
  logic          old_out_last;
  logic          old_ring_out_valid;
  logic [31:0]   old_ring_out_data;
  logic [15:0]   old_scan_out;

  arganil_idft u_new (
    .core_clk, .ring_clk, .core_rst_n, .ring_rst_n,
    .desc_valid, .desc_ready, .desc_data,
    .smp_valid, .smp_ready, .smp_data,
    .out_valid, .out_ready, .out_data, .out_hdr, .out_last,
    .ring_in_valid, .ring_in_data, .ring_out_valid, .ring_out_data, .ring_id (NODE),
    .scan_mode, .scan_en, .scan_in, .scan_out
  );

  r21_arganil_idft u_old (
    .core_clk, .ring_clk, .core_rst_n, .ring_rst_n,
    .desc_valid, .desc_ready (old_desc_ready), .desc_data,
    .smp_valid, .smp_ready (old_smp_ready), .smp_data,
    .out_valid (old_out_valid), .out_ready, .out_data (old_out_data), .out_hdr (old_out_hdr),
    .out_last (old_out_last),
    .ring_in_valid, .ring_in_data, .ring_out_valid (old_ring_out_valid), .ring_out_data (old_ring_out_data),
    .ring_id (NODE),
    .scan_mode, .scan_en, .scan_in, .scan_out (old_scan_out)
  );

  string  run;
  int     fails = 0;
  longint mismatches = 0;
  longint cycle = 0;
  longint ring_cycle = 0;
  longint compared [string];
  longint seen [string];

  always @(posedge core_clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  task automatic fail(input string text);
    fails++;
    if (fails <= 20) $display("REVIEW FAIL at core cycle %0d: %s", cycle, text);
  endtask

  task automatic differ(input string what, input logic [127:0] current, input logic [127:0] reference);
    mismatches++;
    if (mismatches <= 20) begin
      $display("LOCKSTEP MISMATCH at %0t (core cycle %0d, ring cycle %0d): %s is %h, release 2.1 gives %h", $time,
               cycle, ring_cycle, what, current, reference);
    end
  endtask

  // Comparison starts once the first reset of each side has reached both copies. In test mode the outputs
  // of the streams have no defined value, so only the ring is compared there.
  bit [1:0] core_seen = '0;
  bit [1:0] ring_seen = '0;
  bit       core_armed = 1'b0;
  bit       ring_armed = 1'b0;
  bit       test_mode = 1'b0;

  always @(negedge core_clk) begin
    core_seen = {core_seen[0], u_new.core_rst && u_old.core_rst};
    if (&core_seen) core_armed = 1'b1;
  end

  always @(negedge ring_clk) begin
    ring_seen = {ring_seen[0], u_new.ring_rst && u_old.ring_rst};
    if (&ring_seen) ring_armed = 1'b1;
  end

  // ports, every bit in every cycle
  always @(negedge core_clk) if (core_armed && !test_mode) begin
    compared["core ports"]++;
    if ({desc_ready, smp_ready, out_valid, out_hdr, out_last} !== {old_desc_ready, old_smp_ready, old_out_valid,
        old_out_hdr, old_out_last}) begin
      differ("desc_ready, smp_ready, out_valid, out_hdr, out_last",
             128'({desc_ready, smp_ready, out_valid, out_hdr, out_last}),
             128'({old_desc_ready, old_smp_ready, old_out_valid, old_out_hdr, old_out_last}));
    end
    if (out_data !== old_out_data) differ("out_data", out_data, old_out_data);
    if (scan_out !== old_scan_out) differ("scan_out", 128'(scan_out), 128'(old_scan_out));
  end

  always @(negedge ring_clk) if (ring_armed) begin
    compared["ring ports"]++;
    if (ring_out_valid !== old_ring_out_valid || ring_out_data !== old_ring_out_data) begin
      differ("ring_out_valid, ring_out_data", 128'({ring_out_valid, ring_out_data}),
             128'({old_ring_out_valid, old_ring_out_data}));
    end
  end

  // changed units inside: butterfly, generator, drain output registers and the buffer accesses of the loop
  always @(negedge core_clk) if (core_armed && !test_mode) begin
    if (u_new.u_compute_loop.bfly_valid !== u_old.u_compute_loop.bfly_valid
        || (u_new.u_compute_loop.bfly_valid && u_new.u_compute_loop.bfly_y !== u_old.u_compute_loop.bfly_y)) begin
      differ("butterfly valid and outputs", 128'(u_new.u_compute_loop.bfly_y), 128'(u_old.u_compute_loop.bfly_y));
    end
    if (u_new.u_compute_loop.bfly_valid) compared["butterfly outputs"]++;
    if (u_new.u_compute_loop.tw_valid !== u_old.u_compute_loop.tw_valid
        || (u_new.u_compute_loop.tw_valid && u_new.u_compute_loop.tw_value !== u_old.u_compute_loop.tw_value)) begin
      differ("generator valid and outputs", 128'(u_new.u_compute_loop.tw_value), 128'(u_old.u_compute_loop.tw_value));
    end
    if (u_new.u_compute_loop.tw_valid) compared["generator outputs"]++;
    if ({u_new.u_out_unit.out_valid_q, u_new.u_out_unit.skid_valid, u_new.u_out_unit.done_pulse}
        !== {u_old.u_out_unit.out_valid_q, u_old.u_out_unit.skid_valid, u_old.u_out_unit.done_pulse}) begin
      differ("drain out_valid_q, skid_valid, done_pulse",
             128'({u_new.u_out_unit.out_valid_q, u_new.u_out_unit.skid_valid, u_new.u_out_unit.done_pulse}),
             128'({u_old.u_out_unit.out_valid_q, u_old.u_out_unit.skid_valid, u_old.u_out_unit.done_pulse}));
    end
    if (u_new.window_valid) seen[$sformatf("window radix code %0d", u_new.window_radix)]++;
  end

  for (genvar s = 0; s < 3; s++) begin : g_set
    for (genvar b = 0; b < 4; b++) begin : g_bank
      always @(negedge core_clk) if (core_armed && !test_mode) begin
        if (u_new.u_buf_banks.g_set[s].g_bank[b].ce !== u_old.u_buf_banks.g_set[s].g_bank[b].ce
            || (u_new.u_buf_banks.g_set[s].g_bank[b].ce
                && ({u_new.u_buf_banks.g_set[s].g_bank[b].we, u_new.u_buf_banks.g_set[s].g_bank[b].addr}
                    !== {u_old.u_buf_banks.g_set[s].g_bank[b].we, u_old.u_buf_banks.g_set[s].g_bank[b].addr}))) begin
          differ($sformatf("set %0d bank %0d ce, we, addr", s, b),
                 128'({u_new.u_buf_banks.g_set[s].g_bank[b].ce, u_new.u_buf_banks.g_set[s].g_bank[b].we,
                       u_new.u_buf_banks.g_set[s].g_bank[b].addr}),
                 128'({u_old.u_buf_banks.g_set[s].g_bank[b].ce, u_old.u_buf_banks.g_set[s].g_bank[b].we,
                       u_old.u_buf_banks.g_set[s].g_bank[b].addr}));
        end
        else if (u_new.u_buf_banks.g_set[s].g_bank[b].ce && u_new.u_buf_banks.g_set[s].g_bank[b].we) begin
          compared["buffer writes"]++;
          if (u_new.u_buf_banks.g_set[s].g_bank[b].wdata !== u_old.u_buf_banks.g_set[s].g_bank[b].wdata) begin
            differ($sformatf("set %0d bank %0d write data", s, b), u_new.u_buf_banks.g_set[s].g_bank[b].wdata,
                   u_old.u_buf_banks.g_set[s].g_bank[b].wdata);
          end
        end
      end
    end
  end

  // ring words, one a ring cycle, from a queue that the master and the stray traffic fill
  logic [31:0] ring_queue [$];
  bit          ring_gap [$];

  always @(negedge ring_clk) begin
    if (ring_queue.size() != 0) begin
      ring_in_valid = !ring_gap[0];
      ring_in_data = ring_queue.pop_front();
      void'(ring_gap.pop_front());
    end
    else begin
      ring_in_valid = 1'b0;
      ring_in_data = $urandom;
    end
  end

  task automatic send_word(input logic [31:0] word, input bit gap);
    ring_queue.push_back(word);
    ring_gap.push_back(gap);
  endtask

  // The master keeps one access of its own outstanding. A completion lost to a ring reset ends the wait.
  task automatic ring_access(input logic [3:0] op, input logic [7:0] addr, input logic [31:0] value,
                             output logic [3:0] status, output logic [31:0] data, output bit lost);
    int waited;
    while (ring_queue.size() != 0) @(negedge ring_clk);
    send_word({op, NODE, 16'd0, addr}, 1'b0);
    if (op == OP_WRITE) send_word(value, 1'b0);
    lost = 1'b0;
    waited = 0;
    @(negedge ring_clk);
    while (!(ring_out_valid && ring_out_data[31:28] == OP_COMPLETION && ring_out_data[27:24] == NODE)) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 400) begin
        lost = 1'b1;
        seen["completion lost"]++;
        return;
      end
    end
    status = ring_out_data[23:20];
    @(negedge ring_clk);
    data = ring_out_data;
  endtask

  task automatic write_register(input logic [7:0] addr, input logic [31:0] value);
    logic [3:0]  status;
    logic [31:0] data;
    bit          lost;
    for (int attempt = 0; attempt < 16; attempt++) begin
      ring_access(OP_WRITE, addr, value, status, data, lost);
      if (!lost && status == ST_OK) return;
      if (!lost && status != ST_RESET) break;
      if (!lost) seen["access answered RESET"]++;
    end
    fail($sformatf("write of %08h to register %02h: status %0d", value, addr, status));
  endtask

  task automatic read_register(input logic [7:0] addr, output logic [31:0] data);
    logic [3:0] status;
    bit         lost;
    for (int attempt = 0; attempt < 16; attempt++) begin
      ring_access(OP_READ, addr, 32'd0, status, data, lost);
      if (!lost && status != ST_RESET) break;
    end
    if (lost || status != ST_OK) fail($sformatf("read of register %02h: status %0d", addr, status));
  endtask

  task automatic expect_register(input logic [7:0] addr, input logic [31:0] want, input string when);
    logic [31:0] data;
    read_register(addr, data);
    if (data !== want) fail($sformatf("register %02h reads %08h %s, expected %08h", addr, data, when, want));
  endtask

  // stray traffic: packets for other nodes, completions passing, and reads of this node's free registers
  bit stray_on = 1'b0;

  // A stray word never names this node, so that it is neither consumed nor taken for the master's completion.
  function automatic logic [31:0] stray_word();
    logic [31:0] word;
    word = $urandom;
    if (word[27:24] == NODE) word[27:24] = NODE + 4'd1;
    return word;
  endfunction

  always @(negedge ring_clk) begin
    if (stray_on && ring_queue.size() == 0 && $urandom_range(3) == 0) begin
      case ($urandom_range(4))
        0: begin
          send_word({OP_WRITE, NODE + 4'd1 + 4'($urandom_range(8)), 16'd0, 8'($urandom)}, 1'b0);
          send_word($urandom, 1'b0);
        end
        1: send_word({OP_READ, NODE + 4'd1 + 4'($urandom_range(8)), 16'd0, 8'($urandom)}, 1'b0);
        2: begin
          send_word({OP_COMPLETION, NODE + 4'd1 + 4'($urandom_range(8)), 16'd0, 8'($urandom)}, 1'b0);
          send_word($urandom, 1'b0);
        end
        3: send_word(stray_word(), 1'b0);
        default: send_word(stray_word(), 1'b1);
      endcase
    end
  end

  // the case
  string        root;
  logic [31:0]  descs [$];
  logic [127:0] beats [$];
  logic [131:0] expected [$];
  logic [63:0]  table_words [256];

  task automatic load_case();
    int           file;
    logic [31:0]  word;
    logic [127:0] beat;
    logic [131:0] output_beat;
    file = $fopen({root, "/lengths/desc.hex"}, "r");
    if (file == 0) $fatal(1, "no desc.hex under %s", root);
    while ($fscanf(file, "%h\n", word) == 1) descs.push_back(word);
    $fclose(file);
    file = $fopen({root, "/lengths/smp.hex"}, "r");
    while ($fscanf(file, "%h\n", beat) == 1) beats.push_back(beat);
    $fclose(file);
    file = $fopen({root, "/lengths/out.hex"}, "r");
    while ($fscanf(file, "%h\n", output_beat) == 1) expected.push_back(output_beat);
    $fclose(file);
    $readmemh({root, "/twiddle_table.hex"}, table_words);
    if (descs.size() == 0 || beats.size() == 0 || expected.size() == 0) $fatal(1, "empty case under %s", root);
  endtask

  // out_ready patterns: 0 high, 1 toggling every cycle, 2 random, 3 low for long stretches, 4 forced low
  int ready_mode = 0;
  int ready_count = 0;

  always @(negedge core_clk) begin
    ready_count++;
    case (ready_mode)
      0: out_ready = 1'b1;
      1: out_ready = !out_ready;
      2: out_ready = $urandom_range(1);
      3: out_ready = (ready_count % 1800) >= 1500;
      default: out_ready = 1'b0;
    endcase
  end

  // streams, driven at the falling edge
  int     desc_sent;
  int     smp_sent;
  int     out_seen;
  bit     streams_on = 1'b0;
  longint first_beat_cycle;
  bit     desc_fire = 1'b0;
  bit     smp_fire = 1'b0;

  task automatic restart_streams();
    desc_fire = 1'b0;
    smp_fire = 1'b0;
    desc_sent = 0;
    smp_sent = 0;
    out_seen = 0;
    first_beat_cycle = -1;
  endtask

  always @(negedge core_clk) begin
    if (desc_fire) desc_sent++;
    if (smp_fire) begin
      if (first_beat_cycle < 0) first_beat_cycle = cycle;
      smp_sent++;
    end
    if (out_valid && out_ready && !test_mode) begin
      if (!streams_on) begin
        fail("output beat while no case plays");
      end
      else if (out_seen >= expected.size()) begin
        fail($sformatf("output beat %0d beyond the %0d of the case", out_seen, expected.size()));
      end
      else if ({2'b00, out_last, out_hdr, out_data} !== expected[out_seen]) begin
        fail($sformatf("output beat %0d is %033h, the model gives %033h", out_seen,
                       {2'b00, out_last, out_hdr, out_data}, expected[out_seen]));
      end
      out_seen++;
      compared["output beats against the model"]++;
    end
    desc_valid = streams_on && desc_sent < descs.size();
    desc_data = desc_valid ? descs[desc_sent] : '0;
    smp_valid = streams_on && smp_sent < beats.size();
    smp_data = smp_valid ? beats[smp_sent] : '0;
    desc_fire = desc_valid && desc_ready;
    smp_fire = smp_valid && smp_ready;
  end

  // transfers while a reset is in effect, and the first transfers after it
  longint core_reset_end = -1;

  always @(negedge core_clk) begin
    if (u_new.core_rst && (desc_fire || smp_fire || (out_valid && out_ready))) fail("a core port transfers during the core reset");
    if (!u_new.core_rst && core_reset_end < 0) core_reset_end = cycle;
    if (u_new.core_rst) core_reset_end = -1;
    if (core_reset_end == cycle && (desc_valid || smp_valid)) seen["descriptor or beat offered in the first cycle after a core reset"]++;
    if (core_reset_end == cycle && (desc_fire || smp_fire)) fail("a transfer in the first core cycle after the core reset");
    if (core_reset_end == cycle && !out_ready) seen["out_ready low at the core reset's release"]++;
  end

  task automatic wait_case(input string what);
    longint start;
    start = cycle;
    while (out_seen < expected.size() || smp_sent < beats.size()) begin
      @(posedge core_clk);
      if (cycle - start > 400000) begin
        fail($sformatf("%s: %0d of %0d output beats after %0d cycles", what, out_seen, expected.size(), cycle - start));
        return;
      end
    end
    repeat (40) @(posedge core_clk);
  endtask

  task automatic play(input string what);
    restart_streams();
    streams_on = 1'b1;
    wait_case(what);
  endtask

  task automatic load_table();
    write_register(REG_TBL_ADDR, 32'd0);
    for (int i = 0; i < 256; i++) begin
      write_register(REG_TBL_LO, table_words[i][31:0]);
      write_register(REG_TBL_HI, table_words[i][63:32]);
    end
  endtask

  task automatic start();
    repeat (4) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
    load_table();
    write_register(REG_CTRL, 32'h1);
  endtask

  // The pin takes effect on the second core edge, and the beats up to it still belong to the case. The
  // streams offer their first words again from the edge that releases the pin, and out_ready may be held
  // low over the release.
  task automatic core_reset(input int length, input bit ready_low);
    int saved;
    saved = ready_mode;
    core_rst_n = 1'b0;
    repeat (2) @(posedge core_clk);
    #0.1;
    streams_on = 1'b0;
    if (ready_low) ready_mode = 4;
    repeat (length) @(posedge core_clk);
    #0.1;
    restart_streams();
    streams_on = 1'b1;
    core_rst_n = 1'b1;
    repeat (40) @(posedge core_clk);
    ready_mode = saved;
  endtask

  // radices 2, 3, 4 and 5 through the butterfly under each out_ready pattern
  task automatic run_radices();
    for (int mode = 0; mode < 4; mode++) begin
      ready_mode = mode;
      play($sformatf("case with out_ready pattern %0d", mode));
      seen[$sformatf("case played with out_ready pattern %0d", mode)]++;
    end
    ready_mode = 0;
    expect_register(REG_ERRORS, 32'd0, "after the case");
  endtask

  // A core reset at every step-th cycle of the compute and drain span, each followed by a ring access and
  // the whole case; every other one holds out_ready low over the release.
  task automatic run_core_resets();
    int     step;
    longint first;
    longint last;
    int     cuts;
    if (!$value$plusargs("step=%d", step)) step = 397;
    ready_mode = 2;
    restart_streams();
    streams_on = 1'b1;
    first = -1;
    last = -1;
    while (out_seen < expected.size()) begin
      @(negedge core_clk);
      if (u_new.window_valid || u_new.peak_valid || u_new.out_valid) begin
        if (first < 0) first = cycle - first_beat_cycle;
        last = cycle - first_beat_cycle;
      end
      if (cycle > 2000000) begin
        fail("clean pass did not finish");
        return;
      end
    end
    repeat (40) @(posedge core_clk);
    cuts = 0;
    stray_on = 1'b1;
    for (longint offset = first; offset <= last; offset += step) begin
      restart_streams();
      streams_on = 1'b1;
      while (first_beat_cycle < 0 || cycle - first_beat_cycle < offset) @(negedge core_clk);
      core_reset(8 + cuts % 24, cuts % 2);
      cuts++;
      seen["core reset in mid-traffic"]++;
      write_register(REG_CTRL, 32'h1);
      wait_case($sformatf("case after the core reset at cycle %0d", offset));
      if (fails > 20) break;
    end
    stray_on = 1'b0;
    $display("review: %0d core resets from cycle %0d to %0d in steps of %0d", cuts, first, last, step);
  endtask

  // A ring reset at a random point while the case plays and the ring carries traffic, followed by an access
  // in the first ring cycle after it ends. The streams must not notice.
  task automatic run_ring_resets();
    int resets;
    logic [31:0] data;
    ready_mode = 2;
    stray_on = 1'b1;
    restart_streams();
    streams_on = 1'b1;
    resets = 0;
    while (out_seen < expected.size() || smp_sent < beats.size()) begin
      repeat ($urandom_range(40, 400)) @(negedge ring_clk);
      if (ring_queue.size() != 0) seen["ring reset inside a packet"]++;
      fork
        begin
          logic [3:0]  status;
          logic [31:0] value;
          bit          lost;
          ring_access(OP_READ, REG_SCRATCH, 32'd0, status, value, lost);
        end
        begin
          repeat ($urandom_range(0, 3)) @(negedge ring_clk);
          ring_rst_n = 1'b0;
          repeat ($urandom_range(3, 6)) @(negedge ring_clk);
          ring_rst_n = 1'b1;
          while (u_new.ring_rst) @(negedge ring_clk);
          ring_queue.delete();
          ring_gap.delete();
          send_word({OP_READ, NODE, 16'd0, REG_ID}, 1'b0);
          seen["access in the first ring cycle after the ring reset"]++;
        end
      join
      resets++;
      seen["ring reset in mid-traffic"]++;
      write_register(REG_SCRATCH, 32'(resets));
      expect_register(REG_SCRATCH, 32'(resets), "after the ring reset");
      if (cycle > 3000000) break;
    end
    repeat (40) @(posedge core_clk);
    if (out_seen != expected.size()) fail($sformatf("%0d of %0d output beats with ring resets", out_seen, expected.size()));
    stray_on = 1'b0;
    read_register(REG_ERRORS, data);
    $display("review: %0d ring resets while the case played", resets);
  endtask

  // Every gated clock must pass every core edge with the test enable high.
  task automatic count_gated_edges(input string what, input int length);
    int edges [3];
    edges = '{0, 0, 0};
    fork
      begin
        repeat (length) @(posedge core_clk);
      end
      forever @(posedge u_new.u_out_unit.data_clk) edges[0]++;
      forever @(posedge u_new.u_out_unit.frame_clk) edges[1]++;
      forever @(posedge u_new.u_out_unit.clk) edges[2]++;
    join_any
    disable fork;
    $display("review: %s, %0d core edges, data gate %0d, frame gate %0d, drain clock %0d", what, length, edges[0],
             edges[1], edges[2]);
    if (edges[0] < length - 1 || edges[1] < length - 1 || edges[2] < length - 1) begin
      fail($sformatf("%s: a gate held an edge back", what));
    end
    seen[what]++;
  endtask

  // Scan mode with scan_en low (capture) entered idle, ring accesses, then shift, then the exit of the
  // interface chapter and the whole case again.
  task automatic run_scan();
    logic [31:0] data;
    play("case before test mode");
    repeat (100) @(negedge core_clk);
    expect_register(REG_STATUS, 32'h1, "before test mode");
    @(negedge core_clk);
    test_mode = 1'b1;
    scan_mode = 1'b1;
    ready_mode = 4;
    count_gated_edges("capture with out_ready low", 64);
    ready_mode = 1;
    count_gated_edges("capture with out_ready toggling", 64);
    expect_register(REG_ID, 32'h1DF7_0103, "in scan mode");
    write_register(REG_SCRATCH, 32'h5A5A_0001);
    expect_register(REG_SCRATCH, 32'h5A5A_0001, "in scan mode");
    expect_register(REG_STATUS, 32'h1, "in scan mode");
    scan_en = 1'b1;
    count_gated_edges("shift", 200);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (2) @(negedge ring_clk);
    scan_en = 1'b0;
    scan_mode = 1'b0;
    repeat (4) @(negedge ring_clk);
    test_mode = 1'b0;
    ready_mode = 0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
    load_table();
    write_register(REG_CTRL, 32'h1);
    play("case after test mode");
    read_register(REG_STATUS, data);
  endtask

  // a run that hangs fails
  initial begin
    longint limit;
    if (!$value$plusargs("max_cycles=%d", limit)) limit = 4000000;
    wait (cycle >= limit);
    fail($sformatf("no end after %0d core cycles", limit));
    $display("REVIEW FAIL %s: hung", run);
    $finish;
  end

  initial begin
    if (!$value$plusargs("cases=%s", root)) $fatal(1, "no +cases");
    if (!$value$plusargs("run=%s", run)) $fatal(1, "no +run");
    load_case();
    start();
    case (run)
      "radices": run_radices();
      "core_resets": run_core_resets();
      "ring_resets": run_ring_resets();
      "scan": run_scan();
      default: $fatal(1, "unknown run %s", run);
    endcase
    foreach (compared[name]) $display("compared: %s, %0d times", name, compared[name]);
    foreach (seen[name]) $display("case: %s, %0d times", name, seen[name]);
    $display("lockstep: %0d core cycles, %0d ring cycles, %0d mismatches", cycle, ring_cycle, mismatches);
    if (fails == 0 && mismatches == 0) $display("REVIEW PASS %s", run);
    else $display("REVIEW FAIL %s: %0d failures, %0d lockstep mismatches", run, fails, mismatches);
    $finish;
  end

endmodule
