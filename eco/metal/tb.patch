--- a/tb/arganil_idft_tb.sv
+++ b/tb/arganil_idft_tb.sv
@@ -6,6 +6,7 @@
   localparam int STALL_LIMIT = 60000;
   localparam int RING_TIMEOUT = 600;
   localparam int SHIFT_CYCLES = 800;
+  localparam int SWEEP_LEAD = 12;
 
   localparam logic [7:0] REG_ID = 8'h00;
   localparam logic [7:0] REG_CTRL = 8'h01;
@@ -17,7 +18,7 @@
   localparam logic [7:0] REG_TBL_LO = 8'h07;
   localparam logic [7:0] REG_TBL_HI = 8'h08;
   localparam logic [7:0] REG_SCRATCH = 8'h09;
-  localparam logic [31:0] ID_VALUE = 32'h1DF7_0102;
+  localparam logic [31:0] ID_VALUE = 32'h1DF7_0103;
 
   localparam logic [3:0] OP_WRITE = 4'h1;
   localparam logic [3:0] OP_READ = 4'h2;
@@ -84,6 +85,7 @@
 
   // run state
   string test_name = "";
+  string tests [$];
   string case_root = "tests/cases";
   string case_name = "";
   int fails = 0;
@@ -116,6 +118,7 @@
   bit core_reset_window = 1'b0;
   bit desc_forbidden = 1'b0;
   int desc_limit = 0;
+  int smp_limit = 0;
   int gap_pct = 0;
   int ready_pct = 100;
   bit out_stall = 1'b0;
@@ -143,6 +146,15 @@
   real count_edge_ns [$];
   bit sticky_expected = 1'b0;
 
+  // CTRL as the bench knows it, and the descriptor that stopped the intake under halt
+  logic [31:0] ctrl_expected = '0;
+  bit halt_known = 1'b0;
+  int halt_at = -1;
+  bit resume_pending = 1'b0;
+  real resume_edge_ns = 0.0;
+  longint last_take_cycle = -1;
+  int last_take_index = 0;
+
   // ring master and monitor
   bit ring_checks_on = 1'b0;
   bit ring_quiet = 1'b0;
@@ -154,6 +166,7 @@
   logic [7:0]  cpl_addr = '0;
   logic [31:0] cpl_header = '0;
   real request_edge_ns = 0.0;
+  int request_count = 0;
   real cpl_edge_ns = 0.0;
   logic [31:0] cpl_data = '0;
   logic [31:0] fwd_word [16];
@@ -376,6 +389,7 @@
     smp_offer = 1'b0;
     out_waiting = 1'b0;
     desc_limit = desc_total;
+    smp_limit = smp_total;
     first_in_cycle = -1;
     last_smp_cycle = -1;
     last_out_cycle = -1;
@@ -489,7 +503,7 @@
 
     // sample stream
     if (!smp_offer) begin
-      if (streams_on && smp_sent < smp_total && !chance(gap_pct)) begin
+      if (streams_on && smp_sent < smp_limit && !chance(gap_pct)) begin
         smp_offer = 1'b1;
         smp_data = smp_mem[smp_sent];
       end
@@ -514,6 +528,11 @@
       smp_starve = 0;
     end
 
+    // after a halt desc_ready stays low until software sets enable again
+    if (core_checks_on && !core_quiet && halt_at >= 0 && !resume_pending && desc_ready) begin
+      fail($sformatf("desc_ready high while descriptor %0d holds the intake halted", halt_at));
+    end
+
     // a beat may only belong to a descriptor taken at an earlier edge
     if (smp_go && core_checks_on && smp_sent >= alloc_smp_start[desc_sent]) begin
       fail($sformatf("sample beat %0d taken before its descriptor (%0d descriptors taken)", smp_sent, desc_sent));
@@ -522,10 +541,34 @@
       if (desc_forbidden) begin
         fail($sformatf("descriptor %0d taken while CTRL.enable is 0", desc_sent));
       end
