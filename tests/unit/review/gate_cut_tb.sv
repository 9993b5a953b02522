`timescale 1ns/1ps

module gate_cut_tb;

  localparam logic [3:0] NODE = 4'h6;
  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ = 4'h2;
  localparam logic [3:0] OP_COMPLETION = 4'hC;
  localparam logic [3:0] ST_OK = 4'd0;
  localparam logic [3:0] ST_RESET = 4'd2;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_ERRORS = 8'h04;
  localparam logic [7:0] REG_TBL_ADDR = 8'h06;
  localparam logic [7:0] REG_TBL_LO = 8'h07;
  localparam logic [7:0] REG_TBL_HI = 8'h08;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.452 core_clk = ~core_clk;

  initial begin
    #1.3717;
    forever #2.5 ring_clk = ~ring_clk;
  end

  logic          desc_valid = 1'b0;
  wire           desc_ready;
  logic [31:0]   desc_data = '0;
  logic          smp_valid = 1'b0;
  wire           smp_ready;
  logic [127:0]  smp_data = '0;
  wire           out_valid;
  logic          out_ready = 1'b1;
  wire  [127:0]  out_data;
  wire           out_hdr;
  wire           out_last;
  logic          ring_in_valid = 1'b0;
  logic [31:0]   ring_in_data = '0;
  wire           ring_out_valid;
  wire  [31:0]   ring_out_data;
  wire  [15:0]   scan_out;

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
    .ring_id        (NODE),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  int     fails = 0;
  int     unknowns = 0;
  longint cycle = 0;
  integer port_log = 0;

  task automatic fail(input string text);
    fails++;
    if (fails <= 20) $display("GATE CUT FAIL at cycle %0d: %s", cycle, text);
  endtask

  task automatic note(input string text);
    if (port_log != 0) $fdisplay(port_log, "%0d %s", cycle, text);
  endtask

  always @(posedge core_clk) cycle <= cycle + 1;

  // ring master, one access outstanding
  task automatic ring_access(input logic [3:0] op, input logic [7:0] addr, input logic [31:0] value,
                             output logic [3:0] status, output logic [31:0] data);
    int waited;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {op, NODE, 16'd0, addr};
    if (op == OP_WRITE) begin
      @(negedge ring_clk);
      ring_in_data = value;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    waited = 0;
    while (ring_out_valid !== 1'b1 || ring_out_data[31:28] !== OP_COMPLETION) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("no completion for register %02h", addr));
        $display("GATE CUT FAIL: %0d failures", fails);
        $finish;
      end
    end
    status = ring_out_data[23:20];
    @(negedge ring_clk);
    data = ring_out_data;
    note($sformatf("ring %h %02h %08h status %h data %08h", op, addr, value, status, data));
  endtask

  task automatic write_register(input logic [7:0] addr, input logic [31:0] value);
    logic [3:0]  status;
    logic [31:0] data;
    for (int attempt = 0; attempt < 8; attempt++) begin
      ring_access(OP_WRITE, addr, value, status, data);
      if (status === ST_OK) return;
      if (status !== ST_RESET) break;
    end
    fail($sformatf("write of %08h to register %02h: status %h", value, addr, status));
  endtask

  task automatic expect_register(input logic [7:0] addr, input logic [31:0] want, input string when);
    logic [3:0]  status;
    logic [31:0] data;
    ring_access(OP_READ, addr, 32'd0, status, data);
    if (status !== ST_OK) fail($sformatf("read of register %02h: status %h", addr, status));
    else if (data !== want) fail($sformatf("register %02h reads %08h %s, expected %08h", addr, data, when, want));
  endtask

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
    if (file == 0) $fatal(1, "no smp.hex under %s", root);
    while ($fscanf(file, "%h\n", beat) == 1) beats.push_back(beat);
    $fclose(file);
    file = $fopen({root, "/lengths/out.hex"}, "r");
    if (file == 0) $fatal(1, "no out.hex under %s", root);
    while ($fscanf(file, "%h\n", output_beat) == 1) expected.push_back(output_beat);
    $fclose(file);
    if (descs.size() == 0 || beats.size() == 0 || expected.size() == 0) $fatal(1, "empty case under %s", root);
    $readmemh({root, "/twiddle_table.hex"}, table_words);
  endtask

  // streams, driven at the falling edge
  int     desc_sent;
  int     smp_sent;
  int     out_seen;
  int     out_differ;
  int     differing [$];
  bit     streams_on = 1'b0;
  bit     checking = 1'b0;
  bit     desc_fire = 1'b0;
  bit     smp_fire = 1'b0;

  task automatic restart_streams();
    desc_fire = 1'b0;
    smp_fire = 1'b0;
    desc_sent = 0;
    smp_sent = 0;
    out_seen = 0;
    out_differ = 0;
    differing.delete();
  endtask

  // A handshake output that is unknown would read as low in the stream logic, so it fails the run instead.
  always @(negedge core_clk) begin
    if (checking && core_rst_n && $isunknown({desc_ready, smp_ready, out_valid})) begin
      unknowns++;
      if (unknowns <= 5) fail($sformatf("unknown handshake: desc_ready %b smp_ready %b out_valid %b", desc_ready,
                                        smp_ready, out_valid));
    end
    if (desc_fire) begin
      note($sformatf("desc %0d", desc_sent));
      desc_sent++;
    end
    if (smp_fire) smp_sent++;
    if (out_valid === 1'b1 && out_ready) begin
      note($sformatf("out %0d", out_seen));
      if (!streams_on) begin
        fail("output beat while no case plays");
      end
      else if (out_seen >= expected.size()) begin
        fail($sformatf("output beat %0d beyond the %0d of the case", out_seen, expected.size()));
      end
      else if ({2'b00, out_last, out_hdr, out_data} !== expected[out_seen]) begin
        out_differ++;
        differing.push_back(out_seen);
        fail($sformatf("output beat %0d is %033h, the model gives %033h", out_seen,
                       {2'b00, out_last, out_hdr, out_data}, expected[out_seen]));
      end
      out_seen++;
    end
    desc_valid = streams_on && core_rst_n && desc_sent < descs.size();
    desc_data = desc_valid ? descs[desc_sent] : '0;
    smp_valid = streams_on && core_rst_n && smp_sent < beats.size();
    smp_data = smp_valid ? beats[smp_sent] : '0;
    desc_fire = desc_valid && desc_ready === 1'b1;
    smp_fire = smp_valid && smp_ready === 1'b1;
  end

  task automatic wait_case(input string what);
    longint start;
    start = cycle;
    while (out_seen < expected.size() || smp_sent < beats.size()) begin
      @(posedge core_clk);
      if (cycle - start > 200000) begin
        fail($sformatf("%s: %0d of %0d output beats after %0d cycles", what, out_seen, expected.size(), cycle - start));
        return;
      end
    end
    repeat (40) @(posedge core_clk);
  endtask

  // The pin takes effect on the second core edge, and the beats up to it still belong to the case.
  task automatic core_reset(input int length);
    note("reset");
    core_rst_n = 1'b0;
    repeat (2) @(posedge core_clk);
    #0.1;
    streams_on = 1'b0;
    repeat (length) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    note("release");
    repeat (8) @(posedge ring_clk);
  endtask

  task automatic start();
    repeat (4) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
    checking = 1'b1;
    write_register(REG_TBL_ADDR, 32'd0);
    for (int i = 0; i < 256; i++) begin
      write_register(REG_TBL_LO, table_words[i][31:0]);
      write_register(REG_TBL_HI, table_words[i][63:32]);
    end
    write_register(REG_CTRL, 32'h1);
  endtask

  // the window cycles of table writes since the last cut, seen in the RTL only
  bit table_write_cycle [4];

`ifdef GATE_CUT_PEEK
  always @(negedge core_clk) begin
    if (dut.tbl_we) table_write_cycle[dut.window_cycle] = 1'b1;
  end

  function automatic bit cut_point();
    return dut.window_cycle == 2'd1 && dut.u_compute_loop.read_set == 2'd0
           && dut.u_compute_loop.second_read_ce != 4'b0000;
  endfunction
