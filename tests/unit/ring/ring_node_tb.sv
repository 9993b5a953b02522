`timescale 1ns/1ps

module ring_node_tb;

  localparam logic [3:0] NODE = 4'h5;
  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ = 4'h2;
  localparam logic [3:0] OP_COMPLETION = 4'hC;
  localparam logic [1:0] OK = 2'd0;
  localparam logic [1:0] REFUSED = 2'd1;
  localparam logic [1:0] RESET = 2'd2;
  localparam logic [1:0] BAD = 2'd3;

  localparam logic [7:0] A_ID = 8'h00;
  localparam logic [7:0] A_CTRL = 8'h01;
  localparam logic [7:0] A_STATUS = 8'h02;
  localparam logic [7:0] A_STATUS_CLEAR = 8'h03;
  localparam logic [7:0] A_ERRORS = 8'h04;
  localparam logic [7:0] A_DONE = 8'h05;
  localparam logic [7:0] A_TBL_ADDR = 8'h06;
  localparam logic [7:0] A_TBL_LO = 8'h07;
  localparam logic [7:0] A_TBL_HI = 8'h08;
  localparam logic [7:0] A_SCRATCH = 8'h09;

  // clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_rst;
  logic ring_rst;

  always #0.452 core_clk = ~core_clk;
  always #2.5 ring_clk = ~ring_clk;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst         (core_rst)
  );

  reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .rst         (ring_rst)
  );

  // dut
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic        reg_enable;
  logic        tbl_we;
  logic [7:0]  tbl_addr;
  logic [63:0] tbl_data;
  logic        eng_idle = 1'b1;
  logic        eng_loading = 1'b0;
  logic        eng_computing = 1'b0;
  logic        eng_draining = 1'b0;
  logic        err_pulse = 1'b0;
  logic        done_pulse = 1'b0;

  ring_node dut (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_id        (NODE),
    .reg_enable     (reg_enable),
    .tbl_we         (tbl_we),
    .tbl_addr       (tbl_addr),
    .tbl_data       (tbl_data),
    .eng_idle       (eng_idle),
    .eng_loading    (eng_loading),
    .eng_computing  (eng_computing),
    .eng_draining   (eng_draining),
    .err_pulse      (err_pulse),
    .done_pulse     (done_pulse)
  );

  int errors = 0;
  int ring_cut_taken = 0;
  int ring_cut_dropped = 0;
  int ring_cut_answered = 0;
  int core_cut_ok = 0;
  int core_cut_reset = 0;
  int core_first_reset = 0;
  int core_short_ok = 0;
  int core_short_reset = 0;

  function automatic void fail(input string what);
    $display("BENCH FAIL %s at %0t", what, $time);
    errors++;
  endfunction

  // table port monitor
  int          table_writes = 0;
  logic [7:0]  last_table_addr;
  logic [63:0] last_table_data;

  always @(posedge core_clk) begin
    if (tbl_we) begin
      table_writes++;
      last_table_addr = tbl_addr;
      last_table_data = tbl_data;
    end
  end

  // ring monitor
  int          ring_cycle = 0;
  int          expect_index [$];
  logic [31:0] expect_word [$];
  logic [31:0] cpl_header [$];
  logic [31:0] cpl_data [$];
  logic        cpl_half = 1'b0;
  logic [31:0] cpl_first;
  int          late_allowed = 0;
  int          forwarded = 0;

  always @(posedge ring_clk) ring_cycle++;

  always @(negedge ring_clk) begin
    if (ring_rst) begin
      if (ring_out_valid) begin
        fail("ring_out_valid high in ring reset");
      end
      cpl_half = 1'b0;
      expect_index.delete();
      expect_word.delete();
    end
    else begin
      if (expect_word.size() > 0 && ring_out_valid && ring_out_data == expect_word[0] && !cpl_half
          && expect_index[0] <= ring_cycle && expect_index[0] >= ring_cycle - late_allowed) begin
        void'(expect_index.pop_front());
        void'(expect_word.pop_front());
        forwarded++;
      end
      else if (cpl_half) begin
        if (!ring_out_valid) begin
          fail("completion data word missing");
        end
        cpl_header.push_back(cpl_first);
        cpl_data.push_back(ring_out_data);
        cpl_half = 1'b0;
      end
      else if (ring_out_valid && ring_out_data[31:28] == OP_COMPLETION && ring_out_data[27:24] == NODE) begin
        cpl_half = 1'b1;
        cpl_first = ring_out_data;
      end
      else if (ring_out_valid) begin
        fail($sformatf("unexpected ring word %h", ring_out_data));
      end
      if (expect_index.size() > 0 && expect_index[0] < ring_cycle - late_allowed) begin
        fail($sformatf("forwarded word %h lost or late", expect_word[0]));
        void'(expect_index.pop_front());
        void'(expect_word.pop_front());
      end
    end
  end

  // ring driver, called just after a ring edge
  task automatic ring_send(input logic valid, input logic [31:0] data, input bit pass = 1'b0);
    ring_in_valid = valid;
    ring_in_data = data;
    if (pass) begin
      expect_index.push_back(ring_cycle + 1);
      expect_word.push_back(data);
    end
    @(posedge ring_clk);
    #0.1;
    ring_in_valid = 1'b0;
    ring_in_data = 32'h0;
  endtask

  function automatic logic [31:0] header(input logic write, input logic [3:0] node, input logic [7:0] addr);
    return {(write ? OP_WRITE : OP_READ), node, 16'h0000, addr};
  endfunction

  task automatic send_request(input logic write, input logic [7:0] addr, input logic [31:0] wdata);
    ring_send(1'b1, header(write, NODE, addr));
    if (write) begin
      ring_send(1'b1, wdata);
    end
  endtask

  task automatic wait_completion(input logic write, input logic [7:0] addr, output logic [1:0] status,
                                 output logic [31:0] rdata);
    int waited;
    logic [31:0] head;
    waited = 0;
    while (cpl_header.size() == 0 && waited < 400) begin
      @(posedge ring_clk);
      waited++;
    end
    #0.1;
    status = 2'bxx;
    rdata = 'x;
    if (cpl_header.size() == 0) begin
      fail($sformatf("no completion for %s of %h", write ? "write" : "read", addr));
      return;
    end
    head = cpl_header.pop_front();
    rdata = cpl_data.pop_front();
    status = head[21:20];
    if (head[23:22] != 2'b00 || head[19:16] != (write ? OP_WRITE : OP_READ) || head[15:8] != 8'h00
        || head[7:0] != addr) begin
      fail($sformatf("completion header %h for %s of %h", head, write ? "write" : "read", addr));
    end
    if (write && rdata != 32'd0) begin
      fail($sformatf("write completion data %h", rdata));
    end
  endtask

  task automatic access(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [1:0] status, output logic [31:0] rdata);
    send_request(write, addr, wdata);
    wait_completion(write, addr, status, rdata);
  endtask

  task automatic expect_access(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                               input logic [1:0] want_status, input logic [31:0] want_data);
    logic [1:0] status;
    logic [31:0] rdata;
    access(write, addr, wdata, status, rdata);
    if (status !== want_status || (!write && rdata !== want_data)) begin
      fail($sformatf("%s %h: status %0d data %h, want %0d %h", write ? "write" : "read", addr, status, rdata,
                     want_status, want_data));
    end
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] want);
    expect_access(1'b0, addr, 32'h0, OK, want);
  endtask

  task automatic expect_write(input logic [7:0] addr, input logic [31:0] data, input logic [1:0] want_status);
    expect_access(1'b1, addr, data, want_status, 32'h0);
  endtask

  task automatic core_pulses(input bit err, input int count);
    @(negedge core_clk);
    for (int i = 0; i < count; i++) begin
      if (err) begin
        err_pulse = 1'b1;
      end
      else begin
        done_pulse = 1'b1;
      end
      @(negedge core_clk);
    end
    err_pulse = 1'b0;
    done_pulse = 1'b0;
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) @(posedge ring_clk);
    #0.1;
  endtask

  // registers and their reset values
  task automatic test_registers();
    int writes_before;
    int sent_at;
    $display("test registers");
    writes_before = table_writes;

    // completion latency, counted from the ring edge that takes the header
    for (int i = 0; i < 8; i++) begin
      #(0.11 * i);
      sent_at = ring_cycle + 1;
      expect_read(A_ID, 32'h1DF7_0103);
      if (ring_cycle - sent_at < 6 || ring_cycle - sent_at > 7) begin
        fail($sformatf("read completed %0d ring cycles after its header", ring_cycle - sent_at));
      end
    end
    expect_read(A_CTRL, 32'h0);
    expect_read(A_STATUS, 32'h1);
    expect_read(A_STATUS_CLEAR, 32'h0);
    expect_read(A_ERRORS, 32'h0);
    expect_read(A_DONE, 32'h0);
    expect_read(A_TBL_ADDR, 32'h0);
    expect_read(A_TBL_LO, 32'h0);
    expect_read(A_TBL_HI, 32'h0);
    expect_read(A_SCRATCH, 32'h0);
    expect_access(1'b0, 8'h0A, 32'h0, BAD, 32'h0);
    expect_access(1'b0, 8'hFF, 32'h0, BAD, 32'h0);

    expect_write(A_CTRL, 32'hFFFF_FFFF, OK);
    expect_read(A_CTRL, 32'h3);
    if (reg_enable !== 1'b1) begin
      fail("reg_enable not set");
    end
    expect_write(A_CTRL, 32'hFFFF_FFFE, OK);
    expect_read(A_CTRL, 32'h2);
    expect_write(A_CTRL, 32'h0, OK);
    expect_read(A_CTRL, 32'h0);
    if (reg_enable !== 1'b0) begin
      fail("reg_enable not cleared");
    end
    expect_write(A_TBL_ADDR, 32'h1234_56AB, OK);
    expect_read(A_TBL_ADDR, 32'h0000_00AB);
    expect_write(A_TBL_LO, 32'hCAFE_F00D, OK);
    expect_read(A_TBL_LO, 32'hCAFE_F00D);
    expect_write(A_SCRATCH, 32'h8765_4321, OK);
    expect_read(A_SCRATCH, 32'h8765_4321);
    expect_write(A_SCRATCH, 32'h0F1E_2D3C, OK);
    expect_read(A_SCRATCH, 32'h0F1E_2D3C);

    expect_write(A_ID, 32'h0, BAD);
    expect_write(A_STATUS, 32'hFFFF_FFFF, BAD);
    expect_write(A_ERRORS, 32'h55, BAD);
    expect_write(A_DONE, 32'h66, BAD);
    expect_write(8'h0A, 32'h1, BAD);
    expect_write(8'h80, 32'h1, BAD);
    expect_read(A_ID, 32'h1DF7_0103);
    expect_read(A_STATUS, 32'h1);
    expect_read(A_ERRORS, 32'h0);
    expect_read(A_DONE, 32'h0);
    expect_read(A_SCRATCH, 32'h0F1E_2D3C);
    expect_read(A_CTRL, 32'h0);

    // status follows the engine
    eng_idle = 1'b0;
    eng_loading = 1'b1;
    eng_draining = 1'b1;
    expect_read(A_STATUS, 32'h0000_000A);
    eng_loading = 1'b0;
    eng_draining = 1'b0;
    eng_computing = 1'b1;
    expect_read(A_STATUS, 32'h0000_0004);
    eng_computing = 1'b0;
    eng_idle = 1'b1;
    expect_read(A_STATUS, 32'h0000_0001);

    // counters
    core_pulses(1'b1, 5);
    core_pulses(1'b0, 7);
    expect_read(A_ERRORS, 32'd5);
    expect_read(A_DONE, 32'd7);
    core_pulses(1'b1, 65535);
    core_pulses(1'b0, 65535);
    expect_read(A_ERRORS, 32'hFFFF);
    expect_read(A_DONE, 32'd6);

    if (table_writes != writes_before) begin
      fail("table written by register accesses");
    end
  endtask

  // table loading and refusal
  task automatic test_table();
    int writes_before;
    $display("test table");
    writes_before = table_writes;
    expect_write(A_TBL_ADDR, 32'hFE, OK);
    expect_write(A_TBL_LO, 32'h1111_2222, OK);
    expect_write(A_TBL_HI, 32'h3333_4444, OK);
    if (table_writes != writes_before + 1 || last_table_addr != 8'hFE
        || last_table_data != 64'h3333_4444_1111_2222) begin
      fail($sformatf("table write %0d at %h data %h", table_writes - writes_before, last_table_addr,
                     last_table_data));
    end
    expect_read(A_TBL_ADDR, 32'hFF);
    expect_write(A_TBL_HI, 32'h5555_6666, OK);
    if (last_table_addr != 8'hFF || last_table_data != 64'h5555_6666_1111_2222) begin
      fail("second table write");
    end
    expect_write(A_TBL_LO, 32'h7777_8888, OK);
    expect_write(A_TBL_HI, 32'h9999_AAAA, OK);
    if (last_table_addr != 8'h00 || last_table_data != 64'h9999_AAAA_7777_8888) begin
      fail("table address did not wrap");
    end
    expect_read(A_TBL_ADDR, 32'h01);
    if (table_writes != writes_before + 3) begin
      fail("table write count");
    end

    // refused while enabled
    expect_write(A_CTRL, 32'h1, OK);
    expect_write(A_TBL_HI, 32'hBAD0_0001, REFUSED);
    expect_read(A_STATUS, 32'h0000_0101);
    expect_read(A_TBL_ADDR, 32'h01);
    expect_write(A_STATUS_CLEAR, 32'hFFFF_FEFF, OK);
    expect_read(A_STATUS, 32'h0000_0101);
    expect_write(A_STATUS_CLEAR, 32'h0000_0100, OK);
    expect_read(A_STATUS, 32'h0000_0001);

    // refused while busy
    expect_write(A_CTRL, 32'h0, OK);
    eng_idle = 1'b0;
    eng_computing = 1'b1;
    expect_write(A_TBL_HI, 32'hBAD0_0002, REFUSED);
    expect_read(A_STATUS, 32'h0000_0104);
    expect_read(A_TBL_ADDR, 32'h01);
    eng_computing = 1'b0;
    eng_idle = 1'b1;
    expect_write(A_TBL_HI, 32'h1234_5678, OK);
    if (last_table_addr != 8'h01 || last_table_data != 64'h1234_5678_7777_8888) begin
      fail("table write after idle");
    end
    expect_read(A_STATUS, 32'h0000_0101);
    expect_write(A_STATUS_CLEAR, 32'h0000_0100, OK);
    if (table_writes != writes_before + 4) begin
      fail($sformatf("%0d table writes, want 4", table_writes - writes_before));
    end
  endtask

  // forwarding of other nodes' words
  task automatic test_forwarding();
    logic [31:0] word;
    logic [3:0]  node;
    int          sent;
    $display("test forwarding");
    expect_write(A_SCRATCH, 32'h5A5A_0000, OK);
    sent = forwarded;
    for (int i = 0; i < 400; i++) begin
      node = 4'($urandom_range(0, 15));
      if (node == NODE) begin
        node = node + 4'd1;
      end
      case ($urandom_range(0, 5))
        0: begin
          ring_send(1'b1, header(1'b1, node, A_SCRATCH), 1'b1);
          ring_send(1'b1, header(1'b1, NODE, A_SCRATCH), 1'b1);
        end
        1: begin
          ring_send(1'b1, {OP_COMPLETION, node, 8'h00, 8'h00, A_TBL_HI}, 1'b1);
          ring_send(1'b1, header(1'b0, NODE, A_ID), 1'b1);
        end
        2: ring_send(1'b1, header(1'b0, node, 8'($urandom)), 1'b1);
        3: ring_send(1'b0, $urandom);
        4: begin
          word = $urandom;
          if (word[31:28] == OP_WRITE || word[31:28] == OP_READ || word[31:28] == OP_COMPLETION) begin
            word[31:28] = 4'h7;
          end
          ring_send(1'b1, word, 1'b1);
        end
        default: begin
          ring_send(1'b1, header(1'b1, node, A_TBL_HI), 1'b1);
          ring_send(1'b1, header(1'b1, NODE, A_TBL_HI), 1'b1);
          ring_send(1'b1, 32'hDEAD_BEEF, 1'b1);
        end
      endcase
    end
    ring_idle(4);
    if (expect_word.size() != 0 || forwarded - sent < 300) begin
      fail($sformatf("%0d words forwarded, %0d outstanding", forwarded - sent, expect_word.size()));
    end
    if (cpl_header.size() != 0) begin
      fail("completion for another node's words");
    end
    expect_read(A_SCRATCH, 32'h5A5A_0000);
    expect_read(A_TBL_ADDR, 32'h02);
  endtask

  // requests that break the one-outstanding rule
  task automatic test_rule_broken();
    int writes_before;
    $display("test broken rule");
    writes_before = table_writes;
    late_allowed = 1;

    // a second request while busy passes through untouched
    send_request(1'b1, A_SCRATCH, 32'h0000_AAAA);
    ring_send(1'b1, header(1'b0, NODE, A_SCRATCH), 1'b1);
    ring_send(1'b1, header(1'b1, NODE, A_SCRATCH), 1'b1);
    ring_send(1'b1, 32'h0000_BBBB, 1'b1);
    ring_send(1'b1, header(1'b1, NODE, A_TBL_HI), 1'b1);
    ring_send(1'b1, 32'h0000_CCCC, 1'b1);
    begin
      logic [1:0] status;
      logic [31:0] rdata;
      wait_completion(1'b1, A_SCRATCH, status, rdata);
      if (status != OK) begin
        fail("first access of a broken pair");
      end
    end
    ring_idle(20);
    if (cpl_header.size() != 0) begin
      fail("second access answered");
    end
    expect_read(A_SCRATCH, 32'h0000_AAAA);

    // traffic over a completion: delayed by one cycle, never lost
    send_request(1'b0, A_SCRATCH, 32'h0);
    for (int i = 0; i < 60; i++) begin
      ring_send(i % 17 != 16, {4'h7, 28'(i)}, i % 17 != 16);
    end
    begin
      logic [1:0] status;
      logic [31:0] rdata;
      wait_completion(1'b0, A_SCRATCH, status, rdata);
      if (status != OK || rdata != 32'h0000_AAAA) begin
        fail("read over traffic");
      end
    end
    ring_idle(4);
    if (expect_word.size() != 0) begin
      fail("words lost over a completion");
    end

    // a write header without its data word
    ring_send(1'b1, header(1'b1, NODE, A_SCRATCH));
    ring_send(1'b0, 32'h0);
    begin
      logic [1:0] status;
      logic [31:0] rdata;
      wait_completion(1'b1, A_SCRATCH, status, rdata);
      if (status != BAD) begin
        fail("write without data word");
      end
    end
    late_allowed = 0;
    expect_read(A_SCRATCH, 32'h0000_AAAA);
    if (table_writes != writes_before) begin
      fail("table written by a request that broke the rule");
    end
  endtask

  // ring reset alone, in every phase of an access
  task automatic test_ring_reset();
    int writes_before;
    int took;
    int answered;
    logic [1:0] status;
    logic [31:0] rdata;
    $display("test ring reset");
    for (int i = 0; i < 96; i++) begin
      expect_write(A_TBL_ADDR, 32'h40, OK);
      expect_write(A_TBL_LO, 32'(i), OK);
      writes_before = table_writes;
      answered = 0;

      fork
        send_request(1'b1, A_TBL_HI, 32'hABC0_0000 + 32'(i));
        begin
          #(0.1 + (i % 48) * 1.07);
          ring_rst_n = 1'b0;
        end
      join
      wait (ring_rst === 1'b1);
      if (cpl_header.size() != 0) begin
        wait_completion(1'b1, A_TBL_HI, status, rdata);
        answered = 1;
        if (status != OK) begin
          fail("completion before the ring reset");
        end
      end
      #((i < 48) ? 6.0 : 23.0);
      ring_rst_n = 1'b1;
      @(negedge ring_rst);
      #0.1;

      // first ring cycle after the reset
      send_request(1'b0, A_TBL_ADDR, 32'h0);
      wait_completion(1'b0, A_TBL_ADDR, status, rdata);
      took = table_writes - writes_before;
      if (status != OK || rdata != 32'h40 + 32'(took)) begin
        fail($sformatf("read after ring reset %0d: status %0d TBL_ADDR %h with %0d writes", i, status, rdata,
                       took));
      end
      if (took > 1 || (answered == 1 && took != 1)) begin
        fail($sformatf("ring reset %0d: %0d table writes, answered %0d", i, took, answered));
      end
      if (took == 1 && (last_table_addr != 8'h40 || last_table_data != {32'hABC0_0000 + 32'(i), 32'(i)})) begin
        fail("cut table write has wrong address or data");
      end
      ring_cut_taken += took;
      ring_cut_dropped += 1 - took;
      ring_cut_answered += answered;
      ring_idle(30);
      if (table_writes - writes_before != took || cpl_header.size() != 0) begin
        fail($sformatf("ring reset %0d: access repeated or answered late", i));
      end
    end
    expect_read(A_ID, 32'h1DF7_0103);
    $display("ring reset: %0d cut writes took effect, %0d did not, %0d answered before the reset", ring_cut_taken,
             ring_cut_dropped, ring_cut_answered);
  endtask

  // core reset alone, in every phase of an access
  task automatic test_core_reset();
    int writes_cut;
    int writes_new;
    logic [1:0] status;
    logic [31:0] rdata;
    logic [1:0] new_status;
    int tries;
    logic reset_over;
    $display("test core reset");
    for (int i = 0; i < 96; i++) begin
      expect_write(A_SCRATCH, 32'h1234_0000 + 32'(i), OK);
      expect_write(A_TBL_ADDR, 32'h40, OK);
      expect_write(A_TBL_LO, 32'(i), OK);
      writes_cut = table_writes;

      // a long reset, so the cut access is answered while it lasts
      reset_over = 1'b0;
      fork
        begin
          #(0.1 + (i % 48) * 0.93);
          core_rst_n = 1'b0;
          #((i < 48) ? 80.0 : 160.0);
          core_rst_n = 1'b1;
          reset_over = 1'b1;
        end
      join_none
      send_request(1'b1, A_TBL_HI, 32'hC000_0000 + 32'(i));
      wait_completion(1'b1, A_TBL_HI, status, rdata);
      writes_cut = table_writes - writes_cut;
      if (!(status == OK && writes_cut == 1) && !(status == RESET && writes_cut == 0)) begin
        fail($sformatf("core reset %0d: status %0d with %0d table writes", i, status, writes_cut));
      end
      core_cut_ok += int'(status == OK);
      core_cut_reset += int'(status == RESET);
      if (reset_over) begin
        fail("cut access answered after the core reset ended");
      end
      wait (reset_over);
      if (core_rst !== 1'b0) begin
        @(negedge core_rst);
      end
      else begin
        fail("core reset not seen");
      end

      // first core cycle after the reset
      writes_new = table_writes;
      send_request(1'b1, A_TBL_HI, 32'hD000_0000 + 32'(i));
      wait_completion(1'b1, A_TBL_HI, status, rdata);
      new_status = status;
      core_first_reset += int'(status == RESET);
      tries = 0;
      while (status == RESET && tries < 8) begin
        ring_idle(1);
        access(1'b1, A_TBL_HI, 32'hD000_0000 + 32'(i), status, rdata);
        tries++;
      end
      writes_new = table_writes - writes_new;
      if (status != OK || writes_new != 1 || last_table_addr != 8'h00
          || last_table_data != {32'hD000_0000 + 32'(i), 32'h0}) begin
        fail($sformatf("core reset %0d: first access %0d, retries %0d, %0d writes at %h", i, new_status, tries,
                       writes_new, last_table_addr));
      end
      expect_read(A_SCRATCH, 32'h0);
      expect_read(A_TBL_ADDR, 32'h01);
      expect_read(A_CTRL, 32'h0);
      expect_read(A_ERRORS, 32'h0);
    end

    // short resets, the cut access answered after the reset
    for (int i = 0; i < 64; i++) begin
      expect_write(A_TBL_LO, 32'(i), OK);
      expect_write(A_TBL_ADDR, 32'h40, OK);
      writes_cut = table_writes;
      fork
        send_request(1'b1, A_TBL_HI, 32'hE000_0000 + 32'(i));
        begin
          #(0.1 + (i % 32) * 1.31);
          core_rst_n = 1'b0;
          #((i < 32) ? 1.0 : 3.0);
          core_rst_n = 1'b1;
        end
      join_none
      wait_completion(1'b1, A_TBL_HI, status, rdata);
      ring_idle(10);
      writes_cut = table_writes - writes_cut;
      core_short_ok += int'(status == OK);
      core_short_reset += int'(status == RESET);
      if (!(status == OK && writes_cut == 1) && !(status == RESET && writes_cut == 0)) begin
        fail($sformatf("short core reset %0d: status %0d with %0d table writes", i, status, writes_cut));
      end
      // written before the reset with the loaded registers, or after it with their reset values
      if (writes_cut == 1 && !(last_table_addr == 8'h40 && last_table_data == {32'hE000_0000 + 32'(i), 32'(i)})
          && !(last_table_addr == 8'h00 && last_table_data == {32'hE000_0000 + 32'(i), 32'h0})) begin
        fail($sformatf("short core reset %0d: table write at %h data %h", i, last_table_addr, last_table_data));
      end
    end

    // an access during a core reset
    core_rst_n = 1'b0;
    ring_idle(6);
    writes_cut = table_writes;
    expect_write(A_TBL_HI, 32'h1, RESET);
    expect_write(A_SCRATCH, 32'h1, RESET);
    begin
      int sent_at;
      sent_at = ring_cycle;
      expect_access(1'b0, A_ID, 32'h0, RESET, 32'h0);
      // answered by the ring side without crossing
      if (ring_cycle - sent_at > 5) begin
        fail($sformatf("read in core reset answered after %0d ring cycles", ring_cycle - sent_at));
      end
    end
    core_rst_n = 1'b1;
    @(negedge core_rst);
    ring_idle(4);
    expect_read(A_SCRATCH, 32'h0);
    if (table_writes != writes_cut) begin
      fail("table written during core reset");
    end
    $display("core reset: cut access OK %0d RESET %0d, first access after reset RESET %0d of 96", core_cut_ok,
             core_cut_reset, core_first_reset);
    $display("short core reset: cut access OK %0d RESET %0d", core_short_ok, core_short_reset);
  endtask

  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_idle(12);
    test_registers();
    test_table();
    test_forwarding();
    test_rule_broken();
    test_ring_reset();
    test_core_reset();
    ring_idle(10);
    if (cpl_header.size() != 0) begin
      fail("stray completions");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