+      if (core_checks_on && last_take_cycle >= 0 && cycle + 1 - last_take_cycle < 6) begin
+        fail($sformatf("descriptors %0d and %0d taken %0d core edges apart", last_take_index, desc_sent,
+                       cycle + 1 - last_take_cycle));
+      end
+      last_take_cycle = cycle + 1;
+      last_take_index = desc_sent;
+
+      // after a halt, no earlier than the ninth core edge after the ring edge that follows the one taking the
+      // data word of the CTRL write that sets enable again
+      if (halt_at >= 0) begin
+        if (!resume_pending) begin
+          fail($sformatf("descriptor %0d taken after descriptor %0d halted the intake", desc_sent, halt_at));
+        end
+        else if ($realtime + core_half_ns <= resume_edge_ns + 2.0 * ring_half_ns + 16.0 * core_half_ns) begin
+          fail($sformatf("descriptor %0d taken %0.3f ns after the ring edge that took the data word of the CTRL write that set enable again",
+                         desc_sent, $realtime + core_half_ns - resume_edge_ns));
+        end
+        halt_at = -1;
+        resume_pending = 1'b0;
+      end
       if (!legal_descriptor(desc_mem[desc_sent])) begin
         illegal_since_clear++;
         illegal_taken++;
         count_edge_ns.push_back($realtime + 7.0 * core_half_ns);
+        if (halt_known) begin
+          halt_at = desc_sent;
+          ctrl_expected[0] = 1'b0;
+        end
       end
       desc_sent++;
       desc_offer = 1'b0;
@@ -636,6 +679,7 @@
       ring_word(data);
     end
     request_edge_ns = $realtime + ring_half_ns;
