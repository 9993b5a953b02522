--- a/tb/arganil_idft_tb.sv
+++ b/tb/arganil_idft_tb.sv
@@ -5,6 +5,7 @@
   localparam int MAX_FAILS = 8;
   localparam int STALL_LIMIT = 60000;
   localparam int RING_TIMEOUT = 600;
+  localparam int SHIFT_CYCLES = 800;
 
   localparam logic [7:0] REG_ID = 8'h00;
   localparam logic [7:0] REG_CTRL = 8'h01;
@@ -16,7 +17,7 @@
   localparam logic [7:0] REG_TBL_LO = 8'h07;
   localparam logic [7:0] REG_TBL_HI = 8'h08;
   localparam logic [7:0] REG_SCRATCH = 8'h09;
-  localparam logic [31:0] ID_VALUE = 32'h1DF7_0100;
+  localparam logic [31:0] ID_VALUE = 32'h1DF7_0102;
 
   localparam logic [3:0] OP_WRITE = 4'h1;
   localparam logic [3:0] OP_READ = 4'h2;
@@ -25,6 +26,8 @@
   localparam logic [3:0] ST_REFUSED = 4'd1;
   localparam logic [3:0] ST_RESET = 4'd2;
   localparam logic [3:0] ST_BAD_ADDRESS = 4'd3;
+  localparam logic [31:0] CLEAR_REFUSED = 32'h0000_0100;
+  localparam logic [31:0] CLEAR_ERRORS = 32'h0001_0000;
 
   // ports
   logic         core_clk = 1'b0;
@@ -86,6 +89,8 @@
   int fails = 0;
   int unsigned random_state = 32'h1234_5678;
   real core_period_ns = 0.0;
+  real core_half_ns = 0.0;
+  real ring_half_ns = 2.5;
   longint cycle = 0;
   longint ring_cycle = 0;
   longint cycle_limit = 0;
@@ -131,9 +136,11 @@
   longint last_smp_cycle = -1;
   longint last_out_cycle = -1;
 
-  // register expectations since the last core reset
+  // register expectations since the last core reset, and for ERRORS since the last clear
   int headers_since_reset = 0;
-  int illegal_since_reset = 0;
+  int illegal_since_clear = 0;
+  int illegal_taken = 0;
+  real count_edge_ns [$];
   bit sticky_expected = 1'b0;
 
   // ring master and monitor
@@ -146,6 +153,8 @@
   logic [3:0]  cpl_op = '0;
   logic [7:0]  cpl_addr = '0;
   logic [31:0] cpl_header = '0;
+  real request_edge_ns = 0.0;
+  real cpl_edge_ns = 0.0;
   logic [31:0] cpl_data = '0;
   logic [31:0] fwd_word [16];
   longint      fwd_due [16];
@@ -157,8 +166,9 @@
     if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
       core_period_ns = 0.904;
     end
+    core_half_ns = core_period_ns * 0.5;
     forever begin
-      #(core_period_ns * 0.5ns);
+      #(core_half_ns * 1ns);
       core_clk = ~core_clk;
     end
   end
@@ -167,7 +177,7 @@
   initial begin
     #(1.3717ns);
     forever begin
-      #(2.5ns);
+      #(ring_half_ns * 1ns);
       ring_clk = ~ring_clk;
     end
   end
@@ -176,6 +186,21 @@
     cycle <= cycle + 1;
   end
 
+  // scan inputs carry random bits while the chains shift, chain 15 on the ring clock
+  bit scan_drive = 1'b0;
+
+  always @(negedge core_clk) begin
+    if (scan_drive) begin
+      scan_in[14:0] = 15'(next_random());
+    end
+  end
+
+  always @(negedge ring_clk) begin
+    if (scan_drive) begin
+      scan_in[15] = 1'(next_random());
+    end
+  end
+
   always @(posedge ring_clk) begin
     ring_cycle <= ring_cycle + 1;
   end
@@ -498,7 +523,9 @@
         fail($sformatf("descriptor %0d taken while CTRL.enable is 0", desc_sent));
       end
       if (!legal_descriptor(desc_mem[desc_sent])) begin
-        illegal_since_reset++;
+        illegal_since_clear++;
+        illegal_taken++;
+        count_edge_ns.push_back($realtime + 7.0 * core_half_ns);
       end
       desc_sent++;
       desc_offer = 1'b0;
