`timescale 1ns/1ps

module reset_window_tb;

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

  // The registers start from random values, so the RTL's assertions wait for the first reset.
  task automatic start();
    repeat (4) @(posedge ring_clk);
    $asserton;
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

  // window cycle of every table write, and of every TBL_HI write that the node refused
  bit table_write_cycle [4];
  int refused_cycle [4];

  always @(negedge core_clk) begin
    if (dut.u_new.tbl_we) table_write_cycle[dut.u_new.window_cycle] = 1'b1;
    if (!dut.u_new.core_rst && dut.u_new.u_ring_node.perform && dut.u_new.u_ring_node.act_write
        && dut.u_new.u_ring_node.act_addr == REG_TBL_HI && !dut.u_new.u_ring_node.table_allowed) begin
      refused_cycle[dut.u_new.window_cycle]++;
    end
  end

  // The reset pin falls two window cycles ahead, so that the first cycle with the synchronized reset high is
  // window cycle `target`, at the first such cycle after `windows` windows with a second read group loaded.
  task automatic cut_at(input int windows, input int target, output int seen_cycle, output int seen_windows);
    int count;
    count = 0;
    while (count < windows) begin
      @(negedge core_clk);
      if (dut.u_new.window_valid) count++;
      if (cycle > 4000000) return;
    end
    while (!(dut.u_new.window_cycle == 2'((target + 2) % 4) && dut.u_new.u_compute_loop.second_read_ce != 4'b0000)) begin
      @(negedge core_clk);
      if (dut.u_new.window_valid) count++;
      if (cycle > 4000000) return;
    end
    core_rst_n = 1'b0;
    @(negedge core_clk);
    while (!dut.u_new.core_rst) @(negedge core_clk);
    seen_cycle = dut.u_new.window_cycle;
    seen_windows = count;
    repeat (1) @(posedge core_clk);
    #0.1;
    streams_on = 1'b0;
    repeat (24) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
  endtask

  // Table entries are written again, one at a time, until one falls in window cycle 0 with none in cycle 3.
  task automatic table_writes_to_cycle_0(inout int entry, output int writes);
    table_write_cycle = '{default: 1'b0};
    writes = 0;
    while (!table_write_cycle[0] && !table_write_cycle[3] && writes < 64) begin
      write_register(REG_TBL_ADDR, 32'(entry));
      write_register(REG_TBL_LO, table_words[entry][31:0]);
      write_register(REG_TBL_HI, table_words[entry][63:32]);
      entry = (entry + 1) % 256;
      writes++;
    end
  endtask

  // A core reset in each window cycle, at windows early, in the middle and late in the case, then table writes
  // up to one in window cycle 0, then the whole case against the model.
  task automatic run_window_cuts();
    int points [3] = '{2, 30, 60};
    int entry;
    int seen_cycle;
    int seen_windows;
    int writes;
    int hits;
    int fails_before;
    entry = 0;
    hits = 0;
    foreach (points[p]) begin
      for (int target = 0; target < 4; target++) begin
        for (int attempt = 0; attempt < 16; attempt++) begin
          restart_streams();
          streams_on = 1'b1;
          write_register(REG_CTRL, 32'h1);
          cut_at(points[p], target, seen_cycle, seen_windows);
          if (seen_cycle != target) fail($sformatf("reset seen in window cycle %0d, aimed at %0d", seen_cycle, target));
          if (dut.u_new.u_compute_loop.second_read_ce != 4'b0000) begin
            fail($sformatf("second read group %b after the reset", dut.u_new.u_compute_loop.second_read_ce));
          end
          table_writes_to_cycle_0(entry, writes);
          if (table_write_cycle[0] && !table_write_cycle[3]) break;
        end
        if (!table_write_cycle[0] || table_write_cycle[3]) begin
          fail($sformatf("no table write in window cycle 0 after the reset in cycle %0d", target));
          continue;
        end
        hits++;
        if (dut.u_new.compute_select != '0) fail($sformatf("the compute port selects %b with no window", dut.u_new.compute_select));
        fails_before = fails;
        restart_streams();
        streams_on = 1'b1;
        write_register(REG_CTRL, 32'h1);
        wait_case($sformatf("case after the reset in window cycle %0d after %0d windows", target, seen_windows));
        $display("window cuts: reset in window cycle %0d after %0d windows, table write in cycle 0, %0d beats, %s",
                 target, seen_windows, out_seen, fails == fails_before ? "as the model" : "FAILED");
        if (fails > 20) return;
      end
    end
    $display("window cuts: %0d of 12 cuts followed by a table write in window cycle 0", hits);
    if (hits != 12) fail("not every cut reached a table write in window cycle 0");
  endtask

  // TBL_HI writes with a wrong entry while the longest transform computes: each is refused, and the output,
  // TBL_ADDR and the table stay as before. The case then runs once more, enable cleared and set again.
  task automatic run_refused_writes();
    logic [3:0]  status;
    logic [31:0] data;
    int          refused;
    refused_cycle = '{default: 0};
    restart_streams();
    streams_on = 1'b1;
    write_register(REG_CTRL, 32'h1);
    write_register(REG_TBL_ADDR, 32'd1);
    write_register(REG_TBL_LO, ~table_words[1][31:0]);
    while (!dut.u_new.window_valid) @(negedge core_clk);
    refused = 0;
    while (dut.u_new.eng_computing && refused < 400) begin
      ring_access(OP_WRITE, REG_TBL_HI, ~table_words[1][63:32], status, data);
      if (status != 4'd1) fail($sformatf("TBL_HI write during the transform completes with status %0d", status));
      refused++;
    end
    wait_case("longest transform with refused table writes");
    $display("refused writes: %0d, by window cycle %0d %0d %0d %0d", refused, refused_cycle[0], refused_cycle[1],
             refused_cycle[2], refused_cycle[3]);
    foreach (refused_cycle[c]) if (refused_cycle[c] == 0) fail($sformatf("no refused write in window cycle %0d", c));
    read_register(REG_STATUS, data);
    if (!data[8]) fail($sformatf("STATUS reads %08h after refused writes", data));
    expect_register(REG_TBL_ADDR, 32'd1, "after refused writes");
    write_register(REG_STATUS_CLEAR, 32'h100);
    write_register(REG_CTRL, 32'h0);
    write_register(REG_CTRL, 32'h1);
    restart_streams();
    streams_on = 1'b1;
    wait_case("longest transform after the refused writes");
  endtask

  string run;

  initial begin
    $assertoff;
    if (!$value$plusargs("cases=%s", root)) $fatal(1, "no +cases");
    if (!$value$plusargs("run=%s", run)) $fatal(1, "no +run");
    load_case();
    start();
    case (run)
      "window_cuts": run_window_cuts();
      "refused_writes": run_refused_writes();
      default: $fatal(1, "unknown run %s", run);
    endcase
    if (fails == 0) $display("REVIEW PASS %s", run);
    else $display("REVIEW FAIL %s: %0d failures", run, fails);
    $finish;
  end

endmodule