`else
  function automatic bit cut_point();
    return 1'b0;
  endfunction
`endif

  // One line a cut, "cut CYCLE WRITES": the cycle of the falling edge that starts the reset and the table
  // entries written after it. A recording cuts where review_tb does, a replay at the recorded cycles.
  bit     recording;
  integer schedule;
  string  schedule_name;
  longint cut_cycles [$];
  int     cut_writes [$];

  task automatic read_schedule();
    longint at;
    int     writes;
    schedule = $fopen(schedule_name, "r");
    if (schedule == 0) $fatal(1, "no schedule %s", schedule_name);
    while ($fscanf(schedule, "cut %d %d\n", at, writes) == 2) begin
      cut_cycles.push_back(at);
      cut_writes.push_back(writes);
    end
    $fclose(schedule);
    if (cut_cycles.size() == 0) $fatal(1, "schedule %s holds no cut", schedule_name);
  endtask

  task automatic run_table_cut();
    int attempts;
    int entry;
    int writes;
    attempts = 0;
    entry = 0;
    if (recording) begin
      schedule = $fopen(schedule_name, "w");
      if (schedule == 0) $fatal(1, "cannot write %s", schedule_name);
    end
    else begin
      read_schedule();
    end
    while (recording ? !(table_write_cycle[0] && !table_write_cycle[3]) && attempts < 64
                     : attempts < cut_cycles.size()) begin
      restart_streams();
      streams_on = 1'b1;
      write_register(REG_CTRL, 32'h1);
      if (recording) begin
        while (!cut_point()) @(negedge core_clk);
      end
      else begin
        if (cycle > cut_cycles[attempts]) fail($sformatf("cut %0d due at cycle %0d, passed", attempts,
                                                         cut_cycles[attempts]));
        while (cycle < cut_cycles[attempts]) @(negedge core_clk);
      end
      if (recording) cut_cycles.push_back(cycle);
      core_reset(24);
      table_write_cycle = '{default: 1'b0};
      writes = 0;
      while (recording ? !table_write_cycle[0] && !table_write_cycle[3] : writes < cut_writes[attempts]) begin
        write_register(REG_TBL_ADDR, 32'(entry));
        write_register(REG_TBL_LO, table_words[entry][31:0]);
        write_register(REG_TBL_HI, table_words[entry][63:32]);
        entry = (entry + 1) % 256;
        writes++;
      end
      if (recording) $fdisplay(schedule, "cut %0d %0d", cut_cycles[attempts], writes);
      attempts++;
    end
    if (recording) $fclose(schedule);
    $display("table cut: %0d cuts, at cycles %p", attempts, cut_cycles);
`ifdef GATE_CUT_PEEK
    $display("table cut: window cycles of the table writes after the last cut (3 to 0) %b%b%b%b, the compute port then selects %b",
             table_write_cycle[3], table_write_cycle[2], table_write_cycle[1], table_write_cycle[0], dut.compute_select);
    if (!table_write_cycle[0] || table_write_cycle[3]) fail("no table write in window cycle 0 after the last cut");
`endif
    note("case");
    restart_streams();
    streams_on = 1'b1;
    write_register(REG_CTRL, 32'h1);
    wait_case("case after the reset and the table write");
    expect_register(REG_ERRORS, 32'd0, "after the case");
    $display("table cut: %0d of %0d output beats differ from the model", out_differ, expected.size());
    if (differing.size() > 0) begin
      string list = "";
      foreach (differing[i]) list = $sformatf("%s %0d", list, differing[i]);
      $display("table cut: beats that differ:%s", list);
    end
  endtask

  string port_log_name;

  initial begin
    if (!$value$plusargs("cases=%s", root)) $fatal(1, "no +cases");
    if (!$value$plusargs("schedule=%s", schedule_name)) $fatal(1, "no +schedule");
    recording = $test$plusargs("record");
`ifndef GATE_CUT_PEEK
    if (recording) $fatal(1, "+record needs a build with GATE_CUT_PEEK");
`endif
    if ($value$plusargs("port_log=%s", port_log_name)) begin
      port_log = $fopen(port_log_name, "w");
      if (port_log == 0) $fatal(1, "cannot write %s", port_log_name);
    end
    load_case();
    start();
    run_table_cut();
    if (port_log != 0) $fclose(port_log);
    if (fails == 0) $display("GATE CUT PASS");
    else $display("GATE CUT FAIL: %0d failures", fails);
    $finish;
  end

endmodule