@@ -549,8 +576,8 @@
         end
         else begin
           cpl_data = ring_out_data;
-          if (cpl_op == OP_WRITE && cpl_data != 0) begin
-            fail($sformatf("write completion %08h carries data %08h", cpl_header, cpl_data));
+          if ((cpl_op == OP_WRITE || cpl_header[23:20] != ST_OK) && cpl_data != 0) begin
+            fail($sformatf("completion %08h carries data %08h", cpl_header, cpl_data));
           end
           cpl_done = 1'b1;
         end
@@ -558,6 +585,7 @@
       else if (ring_out_valid) begin
         if (cpl_armed && ring_out_data[31:28] == OP_COMPLETION) begin
           cpl_header = ring_out_data;
+          cpl_edge_ns = $realtime - ring_half_ns;
           cpl_armed = 1'b0;
           cpl_phase = 1'b1;
           if (ring_out_data[27:24] != ring_id || ring_out_data[19:16] != cpl_op || ring_out_data[15:8] != 0
@@ -607,6 +635,7 @@
     if (op == OP_WRITE && shape != 1) begin
       ring_word(data);
     end
+    request_edge_ns = $realtime + ring_half_ns;
     ring_idle();
     if (shape == 2) begin
       ring_passing({OP_READ, ring_id, 16'h0, REG_SCRATCH});
@@ -806,6 +835,10 @@
     wait (!case_go);
   endtask
 
+  function automatic logic [31:0] errors_expected();
+    return illegal_since_clear > 65535 ? 32'hFFFF : 32'(illegal_since_clear);
+  endfunction
+
   function automatic logic [31:0] status_idle();
     return {23'd0, sticky_expected, 7'd0, 1'b1};
   endfunction
@@ -834,7 +867,7 @@
     #(1ns);
     ring_quiet = 1'b0;
     headers_since_reset = 0;
-    illegal_since_reset = 0;
+    illegal_since_clear = 0;
     sticky_expected = 1'b0;
   endtask
 
@@ -883,7 +916,7 @@
     core_quiet = 1'b1;
     desc_forbidden = 1'b1;
     headers_since_reset = 0;
-    illegal_since_reset = 0;
+    illegal_since_clear = 0;
     sticky_expected = 1'b0;
   endtask
 
@@ -916,7 +949,7 @@
 
   task automatic expect_counters();
     reg_expect(REG_DONE, 32'(headers_since_reset[15:0]));
-    reg_expect(REG_ERRORS, illegal_since_reset > 65535 ? 32'hFFFF : 32'(illegal_since_reset));
+    reg_expect(REG_ERRORS, errors_expected());
     reg_expect(REG_STATUS, status_idle());
   endtask
 
@@ -959,18 +992,42 @@
     report_case();
   endtask
 
+  // +seeds=1,2 plays the case once for each seed in turn
   task automatic run_mix();
+    string list;
+    int seeds[$];
     int seed;
-    if (!$value$plusargs("seed=%d", seed)) begin
-      seed = 1;
+    if ($value$plusargs("seeds=%s", list)) begin
+      seed = 0;
+      for (int i = 0; i <= list.len(); i++) begin
+        if (i == list.len() || list[i] == ",") begin
+          seeds.push_back(seed);
+          seed = 0;
+        end
+        else if (list[i] >= "0" && list[i] <= "9") begin
+          seed = 10 * seed + int'(list[i] - "0");
+        end
+        else begin
+          fatal($sformatf("+seeds=%s is no list of numbers", list));
+        end
+      end
+    end
+    else begin
+      if (!$value$plusargs("seed=%d", seed)) begin
+        seed = 1;
+      end
+      seeds.push_back(seed);
+    end
+    foreach (seeds[i]) begin
+      random_state = 32'h9E37_79B9 ^ (32'(seeds[i]) * 32'h0101_0101);
+      void'(next_random());
+      gap_pct = 10 + int'(next_random() % 31);
+      ready_pct = 50 + int'(next_random() % 41);
+      $display("mix: seed %0d, input gaps %0d%%, out_ready %0d%%", seeds[i], gap_pct, ready_pct);
+      play("mix_random");
+      report_case();
+      expect_counters();
     end
-    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
-    void'(next_random());
-    gap_pct = 10 + int'(next_random() % 31);
-    ready_pct = 50 + int'(next_random() % 41);
-    $display("mix: seed %0d, input gaps %0d%%, out_ready %0d%%", seed, gap_pct, ready_pct);
-    play("mix_random");
-    report_case();
   endtask
 
   task automatic run_l4();
@@ -1008,6 +1065,12 @@
     wait_streams();
     repeat (64) @(posedge core_clk);
     report_case();
+
+    // cleared while it holds 65,535, ERRORS counts again from the next illegal descriptor
+    expect_counters();
+    status_clear(CLEAR_ERRORS);
+    play("errors_small");
+    report_case();
   endtask
 
   task automatic run_core_reset();
@@ -1225,22 +1288,19 @@
     end
   endtask
 
-  // ring reset with the cut at a chosen ring cycle of a SCRATCH write
+  // ring reset with the cut at a chosen ring cycle of a register write, up to the first ring cycle after it
   // the reset takes effect after ring edge header + 1 + cut, so cut -1 drops only the data word
-  task automatic ring_reset_cut(input int cut, input logic [31:0] value, inout logic [31:0] scratch);
-    logic [3:0] status;
-    logic [31:0] data;
-    bit answered;
+  task automatic ring_cut_write(input int cut, input logic [7:0] addr, input logic [31:0] value, output bit answered);
     @(negedge ring_clk);
     cpl_op = OP_WRITE;
-    cpl_addr = REG_SCRATCH;
+    cpl_addr = addr;
     cpl_done = 1'b0;
     cpl_phase = 1'b0;
     cpl_armed = 1'b1;
     fork
       begin
         repeat (2) @(negedge ring_clk);
-        ring_word({OP_WRITE, ring_id, 16'h0, REG_SCRATCH});
+        ring_word({OP_WRITE, ring_id, 16'h0, addr});
         ring_word(value);
         ring_idle();
       end
@@ -1278,6 +1338,13 @@
         ring_quiet = 1'b0;
       end
     join_none
+  endtask
+
+  task automatic ring_reset_cut(input int cut, input logic [31:0] value, inout logic [31:0] scratch);
+    logic [3:0] status;
+    logic [31:0] data;
+    bit answered;
+    ring_cut_write(cut, REG_SCRATCH, value, answered);
     ring_access(OP_READ, REG_ID, 32'h0, status, data);
     if (status != ST_OK || data != ID_VALUE) begin
       fail($sformatf("ID read in the first ring cycle after ring reset: status %0d data %08h", status, data));
@@ -1432,6 +1499,354 @@
     report_case();
   endtask
 
+  // a STATUS_CLEAR write with nothing in flight, then ERRORS as the first access after it
+  task automatic status_clear(input logic [31:0] value);
+    reg_write(REG_STATUS_CLEAR, value, ST_OK);
+    if (value[16]) begin
+      illegal_since_clear = 0;
+    end
+    if (value[8]) begin
+      sticky_expected = 1'b0;
+    end
+    reg_expect(REG_ERRORS, errors_expected());
+    reg_expect(REG_STATUS, status_idle());
+    reg_expect(REG_DONE, 32'(headers_since_reset[15:0]));
+  endtask
+
+  // a table write while enabled is refused and sets the sticky bit
+  task automatic set_sticky();
+    reg_write(REG_TBL_HI, 32'h0, ST_REFUSED);
+    sticky_expected = 1'b1;
+    reg_expect(REG_STATUS, status_idle());
+  endtask
+
+  // the first access after a core reset may still be answered RESET, and is then sent again
+  task automatic read_after_reset(input logic [7:0] addr, input logic [31:0] want);
+    logic [3:0] status;
+    logic [31:0] data;
+    status = ST_RESET;
+    for (int attempt = 0; attempt < 4 && status == ST_RESET; attempt++) begin
+      ring_access(OP_READ, addr, 32'h0, status, data);
+    end
+    if (status != ST_OK || data != want) begin
+      fail($sformatf("read of register %02h after core reset: status %0d data %08h, expected %08h", addr, status, data, want));
+    end
+  endtask
+
+  // illegal descriptors of the run whose count edge comes before a time
+  function automatic int counted_before(input real moment);
+    int low;
+    int high;
+    int middle;
+    low = 0;
+    high = count_edge_ns.size();
+    while (low < high) begin
+      middle = (low + high) / 2;
+      if (count_edge_ns[middle] < moment) low = middle + 1;
+      else high = middle;
+    end
+    return low;
+  endfunction
+
+  // a read of ERRORS acts on a core edge between the ring edge that takes its request and the one that
+  // launches its completion, so it returns a count within the counts at those two edges
+  task automatic errors_within(input string what, input int value, input real first_ns, input real last_ns,
+                               input int offset);
+    int least;
+    int most;
+    least = counted_before(first_ns) - offset;
+    most = counted_before(last_ns) - offset;
+    if (value < least || value > most) begin
+      fail($sformatf("ERRORS reads %0d %s, expected %0d to %0d", value, what, least, most));
+    end
+  endtask
+
+  // ERRORS cleared while illegal descriptors are taken and counted. A descriptor counts on the third core edge
+  // after the one that takes it, and the clear acts on a core edge between the ring edge that takes its data
+  // word and the one that launches its completion, so the count it drops lies between the counts at those two
+  // edges. After each clear the intake pauses until everything taken has counted, which gives the count
+  // dropped exactly.
+  task automatic clears_in_stream(input int gaps);
+    int cleared;
+    int dropped;
+    int value;
+    real window [4];
+    logic [31:0] data;
+    int start;
+    int clears;
+    int crossed;
+    status_clear(CLEAR_ERRORS);
+    start = illegal_taken;
+    cleared = start;
+    clears = 0;
+    crossed = 0;
+    gap_pct = gaps;
+    ready_pct = 100 - gaps;
+    use_case("errors_burst");
+    restart_streams();
+    streams_on = 1'b1;
+    while (desc_sent < desc_total) begin
+      desc_limit = desc_total;
+      repeat (20 + next_random() % 60) @(posedge ring_clk);
+      reg_read(REG_ERRORS, data);
+      errors_within($sformatf("before clear %0d", clears + 1), int'(data), request_edge_ns, cpl_edge_ns, cleared);
+      reg_write(REG_STATUS_CLEAR, CLEAR_ERRORS, ST_OK);
+      window[0] = request_edge_ns;
+      window[1] = cpl_edge_ns;
+      clears++;
+      reg_read(REG_ERRORS, data);
+      value = int'(data);
+      window[2] = request_edge_ns;
+      window[3] = cpl_edge_ns;
+
+      // everything taken counts, then the count shows how many the clear dropped
+      desc_limit = desc_sent;
+      while (desc_offer || smp_sent < alloc_smp_start[desc_sent] || out_seen < alloc_out_start[desc_sent]) begin
+        @(posedge core_clk);
+      end
+      repeat (64) @(posedge core_clk);
+      reg_read(REG_ERRORS, data);
+      dropped = illegal_taken - int'(data);
+      if (dropped < counted_before(window[0]) || dropped > counted_before(window[1])) begin
+        fail($sformatf("clear %0d dropped %0d illegal descriptors, expected %0d to %0d", clears, dropped - cleared,
+                       counted_before(window[0]) - cleared, counted_before(window[1]) - cleared));
+      end
+      errors_within($sformatf("first after clear %0d", clears), value, window[2], window[3], dropped);
+      if (counted_before(window[1]) > counted_before(window[0])) begin
+        crossed++;
+      end
+      cleared = dropped;
+    end
+    desc_limit = desc_total;
+    wait_streams();
+    repeat (64) @(posedge core_clk);
+    report_case();
+    $display("errors: %0d clears among %0d illegal descriptors with %0d%% gaps, %0d with a count edge inside the clear's window",
+             clears, illegal_taken - start, gaps, crossed);
+    if (crossed < 4) begin
+      fail($sformatf("only %0d of %0d clears met a count edge", crossed, clears));
+    end
+    illegal_since_clear = illegal_taken - cleared;
+    expect_counters();
+    status_clear(CLEAR_ERRORS);
+  endtask
+
+  // ERRORS cleared just before a core reset, across it, and as the first access after it
+  task automatic clear_around_core_reset();
+    logic [3:0] status;
+    logic [31:0] data;
+    int ok_count;
+    int reset_count;
+    play("errors_small");
+    expect_counters();
+    reg_write(REG_STATUS_CLEAR, CLEAR_ERRORS, ST_OK);
+    core_reset_assert();
+    repeat (20) @(posedge core_clk);
+    core_reset_release();
+    read_after_reset(REG_ERRORS, 32'h0);
+    expect_counters();
+
+    // counting from the reset on: the descriptors are offered before the engine is enabled
+    use_case("errors_small");
+    restart_streams();
+    streams_on = 1'b1;
+    desc_forbidden = 1'b0;
+    reg_write(REG_CTRL, 32'h1, ST_OK);
+    wait_streams();
+    repeat (64) @(posedge core_clk);
+    report_case();
+    expect_counters();
+
+    // a clear crossed by a core reset at every third core cycle from its data word on
+    ok_count = 0;
+    reset_count = 0;
+    for (int delay = 48; delay >= 0; delay -= 3) begin
+      fork
+        ring_access(OP_WRITE, REG_STATUS_CLEAR, CLEAR_ERRORS, status, data);
+        begin
+          @(negedge ring_clk);
+          @(negedge ring_clk);
+          repeat (delay) @(posedge core_clk);
+          core_reset_assert();
+        end
+      join
+      repeat (8) @(posedge ring_clk);
+      core_reset_release();
+      if (status == ST_OK) begin
+        ok_count++;
+      end
+      else if (status == ST_RESET) begin
+        reset_count++;
+      end
+      else begin
+        fail($sformatf("STATUS_CLEAR write crossing a core reset %0d core cycles after its data word: status %0d", delay, status));
+      end
+      read_after_reset(REG_ERRORS, 32'h0);
+      desc_forbidden = 1'b0;
+      reg_write(REG_CTRL, 32'h1, ST_OK);
+      play("errors_small");
+      expect_counters();
+    end
+    $display("core reset across a clear at %0d points: %0d OK, %0d RESET", ok_count + reset_count, ok_count, reset_count);
+    if (ok_count == 0 || reset_count == 0) begin
+      fail("the core resets did not span the clear");
+    end
+
+    // the clear as the first access once the reset ends, RESET at most in the first ring cycles
+    core_reset_assert();
+    repeat (20) @(posedge core_clk);
+    core_reset_release();
+    reg_write_after_reset(REG_STATUS_CLEAR, CLEAR_ERRORS);
+    reg_expect(REG_ERRORS, 32'h0);
+    desc_forbidden = 1'b0;
+    reg_write(REG_CTRL, 32'h1, ST_OK);
+    play("errors_small");
+    expect_counters();
+    status_clear(CLEAR_ERRORS);
+  endtask
+
+  // ring resets cut a clear at every ring cycle of its access; it takes effect once or not at all
+  task automatic clear_under_ring_reset();
+    logic [3:0] status;
+    logic [31:0] data;
+    bit answered;
+    int cleared;
+    int kept;
+    longint span;
+    cleared = 0;
+    kept = 0;
+    span = ring_cycle;
+    reg_write(REG_STATUS_CLEAR, CLEAR_ERRORS, ST_OK);
+    span = ring_cycle - span;
+    if (span > 40) span = 40;
+    for (int cut = -1; cut <= span; cut++) begin
+      play("errors_small");
+      expect_counters();
+      ring_cut_write(cut, REG_STATUS_CLEAR, CLEAR_ERRORS, answered);
+      ring_access(OP_READ, REG_ERRORS, 32'h0, status, data);
+      if (status != ST_OK || (data != 0 && data != errors_expected()) || (answered && data != 0)) begin
+        fail($sformatf("ERRORS after a clear cut by a ring reset at %0d: status %0d data %08h, expected 0 or %08h",
+                       cut, status, data, errors_expected()));
+      end
+      if (data == 0) begin
+        cleared++;
+      end
+      else begin
+        kept++;
+      end
+      illegal_since_clear = int'(data);
+    end
+    play("errors_small");
+    expect_counters();
+    $display("ring reset cut a clear at %0d points: %0d took effect, %0d did not", span + 2, cleared, kept);
+    if (cleared == 0 || kept == 0) begin
+      fail("the ring resets did not span the clear");
+    end
+  endtask
+
+  task automatic run_errors();
+    reg_expect(REG_ID, ID_VALUE);
+
+    // each bit of STATUS_CLEAR alone, both, and neither
+    play("errors_small");
+    report_case();
+    expect_counters();
+    set_sticky();
+    status_clear(~(CLEAR_ERRORS | CLEAR_REFUSED));
+    status_clear(CLEAR_ERRORS);
+    play("errors_small");
+    status_clear(CLEAR_REFUSED);
+    set_sticky();
+    status_clear(CLEAR_ERRORS | CLEAR_REFUSED);
+
+    clears_in_stream(0);
+    clears_in_stream(30);
+    clear_around_core_reset();
+    clear_under_ring_reset();
+  endtask
+
+  // every core and ring cycle of a shift, for at least the longest chain
+  task automatic shift_chains();
+    longint core_start;
+    longint ring_start;
+    core_start = cycle;
+    ring_start = ring_cycle;
+    while (cycle - core_start < SHIFT_CYCLES || ring_cycle - ring_start < SHIFT_CYCLES) begin
+      @(posedge core_clk);
+    end
+  endtask
+
+  task automatic run_test_mode();
+    play("errors_small");
+    report_case();
+    expect_counters();
+
+    // scan_mode alone: the ring and the registers work, the streams are idle and not judged
+    out_stall = 1'b1;
+    @(negedge core_clk);
+    core_checks_on = 1'b0;
+    scan_mode = 1'b1;
+    reg_expect(REG_ID, ID_VALUE);
+    reg_expect(REG_CTRL, 32'h1);
+    expect_counters();
+    reg_write(REG_SCRATCH, 32'h5CA1_0001, ST_OK);
+    reg_expect(REG_SCRATCH, 32'h5CA1_0001);
+    foreign_access(OP_WRITE, REG_SCRATCH, 32'h0);
+    reg_expect_overlapped(REG_SCRATCH, 32'h5CA1_0001);
+    reg_write(REG_ERRORS, 32'h0, ST_BAD_ADDRESS);
+    set_sticky();
+    status_clear(CLEAR_REFUSED);
+    status_clear(CLEAR_ERRORS);
+    reg_write(REG_CTRL, 32'h0, ST_OK);
+    reg_expect(REG_CTRL, 32'h0);
+    reg_write(REG_TBL_ADDR, 32'h21, ST_OK);
+    reg_write(REG_TBL_LO, table_mem[8'h21][31:0], ST_OK);
+    reg_write(REG_TBL_HI, table_mem[8'h21][63:32], ST_OK);
+    reg_expect(REG_TBL_ADDR, 32'h22);
+    reg_expect(REG_TBL_LO, table_mem[8'h21][31:0]);
+    expect_counters();
+
+    // shift with scan_mode, then without: no output but scan_out is defined, so nothing is judged; both clocks
+    // run at the shift mode's 10 ns
+    ring_checks_on = 1'b0;
+    core_half_ns = 5.0;
+    ring_half_ns = 5.0;
+    repeat (2) @(posedge ring_clk);
+    @(negedge core_clk);
+    scan_en = 1'b1;
+    scan_drive = 1'b1;
+    shift_chains();
+    @(negedge core_clk);
+    scan_mode = 1'b0;
+    shift_chains();
+
+    // leaving test mode: both resets while still shifting, then scan_en falls, and the table is loaded again
+    @(negedge core_clk);
+    core_rst_n = 1'b0;
+    ring_rst_n = 1'b0;
+    repeat (3) @(posedge ring_clk);
+    @(negedge core_clk);
+    scan_en = 1'b0;
+    scan_drive = 1'b0;
+    scan_in = '0;
+    core_half_ns = core_period_ns * 0.5;
+    ring_half_ns = 2.5;
+    out_stall = 1'b0;
+    desc_forbidden = 1'b1;
+    power_up();
+    reg_expect(REG_ID, ID_VALUE);
+    reg_expect(REG_CTRL, 32'h0);
+    reg_expect(REG_SCRATCH, 32'h0);
+    reg_expect(REG_TBL_ADDR, 32'h0);
+    reg_expect(REG_TBL_LO, 32'h0);
+    expect_counters();
+    load_table();
+    desc_forbidden = 1'b0;
+    reg_write(REG_CTRL, 32'h1, ST_OK);
+    play("errors_small");
+    report_case();
+  endtask
+
   // sequencer
   initial begin
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -1451,6 +1866,8 @@
       "fullscale": ring_id = 4'h8;
       "core_reset": ring_id = 4'hA;
       "ring_reset": ring_id = 4'hF;
+      "test_mode": ring_id = 4'hD;
+      "errors": ring_id = 4'hE;
       default: ring_id = 4'h0;
     endcase
     if (test_name == "enable") begin
@@ -1470,6 +1887,8 @@
       "core_reset": run_core_reset();
       "ring_reset": run_ring_reset();
       "enable": run_enable();
+      "errors": run_errors();
+      "test_mode": run_test_mode();
       default: fatal($sformatf("unknown test '%s'", test_name));
     endcase
     expect_counters();
