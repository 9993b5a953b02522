`timescale 1ns/1ps

module scan_tb #(
  parameter int LANES = 2
);

  localparam logic [3:0] NODE = 4'h5;
  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ = 4'h2;
  localparam logic [3:0] OP_COMPLETION = 4'hC;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_ERRORS = 8'h04;
  localparam logic [7:0] REG_DONE = 8'h05;
  localparam logic [7:0] REG_TBL_ADDR = 8'h06;
  localparam logic [7:0] REG_TBL_LO = 8'h07;
  localparam logic [7:0] REG_TBL_HI = 8'h08;
  localparam real SHIFT_HALF = 5.0;
  localparam real RING_HALF = 2.5;

  // clocks, each stopped low after a whole cycle
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  bit   core_run = 1'b0;
  bit   ring_run = 1'b0;
  real  core_half = 0.452;
  real  ring_half = RING_HALF;
  real  mission_half = 0.452;

  always begin
    wait (core_run);
    #(core_half) core_clk = 1'b1;
    #(core_half) core_clk = 1'b0;
  end

  always begin
    wait (ring_run);
    #(ring_half) ring_clk = 1'b1;
    #(ring_half) ring_clk = 1'b0;
  end

  logic          core_rst_n = 1'b0;
  logic          ring_rst_n = 1'b0;
  logic          desc_valid = 1'b0;
  logic          desc_ready;
  logic [31:0]   desc_data = '0;
  logic          smp_valid = 1'b0;
  logic          smp_ready;
  logic [127:0]  smp_data = '0;
  logic          out_valid;
  logic          out_ready = 1'b0;
  logic [127:0]  out_data;
  logic          out_hdr;
  logic          out_last;
  logic          ring_in_valid = 1'b0;
  logic [31:0]   ring_in_data = '0;
  logic          ring_out_valid;
  logic [31:0]   ring_out_data;
  logic          scan_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  arganil_idft #(.TWIDDLE_LANES(LANES)) dut (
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
    .ring_id        (NODE),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int errors = 0;
  int cycle = 0;

  function automatic void fail(input string what);
    if (errors < 20) begin
      $display("SCAN FAIL %s at %0t", what, $time);
    end
    errors++;
  endfunction

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // edges of each clock between the fall of the resets and the fall of scan_en
  bit  in_exit = 1'b0;
  int  exit_core_edges = 0;
  int  exit_ring_edges = 0;
  real core_rise = 0.0;
  real ring_rise = 0.0;

  always @(posedge core_clk) begin
    core_rise = $realtime;
    if (in_exit) exit_core_edges++;
  end

  always @(posedge ring_clk) begin
    ring_rise = $realtime;
    if (in_exit) exit_ring_edges++;
  end

  always @(negedge core_clk) begin
    if (scan_en) begin
      scan_in <= 16'($urandom);
    end
  end

  task automatic stop_clocks();
    core_run = 1'b0;
    ring_run = 1'b0;
    #(2.0 * ((core_half > ring_half) ? core_half : ring_half) + 0.05);
  endtask

  // exactly n cycles of a stopped clock at the shift period, ending low
  task automatic pulse_core(input int n);
    if (n == 0) return;
    core_half = SHIFT_HALF;
    core_run = 1'b1;
    repeat (n) @(posedge core_clk);
    core_run = 1'b0;
    @(negedge core_clk);
  endtask

  task automatic pulse_ring(input int n);
    if (n == 0) return;
    ring_half = SHIFT_HALF;
    ring_run = 1'b1;
    repeat (n) @(posedge ring_clk);
    ring_run = 1'b0;
    @(negedge ring_clk);
  endtask

  task automatic start_clocks(input real core_value, input real ring_value);
    core_half = core_value;
    ring_half = ring_value;
    core_run = 1'b1;
    #(0.001 * $urandom_range(int'(2000.0 * ring_value)));
    ring_run = 1'b1;
  endtask

  // ring access, one outstanding, driven and sampled at the falling edge
  task automatic ring_access(input logic write, input logic [7:0] addr, input logic [31:0] value,
                             output logic [1:0] status, output logic [31:0] rdata);
    logic [31:0] header;
    int wait_cycles;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {(write ? OP_WRITE : OP_READ), NODE, 16'd0, addr};
    if (write) begin
      @(negedge ring_clk);
      ring_in_data = value;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    wait_cycles = 0;
    status = 2'b11;
    rdata = '0;
    while (1) begin
      if (ring_out_valid && ring_out_data[31:28] == OP_COMPLETION) begin
        header = ring_out_data;
        break;
      end
      if (wait_cycles > 200) begin
        fail($sformatf("%s of %h: no completion", write ? "write" : "read", addr));
        return;
      end
      @(negedge ring_clk);
      wait_cycles++;
    end
    @(negedge ring_clk);
    rdata = ring_out_data;
    status = header[21:20];
    if (header[27:24] != NODE || header[19:16] != (write ? OP_WRITE : OP_READ) || header[7:0] != addr) begin
      fail($sformatf("completion header %h for %h", header, addr));
    end
  endtask

  task automatic ring_write(input logic [7:0] addr, input logic [31:0] value);
    logic [1:0]  status;
    logic [31:0] rdata;
    ring_access(1'b1, addr, value, status, rdata);
    if (status != 2'd0) begin
      fail($sformatf("write %h: status %0d", addr, status));
    end
  endtask

  task automatic ring_check(input logic [7:0] addr, input logic [31:0] want, input string name);
    logic [1:0]  status;
    logic [31:0] rdata;
    ring_access(1'b0, addr, 32'd0, status, rdata);
    if (status != 2'd0 || rdata !== want) begin
      fail($sformatf("%s reads %h (status %0d), wants %h", name, rdata, status, want));
    end
  endtask

  task automatic load_table(input string table_file);
    int file;
    logic [63:0] entry;
    file = $fopen(table_file, "r");
    if (file == 0) $fatal(1, "no table %s", table_file);
    ring_write(REG_TBL_ADDR, 32'd0);
    for (int i = 0; i < 256; i++) begin
      if ($fscanf(file, "%h\n", entry) != 1) $fatal(1, "short table");
      ring_write(REG_TBL_LO, entry[31:0]);
      ring_write(REG_TBL_HI, entry[63:32]);
    end
    $fclose(file);
  endtask

  // streams, driven at the falling edge for the rising edge that follows
  bit           offering = 1'b0;
  int           ready_percent = 0;
  logic [31:0]  descs [$];
  logic [127:0] beats [$];
  int           beat_gap [$];
  int           desc_gap = 0;
  int           descs_taken = 0;
  int           beats_taken = 0;

  task automatic drive_descs();
    for (int i = 0; i < descs.size() && offering; i++) begin
      @(negedge core_clk);
      while (offering && $urandom_range(99) < desc_gap) @(negedge core_clk);
      desc_valid = offering;
      desc_data = descs[i];
      while (offering) begin
        bit ready_now;
        ready_now = desc_ready;
        @(negedge core_clk);
        if (ready_now) begin
          descs_taken++;
          break;
        end
      end
      desc_valid = 1'b0;
    end
  endtask

  task automatic drive_beats();
    for (int i = 0; i < beats.size() && offering; i++) begin
      smp_valid = 1'b1;
      smp_data = beats[i];
      while (offering) begin
        bit ready_now;
        ready_now = smp_ready;
        @(negedge core_clk);
        if (ready_now) begin
          beats_taken++;
          break;
        end
      end
      smp_valid = 1'b0;
      while (offering && $urandom_range(99) < beat_gap[i]) @(negedge core_clk);
    end
  endtask

  // output, the case's counted from the release of the resets
  bit           checking = 1'b0;
  logic [131:0] expected [$];
  int           out_count = 0;
  int           mismatches = 0;
  int           last_cycle = 0;

  always @(negedge core_clk) begin
    out_ready = ready_percent != 0 && $urandom_range(99) < ready_percent;
    if (checking && out_valid && out_ready) begin
      if (out_count >= expected.size()) begin
        mismatches++;
        if (mismatches < 10) $display("extra beat %0d: %1h%032h", out_count, {2'b00, out_last, out_hdr}, out_data);
      end
      else if (expected[out_count] != {2'b00, out_last, out_hdr, out_data}) begin
        mismatches++;
        if (mismatches < 10) begin
          $display("beat %0d: got %1h%032h", out_count, {2'b00, out_last, out_hdr}, out_data);
          $display("beat %0d: exp %033h", out_count, expected[out_count]);
        end
      end
      out_count++;
      last_cycle = cycle;
    end
  end

  function automatic bit legal_length(input int length);
    int rest;
    rest = length;
    while (rest % 2 == 0) rest = rest / 2;
    while (rest % 3 == 0) rest = rest / 3;
    while (rest % 5 == 0) rest = rest / 5;
    return rest == 1;
  endfunction

  initial begin
    string case_dir;
    string table_file;
    int    file;
    int    lengths [$];
    logic [31:0]  word;
    logic [127:0] beat;
    logic [131:0] ebeat;
    int    case_descs;
    int    case_beats;
    int    total_out;
    int    offer_cycles;
    int    compute_cycles;
    int    shift_cycles;
    int    exit_core;
    int    exit_ring;
    bit    exit_running;
    bit    enter_idle;
    real   exit_gap;
    int    hold_ring;
    int    case_gap;
    int    case_start;
    int    timeout_cycles;

    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "no +case");
    if (!$value$plusargs("table=%s", table_file)) $fatal(1, "no +table");
    if (!$value$plusargs("timeout=%d", timeout_cycles)) timeout_cycles = 100000;

    // timing and lengths of this seed
    mission_half = 0.001 * $urandom_range(407, 452);
    offer_cycles = $urandom_range(100, 3000);
    compute_cycles = $urandom_range(0, 200);
    shift_cycles = $urandom_range(1, 400);
    exit_core = $urandom_range(2, 8);
    exit_ring = $urandom_range(2, 4);
    exit_gap = 0.001 * $urandom_range(10, 5900);
    hold_ring = 3 + $urandom_range(0, 6);
    enter_idle = 1'($urandom_range(1));
    void'($value$plusargs("exit_core=%d", exit_core));
    void'($value$plusargs("exit_ring=%d", exit_ring));
    exit_running = $test$plusargs("exit_running");
    if (exit_running) exit_core = 0;
    for (int length = 1; length <= 270; length++) begin
      if (legal_length(length)) lengths.push_back(length);
    end
    for (int i = 0; i < 4; i++) begin
      int length;
      int start;
      int gap;
      length = lengths[$urandom_range(lengths.size() - 1)];
      start = $urandom_range(273 - length);
      gap = $urandom_range(0, 3) * 25;
      descs.push_back({2'($urandom), 9'($urandom), 9'(start), 9'(length), 3'b000});
      for (int j = 0; j < 3 * length; j++) begin
        beats.push_back({$urandom, $urandom, $urandom, $urandom});
        beat_gap.push_back(gap);
      end
    end
    desc_gap = $urandom_range(0, 3) * 25;
    case_gap = $urandom_range(0, 3) * 25;
    $display("plan: lanes %0d, core period %0.3f ns, %s, shift %0d cycles, exit %s, reset held %0d ring cycles",
             LANES, 2.0 * mission_half,
             enter_idle ? "shift entered from idle" : $sformatf("offer %0d cycles and %0d into the compute", offer_cycles, compute_cycles),
             shift_cycles,
             exit_running ? "with the clocks running and no core edge"
                          : $sformatf("after %0d core and %0d ring edges and %0.3f ns", exit_core, exit_ring, exit_gap),
             hold_ring);

    // reset and table
    start_clocks(mission_half, RING_HALF);
    repeat (4) @(posedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (20) @(posedge ring_clk);
    load_table(table_file);
    ring_write(REG_CTRL, 32'd1);

    // work in flight, or none, then the streams idle
    if (!enter_idle) begin
      offering = 1'b1;
      ready_percent = 25 * $urandom_range(0, 4);
      fork
        drive_descs();
        drive_beats();
      join_none
      repeat (offer_cycles) @(posedge core_clk);
      for (int i = 0; i < 20000 && !dut.eng_computing; i++) @(posedge core_clk);
      repeat (compute_cycles) @(posedge core_clk);
    end
    else begin
      repeat (100) @(posedge core_clk);
    end
    #0.1;
    offering = 1'b0;
    ready_percent = 0;
    @(negedge core_clk);
    #0.1;
    desc_valid = 1'b0;
    smp_valid = 1'b0;
    out_ready = 1'b0;
    $display("in flight: %0d descriptors and %0d of %0d beats taken at cycle %0d, loading %b computing %b draining %b",
             descs_taken, beats_taken, beats.size(), cycle, dut.eng_loading, dut.eng_computing, dut.eng_draining);
    repeat (2) @(posedge core_clk);
    #0.1;

    // shift
    stop_clocks();
    scan_mode = 1'b1;
    #0.01;
    scan_en = 1'b1;
    start_clocks(SHIFT_HALF, SHIFT_HALF);
    repeat (shift_cycles) @(posedge core_clk);

    // Exit: the resets while scan_en is high, then test mode off and the resets held. The interface chapter
    // gives no count of clock edges between the resets and the fall of scan_en, so the plan takes none, one
    // or more of each clock. Running: both clocks go on at 10 ns, the resets fall 100 ps after a core edge and
    // scan_en falls before the next one. Otherwise both clocks stop, the resets fall, each clock gives its
    // count of edges and stops again, and scan_en falls 10 ps to 5.9 ns later. The clocks then run three
    // cycles at 10 ns before their functional periods.
    if (exit_running) begin
      real next_edge;
      @(posedge core_clk);
      #0.1;
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      in_exit = 1'b1;
      next_edge = core_rise + 2.0 * core_half - $realtime;
      exit_gap = 0.001 * $urandom_range(10, int'(1000.0 * next_edge) - 50);
      #(exit_gap);
    end
    else begin
      stop_clocks();
      #0.1;
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      in_exit = 1'b1;
      fork
        pulse_core(exit_core);
        pulse_ring(exit_ring);
      join
      #(exit_gap);
    end
    scan_en = 1'b0;
    scan_mode = 1'b0;
    in_exit = 1'b0;
    $display("exit: scan_en fell %0.3f ns after the last edge or the resets, %0d core and %0d ring edges between the resets and the fall",
             exit_gap, exit_core_edges, exit_ring_edges);
    if (exit_core_edges != exit_core || (!exit_running && exit_ring_edges != exit_ring)) begin
      fail($sformatf("exit took %0d core and %0d ring edges, the plan %0d and %0d", exit_core_edges,
                     exit_ring_edges, exit_core, exit_ring));
    end
    if (!exit_running) begin
      start_clocks(SHIFT_HALF, SHIFT_HALF);
    end
    repeat (3) @(posedge ring_clk);
    stop_clocks();
    start_clocks(mission_half, RING_HALF);
    repeat (hold_ring) @(posedge ring_clk);
    #0.1;
    core_rst_n = 1'b1;
    #(0.001 * $urandom_range(0, 5000));
    ring_rst_n = 1'b1;
    checking = 1'b1;
    ready_percent = 25 * $urandom_range(1, 4);
    repeat (20) @(posedge ring_clk);

    // back as after any reset
    ring_check(REG_CTRL, 32'd0, "CTRL");
    ring_check(REG_STATUS, 32'd1, "STATUS");
    ring_check(REG_ERRORS, 32'd0, "ERRORS");
    ring_check(REG_DONE, 32'd0, "DONE");
    ring_check(REG_TBL_ADDR, 32'd0, "TBL_ADDR");

    // one allocation of the case
    file = $fopen({case_dir, "/desc.hex"}, "r");
    if (file == 0) $fatal(1, "no desc.hex");
    descs.delete();
    while ($fscanf(file, "%h\n", word) == 1) descs.push_back(word);
    $fclose(file);
    file = $fopen({case_dir, "/smp.hex"}, "r");
    if (file == 0) $fatal(1, "no smp.hex");
    beats.delete();
    beat_gap.delete();
    while ($fscanf(file, "%h\n", beat) == 1) begin
      beats.push_back(beat);
      beat_gap.push_back(case_gap);
    end
    $fclose(file);
    file = $fopen({case_dir, "/count.hex"}, "r");
    if (file == 0) $fatal(1, "no count.hex");
    if ($fscanf(file, "%h\n%h\n%h\n", case_descs, case_beats, total_out) != 3) $fatal(1, "bad count.hex");
    $fclose(file);
    file = $fopen({case_dir, "/out.hex"}, "r");
    if (file == 0) $fatal(1, "no out.hex");
    while ($fscanf(file, "%h\n", ebeat) == 1) expected.push_back(ebeat);
    $fclose(file);
    if (descs.size() != 1 || descs.size() != case_descs || beats.size() != case_beats
        || expected.size() != total_out) begin
      $fatal(1, "case %s is not one allocation as its count.hex gives", case_dir);
    end

    load_table(table_file);
    ring_write(REG_CTRL, 32'd1);
    case_start = cycle;
    offering = 1'b1;
    descs_taken = 0;
    beats_taken = 0;
    fork
      drive_descs();
      drive_beats();
    join_none
    while (out_count < total_out && cycle - case_start < timeout_cycles) @(posedge core_clk);
    offering = 1'b0;
    repeat (200) @(posedge core_clk);
    ring_check(REG_STATUS, 32'd1, "STATUS after the case");
    ring_check(REG_DONE, 32'd1, "DONE after the case");
    if (out_count < total_out) begin
      fail($sformatf("time-out: %0d of %0d beats in %0d cycles", out_count, total_out, cycle - case_start));
    end
    if (mismatches != 0) begin
      fail($sformatf("%0d of %0d beats differ", mismatches, out_count));
    end
    $display("case %s: %0d beats at cycle %0d, %0d after the enable", case_dir, out_count, last_cycle,
             last_cycle - case_start);
    if (errors == 0) begin
      $display("SCAN PASS");
    end
    else begin
      $display("SCAN FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