+    request_count++;
     ring_idle();
     if (shape == 2) begin
       ring_passing({OP_READ, ring_id, 16'h0, REG_SCRATCH});
@@ -791,6 +835,10 @@
       else begin
         ring_request(command_op, command_addr, command_data, command_shape);
         ring_await(command_status, command_result);
+        if (command_op == OP_WRITE && command_addr == REG_CTRL && command_status == ST_OK) begin
+          ctrl_expected = command_data & 32'h3;
+          halt_known = command_data[1];
+        end
       end
       if (ring_command >= 3 && command_status != command_want_status) begin
         fail($sformatf("%s register %02h (data %08h): status %0d, expected %0d", command_op == OP_WRITE ? "write to" : "read of",
@@ -843,6 +891,14 @@
     return {23'd0, sticky_expected, 7'd0, 1'b1};
   endfunction
 
+  // a core reset leaves CTRL at 0
+  function automatic void halt_clear();
+    ctrl_expected = '0;
+    halt_known = 1'b0;
+    halt_at = -1;
+    resume_pending = 1'b0;
+  endfunction
+
   // resets
   task automatic power_up();
     core_rst_n = 1'b0;
@@ -869,6 +925,7 @@
     headers_since_reset = 0;
     illegal_since_clear = 0;
     sticky_expected = 1'b0;
+    halt_clear();
   endtask
 
   task automatic load_table();
@@ -918,6 +975,7 @@
     headers_since_reset = 0;
     illegal_since_clear = 0;
     sticky_expected = 1'b0;
+    halt_clear();
   endtask
 
   task automatic core_reset_release();
@@ -1068,6 +1126,7 @@
 
     // cleared while it holds 65,535, ERRORS counts again from the next illegal descriptor
     expect_counters();
+    halt_saturated();
     status_clear(CLEAR_ERRORS);
     play("errors_small");
     report_case();
@@ -1412,6 +1471,8 @@
     reg_write(REG_TBL_ADDR, 32'hFFFF_FF5A, ST_OK);
     reg_expect(REG_TBL_ADDR, 32'h0000_005A);
     reg_write(REG_CTRL, 32'hFFFF_FFFE, ST_OK);
+    reg_expect(REG_CTRL, 32'h2);
+    reg_write(REG_CTRL, 32'hFFFF_FFFC, ST_OK);
     reg_expect(REG_CTRL, 32'h0);
     reg_expect(REG_STATUS, status_idle());
     reg_expect(REG_STATUS_CLEAR, 32'h0);
@@ -1847,6 +1908,428 @@
     report_case();
   endtask
 
+  // halt on error
+
+  task automatic halt_wait(input int expected);
+    longint start;
+    start = cycle;
+    while (halt_at < 0 && cycle - start < STALL_LIMIT) begin
+      @(posedge core_clk);
+    end
+    if (halt_at != expected) begin
+      fatal($sformatf("descriptor %0d halted the intake, expected %0d", halt_at, expected));
+    end
+  endtask
+
+  // STATUS[0] rises once everything up to the halting descriptor has left, and nothing after it was taken
+  task automatic halt_drained();
+    logic [31:0] data;
+    int stop;
+    stop = halt_at;
+    data = 32'h0;
+    for (int poll = 0; poll < 2000 && !data[0]; poll++) begin
+      reg_read(REG_STATUS, data);
+    end
+    if (!data[0]) begin
+      fail($sformatf("STATUS reads %08h 2000 reads after descriptor %0d halted the intake", data, stop));
+    end
+    if (halt_at != stop || desc_sent != stop + 1 || smp_sent != alloc_smp_start[stop + 1]
+        || out_seen != alloc_out_start[stop + 1]) begin
+      fail($sformatf("idle after a halt at descriptor %0d with %0d descriptors, %0d samples and %0d outputs; expected %0d, %0d and %0d",
+                     stop, desc_sent, smp_sent, out_seen, stop + 1, alloc_smp_start[stop + 1], alloc_out_start[stop + 1]));
+    end
+    reg_expect(REG_CTRL, 32'h2);
+    ctrl_expected = 32'h2;
+    expect_counters();
+  endtask
+
+  // a CTRL write whose data word's ring edge bounds the first descriptor taken after it
+  task automatic halt_resume(input logic [31:0] value);
+    int requests;
+    resume_edge_ns = 1.0e18;
+    resume_pending = value[0];
+    requests = request_count;
+    fork
+      reg_write(REG_CTRL, value, ST_OK);
+      begin
+        wait (request_count != requests);
+        resume_edge_ns = request_edge_ns;
+      end
+    join
+  endtask
+
+  task automatic ring_reset_begin();
+    @(posedge ring_clk);
+    #(1ns);
+    ring_rst_n = 1'b0;
+    @(posedge ring_clk);
+    @(posedge ring_clk);
+    #(1ns);
+    ring_quiet = 1'b1;
+  endtask
+
+  task automatic ring_reset_end();
+    @(posedge ring_clk);
+    #(1ns);
+    ring_rst_n = 1'b1;
+    repeat (3) @(posedge ring_clk);
+    #(1ns);
+    ring_quiet = 1'b0;
+  endtask
+
+  // case halt_stream under halt: its eight illegal descriptors stop the intake one by one
+  task automatic halt_stream();
+    logic [31:0] data;
+    int stops[8] = '{3, 6, 7, 10, 12, 15, 17, 18};
+    gap_pct = 0;
+    ready_pct = 100;
+    reg_write(REG_CTRL, 32'h3, ST_OK);
+    reg_expect(REG_CTRL, 32'h3);
+    use_case("halt_stream");
+    foreach (stops[i]) begin
+      if (illegal_total != 8 || legal_descriptor(desc_mem[stops[i]])) begin
+        fatal("halt_stream does not hold its illegal descriptors where the run expects them");
+      end
+    end
+    restart_streams();
+
+    // the first halting descriptor's samples are held back, then the output: the table stays locked
+    smp_limit = alloc_smp_start[stops[0]] + 5;
+    streams_on = 1'b1;
+    halt_wait(stops[0]);
+    out_stall = 1'b1;
+    while (smp_sent < smp_limit) @(posedge core_clk);
+    reg_expect(REG_CTRL, 32'h2);
+    reg_write(REG_TBL_ADDR, 32'h31, ST_OK);
+    reg_write(REG_TBL_LO, table_mem[8'h31][31:0], ST_OK);
+    reg_write(REG_TBL_HI, table_mem[8'h31][63:32], ST_REFUSED);
+    sticky_expected = 1'b1;
+    reg_read(REG_STATUS, data);
+    if (data[0] || !data[8]) begin
+      fail($sformatf("STATUS reads %08h with the halting descriptor's samples held back", data));
+    end
+    smp_limit = smp_total;
+    while (smp_sent < alloc_smp_start[stops[0] + 1]) @(posedge core_clk);
+    reg_write(REG_TBL_HI, table_mem[8'h31][63:32], ST_REFUSED);
+    reg_expect(REG_TBL_ADDR, 32'h31);
+    out_stall = 1'b0;
+    halt_drained();
+    reg_write(REG_TBL_HI, table_mem[8'h31][63:32], ST_OK);
+    reg_expect(REG_TBL_ADDR, 32'h32);
+    reg_expect(REG_CTRL, 32'h2);
+    status_clear(CLEAR_REFUSED);
+    halt_resume(32'h3);
+
+    // a ring reset while the engine drains
+    halt_wait(stops[1]);
+    out_stall = 1'b1;
+    ring_reset_begin();
+    repeat (4) @(posedge ring_clk);
+    ring_reset_end();
+    reg_expect(REG_CTRL, 32'h2);
+    reg_expect(REG_DONE, 32'(headers_since_reset[15:0]));
+    reg_expect(REG_ERRORS, errors_expected());
+    reg_read(REG_STATUS, data);
+    if (data[0]) begin
+      fail("STATUS reads idle with the output held after a halt");
+    end
+    out_stall = 1'b0;
+    halt_drained();
+    halt_resume(32'h3);
+
+    // the illegal descriptor right behind the halting one is the first taken, and halts again
+    halt_wait(stops[2]);
+    desc_limit = stops[3];
+    halt_drained();
+    halt_resume(32'h3);
+
+    // a ring reset that holds the next count edge
+    while (desc_sent < stops[3] || out_seen < alloc_out_start[stops[3]]) @(posedge core_clk);
+    ring_reset_begin();
+    desc_limit = desc_total;
+    halt_wait(stops[3]);
+    while ($realtime < count_edge_ns[$] + 2.0 * core_period_ns) @(posedge core_clk);
+    ring_reset_end();
+    reg_expect(REG_CTRL, 32'h2);
+    halt_drained();
+
+    // enable cleared by software with halt kept: the illegal descriptor offered after the completion waits
+    desc_limit = stops[4];
+    halt_resume(32'h3);
+    while (desc_sent < stops[4]) @(posedge core_clk);
+    reg_write(REG_CTRL, 32'h2, ST_OK);
+    desc_forbidden = 1'b1;
+    desc_limit = desc_total;
+    data = 32'h0;
+    for (int poll = 0; poll < 2000 && !data[0]; poll++) begin
+      reg_read(REG_STATUS, data);
+    end
+    repeat (100) @(posedge core_clk);
+    if (desc_sent != stops[4] || out_seen != alloc_out_start[stops[4]]) begin
+      fail($sformatf("idle after enable was cleared with %0d descriptors and %0d outputs", desc_sent, out_seen));
+    end
+    reg_expect(REG_CTRL, 32'h2);
+    expect_counters();
+    desc_forbidden = 1'b0;
+
+    // the rest with gaps and back-pressure
+    gap_pct = 25;
+    ready_pct = 70;
+    for (int i = 4; i < 8; i++) begin
+      halt_resume(32'h3);
+      halt_wait(stops[i]);
+      halt_drained();
+    end
+    halt_resume(32'h3);
+    wait_streams();
+    repeat (64) @(posedge core_clk);
+    report_case();
+    expect_counters();
+    reg_expect(REG_CTRL, 32'h3);
+    gap_pct = 0;
+    ready_pct = 100;
+  endtask
+
+  // One unit of case halt_sweep (an illegal descriptor, then two legal ones) against a write to addr. The
+  // descriptor is offered `offset` core cycles after the write starts, or before it when negative, so that its
+  // count edge falls before, inside or after the window from the ring edge that takes the write's data word to
+  // the one that launches its completion. Outside the window the outcome is exact; inside it any of the three
+  // columns of the CTRL table may appear. A CTRL write edge is no earlier than the fourth core edge after the
+  // ring edge that follows the data word's, so a count edge up to the third gives the first column. For an
+  // ERRORS clear the outcome is CTRL 0x2 with ERRORS 0 before the window, 1 after it and either inside it.
+  int sweep_seen [3];
+  int sweep_value [4];
+  int sweep_errors [2];
+
+  task automatic halt_trial(input int unit, input int offset, input logic [31:0] previous, input logic [7:0] addr,
+                            input logic [31:0] value, input logic [1:0] outcome[3]);
+    int first;
+    int column;
+    int requests;
+    int errors_before;
+    real count_ns;
+    real window_start;
+    real window_end;
+    real sure_before;
+    logic [31:0] data;
+    logic [31:0] errors;
+    bit allowed;
+    first = 3 * unit;
+    while (desc_sent < first || out_seen < alloc_out_start[first]) @(posedge core_clk);
+    repeat (8) @(posedge core_clk);
+    errors_before = illegal_since_clear;
+    requests = request_count;
+    fork
+      begin
+        if (offset > 0) repeat (offset) @(negedge core_clk);
+        desc_limit = first + 3;
+      end
+      begin
+        if (offset < 0) repeat (-offset) @(negedge core_clk);
+        if (addr == REG_CTRL) begin
+          halt_resume(value);
+        end
+        else begin
+          reg_write(addr, value, ST_OK);
+        end
+      end
+    join
+    window_start = request_edge_ns;
+    window_end = cpl_edge_ns;
+    sure_before = addr == REG_CTRL ? window_start + 2.0 * ring_half_ns + 3.0 * core_period_ns : window_start;
+    if (request_count != requests + 1) begin
+      fatal("the write of a trial was not the only access in it");
+    end
+    while (desc_sent <= first) @(posedge core_clk);
+    count_ns = count_edge_ns[$];
+    while ($realtime < count_ns + 8.0 * core_period_ns) @(posedge core_clk);
+    column = count_ns <= sure_before ? 0 : count_ns >= window_end ? 2 : 1;
+    sweep_seen[column]++;
+
+    // CTRL after the write has completed and the descriptor has counted
+    reg_read(REG_CTRL, data);
+    allowed = data[1:0] == outcome[column];
+    if (column == 1) begin
+      allowed = data[1:0] == outcome[0] || data[1:0] == outcome[1] || data[1:0] == outcome[2];
+    end
+    if (data[31:2] != 0 || !allowed) begin
+      fail($sformatf("unit %0d, count edge %0.3f ns after the data word, window %0.3f ns: CTRL reads %08h after a write of %08h to %02h with CTRL %08h",
+                     unit, count_ns - window_start, window_end - window_start, data, value, addr, previous));
+    end
+    sweep_value[data[1:0]]++;
+    ctrl_expected = data;
+    halt_known = data[1];
+
+    // ERRORS, when the write clears it
+    if (addr == REG_STATUS_CLEAR) begin
+      reg_read(REG_ERRORS, errors);
+      if ((column == 0 && errors != 0) || (column == 2 && errors != 1) || errors > 1) begin
+        fail($sformatf("unit %0d, count edge %0.3f ns after the data word, window %0.3f ns: ERRORS reads %0d after a clear, from %0d",
+                       unit, count_ns - window_start, window_end - window_start, errors, errors_before + 1));
+      end
+      illegal_since_clear = int'(errors);
+      sweep_errors[errors[0]]++;
+    end
+
+    // a stopped engine took nothing after the illegal descriptor, and is started again as it was
+    if (!data[0]) begin
+      if (desc_sent != first + 1) begin
+        fail($sformatf("unit %0d: CTRL reads %08h with %0d descriptors taken after the illegal one", unit, data,
+                       desc_sent - first - 1));
+      end
+      halt_at = first;
+      halt_resume(previous);
+      while (desc_sent < first + 3) @(posedge core_clk);
+    end
+    else begin
+      while (desc_sent < first + 3) @(posedge core_clk);
+      if (data != previous) begin
+        reg_write(REG_CTRL, previous, ST_OK);
+      end
+    end
+    resume_pending = 1'b0;
+  endtask
+
+  task automatic halt_sweep(input string what, input logic [31:0] previous, input logic [7:0] addr,
+                            input logic [31:0] value, input logic [1:0] outcome[3]);
+    int units;
+    sweep_seen = '{0, 0, 0};
+    sweep_value = '{0, 0, 0, 0};
+    sweep_errors = '{0, 0};
+    reg_write(REG_CTRL, previous, ST_OK);
+    use_case("halt_sweep");
+    restart_streams();
+    desc_limit = 0;
+    streams_on = 1'b1;
+    units = desc_total / 3;
+    for (int unit = 0; unit < units; unit++) begin
+      halt_trial(unit, unit - SWEEP_LEAD, previous, addr, value, outcome);
+    end
+    wait_streams();
+    repeat (64) @(posedge core_clk);
+    report_case();
+    expect_counters();
+    $display("halt: %s, %0d units with the count edge before the earliest write edge, %0d inside the window, %0d after; CTRL read 0x0 %0d, 0x1 %0d, 0x2 %0d, 0x3 %0d times",
+             what, sweep_seen[0], sweep_seen[1], sweep_seen[2], sweep_value[0], sweep_value[1], sweep_value[2], sweep_value[3]);
+    if (addr == REG_STATUS_CLEAR) begin
+      $display("halt: %s, ERRORS read 0 %0d and 1 %0d times", what, sweep_errors[0], sweep_errors[1]);
+    end
+    if (sweep_seen[0] < 2 || sweep_seen[1] < 8 || sweep_seen[2] < 2) begin
+      fail($sformatf("%s: the sweep did not span the window", what));
+    end
+  endtask
+
+  // core resets from a few cycles before a halting descriptor's taking edge to past its count edge, and one
+  // while the engine drains with the output held; the reset wins every time
+  task automatic halt_core_resets();
+    int taken;
+    taken = 0;
+    for (int delay = 0; delay <= 10; delay++) begin
+      use_case("halt_small");
+      restart_streams();
+      desc_limit = 0;
+      streams_on = 1'b1;
+      desc_forbidden = 1'b0;
+      reg_write_after_reset(REG_CTRL, 32'h3);
+      reg_expect(REG_CTRL, 32'h3);
+      desc_limit = desc_total;
+      while (desc_sent < 1 || !desc_offer) @(posedge core_clk);
+      if (delay == 10) begin
+        out_stall = 1'b1;
+        halt_wait(1);
+        repeat (200) @(posedge core_clk);
+      end
+      else begin
+        repeat (delay) @(posedge core_clk);
+      end
+      if (halt_at >= 0) begin
+        taken++;
+      end
+      core_reset_assert();
+      out_stall = 1'b0;
+      use_case("halt_small");
+      restart_streams();
+      repeat (20) @(posedge core_clk);
+      core_reset_release();
+      read_after_reset(REG_CTRL, 32'h0);
+      expect_counters();
+    end
+    $display("halt: core reset at 11 points of a halt, %0d after the halting descriptor was taken", taken);
+    if (taken < 4 || taken > 9) begin
+      fail("the core resets did not span the halting descriptor's taking and count edges");
+    end
+
+    // halt is 0 after the reset, so enable alone lets the case run through
+    desc_forbidden = 1'b0;
+    reg_write(REG_CTRL, 32'h1, ST_OK);
+    wait_streams();
+    repeat (64) @(posedge core_clk);
+    report_case();
+    expect_counters();
+  endtask
+
+  task automatic run_halt();
+    logic [1:0] set_enable[3] = '{2'b11, 2'b10, 2'b10};
+    logic [1:0] clear_halt[3] = '{2'b01, 2'b00, 2'b01};
+    logic [1:0] set_halt[3] = '{2'b11, 2'b11, 2'b10};
+    logic [1:0] clear_errors[3] = '{2'b10, 2'b10, 2'b10};
+    reg_expect(REG_ID, ID_VALUE);
+    reg_expect(REG_CTRL, 32'h1);
+
+    // halt at 0: illegal descriptors pass as before
+    gap_pct = 20;
+    ready_pct = 80;
+    play("halt_stream");
+    report_case();
+    expect_counters();
+    reg_expect(REG_CTRL, 32'h1);
+
+    halt_stream();
+    halt_sweep("CTRL 0x3 written over a halt", 32'h3, REG_CTRL, 32'h3, set_enable);
+    halt_sweep("CTRL 0x1 written over a halt", 32'h3, REG_CTRL, 32'h1, clear_halt);
+    halt_sweep("CTRL 0x3 written from 0x1", 32'h1, REG_CTRL, 32'h3, set_halt);
+    halt_sweep("ERRORS cleared over a halt", 32'h3, REG_STATUS_CLEAR, CLEAR_ERRORS, clear_errors);
+    halt_core_resets();
+  endtask
+
+  // ERRORS at 65,535 counts no more, and an illegal descriptor still halts
+  task automatic halt_saturated();
+    reg_write(REG_CTRL, 32'h3, ST_OK);
+    use_case("halt_small");
+    restart_streams();
+    streams_on = 1'b1;
+    halt_wait(1);
+    halt_drained();
+    if (errors_expected() != 32'hFFFF) begin
+      fatal("ERRORS was not saturated at the halt");
+    end
+    halt_resume(32'h3);
+    wait_streams();
+    repeat (64) @(posedge core_clk);
+    report_case();
+    reg_write(REG_CTRL, 32'h1, ST_OK);
+    expect_counters();
+  endtask
+
+  task automatic run_test(input string name);
+    case (name)
+      "workload": run_workload();
+      "lengths": run_plain("lengths");
+      "mix": run_mix();
+      "prb273": run_plain("prb273");
+      "l4": run_l4();
+      "illegal": run_illegal();
+      "fullscale": run_fullscale();
+      "core_reset": run_core_reset();
+      "ring_reset": run_ring_reset();
+      "enable": run_enable();
+      "errors": run_errors();
+      "test_mode": run_test_mode();
+      "halt": run_halt();
+      default: fatal($sformatf("unknown test '%s'", name));
+    endcase
+  endtask
+
   // sequencer
   initial begin
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -1855,8 +2338,23 @@
     void'($value$plusargs("cases=%s", case_root));
     cycle_limit = 1_500_000;
 
+    // +test=a,b runs a and then b on the same start
+    begin
+      string name;
+      name = "";
+      for (int i = 0; i <= test_name.len(); i++) begin
+        if (i == test_name.len() || test_name[i] == ",") begin
+          tests.push_back(name);
+          name = "";
+        end
+        else begin
+          name = {name, test_name.substr(i, i)};
+        end
+      end
+    end
+
     // each run straps its own node number
-    case (test_name)
+    case (tests[0])
       "workload": ring_id = 4'h1;
       "lengths": ring_id = 4'h2;
       "illegal": ring_id = 4'h3;
@@ -1868,29 +2366,20 @@
       "ring_reset": ring_id = 4'hF;
       "test_mode": ring_id = 4'hD;
       "errors": ring_id = 4'hE;
+      "halt": ring_id = 4'hB;
       default: ring_id = 4'h0;
     endcase
-    if (test_name == "enable") begin
+    if (tests[0] == "enable") begin
       power_up();
     end
     else begin
       start_engine();
     end
-    case (test_name)
-      "workload": run_workload();
-      "lengths": run_plain("lengths");
-      "mix": run_mix();
-      "prb273": run_plain("prb273");
-      "l4": run_l4();
-      "illegal": run_illegal();
-      "fullscale": run_fullscale();
-      "core_reset": run_core_reset();
-      "ring_reset": run_ring_reset();
-      "enable": run_enable();
-      "errors": run_errors();
-      "test_mode": run_test_mode();
-      default: fatal($sformatf("unknown test '%s'", test_name));
-    endcase
+    foreach (tests[t]) begin
+      run_test(tests[t]);
+    end
+    reg_expect(REG_ID, ID_VALUE);
+    reg_expect(REG_CTRL, ctrl_expected);
     expect_counters();
     streams_on = 1'b0;
     if (fails == 0) begin
