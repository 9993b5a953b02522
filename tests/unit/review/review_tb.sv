`timescale 1ns/1ps

module review_tb;

  localparam logic [3:0] NODE = 4'h6;
  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ = 4'h2;
  localparam logic [3:0] OP_COMPLETION = 4'hC;
  localparam logic [3:0] ST_OK = 4'd0;
  localparam logic [3:0] ST_RESET = 4'd2;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_STATUS_CLEAR = 8'h03;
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
  logic          desc_ready;
  logic [31:0]   desc_data = '0;
  logic          smp_valid = 1'b0;
  logic          smp_ready;
  logic [127:0]  smp_data = '0;
  logic          out_valid;
  logic          out_ready = 1'b1;
  logic [127:0]  out_data;
  logic          out_hdr;
  logic          out_last;
  logic          ring_in_valid = 1'b0;
  logic [31:0]   ring_in_data = '0;
  logic          ring_out_valid;
  logic [31:0]   ring_out_data;
  logic [15:0]   scan_out;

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
  longint cycle = 0;

  task automatic fail(input string text);
    fails++;
    if (fails <= 20) $display("REVIEW FAIL at cycle %0d: %s", cycle, text);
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
    while (!(ring_out_valid && ring_out_data[31:28] == OP_COMPLETION)) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("no completion for register %02h", addr));
        $finish;
      end
    end
    status = ring_out_data[23:20];
    @(negedge ring_clk);
    data = ring_out_data;
  endtask

  task automatic write_register(input logic [7:0] addr, input logic [31:0] value);
    logic [3:0]  status;
    logic [31:0] data;
    for (int attempt = 0; attempt < 8; attempt++) begin
      ring_access(OP_WRITE, addr, value, status, data);
      if (status == ST_OK) return;
      if (status != ST_RESET) break;
    end
    fail($sformatf("write of %08h to register %02h: status %0d", value, addr, status));
  endtask

  task automatic read_register(input logic [7:0] addr, output logic [31:0] data);
    logic [3:0] status;
    ring_access(OP_READ, addr, 32'd0, status, data);
    if (status != ST_OK) fail($sformatf("read of register %02h: status %0d", addr, status));
  endtask

  task automatic expect_register(input logic [7:0] addr, input logic [31:0] want, input string when);
    logic [31:0] data;
    read_register(addr, data);
    if (data !== want) fail($sformatf("register %02h reads %08h %s, expected %08h", addr, data, when, want));
  endtask

  // the case
  string        root;
  logic [31:0]  descs [$];
  logic [127:0] beats [$];
  logic [131:0] expected [$];
  logic [63:0]  table_words [256];

  task automatic load_case();
    int          file;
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
  endtask

  // streams, driven at the falling edge
  int  desc_sent;
  int  desc_limit;
  int  smp_sent;
  int  out_seen;
  bit  streams_on = 1'b0;
  longint first_beat_cycle;
  longint desc_taken_cycle [$];
  bit  desc_fire = 1'b0;
  bit  smp_fire = 1'b0;

  task automatic restart_streams();
    desc_fire = 1'b0;
    smp_fire = 1'b0;
    desc_sent = 0;
    smp_sent = 0;
    out_seen = 0;
    desc_limit = descs.size();
    first_beat_cycle = -1;
    desc_taken_cycle.delete();
  endtask

  // a transfer takes place on the rising edge after the falling edge that sees valid and ready
  always @(negedge core_clk) begin
    if (desc_fire) begin
      desc_taken_cycle.push_back(cycle);
      desc_sent++;
    end
    if (smp_fire) begin
      if (first_beat_cycle < 0) first_beat_cycle = cycle;
      smp_sent++;
    end
    if (out_valid && out_ready) begin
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
    end
    desc_valid = streams_on && core_rst_n && desc_sent < desc_limit;
    desc_data = desc_valid ? descs[desc_sent] : '0;
    smp_valid = streams_on && core_rst_n && smp_sent < beats.size();
    smp_data = smp_valid ? beats[smp_sent] : '0;
    desc_fire = desc_valid && desc_ready;
    smp_fire = smp_valid && smp_ready;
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
    core_rst_n = 1'b0;
    repeat (2) @(posedge core_clk);
    #0.1;
    streams_on = 1'b0;
    repeat (length) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
  endtask

  task automatic start();
    repeat (4) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
    write_register(REG_TBL_ADDR, 32'd0);
    for (int i = 0; i < 256; i++) begin
      write_register(REG_TBL_LO, table_words[i][31:0]);
      write_register(REG_TBL_HI, table_words[i][63:32]);
    end
    write_register(REG_CTRL, 32'h1);
  endtask

  // compute span from a clean pass, then a reset at every step-th cycle of it
  task automatic run_cuts();
    int     step;
    longint first;
    longint last;
    int     cuts;
    if (!$value$plusargs("step=%d", step)) step = 1;
    restart_streams();
    streams_on = 1'b1;
    first = -1;
    last = -1;
    while (out_seen < expected.size()) begin
      @(negedge core_clk);
      if (dut.u_new.window_valid || dut.u_new.peak_valid || dut.u_new.out_valid) begin
        if (first < 0) first = cycle - first_beat_cycle;
        last = cycle - first_beat_cycle;
      end
      if (cycle > 400000) begin
        fail("clean pass did not finish");
        return;
      end
    end
    repeat (40) @(posedge core_clk);
    $display("cuts: compute and drain from cycle %0d to %0d after the first sample beat", first, last);
    cuts = 0;
    for (longint offset = first; offset <= last; offset += step) begin
      restart_streams();
      streams_on = 1'b1;
      while (first_beat_cycle < 0 || cycle - first_beat_cycle < offset) @(negedge core_clk);
      core_reset(24);
      cuts++;
      restart_streams();
      streams_on = 1'b1;
      write_register(REG_CTRL, 32'h1);
      wait_case($sformatf("case after the reset at cycle %0d", offset));
      expect_register(REG_ERRORS, 32'd0, "after the case");
      if (fails > 20) break;
    end
    $display("cuts: %0d core resets from cycle %0d to %0d in steps of %0d, each followed by the whole case", cuts,
             first, last, step);
  endtask

  // Descriptor 0 computes while descriptor 1, illegal, is taken under CTRL = 0x3. Enable falls on its count edge,
  // so descriptor 2 waits at the port. ERRORS counts 1 and is cleared before descriptor 0 is drained.
  task automatic run_halt();
    logic [31:0] data;
    int          wait_windows;
    int          headers;
    int          stop;
    if (!$value$plusargs("windows=%d", wait_windows)) wait_windows = 200;
    restart_streams();
    write_register(REG_CTRL, 32'h3);
    desc_limit = 1;
    streams_on = 1'b1;
    for (int seen = 0; seen < wait_windows; ) begin
      @(negedge core_clk);
      if (dut.u_new.window_valid) seen++;
    end
    desc_limit = descs.size();
    while (desc_sent < 2) @(negedge core_clk);
    repeat (200) @(negedge core_clk);
    if (desc_sent != 2) fail($sformatf("%0d descriptors taken after the halt, expected 2", desc_sent));
    if (!dut.u_new.window_valid && !dut.u_new.loop_busy) fail("the transform no longer computes at the halt");
    expect_register(REG_CTRL, 32'h2, "after the halt");
    expect_register(REG_ERRORS, 32'd1, "after the halt");
    write_register(REG_STATUS_CLEAR, 32'h0001_0000);
    expect_register(REG_ERRORS, 32'd0, "after the clear");
    if (out_seen != 0) fail("the first allocation was drained before the clear");
    if (!dut.u_new.loop_busy) fail("the transform no longer computes after the clear");
    headers = 0;
    stop = expected.size();
    foreach (expected[i]) begin
      if (expected[i][128]) begin
        headers++;
        if (headers == 3) begin
          stop = i;
          break;
        end
      end
    end
    while (out_seen < stop && cycle < 2000000) @(negedge core_clk);
    repeat (200) @(negedge core_clk);
    if (out_seen != stop) fail($sformatf("%0d output beats while halted, expected %0d", out_seen, stop));
    if (desc_sent != 2) fail($sformatf("%0d descriptors taken while halted", desc_sent));
    read_register(REG_STATUS, data);
    if (!data[0]) fail($sformatf("STATUS reads %08h after the drain of a halt", data));
    expect_register(REG_CTRL, 32'h2, "after the drain");
    write_register(REG_CTRL, 32'h3);
    wait_case("the rest of the case after the halt");
    expect_register(REG_ERRORS, 32'd0, "at the end");
    $display("halt: descriptor 1 taken at cycle %0d, descriptor 2 at %0d, %0d output beats", desc_taken_cycle[1],
             desc_taken_cycle.size() > 2 ? desc_taken_cycle[2] : -1, out_seen);
  endtask

  // A core reset cuts a window of the first stage after its reads of set 0, and table entries are written again
  // one at a time. The cycle of a table write cannot be chosen through the ring, so cut and writes are repeated
  // until a write falls in window cycle 0 with none in window cycle 3 since the reset.
  bit table_write_cycle [4];

  always @(negedge core_clk) begin
    if (dut.u_new.tbl_we) table_write_cycle[dut.u_new.window_cycle] = 1'b1;
  end

  // With the workaround of the erratum (reset_after_writes) a second core reset follows the table writes. The
  // probe then counts its objections from the first table write after the cut to the end of that reset apart,
  // since no allocation is loaded or computed in between.
  task automatic run_table_cut(input bit reset_after_writes);
    int attempts;
    int entry;
    attempts = 0;
    entry = 0;
    while (!(table_write_cycle[0] && !table_write_cycle[3]) && attempts < 64) begin
      attempts++;
      restart_streams();
      streams_on = 1'b1;
      write_register(REG_CTRL, 32'h1);
      while (!(dut.u_new.window_cycle == 2'd1 && dut.u_new.u_compute_loop.read_set == 2'd0
               && dut.u_new.u_compute_loop.second_read_ce != 4'b0000)) begin
        @(negedge core_clk);
      end
      core_reset(24);
      table_write_cycle = '{default: 1'b0};
      dut.u_new.u_window_probe.excused = reset_after_writes;
      while (!table_write_cycle[0] && !table_write_cycle[3]) begin
        write_register(REG_TBL_ADDR, 32'(entry));
        write_register(REG_TBL_LO, table_words[entry][31:0]);
        write_register(REG_TBL_HI, table_words[entry][63:32]);
        entry = (entry + 1) % 256;
      end
      if (!table_write_cycle[0] || table_write_cycle[3]) dut.u_new.u_window_probe.excused = 1'b0;
    end
    $display("table cut: %0d cuts until a table write fell in window cycle 0, the compute port then selects %b",
             attempts, dut.u_new.compute_select);
    if (!table_write_cycle[0] || table_write_cycle[3]) begin
      fail("no table write in window cycle 0 after a cut");
    end
    if (reset_after_writes) begin
      core_reset(24);
      dut.u_new.u_window_probe.excused = 1'b0;
      $display("table cut: second core reset after the table writes, the compute port then selects %b",
               dut.u_new.compute_select);
    end
    if (dut.u_new.compute_select != '0) begin
      fail($sformatf("the compute port selects %b (row %h) with no window in flight", dut.u_new.compute_select,
                     dut.u_new.compute_addr));
    end
    restart_streams();
    streams_on = 1'b1;
    write_register(REG_CTRL, 32'h1);
    wait_case("case after the reset and the table write");
  endtask

  string run;

  initial begin
    if (!$value$plusargs("cases=%s", root)) $fatal(1, "no +cases");
    if (!$value$plusargs("run=%s", run)) $fatal(1, "no +run");
    load_case();
    start();
    case (run)
      "cuts": run_cuts();
      "halt": run_halt();
      "table_cut": run_table_cut(1'b0);
      "table_cut_reset": run_table_cut(1'b1);
      default: $fatal(1, "unknown run %s", run);
    endcase
    if (fails == 0) $display("REVIEW PASS %s", run);
    else $display("REVIEW FAIL %s: %0d failures", run, fails);
    $finish;
  end

endmodule
