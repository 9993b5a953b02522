module arganil_idft_tb;

  localparam int DEPTH = 131072;
  localparam int STARVE_LIMIT = 3000;
  localparam int MAX_FAILS = 8;
  localparam int STALL_LIMIT = 60000;
  localparam int RING_TIMEOUT = 600;
  localparam int SHIFT_CYCLES = 800;
  localparam int SWEEP_LEAD = 12;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_STATUS_CLEAR = 8'h03;
  localparam logic [7:0] REG_ERRORS = 8'h04;
  localparam logic [7:0] REG_DONE = 8'h05;
  localparam logic [7:0] REG_TBL_ADDR = 8'h06;
  localparam logic [7:0] REG_TBL_LO = 8'h07;
  localparam logic [7:0] REG_TBL_HI = 8'h08;
  localparam logic [7:0] REG_SCRATCH = 8'h09;
  localparam logic [31:0] ID_VALUE = 32'h1DF7_0103;

  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ = 4'h2;
  localparam logic [3:0] OP_COMPLETION = 4'hC;
  localparam logic [3:0] ST_OK = 4'd0;
  localparam logic [3:0] ST_REFUSED = 4'd1;
  localparam logic [3:0] ST_RESET = 4'd2;
  localparam logic [3:0] ST_BAD_ADDRESS = 4'd3;
  localparam logic [31:0] CLEAR_REFUSED = 32'h0000_0100;
  localparam logic [31:0] CLEAR_ERRORS = 32'h0001_0000;

  // ports
  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [31:0]  desc_data = '0;
  logic         smp_valid = 1'b0;
  logic         smp_ready;
  logic [127:0] smp_data = '0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [127:0] out_data;
  logic         out_hdr;
  logic         out_last;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [3:0]   ring_id = 4'h5;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  arganil_idft dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .smp_data       (smp_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_hdr        (out_hdr),
    .out_last       (out_last),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_id        (ring_id),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run state
  string test_name = "";
  string tests [$];
  string case_root = "tests/cases";
  string case_name = "";
  int fails = 0;
  int unsigned random_state = 32'h1234_5678;
  real core_period_ns = 0.0;
  real core_half_ns = 0.0;
  real ring_half_ns = 2.5;
  longint cycle = 0;
  longint ring_cycle = 0;
  longint cycle_limit = 0;
  longint last_progress = 0;

  // vectors of the case being played
  logic [31:0]  desc_mem [DEPTH];
  logic [127:0] smp_mem [DEPTH];
  logic [131:0] out_mem [DEPTH];
  logic [31:0]  count_mem [3];
  logic [63:0]  table_mem [256];
  int alloc_smp_start [DEPTH + 1];
  int alloc_out_start [DEPTH + 1];
  int desc_total = 0;
  int smp_total = 0;
  int out_total = 0;
  int illegal_total = 0;

  // stream drivers and output checker
  bit streams_on = 1'b0;
  bit core_checks_on = 1'b0;
  bit core_quiet = 1'b0;
  bit core_reset_window = 1'b0;
  bit desc_forbidden = 1'b0;
  int desc_limit = 0;
  int smp_limit = 0;
  int gap_pct = 0;
  int ready_pct = 100;
  bit out_stall = 1'b0;
  int stall_at_out = -1;
  int stall_cycles = 0;
  int stall_left = 0;
  bit desc_offer = 1'b0;
  bit smp_offer = 1'b0;
  int desc_sent = 0;
  int smp_sent = 0;
  int out_seen = 0;
  int frame_alloc = 0;
  int frame_left = 0;
  bit out_waiting = 1'b0;
  int smp_starve = 0;
  logic [130:0] out_waiting_beat = '0;
  longint first_in_cycle = -1;
  longint last_smp_cycle = -1;
  longint last_out_cycle = -1;

  // register expectations since the last core reset, and for ERRORS since the last clear
  int headers_since_reset = 0;
  int illegal_since_clear = 0;
  int illegal_taken = 0;
  real count_edge_ns [$];
  bit sticky_expected = 1'b0;

  // CTRL as the bench knows it, and the descriptor that stopped the intake under halt
  logic [31:0] ctrl_expected = '0;
  bit halt_known = 1'b0;
  int halt_at = -1;
  bit resume_pending = 1'b0;
  real resume_edge_ns = 0.0;
  longint last_take_cycle = -1;
  int last_take_index = 0;

  // ring master and monitor
  bit ring_checks_on = 1'b0;
  bit ring_quiet = 1'b0;
  bit ring_ignore = 1'b0;
  bit cpl_armed = 1'b0;
  bit cpl_phase = 1'b0;
  bit cpl_done = 1'b0;
  logic [3:0]  cpl_op = '0;
  logic [7:0]  cpl_addr = '0;
  logic [31:0] cpl_header = '0;
  real request_edge_ns = 0.0;
  int request_count = 0;
  real cpl_edge_ns = 0.0;
  logic [31:0] cpl_data = '0;
  logic [31:0] fwd_word [16];
  longint      fwd_due [16];
  int fwd_head = 0;
  int fwd_count = 0;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.904;
    end
    core_half_ns = core_period_ns * 0.5;
    forever begin
      #(core_half_ns * 1ns);
      core_clk = ~core_clk;
    end
  end

  // the ring clock is asynchronous, so its edges are set off by a fraction of a core cycle
  initial begin
    #(1.3717ns);
    forever begin
      #(ring_half_ns * 1ns);
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // scan inputs carry random bits while the chains shift, chain 15 on the ring clock
  bit scan_drive = 1'b0;

  always @(negedge core_clk) begin
    if (scan_drive) begin
      scan_in[14:0] = 15'(next_random());
    end
  end

  always @(negedge ring_clk) begin
    if (scan_drive) begin
      scan_in[15] = 1'(next_random());
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // reporting
  task automatic fail(input string message);
    fails++;
    $display("BENCH FAIL test=%s case=%s t=%0.3fns cycle=%0d: %s", test_name, case_name, $realtime, cycle, message);
    if (fails >= MAX_FAILS) begin
      $display("BENCH FAIL test=%s: stopped after %0d failures", test_name, fails);
      $finish;
    end
  endtask

  task automatic fatal(input string message);
    fails = MAX_FAILS - 1;
    fail(message);
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  // descriptor rules
  function automatic bit legal_length(input int length);
    int rest;
    if (length < 1 || length > 270) begin
      return 1'b0;
    end
    rest = length;
    while (rest % 2 == 0) rest /= 2;
    while (rest % 3 == 0) rest /= 3;
    while (rest % 5 == 0) rest /= 5;
    return rest == 1;
  endfunction

  function automatic bit legal_descriptor(input logic [31:0] word);
    return legal_length(int'(word[11:3])) && (int'(word[20:12]) + int'(word[11:3]) <= 273);
  endfunction

  function automatic int beats_of(input logic [31:0] word);
    return 3 * int'(word[11:3]);
  endfunction

  // vector files
  task automatic need_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fatal($sformatf("cannot open %s", path));
    end
    else begin
      $fclose(handle);
    end
  endtask

  task automatic analyse_case();
    int smp_index;
    int out_index;
    logic [131:0] header;
    smp_index = 0;
    out_index = 0;
    illegal_total = 0;
    for (int a = 0; a < desc_total; a++) begin
      alloc_smp_start[a] = smp_index;
      alloc_out_start[a] = out_index;
      if (out_index >= out_total) begin
        fatal($sformatf("out.hex ends before the header of allocation %0d", a));
        return;
      end
      header = out_mem[out_index];
      if (header[128] !== 1'b1 || header[31:0] !== (desc_mem[a] & 32'hFFFF_FFF8)
          || header[40] !== !legal_descriptor(desc_mem[a])) begin
        fatal($sformatf("out.hex line %0d is no header for descriptor %0d (%08h)", out_index + 1, a, desc_mem[a]));
        return;
      end
      smp_index += beats_of(desc_mem[a]);
      if (legal_descriptor(desc_mem[a])) begin
        for (int b = 1; b <= beats_of(desc_mem[a]); b++) begin
          if (out_index + b >= out_total || out_mem[out_index + b][131:128] !== {2'b00, b == beats_of(desc_mem[a]), 1'b0}) begin
            fatal($sformatf("out.hex line %0d has a wrong flag digit for allocation %0d", out_index + b + 1, a));
            return;
          end
        end
        out_index += 1 + beats_of(desc_mem[a]);
      end
      else begin
        illegal_total++;
        if (header[131:128] !== 4'h3 || header[39:32] !== 8'h00) begin
          fatal($sformatf("out.hex line %0d is no error header", out_index + 1));
          return;
        end
        out_index += 1;
      end
    end
    alloc_smp_start[desc_total] = smp_index;
    alloc_out_start[desc_total] = out_index;
    if (smp_index != smp_total || out_index != out_total) begin
      fatal($sformatf("case %s: descriptors need %0d sample and %0d output beats, count.hex says %0d and %0d",
                      case_name, smp_index, out_index, smp_total, out_total));
    end
  endtask

  task automatic load_case(input string name);
    string folder;
    folder = {case_root, "/", name};
    case_name = name;
    need_file({folder, "/count.hex"});
    need_file({folder, "/desc.hex"});
    need_file({folder, "/smp.hex"});
    need_file({folder, "/out.hex"});
    count_mem[0] = 32'hFFFF_FFFF;
    count_mem[1] = 32'hFFFF_FFFF;
    count_mem[2] = 32'hFFFF_FFFF;
    $readmemh({folder, "/count.hex"}, count_mem);
    if (count_mem[0] > DEPTH || count_mem[1] > DEPTH || count_mem[2] > DEPTH || count_mem[2] == 0) begin
      fatal($sformatf("count.hex of %s holds %0d %0d %0d", name, count_mem[0], count_mem[1], count_mem[2]));
      return;
    end
    desc_total = int'(count_mem[0]);
    smp_total = int'(count_mem[1]);
    out_total = int'(count_mem[2]);

    // the line after the last must stay untouched, which shows the file length
    for (int i = 0; i < DEPTH; i++) begin
      out_mem[i] = {4'hF, 128'h0};
    end
    if (desc_total > 0) begin
      $readmemh({folder, "/desc.hex"}, desc_mem, 0, desc_total - 1);
    end
    if (smp_total > 0) begin
      $readmemh({folder, "/smp.hex"}, smp_mem, 0, smp_total - 1);
    end
    $readmemh({folder, "/out.hex"}, out_mem);
    if (out_mem[out_total - 1][131:128] == 4'hF || (out_total < DEPTH && out_mem[out_total][131:128] != 4'hF)) begin
      fatal($sformatf("out.hex of %s does not hold exactly %0d lines", name, out_total));
      return;
    end
    analyse_case();
    $display("case %s: %0d descriptors (%0d illegal), %0d sample beats, %0d output beats",
             name, desc_total, illegal_total, smp_total, out_total);
  endtask

  // descriptors of length zero appended to the loaded case, each answered by an error header alone
  task automatic append_empty(input int count);
    logic [31:0] word;
    for (int i = 0; i < count; i++) begin
      word = {2'(i), 9'(i >> 2), 9'(i >> 4), 9'd0, 3'(i >> 1)};
      desc_mem[desc_total + i] = word;
      out_mem[out_total + i] = {4'h3, 87'd0, 1'b1, 8'd0, word & 32'hFFFF_FFF8};
    end
    desc_total += count;
    out_total += count;
    case_name = $sformatf("%s+%0d_empty", case_name, count);
    analyse_case();
  endtask

  // restart every stream at the start of the loaded case
  task automatic restart_streams();
    desc_sent = 0;
    smp_sent = 0;
    out_seen = 0;
    frame_alloc = 0;
    frame_left = 0;
    desc_offer = 1'b0;
    smp_offer = 1'b0;
    out_waiting = 1'b0;
    desc_limit = desc_total;
    smp_limit = smp_total;
    first_in_cycle = -1;
    last_smp_cycle = -1;
    last_out_cycle = -1;
    stall_left = 0;
    smp_starve = 0;
    last_progress = cycle;
  endtask

  // output beat against the vectors and the framing rules
  task automatic take_output();
    logic [131:0] got;
    logic [131:0] want;
    logic [31:0] descriptor;
    int allocation;
    got = {2'b00, out_last, out_hdr, out_data};
    if (out_seen >= out_total) begin
      fail($sformatf("output beat %0d beyond the %0d expected: last=%0d hdr=%0d data=%032h",
                     out_seen, out_total, out_last, out_hdr, out_data));
      out_seen++;
      return;
    end
    want = out_mem[out_seen];
    if (got !== want) begin
      allocation = frame_left == 0 ? frame_alloc : frame_alloc - 1;
      fail($sformatf("output beat %0d (allocation %0d, beat %0d): got last=%0d hdr=%0d data=%032h, expected last=%0d hdr=%0d data=%032h",
                     out_seen, allocation, out_seen - alloc_out_start[allocation], out_last, out_hdr, out_data,
                     want[129], want[128], want[127:0]));
    end

    // framing from the descriptors alone
    if (frame_left == 0) begin
      descriptor = frame_alloc < desc_total ? desc_mem[frame_alloc] : 32'h0;
      if (!out_hdr) begin
        fail($sformatf("allocation %0d starts without out_hdr", frame_alloc));
      end
      else if (out_data[127:41] != 0 || out_data[31:0] != (descriptor & 32'hFFFF_FFF8)
               || out_data[40] != !legal_descriptor(descriptor)) begin
        fail($sformatf("header of allocation %0d is %032h for descriptor %08h", frame_alloc, out_data, descriptor));
      end
      else if (out_data[40] && (out_data[39:32] != 0 || !out_last)) begin
        fail($sformatf("error header of allocation %0d has exponent %0d, out_last %0d", frame_alloc, out_data[39:32], out_last));
      end
      else if (!out_data[40] && out_last) begin
        fail($sformatf("header of legal allocation %0d carries out_last", frame_alloc));
      end
      if (out_hdr) begin
        headers_since_reset++;
        frame_left = out_data[40] ? 0 : beats_of(descriptor);
        frame_alloc++;
      end
    end
    else begin
      if (out_hdr || out_last != (frame_left == 1)) begin
        fail($sformatf("data beat of allocation %0d with %0d beats to go has hdr=%0d last=%0d",
                       frame_alloc - 1, frame_left, out_hdr, out_last));
      end
      frame_left--;
    end
    out_seen++;
    last_out_cycle = cycle + 1;
  endtask

  // core side: everything moves at the falling edge, so nothing races the rising edge that takes it
  always @(negedge core_clk) begin : core_side
    bit desc_go;
    bit smp_go;
    int starved;
    desc_go = 1'b0;
    smp_go = 1'b0;
    if (core_checks_on && core_quiet && (desc_ready || smp_ready || out_valid)) begin
      fail($sformatf("a core port is open during core reset: desc_ready=%0d smp_ready=%0d out_valid=%0d",
                     desc_ready, smp_ready, out_valid));
    end

    // output stream
    if (stall_at_out >= 0 && out_seen == stall_at_out) begin
      stall_left = stall_cycles;
      stall_at_out = -1;
    end
    if (stall_left > 0) begin
      out_ready = 1'b0;
      stall_left--;
    end
    else begin
      out_ready = !out_stall && (ready_pct >= 100 || chance(ready_pct));
    end
    if (core_checks_on && out_waiting && !core_reset_window
        && (!out_valid || {out_last, out_hdr, out_data} !== out_waiting_beat)) begin
      fail($sformatf("output beat withdrawn or changed while out_ready was low: was %033h, now valid=%0d %033h",
                     out_waiting_beat, out_valid, {out_last, out_hdr, out_data}));
    end
    out_waiting = out_valid && !out_ready;
    out_waiting_beat = {out_last, out_hdr, out_data};
    if (core_checks_on && out_valid && out_ready) begin
      take_output();
      last_progress = cycle;
    end

    // descriptor stream
    if (!desc_offer) begin
      if (streams_on && desc_sent < desc_limit && !chance(gap_pct)) begin
        desc_offer = 1'b1;
        desc_data = desc_mem[desc_sent];
      end
      else begin
        desc_data = next_random();
      end
    end
    desc_valid = desc_offer;
    desc_go = desc_offer && desc_ready;

    // sample stream
    if (!smp_offer) begin
      if (streams_on && smp_sent < smp_limit && !chance(gap_pct)) begin
        smp_offer = 1'b1;
        smp_data = smp_mem[smp_sent];
      end
      else begin
        smp_data = {next_random(), next_random(), next_random(), next_random()};
      end
    end
    smp_valid = smp_offer;
    smp_go = smp_offer && smp_ready;

    // samples of a taken descriptor must always be able to finish loading
    if (smp_offer && !smp_go && smp_sent < alloc_smp_start[desc_sent]) begin
      smp_starve++;
      if (smp_starve == STARVE_LIMIT) begin
        starved = 0;
        while (alloc_smp_start[starved + 1] <= smp_sent) starved++;
        fail($sformatf("sample beat %0d (allocation %0d, descriptor %08h, taken) waited %0d cycles; %0d descriptors taken, %0d output beats",
                       smp_sent, starved, desc_mem[starved], STARVE_LIMIT, desc_sent, out_seen));
      end
    end
    else begin
      smp_starve = 0;
    end

    // after a halt desc_ready stays low until software sets enable again
    if (core_checks_on && !core_quiet && halt_at >= 0 && !resume_pending && desc_ready) begin
      fail($sformatf("desc_ready high while descriptor %0d holds the intake halted", halt_at));
    end

    // a beat may only belong to a descriptor taken at an earlier edge
    if (smp_go && core_checks_on && smp_sent >= alloc_smp_start[desc_sent]) begin
      fail($sformatf("sample beat %0d taken before its descriptor (%0d descriptors taken)", smp_sent, desc_sent));
    end
    if (desc_go) begin
      if (desc_forbidden) begin
        fail($sformatf("descriptor %0d taken while CTRL.enable is 0", desc_sent));
      end
      if (core_checks_on && last_take_cycle >= 0 && cycle + 1 - last_take_cycle < 6) begin
        fail($sformatf("descriptors %0d and %0d taken %0d core edges apart", last_take_index, desc_sent,
                       cycle + 1 - last_take_cycle));
      end
      last_take_cycle = cycle + 1;
      last_take_index = desc_sent;

      // after a halt, no earlier than the ninth core edge after the ring edge that follows the one taking the
      // data word of the CTRL write that sets enable again
      if (halt_at >= 0) begin
        if (!resume_pending) begin
          fail($sformatf("descriptor %0d taken after descriptor %0d halted the intake", desc_sent, halt_at));
        end
        else if ($realtime + core_half_ns <= resume_edge_ns + 2.0 * ring_half_ns + 16.0 * core_half_ns) begin
          fail($sformatf("descriptor %0d taken %0.3f ns after the ring edge that took the data word of the CTRL write that set enable again",
                         desc_sent, $realtime + core_half_ns - resume_edge_ns));
        end
        halt_at = -1;
        resume_pending = 1'b0;
      end
      if (!legal_descriptor(desc_mem[desc_sent])) begin
        illegal_since_clear++;
        illegal_taken++;
        count_edge_ns.push_back($realtime + 7.0 * core_half_ns);
        if (halt_known) begin
          halt_at = desc_sent;
          ctrl_expected[0] = 1'b0;
        end
      end
      desc_sent++;
      desc_offer = 1'b0;
      last_progress = cycle;
      if (first_in_cycle < 0) begin
        first_in_cycle = cycle + 1;
      end
    end
    if (smp_go) begin
      smp_sent++;
      smp_offer = 1'b0;
      last_progress = cycle;
      last_smp_cycle = cycle + 1;
      if (first_in_cycle < 0) begin
        first_in_cycle = cycle + 1;
      end
    end

    // watchdogs
    if (cycle_limit > 0 && cycle > cycle_limit) begin
      fatal($sformatf("watchdog: the run passed %0d core cycles", cycle_limit));
    end
    if (streams_on && cycle - last_progress > STALL_LIMIT
        && (desc_sent < desc_limit || smp_sent < smp_total || out_seen < out_total)) begin
      fatal($sformatf("watchdog: no transfer for %0d cycles with %0d/%0d descriptors, %0d/%0d samples, %0d/%0d outputs",
                      STALL_LIMIT, desc_sent, desc_total, smp_sent, smp_total, out_seen, out_total));
    end
  end

  // ring monitor
  always @(negedge ring_clk) begin : ring_side
    if (ring_checks_on && ring_quiet && ring_out_valid) begin
      fail($sformatf("ring_out_valid during ring reset, word %08h", ring_out_data));
    end
    else if (ring_checks_on && !ring_ignore) begin
      if (fwd_count > 0 && fwd_due[fwd_head] == ring_cycle) begin
        if (!ring_out_valid || ring_out_data != fwd_word[fwd_head]) begin
          fail($sformatf("word %08h that the node does not consume not forwarded one ring cycle later (valid=%0d word=%08h)",
                         fwd_word[fwd_head], ring_out_valid, ring_out_data));
        end
        fwd_head = (fwd_head + 1) % 16;
        fwd_count--;
      end
      else if (cpl_phase) begin
        cpl_phase = 1'b0;
        if (!ring_out_valid) begin
          fail($sformatf("completion %08h without its data word in the next ring cycle", cpl_header));
        end
        else begin
          cpl_data = ring_out_data;
          if ((cpl_op == OP_WRITE || cpl_header[23:20] != ST_OK) && cpl_data != 0) begin
            fail($sformatf("completion %08h carries data %08h", cpl_header, cpl_data));
          end
          cpl_done = 1'b1;
        end
      end
      else if (ring_out_valid) begin
        if (cpl_armed && ring_out_data[31:28] == OP_COMPLETION) begin
          cpl_header = ring_out_data;
          cpl_edge_ns = $realtime - ring_half_ns;
          cpl_armed = 1'b0;
          cpl_phase = 1'b1;
          if (ring_out_data[27:24] != ring_id || ring_out_data[19:16] != cpl_op || ring_out_data[15:8] != 0
              || ring_out_data[7:0] != cpl_addr || ring_out_data[23:20] > ST_BAD_ADDRESS) begin
            fail($sformatf("completion %08h does not answer opcode %0h address %02h of node %0h",
                           ring_out_data, cpl_op, cpl_addr, ring_id));
          end
        end
        else begin
          fail($sformatf("unexpected word %08h on ring_out", ring_out_data));
        end
      end
    end
  end

  // ring master: one access outstanding, words driven at the falling edge
  task automatic ring_word(input logic [31:0] word);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = word;
  endtask

  task automatic ring_idle();
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = next_random();
  endtask

  // a word that the node must pass on unchanged one ring cycle later
  task automatic ring_passing(input logic [31:0] word);
    fwd_word[(fwd_head + fwd_count) % 16] = word;
    fwd_due[(fwd_head + fwd_count) % 16] = 64'h7FFF_FFFF_FFFF_FFFF;
    fwd_count++;
    ring_word(word);
    fwd_due[(fwd_head + fwd_count - 1) % 16] = ring_cycle + 1;
  endtask

  // shape 1 leaves out the data word of a write, shape 2 sends a second request while the node holds the
  // first, shape 3 sends a word for another node as the completion leaves
  task automatic ring_request(input logic [3:0] op, input logic [7:0] addr, input logic [31:0] data, input int shape);
    cpl_op = op;
    cpl_addr = addr;
    cpl_done = 1'b0;
    cpl_phase = 1'b0;
    cpl_armed = 1'b1;
    ring_word({op, ring_id, 16'h0, addr});
    if (op == OP_WRITE && shape != 1) begin
      ring_word(data);
    end
    request_edge_ns = $realtime + ring_half_ns;
    request_count++;
    ring_idle();
    if (shape == 2) begin
      ring_passing({OP_READ, ring_id, 16'h0, REG_SCRATCH});
      ring_idle();
    end

    // a word arriving with the completion's data word waits one cycle behind it
    if (shape == 3) begin
      wait (cpl_phase);
      fwd_word[(fwd_head + fwd_count) % 16] = {OP_READ, ring_id ^ 4'h9, 16'h0, REG_ID};
      fwd_due[(fwd_head + fwd_count) % 16] = ring_cycle + 2;
      fwd_count++;
      ring_in_valid = 1'b1;
      ring_in_data = {OP_READ, ring_id ^ 4'h9, 16'h0, REG_ID};
      ring_idle();
    end
  endtask

  task automatic ring_await(output logic [3:0] status, output logic [31:0] data);
    int waited;
    waited = 0;
    while (!cpl_done && waited < RING_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    if (!cpl_done) begin
      fatal($sformatf("no completion for opcode %0h address %02h within %0d ring cycles", cpl_op, cpl_addr, RING_TIMEOUT));
    end
    cpl_armed = 1'b0;
    cpl_done = 1'b0;
    status = cpl_header[23:20];
    data = cpl_data;
  endtask

  // one process serves every access, so that each call site stays small
  int ring_command = 0;
  logic [3:0] command_op = '0;
  logic [7:0] command_addr = '0;
  logic [31:0] command_data = '0;
  logic [3:0] command_status = '0;
  logic [31:0] command_result = '0;
  logic [3:0] command_want_status = '0;
  logic [31:0] command_want_data = '0;
  int command_shape = 0;

  task automatic ring_access(input logic [3:0] op, input logic [7:0] addr, input logic [31:0] wdata,
                             output logic [3:0] status, output logic [31:0] rdata);
    command_op = op;
    command_addr = addr;
    command_data = wdata;
    ring_command = 1;
    wait (ring_command == 0);
    status = command_status;
    rdata = command_result;
  endtask

  task automatic foreign_access(input logic [3:0] op, input logic [7:0] addr, input logic [31:0] wdata);
    command_op = op;
    command_addr = addr;
    command_data = wdata;
    ring_command = 2;
    wait (ring_command == 0);
  endtask

  // the master checks these itself
  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] want);
    command_op = OP_WRITE;
    command_addr = addr;
    command_data = data;
    command_want_status = want;
    ring_command = 3;
    wait (ring_command == 0);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    command_op = OP_READ;
    command_addr = addr;
    command_want_status = ST_OK;
    ring_command = 3;
    wait (ring_command == 0);
    data = command_result;
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] want);
    command_op = OP_READ;
    command_addr = addr;
    command_want_status = ST_OK;
    command_want_data = want;
    ring_command = 4;
    wait (ring_command == 0);
  endtask

  task automatic reg_write_header_only(input logic [7:0] addr, input logic [3:0] want);
    command_shape = 1;
    reg_write(addr, 32'h0, want);
  endtask

  task automatic reg_expect_overlapped(input logic [7:0] addr, input logic [31:0] want);
    command_shape = 2;
    reg_expect(addr, want);
  endtask

  task automatic reg_expect_crossed(input logic [7:0] addr, input logic [31:0] want);
    command_shape = 3;
    reg_expect(addr, want);
  endtask

  // words for another node pass through unchanged
  task automatic ring_foreign(input logic [3:0] op, input logic [7:0] addr, input logic [31:0] data);
    ring_passing({op, ring_id ^ 4'h9, 16'h0, addr});
    if (op == OP_WRITE) begin
      ring_passing(data);
    end
    ring_idle();
    repeat (3) @(negedge ring_clk);
    if (fwd_count != 0) begin
      fail("forwarded words still missing");
      fwd_count = 0;
    end
  endtask

  // a word for this node that is no request is not consumed; a completion header also passes its data word
  task automatic ring_stray(input logic [3:0] op, input logic [7:0] addr, input logic [31:0] data);
    ring_passing({op, ring_id, 16'h0, addr});
    if (op == OP_COMPLETION) begin
      ring_passing(data);
    end
    ring_idle();
    repeat (3) @(negedge ring_clk);
    if (fwd_count != 0) begin
      fail($sformatf("word %08h for this node with opcode %0h not forwarded", {op, ring_id, 16'h0, addr}, op));
      fwd_count = 0;
    end
  endtask

  task automatic stray_word(input logic [3:0] op, input logic [7:0] addr, input logic [31:0] data);
    command_op = op;
    command_addr = addr;
    command_data = data;
    ring_command = 5;
    wait (ring_command == 0);
  endtask

  initial begin : ring_master
    forever begin
      wait (ring_command != 0);
      if (ring_command == 2) begin
        ring_foreign(command_op, command_addr, command_data);
      end
      else if (ring_command == 5) begin
        ring_stray(command_op, command_addr, command_data);
      end
      else begin
        ring_request(command_op, command_addr, command_data, command_shape);
        ring_await(command_status, command_result);
        if (command_op == OP_WRITE && command_addr == REG_CTRL && command_status == ST_OK) begin
          ctrl_expected = command_data & 32'h3;
          halt_known = command_data[1];
        end
      end
      if (ring_command >= 3 && command_status != command_want_status) begin
        fail($sformatf("%s register %02h (data %08h): status %0d, expected %0d", command_op == OP_WRITE ? "write to" : "read of",
                       command_addr, command_data, command_status, command_want_status));
      end
      else if (ring_command == 4 && command_result != command_want_data) begin
        fail($sformatf("register %02h reads %08h, expected %08h", command_addr, command_result, command_want_data));
      end
      if (fwd_count != 0) begin
        repeat (3) @(negedge ring_clk);
      end
      if (fwd_count != 0) begin
        fail($sformatf("a word sent while the node held an access did not come back (%0d words)", fwd_count));
        fwd_count = 0;
      end
      command_shape = 0;
      ring_command = 0;
    end
  end

  // one process loads every case
  string case_request = "";
  bit case_go = 1'b0;

  initial begin : case_loader
    forever begin
      wait (case_go);
      if (case_request == "illegal_saturate") begin
        load_case("illegal");
        append_empty(65540);
      end
      else begin
        load_case(case_request);
      end
      case_go = 1'b0;
    end
  end

  task automatic use_case(input string name);
    case_request = name;
    case_go = 1'b1;
    wait (!case_go);
  endtask

  function automatic logic [31:0] errors_expected();
    return illegal_since_clear > 65535 ? 32'hFFFF : 32'(illegal_since_clear);
  endfunction

  function automatic logic [31:0] status_idle();
    return {23'd0, sticky_expected, 7'd0, 1'b1};
  endfunction

  // a core reset leaves CTRL at 0
  function automatic void halt_clear();
    ctrl_expected = '0;
    halt_known = 1'b0;
    halt_at = -1;
    resume_pending = 1'b0;
  endfunction

  // resets
  task automatic power_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (12) @(posedge ring_clk);
    core_checks_on = 1'b1;
    ring_checks_on = 1'b1;
    core_quiet = 1'b1;
    core_reset_window = 1'b1;
    ring_quiet = 1'b1;
    repeat (4) @(posedge ring_clk);
    #(1ns);
    ring_rst_n = 1'b1;
    @(posedge core_clk);
    #(0.1ns);
    core_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    #(0.1ns);
    core_quiet = 1'b0;
    core_reset_window = 1'b0;
    repeat (3) @(posedge ring_clk);
    #(1ns);
    ring_quiet = 1'b0;
    headers_since_reset = 0;
    illegal_since_clear = 0;
    sticky_expected = 1'b0;
    halt_clear();
  endtask

  task automatic load_table();
    string path;
    path = {case_root, "/twiddle_table.hex"};
    need_file(path);
    for (int i = 0; i < 256; i++) begin
      table_mem[i] = 64'hFFFF_FFFF_FFFF_FFFF;
    end
    $readmemh(path, table_mem);
    reg_write(REG_TBL_ADDR, 32'h0, ST_OK);
    for (int i = 0; i < 256; i++) begin
      reg_write(REG_TBL_LO, table_mem[i][31:0], ST_OK);
      reg_write(REG_TBL_HI, table_mem[i][63:32], ST_OK);
    end
    reg_expect(REG_TBL_ADDR, 32'h0);
    reg_expect(REG_TBL_LO, table_mem[255][31:0]);
  endtask

  task automatic start_engine();
    power_up();
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, status_idle());
    reg_expect(REG_CTRL, 32'h0);
    foreign_access(OP_READ, REG_ID, 32'h0);
    foreign_access(OP_WRITE, REG_CTRL, 32'h1);
    load_table();
    reg_write(REG_CTRL, 32'h1, ST_OK);
    reg_expect(REG_CTRL, 32'h1);
  endtask

  // core reset: the pin is registered twice, so the ports must be shut from the second edge on
  task automatic core_reset_assert();
    @(posedge core_clk);
    #(0.1ns);
    core_reset_now();
  endtask

  task automatic core_reset_now();
    core_rst_n = 1'b0;
    core_reset_window = 1'b1;
    @(posedge core_clk);
    @(posedge core_clk);
    #(0.1ns);
    core_quiet = 1'b1;
    desc_forbidden = 1'b1;
    headers_since_reset = 0;
    illegal_since_clear = 0;
    sticky_expected = 1'b0;
    halt_clear();
  endtask

  task automatic core_reset_release();
    @(posedge core_clk);
    #(0.1ns);
    core_rst_n = 1'b1;
    @(posedge core_clk);
    @(posedge core_clk);
    @(posedge core_clk);
    #(0.1ns);
    core_quiet = 1'b0;
    core_reset_window = 1'b0;
  endtask

  // cases
  task automatic wait_streams();
    while (desc_sent < desc_total || smp_sent < smp_total || out_seen < out_total) begin
      @(posedge core_clk);
    end
  endtask

  task automatic play(input string name);
    use_case(name);
    restart_streams();
    streams_on = 1'b1;
    wait_streams();
    repeat (64) @(posedge core_clk);
  endtask

  task automatic expect_counters();
    reg_expect(REG_DONE, 32'(headers_since_reset[15:0]));
    reg_expect(REG_ERRORS, errors_expected());
    reg_expect(REG_STATUS, status_idle());
  endtask

  task automatic report_case();
    $display("case %s done at cycle %0d: %0d beats checked", case_name, cycle, out_seen);
  endtask

  // runs, the workload with the worst symbol mixes that the cycle model finds at four, three and two lanes
  task automatic run_workload();
    string  symbol_cases[3] = '{"symbol_worst", "symbol_worst3", "symbol_worst2"};
    longint symbol_worst = 0;

    play("lone3240");
    report_case();
    $display("FIGURE transform_cycles %0d", last_out_cycle - last_smp_cycle);
    play("lone3072");
    report_case();
    $display("case lone3072: %0d cycles from the last input beat to the last output beat", last_out_cycle - last_smp_cycle);
    foreach (symbol_cases[i]) begin
      play(symbol_cases[i]);
      report_case();
      $display("case %s: %0d symbol cycles", symbol_cases[i], last_out_cycle - first_in_cycle);
      if (last_out_cycle - first_in_cycle > symbol_worst) begin
        symbol_worst = last_out_cycle - first_in_cycle;
      end
    end
    $display("FIGURE symbol_cycles %0d", symbol_worst);
  endtask

  task automatic run_plain(input string name);
    play(name);
    report_case();
  endtask

  // full scale, then peaks on each side of the block floating point limits
  task automatic run_fullscale();
    play("fullscale");
    report_case();
    play("peak_limits");
    report_case();
  endtask

  // +seeds=1,2 plays the case once for each seed in turn
  task automatic run_mix();
    string list;
    int seeds[$];
    int seed;
    if ($value$plusargs("seeds=%s", list)) begin
      seed = 0;
      for (int i = 0; i <= list.len(); i++) begin
        if (i == list.len() || list[i] == ",") begin
          seeds.push_back(seed);
          seed = 0;
        end
        else if (list[i] >= "0" && list[i] <= "9") begin
          seed = 10 * seed + int'(list[i] - "0");
        end
        else begin
          fatal($sformatf("+seeds=%s is no list of numbers", list));
        end
      end
    end
    else begin
      if (!$value$plusargs("seed=%d", seed)) begin
        seed = 1;
      end
      seeds.push_back(seed);
    end
    foreach (seeds[i]) begin
      random_state = 32'h9E37_79B9 ^ (32'(seeds[i]) * 32'h0101_0101);
      void'(next_random());
      gap_pct = 10 + int'(next_random() % 31);
      ready_pct = 50 + int'(next_random() % 41);
      $display("mix: seed %0d, input gaps %0d%%, out_ready %0d%%", seeds[i], gap_pct, ready_pct);
      play("mix_random");
      report_case();
      expect_counters();
    end
  endtask

  task automatic run_l4();
    use_case("l4_big");
    restart_streams();
    stall_at_out = 1;
    stall_cycles = 2000;
    streams_on = 1'b1;
    wait_streams();
    report_case();
    use_case("l4_small");
    restart_streams();
    stall_at_out = out_total / 4;
    stall_cycles = 2000;
    wait_streams();
    report_case();
    repeat (64) @(posedge core_clk);
  endtask

  task automatic run_illegal();
    gap_pct = 15;
    ready_pct = 70;
    play("illegal");
    report_case();
    expect_counters();

    // the order table fills with error headers behind held output, then enough of them to saturate ERRORS
    // and wrap DONE
    gap_pct = 0;
    ready_pct = 100;
    use_case("illegal_saturate");
    restart_streams();
    stall_at_out = 0;
    stall_cycles = 6000;
    wait_streams();
    repeat (64) @(posedge core_clk);
    report_case();

    // cleared while it holds 65,535, ERRORS counts again from the next illegal descriptor
    expect_counters();
    halt_saturated();
    status_clear(CLEAR_ERRORS);
    play("errors_small");
    report_case();
  endtask

  task automatic run_core_reset();
    logic [3:0] status;
    logic [31:0] data;
    int target;
    int longest;
    int ok_count;
    int reset_count;
    reg_write(REG_SCRATCH, 32'hC0DE_0001, ST_OK);

    // reset in the middle of an allocation's samples
    use_case("reset_after");
    longest = 0;
    for (int a = 1; a < desc_total; a++) begin
      if (beats_of(desc_mem[a]) > beats_of(desc_mem[longest])) longest = a;
    end
    target = alloc_smp_start[longest] + beats_of(desc_mem[longest]) / 2;
    restart_streams();
    streams_on = 1'b1;
    while (smp_sent < target) @(posedge core_clk);
    $display("core reset at sample beat %0d of %0d", smp_sent, smp_total);
    core_reset_assert();
    if (smp_sent >= alloc_smp_start[longest + 1]) begin
      fatal("the core reset came after the samples of the allocation it should cut");
    end
    use_case("reset_after");
    restart_streams();
    repeat (100) @(posedge ring_clk);
    ring_access(OP_WRITE, REG_CTRL, 32'h1, status, data);
    if (status != ST_RESET) fail($sformatf("CTRL write during core reset: status %0d, expected RESET", status));
    ring_access(OP_READ, REG_SCRATCH, 32'h0, status, data);
    if (status != ST_RESET) fail($sformatf("SCRATCH read during core reset: status %0d, expected RESET", status));
    core_reset_release();

    // first ring cycle after the reset: OK with effect, or RESET without
    ring_access(OP_WRITE, REG_SCRATCH, 32'h5A5A_0002, status, data);
    if (status == ST_OK) begin
      reg_expect(REG_SCRATCH, 32'h5A5A_0002);
    end
    else if (status == ST_RESET) begin
      reg_expect(REG_SCRATCH, 32'h0);
      reg_write(REG_SCRATCH, 32'h5A5A_0002, ST_OK);
      reg_expect(REG_SCRATCH, 32'h5A5A_0002);
    end
    else begin
      fail($sformatf("SCRATCH write right after core reset: status %0d", status));
    end
    reg_expect(REG_CTRL, 32'h0);
    reg_expect(REG_ERRORS, 32'h0);
    reg_expect(REG_DONE, 32'h0);
    reg_expect(REG_TBL_ADDR, 32'h0);
    reg_expect(REG_STATUS, status_idle());
    if (desc_sent != 0 || smp_sent != 0) begin
      fail("a transfer was taken after core reset before the engine was enabled");
    end

    // the descriptor offered since the reset is taken once enabled, and the table survived
    desc_forbidden = 1'b0;
    reg_write(REG_CTRL, 32'h1, ST_OK);
    wait_streams();
    repeat (64) @(posedge core_clk);
    report_case();
    expect_counters();

    // reset in the middle of an output allocation, with a ring access crossing it
    use_case("reset_after");
    longest = 0;
    for (int a = 1; a < desc_total; a++) begin
      if (beats_of(desc_mem[a]) > beats_of(desc_mem[longest])) longest = a;
    end
    target = alloc_out_start[longest] + 1 + beats_of(desc_mem[longest]) / 2;
    restart_streams();
    ready_pct = 80;
    while (out_seen < target) @(posedge core_clk);
    out_stall = 1'b1;
    $display("core reset at output beat %0d of %0d", out_seen, out_total);
    fork
      begin
        ring_access(OP_WRITE, REG_SCRATCH, 32'h5A5A_0003, status, data);
        if (status != ST_OK && status != ST_RESET) fail($sformatf("SCRATCH write across core reset: status %0d", status));
      end
      begin
        repeat (2) @(posedge ring_clk);
        core_reset_assert();
      end
    join
    if (out_seen >= alloc_out_start[longest + 1]) begin
      fatal("the core reset came after the output of the allocation it should cut");
    end
    out_stall = 1'b0;
    ready_pct = 100;
    use_case("reset_after");
    restart_streams();
    repeat (40) @(posedge ring_clk);
    core_reset_release();
    reg_expect(REG_SCRATCH, 32'h0);
    reg_expect(REG_CTRL, 32'h0);
    desc_forbidden = 1'b0;
    reg_write(REG_CTRL, 32'h1, ST_OK);
    wait_streams();
    repeat (64) @(posedge core_clk);
    report_case();

    // a core reset at every core cycle of a table write, latest first, so that the entry written back after an
    // OK never hides a write that took effect under RESET; the table must then hold what the statuses say
    ok_count = 0;
    reset_count = 0;
    reg_write(REG_CTRL, 32'h0, ST_OK);
    for (int delay = 48; delay >= 0; delay--) begin
      table_write_cut(delay, ok_count, reset_count);
    end
    $display("core reset across a TBL_HI write at %0d points: %0d OK, %0d RESET", ok_count + reset_count, ok_count,
             reset_count);
    if (ok_count == 0 || reset_count == 0) begin
      fail("the core resets did not span the table write");
    end
    use_case("reset_after");
    restart_streams();
    desc_forbidden = 1'b0;
    reg_write_after_reset(REG_CTRL, 32'h1);
    wait_streams();
    repeat (64) @(posedge core_clk);
    report_case();

    reset_between_passes();
  endtask

  // Core resets that fall between the two passes of a window. Case reset_pass holds a 16-PRB user (radix 4, 4,
  // 3) in one batch and a 25-PRB user (radix 5, 5, 3) in the next. Counted from the first input beat, the first
  // user's second stage runs from cycle 192 to 287 at two lanes, and the second user's second stage from 564 to
  // 683 at two lanes and from 468 to 587 at three. Each sweep cuts at eight consecutive cycles, one whole pass
  // pair, so one cut lands after a first pass and before its second at those counts. The timing is not visible
  // at the ports: if the stages move, the cuts still test a reset in mid-compute but may miss the passes.
  task automatic reset_between_passes();
    int cuts;
    cuts = 0;
    for (int offset = 200; offset < 208; offset++) begin
      pass_cut(offset);
      cuts++;
    end
    for (int offset = 564; offset < 572; offset++) begin
      pass_cut(offset);
      cuts++;
    end
    $display("core reset in two-pass stages: %0d cuts, each followed by a fresh batch", cuts);
  endtask

  task automatic pass_cut(input int offset);
    use_case("reset_pass");
    restart_streams();
    while (first_in_cycle < 0 || cycle < first_in_cycle + offset) begin
      @(posedge core_clk);
      if (cycle - last_progress > STALL_LIMIT) fatal("case reset_pass did not start");
    end
    #(0.1ns);
    if (out_seen >= out_total) fatal("case reset_pass ended before its cut");
    core_reset_now();
    use_case("reset_pass");
    restart_streams();
    repeat (20) @(posedge core_clk);
    core_reset_release();
    desc_forbidden = 1'b0;
    reg_write_after_reset(REG_CTRL, 32'h1);
    wait_streams();
    repeat (64) @(posedge core_clk);
    report_case();
    expect_counters();
  endtask

  // a write that may meet the ring side's late view of a core reset is sent again
  task automatic reg_write_after_reset(input logic [7:0] addr, input logic [31:0] value);
    logic [3:0] status;
    logic [31:0] data;
    status = ST_RESET;
    for (int attempt = 0; attempt < 4 && status == ST_RESET; attempt++) begin
      ring_access(OP_WRITE, addr, value, status, data);
    end
    if (status != ST_OK) begin
      fail($sformatf("write of %08h to register %02h after core reset: status %0d", value, addr, status));
    end
  endtask

  // a TBL_HI write of a wrong entry 0 with the core reset asserted a chosen number of core cycles after its data
  // word; RESET must leave the table unchanged, and after OK the bench writes the right entry back
  task automatic table_write_cut(input int delay, inout int ok_count, inout int reset_count);
    logic [3:0] status;
    logic [31:0] data;
    logic [63:0] wrong;
    wrong = table_mem[0] - 64'h0000_0000_0100_0000;
    reg_write_after_reset(REG_TBL_ADDR, 32'h0);
    reg_write(REG_TBL_LO, wrong[31:0], ST_OK);
    fork
      ring_access(OP_WRITE, REG_TBL_HI, wrong[63:32], status, data);
      begin
        @(negedge ring_clk);
        @(negedge ring_clk);
        repeat (delay) @(posedge core_clk);
        core_reset_assert();
      end
    join
    repeat (8) @(posedge ring_clk);
    core_reset_release();
    if (status == ST_OK) begin
      ok_count++;
      reg_write_after_reset(REG_TBL_ADDR, 32'h0);
      reg_write(REG_TBL_LO, table_mem[0][31:0], ST_OK);
      reg_write(REG_TBL_HI, table_mem[0][63:32], ST_OK);
    end
    else if (status == ST_RESET) begin
      reset_count++;
    end
    else begin
      fail($sformatf("TBL_HI write crossing a core reset %0d core cycles after its data word: status %0d", delay, status));
    end
  endtask

  // ring reset with the cut at a chosen ring cycle of a register write, up to the first ring cycle after it
  // the reset takes effect after ring edge header + 1 + cut, so cut -1 drops only the data word
  task automatic ring_cut_write(input int cut, input logic [7:0] addr, input logic [31:0] value, output bit answered);
    @(negedge ring_clk);
    cpl_op = OP_WRITE;
    cpl_addr = addr;
    cpl_done = 1'b0;
    cpl_phase = 1'b0;
    cpl_armed = 1'b1;
    fork
      begin
        repeat (2) @(negedge ring_clk);
        ring_word({OP_WRITE, ring_id, 16'h0, addr});
        ring_word(value);
        ring_idle();
      end
      begin
        repeat (3 + cut) @(posedge ring_clk);
        #(1ns);
        ring_rst_n = 1'b0;
        ring_ignore = 1'b1;
        answered = cpl_done && cpl_header[23:20] == ST_OK;
        cpl_armed = 1'b0;
        @(posedge ring_clk);
        @(posedge ring_clk);
        #(1ns);
        ring_ignore = 1'b0;
        cpl_phase = 1'b0;
        ring_quiet = 1'b1;
      end
    join

    // a request during the reset is ignored
    ring_word({OP_READ, ring_id, 16'h0, REG_ID});
    ring_idle();
    repeat (6) @(posedge ring_clk);
    #(1ns);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    @(posedge ring_clk);
    #(1ns);

    // first ring cycle after the reset
    fork
      begin
        @(posedge ring_clk);
        #(1ns);
        ring_quiet = 1'b0;
      end
    join_none
  endtask

  task automatic ring_reset_cut(input int cut, input logic [31:0] value, inout logic [31:0] scratch);
    logic [3:0] status;
    logic [31:0] data;
    bit answered;
    ring_cut_write(cut, REG_SCRATCH, value, answered);
    ring_access(OP_READ, REG_ID, 32'h0, status, data);
    if (status != ST_OK || data != ID_VALUE) begin
      fail($sformatf("ID read in the first ring cycle after ring reset: status %0d data %08h", status, data));
    end
    ring_access(OP_READ, REG_SCRATCH, 32'h0, status, data);
    if (status != ST_OK || (data != scratch && data != value) || (answered && data != value)) begin
      fail($sformatf("SCRATCH after a cut write of %08h over %08h: status %0d data %08h", value, scratch, status, data));
    end
    scratch = data;
  endtask

  task automatic run_ring_reset();
    logic [31:0] scratch;
    longint span;
    gap_pct = 10;
    ready_pct = 85;
    use_case("mix_random");
    restart_streams();
    streams_on = 1'b1;
    while (out_seen == 0) @(posedge core_clk);
    scratch = 32'h1111_1111;
    span = ring_cycle;
    reg_write(REG_SCRATCH, scratch, ST_OK);
    span = ring_cycle - span;
    if (span > 40) span = 40;

    // between the header and the data word, then at every ring cycle of the access
    for (int cut = -1; cut <= span; cut++) begin
      ring_reset_cut(cut, 32'h3333_0000 + 32'(cut + 1), scratch);
    end
    $display("ring reset cut a SCRATCH write at %0d points; it reads %08h", span + 2, scratch);
    if (out_seen >= out_total) begin
      fail("the streams ended before the ring resets did");
    end
    foreign_access(OP_WRITE, REG_SCRATCH, 32'h4444_4444);
    reg_expect(REG_CTRL, 32'h1);
    wait_streams();
    repeat (64) @(posedge core_clk);
    report_case();
    expect_counters();
    reg_expect(REG_SCRATCH, scratch);
  endtask

  task automatic run_enable();
    logic [3:0] status;
    logic [31:0] data;
    int frozen;

    // register map
    reg_expect(REG_ID, ID_VALUE);
    reg_write(REG_ID, 32'h0, ST_BAD_ADDRESS);
    reg_write(REG_STATUS, 32'hFFFF_FFFF, ST_BAD_ADDRESS);
    reg_write(REG_ERRORS, 32'h1, ST_BAD_ADDRESS);
    reg_write(REG_DONE, 32'h1, ST_BAD_ADDRESS);
    reg_expect(REG_ID, ID_VALUE);
    ring_access(OP_READ, 8'h0A, 32'h0, status, data);
    if (status != ST_BAD_ADDRESS) fail($sformatf("read of address 0a: status %0d", status));
    ring_access(OP_READ, 8'hFF, 32'h0, status, data);
    if (status != ST_BAD_ADDRESS) fail($sformatf("read of address ff: status %0d", status));
    reg_write(8'h40, 32'h1, ST_BAD_ADDRESS);
    reg_write(REG_SCRATCH, 32'hA5C3_0FF0, ST_OK);
    reg_expect(REG_SCRATCH, 32'hA5C3_0FF0);
    reg_write(REG_SCRATCH, 32'h5A3C_F00F, ST_OK);
    reg_expect(REG_SCRATCH, 32'h5A3C_F00F);
    reg_write(REG_TBL_ADDR, 32'hFFFF_FF5A, ST_OK);
    reg_expect(REG_TBL_ADDR, 32'h0000_005A);
    reg_write(REG_CTRL, 32'hFFFF_FFFE, ST_OK);
    reg_expect(REG_CTRL, 32'h2);
    reg_write(REG_CTRL, 32'hFFFF_FFFC, ST_OK);
    reg_expect(REG_CTRL, 32'h0);
    reg_expect(REG_STATUS, status_idle());
    reg_expect(REG_STATUS_CLEAR, 32'h0);
    reg_expect(REG_TBL_HI, 32'h0);
    reg_expect(REG_TBL_ADDR, 32'h0000_005A);
    reg_write_header_only(REG_SCRATCH, ST_BAD_ADDRESS);
    reg_expect(REG_SCRATCH, 32'h5A3C_F00F);
    reg_expect_overlapped(REG_ID, ID_VALUE);
    reg_expect_crossed(REG_ID, ID_VALUE);

    // only opcodes 1 and 2 are requests; every other word for this node passes unchanged and has no effect
    for (int op = 0; op < 16; op++) begin
      if (op != OP_WRITE && op != OP_READ) begin
        stray_word(4'(op), REG_SCRATCH, {OP_READ, ring_id, 16'h0, REG_SCRATCH});
      end
    end
    reg_expect(REG_SCRATCH, 32'h5A3C_F00F);
    load_table();

    // a table write while enabled is refused even when idle
    reg_write(REG_CTRL, 32'h1, ST_OK);
    reg_write(REG_TBL_ADDR, 32'h11, ST_OK);
    reg_write(REG_TBL_LO, table_mem[8'h11][31:0], ST_OK);
    reg_write(REG_TBL_HI, table_mem[8'h11][63:32], ST_REFUSED);
    sticky_expected = 1'b1;
    reg_expect(REG_TBL_ADDR, 32'h11);
    reg_expect(REG_STATUS, status_idle());
    reg_write(REG_STATUS_CLEAR, 32'hFFFF_FEFF, ST_OK);
    reg_expect(REG_STATUS, status_idle());
    reg_write(REG_STATUS_CLEAR, 32'h100, ST_OK);
    sticky_expected = 1'b0;
    reg_expect(REG_STATUS, status_idle());

    // clear enable in the middle of the batch, with the output held
    use_case("enable_mix");
    if (desc_total < 3 || beats_of(desc_mem[1]) < 2) begin
      fatal("enable_mix needs three allocations, the second of two beats or more");
    end
    restart_streams();
    desc_limit = 2;
    streams_on = 1'b1;
    while (desc_sent < 2 || smp_sent < alloc_smp_start[1] + 1) @(posedge core_clk);
    out_stall = 1'b1;
    reg_write(REG_CTRL, 32'h0, ST_OK);
    desc_forbidden = 1'b1;
    frozen = desc_sent;
    desc_limit = desc_total;
    $display("enable cleared after %0d of %0d descriptors, %0d of %0d sample beats", desc_sent, desc_total,
             smp_sent, smp_total);
    reg_write(REG_TBL_ADDR, 32'h07, ST_OK);
    reg_write(REG_TBL_LO, table_mem[7][31:0], ST_OK);
    reg_write(REG_TBL_HI, table_mem[7][63:32], ST_REFUSED);
    sticky_expected = 1'b1;
    reg_expect(REG_TBL_ADDR, 32'h07);
    reg_read(REG_STATUS, data);
    if (data[0] || !data[8]) begin
      fail($sformatf("STATUS reads %08h with the output held after a refused table write", data));
    end

    // let the work drain, then the table may be written
    out_stall = 1'b0;
    data = 32'h0;
    for (int poll = 0; poll < 2000 && !data[0]; poll++) begin
      reg_read(REG_STATUS, data);
    end
    if (data != status_idle()) begin
      fail($sformatf("STATUS reads %08h after the work drained", data));
    end
    if (desc_sent != frozen || smp_sent != alloc_smp_start[frozen] || out_seen != alloc_out_start[frozen]) begin
      fail($sformatf("idle with %0d descriptors, %0d samples and %0d outputs; expected %0d, %0d and %0d",
                     desc_sent, smp_sent, out_seen, frozen, alloc_smp_start[frozen], alloc_out_start[frozen]));
    end
    reg_write(REG_TBL_HI, table_mem[7][63:32], ST_OK);
    reg_expect(REG_TBL_ADDR, 32'h08);
    reg_expect(REG_STATUS, status_idle());
    reg_write(REG_STATUS_CLEAR, 32'h100, ST_OK);
    sticky_expected = 1'b0;
    reg_expect(REG_STATUS, status_idle());

    // the rest of the batch after enabling again
    desc_forbidden = 1'b0;
    reg_write(REG_CTRL, 32'h1, ST_OK);
    wait_streams();
    repeat (64) @(posedge core_clk);
    report_case();
  endtask

  // a STATUS_CLEAR write with nothing in flight, then ERRORS as the first access after it
  task automatic status_clear(input logic [31:0] value);
    reg_write(REG_STATUS_CLEAR, value, ST_OK);
    if (value[16]) begin
      illegal_since_clear = 0;
    end
    if (value[8]) begin
      sticky_expected = 1'b0;
    end
    reg_expect(REG_ERRORS, errors_expected());
    reg_expect(REG_STATUS, status_idle());
    reg_expect(REG_DONE, 32'(headers_since_reset[15:0]));
  endtask

  // a table write while enabled is refused and sets the sticky bit
  task automatic set_sticky();
    reg_write(REG_TBL_HI, 32'h0, ST_REFUSED);
    sticky_expected = 1'b1;
    reg_expect(REG_STATUS, status_idle());
  endtask

  // the first access after a core reset may still be answered RESET, and is then sent again
  task automatic read_after_reset(input logic [7:0] addr, input logic [31:0] want);
    logic [3:0] status;
    logic [31:0] data;
    status = ST_RESET;
    for (int attempt = 0; attempt < 4 && status == ST_RESET; attempt++) begin
      ring_access(OP_READ, addr, 32'h0, status, data);
    end
    if (status != ST_OK || data != want) begin
      fail($sformatf("read of register %02h after core reset: status %0d data %08h, expected %08h", addr, status, data, want));
    end
  endtask

  // illegal descriptors of the run whose count edge comes before a time
  function automatic int counted_before(input real moment);
    int low;
    int high;
    int middle;
    low = 0;
    high = count_edge_ns.size();
    while (low < high) begin
      middle = (low + high) / 2;
      if (count_edge_ns[middle] < moment) low = middle + 1;
      else high = middle;
    end
    return low;
  endfunction

  // a read of ERRORS acts on a core edge between the ring edge that takes its request and the one that
  // launches its completion, so it returns a count within the counts at those two edges
  task automatic errors_within(input string what, input int value, input real first_ns, input real last_ns,
                               input int offset);
    int least;
    int most;
    least = counted_before(first_ns) - offset;
    most = counted_before(last_ns) - offset;
    if (value < least || value > most) begin
      fail($sformatf("ERRORS reads %0d %s, expected %0d to %0d", value, what, least, most));
    end
  endtask

  // ERRORS cleared while illegal descriptors are taken and counted. A descriptor counts on the third core edge
  // after the one that takes it, and the clear acts on a core edge between the ring edge that takes its data
  // word and the one that launches its completion, so the count it drops lies between the counts at those two
  // edges. After each clear the intake pauses until everything taken has counted, which gives the count
  // dropped exactly.
  task automatic clears_in_stream(input int gaps);
    int cleared;
    int dropped;
    int value;
    real window [4];
    logic [31:0] data;
    int start;
    int clears;
    int crossed;
    status_clear(CLEAR_ERRORS);
    start = illegal_taken;
    cleared = start;
    clears = 0;
    crossed = 0;
    gap_pct = gaps;
    ready_pct = 100 - gaps;
    use_case("errors_burst");
    restart_streams();
    streams_on = 1'b1;
    while (desc_sent < desc_total) begin
      desc_limit = desc_total;
      repeat (20 + next_random() % 60) @(posedge ring_clk);
      reg_read(REG_ERRORS, data);
      errors_within($sformatf("before clear %0d", clears + 1), int'(data), request_edge_ns, cpl_edge_ns, cleared);
      reg_write(REG_STATUS_CLEAR, CLEAR_ERRORS, ST_OK);
      window[0] = request_edge_ns;
      window[1] = cpl_edge_ns;
      clears++;
      reg_read(REG_ERRORS, data);
      value = int'(data);
      window[2] = request_edge_ns;
      window[3] = cpl_edge_ns;

      // everything taken counts, then the count shows how many the clear dropped
      desc_limit = desc_sent;
      while (desc_offer || smp_sent < alloc_smp_start[desc_sent] || out_seen < alloc_out_start[desc_sent]) begin
        @(posedge core_clk);
      end
      repeat (64) @(posedge core_clk);
      reg_read(REG_ERRORS, data);
      dropped = illegal_taken - int'(data);
      if (dropped < counted_before(window[0]) || dropped > counted_before(window[1])) begin
        fail($sformatf("clear %0d dropped %0d illegal descriptors, expected %0d to %0d", clears, dropped - cleared,
                       counted_before(window[0]) - cleared, counted_before(window[1]) - cleared));
      end
      errors_within($sformatf("first after clear %0d", clears), value, window[2], window[3], dropped);
      if (counted_before(window[1]) > counted_before(window[0])) begin
        crossed++;
      end
      cleared = dropped;
    end
    desc_limit = desc_total;
    wait_streams();
    repeat (64) @(posedge core_clk);
    report_case();
    $display("errors: %0d clears among %0d illegal descriptors with %0d%% gaps, %0d with a count edge inside the clear's window",
             clears, illegal_taken - start, gaps, crossed);
    if (crossed < 4) begin
      fail($sformatf("only %0d of %0d clears met a count edge", crossed, clears));
    end
    illegal_since_clear = illegal_taken - cleared;
    expect_counters();
    status_clear(CLEAR_ERRORS);
  endtask

  // ERRORS cleared just before a core reset, across it, and as the first access after it
  task automatic clear_around_core_reset();
    logic [3:0] status;
    logic [31:0] data;
    int ok_count;
    int reset_count;
    play("errors_small");
    expect_counters();
    reg_write(REG_STATUS_CLEAR, CLEAR_ERRORS, ST_OK);
    core_reset_assert();
    repeat (20) @(posedge core_clk);
    core_reset_release();
    read_after_reset(REG_ERRORS, 32'h0);
    expect_counters();

    // counting from the reset on: the descriptors are offered before the engine is enabled
    use_case("errors_small");
    restart_streams();
    streams_on = 1'b1;
    desc_forbidden = 1'b0;
    reg_write(REG_CTRL, 32'h1, ST_OK);
    wait_streams();
    repeat (64) @(posedge core_clk);
    report_case();
    expect_counters();

    // a clear crossed by a core reset at every third core cycle from its data word on
    ok_count = 0;
    reset_count = 0;
    for (int delay = 48; delay >= 0; delay -= 3) begin
      fork
        ring_access(OP_WRITE, REG_STATUS_CLEAR, CLEAR_ERRORS, status, data);
        begin
          @(negedge ring_clk);
          @(negedge ring_clk);
          repeat (delay) @(posedge core_clk);
          core_reset_assert();
        end
      join
      repeat (8) @(posedge ring_clk);
      core_reset_release();
      if (status == ST_OK) begin
        ok_count++;
      end
      else if (status == ST_RESET) begin
        reset_count++;
      end
      else begin
        fail($sformatf("STATUS_CLEAR write crossing a core reset %0d core cycles after its data word: status %0d", delay, status));
      end
      read_after_reset(REG_ERRORS, 32'h0);
      desc_forbidden = 1'b0;
      reg_write(REG_CTRL, 32'h1, ST_OK);
      play("errors_small");
      expect_counters();
    end
    $display("core reset across a clear at %0d points: %0d OK, %0d RESET", ok_count + reset_count, ok_count, reset_count);
    if (ok_count == 0 || reset_count == 0) begin
      fail("the core resets did not span the clear");
    end

    // the clear as the first access once the reset ends, RESET at most in the first ring cycles
    core_reset_assert();
    repeat (20) @(posedge core_clk);
    core_reset_release();
    reg_write_after_reset(REG_STATUS_CLEAR, CLEAR_ERRORS);
    reg_expect(REG_ERRORS, 32'h0);
    desc_forbidden = 1'b0;
    reg_write(REG_CTRL, 32'h1, ST_OK);
    play("errors_small");
    expect_counters();
    status_clear(CLEAR_ERRORS);
  endtask

  // ring resets cut a clear at every ring cycle of its access; it takes effect once or not at all
  task automatic clear_under_ring_reset();
    logic [3:0] status;
    logic [31:0] data;
    bit answered;
    int cleared;
    int kept;
    longint span;
    cleared = 0;
    kept = 0;
    span = ring_cycle;
    reg_write(REG_STATUS_CLEAR, CLEAR_ERRORS, ST_OK);
    span = ring_cycle - span;
    if (span > 40) span = 40;
    for (int cut = -1; cut <= span; cut++) begin
      play("errors_small");
      expect_counters();
      ring_cut_write(cut, REG_STATUS_CLEAR, CLEAR_ERRORS, answered);
      ring_access(OP_READ, REG_ERRORS, 32'h0, status, data);
      if (status != ST_OK || (data != 0 && data != errors_expected()) || (answered && data != 0)) begin
        fail($sformatf("ERRORS after a clear cut by a ring reset at %0d: status %0d data %08h, expected 0 or %08h",
                       cut, status, data, errors_expected()));
      end
      if (data == 0) begin
        cleared++;
      end
      else begin
        kept++;
      end
      illegal_since_clear = int'(data);
    end
    play("errors_small");
    expect_counters();
    $display("ring reset cut a clear at %0d points: %0d took effect, %0d did not", span + 2, cleared, kept);
    if (cleared == 0 || kept == 0) begin
      fail("the ring resets did not span the clear");
    end
  endtask

  task automatic run_errors();
    reg_expect(REG_ID, ID_VALUE);

    // each bit of STATUS_CLEAR alone, both, and neither
    play("errors_small");
    report_case();
    expect_counters();
    set_sticky();
    status_clear(~(CLEAR_ERRORS | CLEAR_REFUSED));
    status_clear(CLEAR_ERRORS);
    play("errors_small");
    status_clear(CLEAR_REFUSED);
    set_sticky();
    status_clear(CLEAR_ERRORS | CLEAR_REFUSED);

    clears_in_stream(0);
    clears_in_stream(30);
    clear_around_core_reset();
    clear_under_ring_reset();
  endtask

  // every core and ring cycle of a shift, for at least the longest chain
  task automatic shift_chains();
    longint core_start;
    longint ring_start;
    core_start = cycle;
    ring_start = ring_cycle;
    while (cycle - core_start < SHIFT_CYCLES || ring_cycle - ring_start < SHIFT_CYCLES) begin
      @(posedge core_clk);
    end
  endtask

  task automatic run_test_mode();
    play("errors_small");
    report_case();
    expect_counters();

    // scan_mode alone: the ring and the registers work, the streams are idle and not judged
    out_stall = 1'b1;
    @(negedge core_clk);
    core_checks_on = 1'b0;
    scan_mode = 1'b1;
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CTRL, 32'h1);
    expect_counters();
    reg_write(REG_SCRATCH, 32'h5CA1_0001, ST_OK);
    reg_expect(REG_SCRATCH, 32'h5CA1_0001);
    foreign_access(OP_WRITE, REG_SCRATCH, 32'h0);
    reg_expect_overlapped(REG_SCRATCH, 32'h5CA1_0001);
    reg_write(REG_ERRORS, 32'h0, ST_BAD_ADDRESS);
    set_sticky();
    status_clear(CLEAR_REFUSED);
    status_clear(CLEAR_ERRORS);
    reg_write(REG_CTRL, 32'h0, ST_OK);
    reg_expect(REG_CTRL, 32'h0);
    reg_write(REG_TBL_ADDR, 32'h21, ST_OK);
    reg_write(REG_TBL_LO, table_mem[8'h21][31:0], ST_OK);
    reg_write(REG_TBL_HI, table_mem[8'h21][63:32], ST_OK);
    reg_expect(REG_TBL_ADDR, 32'h22);
    reg_expect(REG_TBL_LO, table_mem[8'h21][31:0]);
    expect_counters();

    // shift with scan_mode, then without: no output but scan_out is defined, so nothing is judged; both clocks
    // run at the shift mode's 10 ns
    ring_checks_on = 1'b0;
    core_half_ns = 5.0;
    ring_half_ns = 5.0;
    repeat (2) @(posedge ring_clk);
    @(negedge core_clk);
    scan_en = 1'b1;
    scan_drive = 1'b1;
    shift_chains();
    @(negedge core_clk);
    scan_mode = 1'b0;
    shift_chains();

    // leaving test mode: both resets while still shifting, then scan_en falls, and the table is loaded again
    @(negedge core_clk);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    @(negedge core_clk);
    scan_en = 1'b0;
    scan_drive = 1'b0;
    scan_in = '0;
    core_half_ns = core_period_ns * 0.5;
    ring_half_ns = 2.5;
    out_stall = 1'b0;
    desc_forbidden = 1'b1;
    power_up();
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CTRL, 32'h0);
    reg_expect(REG_SCRATCH, 32'h0);
    reg_expect(REG_TBL_ADDR, 32'h0);
    reg_expect(REG_TBL_LO, 32'h0);
    expect_counters();
    load_table();
    desc_forbidden = 1'b0;
    reg_write(REG_CTRL, 32'h1, ST_OK);
    play("errors_small");
    report_case();
  endtask

  // halt on error

  task automatic halt_wait(input int expected);
    longint start;
    start = cycle;
    while (halt_at < 0 && cycle - start < STALL_LIMIT) begin
      @(posedge core_clk);
    end
    if (halt_at != expected) begin
      fatal($sformatf("descriptor %0d halted the intake, expected %0d", halt_at, expected));
    end
  endtask

  // STATUS[0] rises once everything up to the halting descriptor has left, and nothing after it was taken
  task automatic halt_drained();
    logic [31:0] data;
    int stop;
    stop = halt_at;
    data = 32'h0;
    for (int poll = 0; poll < 2000 && !data[0]; poll++) begin
      reg_read(REG_STATUS, data);
    end
    if (!data[0]) begin
      fail($sformatf("STATUS reads %08h 2000 reads after descriptor %0d halted the intake", data, stop));
    end
    if (halt_at != stop || desc_sent != stop + 1 || smp_sent != alloc_smp_start[stop + 1]
        || out_seen != alloc_out_start[stop + 1]) begin
      fail($sformatf("idle after a halt at descriptor %0d with %0d descriptors, %0d samples and %0d outputs; expected %0d, %0d and %0d",
                     stop, desc_sent, smp_sent, out_seen, stop + 1, alloc_smp_start[stop + 1], alloc_out_start[stop + 1]));
    end
    reg_expect(REG_CTRL, 32'h2);
    ctrl_expected = 32'h2;
    expect_counters();
  endtask

  // a CTRL write whose data word's ring edge bounds the first descriptor taken after it
  task automatic halt_resume(input logic [31:0] value);
    int requests;
    resume_edge_ns = 1.0e18;
    resume_pending = value[0];
    requests = request_count;
    fork
      reg_write(REG_CTRL, value, ST_OK);
      begin
        wait (request_count != requests);
        resume_edge_ns = request_edge_ns;
      end
    join
  endtask

  task automatic ring_reset_begin();
    @(posedge ring_clk);
    #(1ns);
    ring_rst_n = 1'b0;
    @(posedge ring_clk);
    @(posedge ring_clk);
    #(1ns);
    ring_quiet = 1'b1;
  endtask

  task automatic ring_reset_end();
    @(posedge ring_clk);
    #(1ns);
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    #(1ns);
    ring_quiet = 1'b0;
  endtask

  // case halt_stream under halt: its eight illegal descriptors stop the intake one by one
  task automatic halt_stream();
    logic [31:0] data;
    int stops[8] = '{3, 6, 7, 10, 12, 15, 17, 18};
    gap_pct = 0;
    ready_pct = 100;
    reg_write(REG_CTRL, 32'h3, ST_OK);
    reg_expect(REG_CTRL, 32'h3);
    use_case("halt_stream");
    foreach (stops[i]) begin
      if (illegal_total != 8 || legal_descriptor(desc_mem[stops[i]])) begin
        fatal("halt_stream does not hold its illegal descriptors where the run expects them");
      end
    end
    restart_streams();

    // the first halting descriptor's samples are held back, then the output: the table stays locked
    smp_limit = alloc_smp_start[stops[0]] + 5;
    streams_on = 1'b1;
    halt_wait(stops[0]);
    out_stall = 1'b1;
    while (smp_sent < smp_limit) @(posedge core_clk);
    reg_expect(REG_CTRL, 32'h2);
    reg_write(REG_TBL_ADDR, 32'h31, ST_OK);
    reg_write(REG_TBL_LO, table_mem[8'h31][31:0], ST_OK);
    reg_write(REG_TBL_HI, table_mem[8'h31][63:32], ST_REFUSED);
    sticky_expected = 1'b1;
    reg_read(REG_STATUS, data);
    if (data[0] || !data[8]) begin
      fail($sformatf("STATUS reads %08h with the halting descriptor's samples held back", data));
    end
    smp_limit = smp_total;
    while (smp_sent < alloc_smp_start[stops[0] + 1]) @(posedge core_clk);
    reg_write(REG_TBL_HI, table_mem[8'h31][63:32], ST_REFUSED);
    reg_expect(REG_TBL_ADDR, 32'h31);
    out_stall = 1'b0;
    halt_drained();
    reg_write(REG_TBL_HI, table_mem[8'h31][63:32], ST_OK);
    reg_expect(REG_TBL_ADDR, 32'h32);
    reg_expect(REG_CTRL, 32'h2);
    status_clear(CLEAR_REFUSED);
    halt_resume(32'h3);

    // a ring reset while the engine drains
    halt_wait(stops[1]);
    out_stall = 1'b1;
    ring_reset_begin();
    repeat (4) @(posedge ring_clk);
    ring_reset_end();
    reg_expect(REG_CTRL, 32'h2);
    reg_expect(REG_DONE, 32'(headers_since_reset[15:0]));
    reg_expect(REG_ERRORS, errors_expected());
    reg_read(REG_STATUS, data);
    if (data[0]) begin
      fail("STATUS reads idle with the output held after a halt");
    end
    out_stall = 1'b0;
    halt_drained();
    halt_resume(32'h3);

    // the illegal descriptor right behind the halting one is the first taken, and halts again
    halt_wait(stops[2]);
    desc_limit = stops[3];
    halt_drained();
    halt_resume(32'h3);

    // a ring reset that holds the next count edge
    while (desc_sent < stops[3] || out_seen < alloc_out_start[stops[3]]) @(posedge core_clk);
    ring_reset_begin();
    desc_limit = desc_total;
    halt_wait(stops[3]);
    while ($realtime < count_edge_ns[$] + 2.0 * core_period_ns) @(posedge core_clk);
    ring_reset_end();
    reg_expect(REG_CTRL, 32'h2);
    halt_drained();

    // enable cleared by software with halt kept: the illegal descriptor offered after the completion waits
    desc_limit = stops[4];
    halt_resume(32'h3);
    while (desc_sent < stops[4]) @(posedge core_clk);
    reg_write(REG_CTRL, 32'h2, ST_OK);
    desc_forbidden = 1'b1;
    desc_limit = desc_total;
    data = 32'h0;
    for (int poll = 0; poll < 2000 && !data[0]; poll++) begin
      reg_read(REG_STATUS, data);
    end
    repeat (100) @(posedge core_clk);
    if (desc_sent != stops[4] || out_seen != alloc_out_start[stops[4]]) begin
      fail($sformatf("idle after enable was cleared with %0d descriptors and %0d outputs", desc_sent, out_seen));
    end
    reg_expect(REG_CTRL, 32'h2);
    expect_counters();
    desc_forbidden = 1'b0;

    // the rest with gaps and back-pressure
    gap_pct = 25;
    ready_pct = 70;
    for (int i = 4; i < 8; i++) begin
      halt_resume(32'h3);
      halt_wait(stops[i]);
      halt_drained();
    end
    halt_resume(32'h3);
    wait_streams();
    repeat (64) @(posedge core_clk);
    report_case();
    expect_counters();
    reg_expect(REG_CTRL, 32'h3);
    gap_pct = 0;
    ready_pct = 100;
  endtask

  // One unit of case halt_sweep (an illegal descriptor, then two legal ones) against a write to addr. The
  // descriptor is offered `offset` core cycles after the write starts, or before it when negative, so that its
  // count edge falls before, inside or after the window from the ring edge that takes the write's data word to
  // the one that launches its completion. Outside the window the outcome is exact; inside it any of the three
  // columns of the CTRL table may appear. A CTRL write edge is no earlier than the fourth core edge after the
  // ring edge that follows the data word's, so a count edge up to the third gives the first column. For an
  // ERRORS clear the outcome is CTRL 0x2 with ERRORS 0 before the window, 1 after it and either inside it.
  int sweep_seen [3];
  int sweep_value [4];
  int sweep_errors [2];

  task automatic halt_trial(input int unit, input int offset, input logic [31:0] previous, input logic [7:0] addr,
                            input logic [31:0] value, input logic [1:0] outcome[3]);
    int first;
    int column;
    int requests;
    int errors_before;
    real count_ns;
    real window_start;
    real window_end;
    real sure_before;
    logic [31:0] data;
    logic [31:0] errors;
    bit allowed;
    first = 3 * unit;
    while (desc_sent < first || out_seen < alloc_out_start[first]) @(posedge core_clk);
    repeat (8) @(posedge core_clk);
    errors_before = illegal_since_clear;
    requests = request_count;
    fork
      begin
        if (offset > 0) repeat (offset) @(negedge core_clk);
        desc_limit = first + 3;
      end
      begin
        if (offset < 0) repeat (-offset) @(negedge core_clk);
        if (addr == REG_CTRL) begin
          halt_resume(value);
        end
        else begin
          reg_write(addr, value, ST_OK);
        end
      end
    join
    window_start = request_edge_ns;
    window_end = cpl_edge_ns;
    sure_before = addr == REG_CTRL ? window_start + 2.0 * ring_half_ns + 3.0 * core_period_ns : window_start;
    if (request_count != requests + 1) begin
      fatal("the write of a trial was not the only access in it");
    end
    while (desc_sent <= first) @(posedge core_clk);
    count_ns = count_edge_ns[$];
    while ($realtime < count_ns + 8.0 * core_period_ns) @(posedge core_clk);
    column = count_ns <= sure_before ? 0 : count_ns >= window_end ? 2 : 1;
    sweep_seen[column]++;

    // CTRL after the write has completed and the descriptor has counted
    reg_read(REG_CTRL, data);
    allowed = data[1:0] == outcome[column];
    if (column == 1) begin
      allowed = data[1:0] == outcome[0] || data[1:0] == outcome[1] || data[1:0] == outcome[2];
    end
    if (data[31:2] != 0 || !allowed) begin
      fail($sformatf("unit %0d, count edge %0.3f ns after the data word, window %0.3f ns: CTRL reads %08h after a write of %08h to %02h with CTRL %08h",
                     unit, count_ns - window_start, window_end - window_start, data, value, addr, previous));
    end
    sweep_value[data[1:0]]++;
    ctrl_expected = data;
    halt_known = data[1];

    // ERRORS, when the write clears it
    if (addr == REG_STATUS_CLEAR) begin
      reg_read(REG_ERRORS, errors);
      if ((column == 0 && errors != 0) || (column == 2 && errors != 1) || errors > 1) begin
        fail($sformatf("unit %0d, count edge %0.3f ns after the data word, window %0.3f ns: ERRORS reads %0d after a clear, from %0d",
                       unit, count_ns - window_start, window_end - window_start, errors, errors_before + 1));
      end
      illegal_since_clear = int'(errors);
      sweep_errors[errors[0]]++;
    end

    // a stopped engine took nothing after the illegal descriptor, and is started again as it was
    if (!data[0]) begin
      if (desc_sent != first + 1) begin
        fail($sformatf("unit %0d: CTRL reads %08h with %0d descriptors taken after the illegal one", unit, data,
                       desc_sent - first - 1));
      end
      halt_at = first;
      halt_resume(previous);
      while (desc_sent < first + 3) @(posedge core_clk);
    end
    else begin
      while (desc_sent < first + 3) @(posedge core_clk);
      if (data != previous) begin
        reg_write(REG_CTRL, previous, ST_OK);
      end
    end
    resume_pending = 1'b0;
  endtask

  task automatic halt_sweep(input string what, input logic [31:0] previous, input logic [7:0] addr,
                            input logic [31:0] value, input logic [1:0] outcome[3]);
    int units;
    sweep_seen = '{0, 0, 0};
    sweep_value = '{0, 0, 0, 0};
    sweep_errors = '{0, 0};
    reg_write(REG_CTRL, previous, ST_OK);
    use_case("halt_sweep");
    restart_streams();
    desc_limit = 0;
    streams_on = 1'b1;
    units = desc_total / 3;
    for (int unit = 0; unit < units; unit++) begin
      halt_trial(unit, unit - SWEEP_LEAD, previous, addr, value, outcome);
    end
    wait_streams();
    repeat (64) @(posedge core_clk);
    report_case();
    expect_counters();
    $display("halt: %s, %0d units with the count edge before the earliest write edge, %0d inside the window, %0d after; CTRL read 0x0 %0d, 0x1 %0d, 0x2 %0d, 0x3 %0d times",
             what, sweep_seen[0], sweep_seen[1], sweep_seen[2], sweep_value[0], sweep_value[1], sweep_value[2], sweep_value[3]);
    if (addr == REG_STATUS_CLEAR) begin
      $display("halt: %s, ERRORS read 0 %0d and 1 %0d times", what, sweep_errors[0], sweep_errors[1]);
    end
    if (sweep_seen[0] < 2 || sweep_seen[1] < 8 || sweep_seen[2] < 2) begin
      fail($sformatf("%s: the sweep did not span the window", what));
    end
  endtask

  // core resets from a few cycles before a halting descriptor's taking edge to past its count edge, and one
  // while the engine drains with the output held; the reset wins every time
  task automatic halt_core_resets();
    int taken;
    taken = 0;
    for (int delay = 0; delay <= 10; delay++) begin
      use_case("halt_small");
      restart_streams();
      desc_limit = 0;
      streams_on = 1'b1;
      desc_forbidden = 1'b0;
      reg_write_after_reset(REG_CTRL, 32'h3);
      reg_expect(REG_CTRL, 32'h3);
      desc_limit = desc_total;
      while (desc_sent < 1 || !desc_offer) @(posedge core_clk);
      if (delay == 10) begin
        out_stall = 1'b1;
        halt_wait(1);
        repeat (200) @(posedge core_clk);
      end
      else begin
        repeat (delay) @(posedge core_clk);
      end
      if (halt_at >= 0) begin
        taken++;
      end
      core_reset_assert();
      out_stall = 1'b0;
      use_case("halt_small");
      restart_streams();
      repeat (20) @(posedge core_clk);
      core_reset_release();
      read_after_reset(REG_CTRL, 32'h0);
      expect_counters();
    end
    $display("halt: core reset at 11 points of a halt, %0d after the halting descriptor was taken", taken);
    if (taken < 4 || taken > 9) begin
      fail("the core resets did not span the halting descriptor's taking and count edges");
    end

    // halt is 0 after the reset, so enable alone lets the case run through
    desc_forbidden = 1'b0;
    reg_write(REG_CTRL, 32'h1, ST_OK);
    wait_streams();
    repeat (64) @(posedge core_clk);
    report_case();
    expect_counters();
  endtask

  task automatic run_halt();
    logic [1:0] set_enable[3] = '{2'b11, 2'b10, 2'b10};
    logic [1:0] clear_halt[3] = '{2'b01, 2'b00, 2'b01};
    logic [1:0] set_halt[3] = '{2'b11, 2'b11, 2'b10};
    logic [1:0] clear_errors[3] = '{2'b10, 2'b10, 2'b10};
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CTRL, 32'h1);

    // halt at 0: illegal descriptors pass as before
    gap_pct = 20;
    ready_pct = 80;
    play("halt_stream");
    report_case();
    expect_counters();
    reg_expect(REG_CTRL, 32'h1);

    halt_stream();
    halt_sweep("CTRL 0x3 written over a halt", 32'h3, REG_CTRL, 32'h3, set_enable);
    halt_sweep("CTRL 0x1 written over a halt", 32'h3, REG_CTRL, 32'h1, clear_halt);
    halt_sweep("CTRL 0x3 written from 0x1", 32'h1, REG_CTRL, 32'h3, set_halt);
    halt_sweep("ERRORS cleared over a halt", 32'h3, REG_STATUS_CLEAR, CLEAR_ERRORS, clear_errors);
    halt_core_resets();
  endtask

  // ERRORS at 65,535 counts no more, and an illegal descriptor still halts
  task automatic halt_saturated();
    reg_write(REG_CTRL, 32'h3, ST_OK);
    use_case("halt_small");
    restart_streams();
    streams_on = 1'b1;
    halt_wait(1);
    halt_drained();
    if (errors_expected() != 32'hFFFF) begin
      fatal("ERRORS was not saturated at the halt");
    end
    halt_resume(32'h3);
    wait_streams();
    repeat (64) @(posedge core_clk);
    report_case();
    reg_write(REG_CTRL, 32'h1, ST_OK);
    expect_counters();
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": run_workload();
      "lengths": run_plain("lengths");
      "mix": run_mix();
      "prb273": run_plain("prb273");
      "l4": run_l4();
      "illegal": run_illegal();
      "fullscale": run_fullscale();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "enable": run_enable();
      "errors": run_errors();
      "test_mode": run_test_mode();
      "halt": run_halt();
      default: fatal($sformatf("unknown test '%s'", name));
    endcase
  endtask

  // sequencer
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    void'($value$plusargs("cases=%s", case_root));
    cycle_limit = 1_500_000;

    // +test=a,b runs a and then b on the same start
    begin
      string name;
      name = "";
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          tests.push_back(name);
          name = "";
        end
        else begin
          name = {name, test_name.substr(i, i)};
        end
      end
    end

    // each run straps its own node number
    case (tests[0])
      "workload": ring_id = 4'h1;
      "lengths": ring_id = 4'h2;
      "illegal": ring_id = 4'h3;
      "prb273": ring_id = 4'h4;
      "mix": ring_id = 4'h6;
      "l4": ring_id = 4'h7;
      "fullscale": ring_id = 4'h8;
      "core_reset": ring_id = 4'hA;
      "ring_reset": ring_id = 4'hF;
      "test_mode": ring_id = 4'hD;
      "errors": ring_id = 4'hE;
      "halt": ring_id = 4'hB;
      default: ring_id = 4'h0;
    endcase
    if (tests[0] == "enable") begin
      power_up();
    end
    else begin
      start_engine();
    end
    foreach (tests[t]) begin
      run_test(tests[t]);
    end
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CTRL, ctrl_expected);
    expect_counters();
    streams_on = 1'b0;
    if (fails == 0) begin
      $display("run %s: %0d core cycles", test_name, cycle);
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL test=%s: %0d failures", test_name, fails);
    end
    $finish;
  end

endmodule
