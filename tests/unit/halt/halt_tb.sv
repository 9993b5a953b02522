`timescale 1ns/1ps

module halt_tb;

  localparam logic [3:0] NODE = 4'h9;
  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ = 4'h2;
  localparam logic [3:0] OP_COMPLETION = 4'hC;
  localparam logic [1:0] OK = 2'd0;

  localparam logic [7:0] A_ID = 8'h00;
  localparam logic [7:0] A_CTRL = 8'h01;
  localparam logic [7:0] A_STATUS_CLEAR = 8'h03;
  localparam logic [7:0] A_ERRORS = 8'h04;

  localparam logic [31:0] CLEAR_REFUSED = 32'h0000_0100;
  localparam logic [31:0] CLEAR_ERRORS = 32'h0001_0000;
  localparam logic [31:0] CLEAR_BOTH = 32'h0001_0100;
  localparam int SATURATED = 65535;
  localparam int NO_PULSE = 99;

  // clock edges in ps, used to place a pulse against a write edge
  localparam longint CORE_PERIOD = 904;
  localparam longint CORE_FIRST = 452;
  localparam longint RING_PERIOD = 5000;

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
  logic        err_pulse = 1'b0;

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
    .eng_idle       (1'b1),
    .eng_loading    (1'b0),
    .eng_computing  (1'b0),
    .eng_draining   (1'b0),
    .err_pulse      (err_pulse),
    .done_pulse     (1'b0)
  );

  int errors = 0;
  bit checking = 1'b0;

  function automatic void fail(input string what);
    if (errors < 40) begin
      $display("BENCH FAIL %s at %0t", what, $time);
    end
    errors++;
  endfunction

  // access in flight, as sent on the ring
  logic        pending_write = 1'b0;
  logic [7:0]  pending_addr = 8'h00;
  logic [31:0] pending_data = 32'h0;

  // reference model, one step per core edge
  int   core_edge = 0;
  logic model_enable = 1'b0;
  logic model_halt = 1'b0;
  int   model_errors = 0;
  logic err_delayed = 1'b0;

  int   performs = 0;
  int   write_edge = -100;
  real  write_time = 0.0;
  int   count_edge = -100;
  int   counts = 0;
  int   read_expect = -1;
  int   ctrl_write_edge = -100;
  logic ctrl_halt_set = 1'b0;

  // coverage, cleared before the random part
  int   cover_write_after = 0;
  int   cover_write_same = 0;
  int   cover_write_before = 0;
  int   cover_halt_set_stop = 0;
  int   cover_clear_same = 0;
  int   cover_saturated = 0;
  int   cover_ring_reset = 0;
  int   cover_core_reset = 0;
  int   halts = 0;

  always @(posedge core_clk) begin
    logic count_now;
    logic halt_before;
    logic enable_next;
    logic halt_next;
    logic clear_now;
    logic ctrl_now;
    int   errors_before;
    core_edge++;
    count_now = err_delayed;
    halt_before = model_halt;
    if (core_rst) begin
      if (count_now && halt_before) begin
        cover_core_reset++;
      end
      if (dut.perform) begin
        performs++;
      end
      model_enable = 1'b0;
      model_halt = 1'b0;
      model_errors = 0;
      err_delayed = 1'b0;
    end
    else begin
      enable_next = model_enable;
      halt_next = model_halt;
      clear_now = 1'b0;
      ctrl_now = 1'b0;

      if (dut.perform) begin
        performs++;
        write_edge = core_edge;
        write_time = $realtime;
        if (dut.act_write !== pending_write || dut.act_addr !== pending_addr
            || (pending_write && dut.act_wdata !== pending_data)) begin
          fail($sformatf("performed access %0d %h %h, sent %0d %h %h", dut.act_write, dut.act_addr,
                         dut.act_wdata, pending_write, pending_addr, pending_data));
        end
        if (!pending_write && pending_addr == A_CTRL) begin
          read_expect = {30'd0, model_halt, model_enable};
        end
        if (!pending_write && pending_addr == A_ERRORS) begin
          read_expect = model_errors;
        end
        if (pending_write && pending_addr == A_CTRL) begin
          ctrl_now = 1'b1;
          enable_next = pending_data[0];
          halt_next = pending_data[1];
        end
        clear_now = pending_write && (pending_addr == A_STATUS_CLEAR) && pending_data[16];
      end

      // the halt clear acts on the halt held before the edge, over any write of it
      if (count_now && halt_before) begin
        enable_next = 1'b0;
        halts++;
      end

      errors_before = model_errors;
      if (clear_now) begin
        model_errors = count_now ? 1 : 0;
      end
      else if (count_now && model_errors < SATURATED) begin
        model_errors++;
      end

      if (count_now) begin
        counts++;
        count_edge = core_edge;
        cover_write_same += int'(ctrl_now && halt_before);
        cover_write_after += int'(ctrl_write_edge == core_edge - 1 && halt_before);
        cover_halt_set_stop += int'(ctrl_halt_set && halt_before && ctrl_write_edge >= core_edge - 3);
        cover_clear_same += int'(clear_now && halt_before);
        cover_saturated += int'(halt_before && errors_before == SATURATED);
        cover_ring_reset += int'(halt_before && ring_rst);
      end
      if (ctrl_now) begin
        cover_write_before += int'(count_edge == core_edge - 1 && halt_before);
        ctrl_write_edge = core_edge;
        ctrl_halt_set = pending_data[1] && !halt_before;
      end

      model_enable = enable_next;
      model_halt = halt_next;
      err_delayed = err_pulse;
    end
  end

  // registers against the reference, every cycle
  always @(negedge core_clk) begin
    if (checking) begin
      if (reg_enable !== model_enable) begin
        fail($sformatf("reg_enable %b after core edge %0d, rule gives %b", reg_enable, core_edge, model_enable));
        model_enable = reg_enable;
      end
      if (dut.halt !== model_halt) begin
        fail($sformatf("halt %b after core edge %0d, rule gives %b", dut.halt, core_edge, model_halt));
        model_halt = dut.halt;
      end
      if (dut.errors !== 16'(model_errors)) begin
        fail($sformatf("ERRORS %0d after core edge %0d, rule gives %0d", dut.errors, core_edge, model_errors));
        model_errors = int'(dut.errors);
      end
      if (dut.err_q !== err_delayed) begin
        fail($sformatf("err_q %b after core edge %0d, bench expects %b", dut.err_q, core_edge, err_delayed));
        err_delayed = dut.err_q;
      end
    end
  end

  // ring monitor
  real         ring_edge_time = 0.0;
  real         header_time = 0.0;
  logic [31:0] cpl_header [$];
  logic [31:0] cpl_data [$];
  logic        cpl_half = 1'b0;
  logic [31:0] cpl_first;

  always @(posedge ring_clk) ring_edge_time = $realtime;

  always @(negedge ring_clk) begin
    if (cpl_half) begin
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
      header_time = ring_edge_time;
    end
    else if (ring_out_valid) begin
      fail($sformatf("unexpected ring word %h", ring_out_data));
    end
  end

  // ring master, one access outstanding
  event data_taken;
  real  taken_time = 0.0;

  task automatic ring_word(input logic [31:0] data);
    ring_in_valid = 1'b1;
    ring_in_data = data;
    @(posedge ring_clk);
    #0.1;
    ring_in_valid = 1'b0;
    ring_in_data = 32'h0;
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) @(posedge ring_clk);
    #0.1;
  endtask

  task automatic access(input logic write, input logic [7:0] addr, input logic [31:0] data,
                        output logic [1:0] status, output logic [31:0] rdata);
    int   waited;
    logic [31:0] head;
    pending_write = write;
    pending_addr = addr;
    pending_data = data;
    performs = 0;
    write_edge = -100;
    read_expect = -1;

    ring_word({(write ? OP_WRITE : OP_READ), NODE, 16'h0000, addr});
    if (write) begin
      ring_word(data);
    end
    taken_time = ring_edge_time;
    ->data_taken;

    waited = 0;
    while (cpl_header.size() == 0 && waited < 100) begin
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
    if (performs != 1) begin
      fail($sformatf("access to %h performed %0d times", addr, performs));
    end

    // the write edge lies between the data word and the completion header
    if (write && !(write_time > taken_time && write_time < header_time)) begin
      fail($sformatf("write edge of %h at %0.3f outside %0.3f to %0.3f", addr, write_time, taken_time,
                     header_time));
    end
  endtask

  task automatic write_ok(input logic [7:0] addr, input logic [31:0] data);
    logic [1:0]  status;
    logic [31:0] rdata;
    access(1'b1, addr, data, status, rdata);
    if (status !== OK || rdata !== 32'd0) begin
      fail($sformatf("write %h of %h: status %0d data %h", addr, data, status, rdata));
    end
  endtask

  // a read of CTRL or ERRORS against the model at its own edge, and against the case when want >= 0
  task automatic read_check(input logic [7:0] addr, input int want, input string name);
    logic [1:0]  status;
    logic [31:0] rdata;
    access(1'b0, addr, 32'h0, status, rdata);
    if (status !== OK || (addr != A_ID && rdata !== 32'(read_expect)) || (want >= 0 && rdata !== 32'(want))) begin
      fail($sformatf("%s: read %h gives %h (status %0d), rule gives %h, case wants %h", name, addr, rdata, status,
                     read_expect, want));
    end
  endtask

  // one err_pulse cycle, raised at a core negedge
  task automatic pulse();
    @(negedge core_clk);
    err_pulse = 1'b1;
    @(negedge core_clk);
    err_pulse = 1'b0;
  endtask

  task automatic pulses(input int count);
    @(negedge core_clk);
    err_pulse = 1'b1;
    repeat (count) @(negedge core_clk);
    err_pulse = 1'b0;
    repeat (3) @(negedge core_clk);
  endtask

  // The request rises on the ring edge after the one that takes the data word, and the write edge is the
  // fourth core edge after it. A pulse counts two core edges after the negedge that raises it.
  task automatic place_pulse(input int offset);
    longint request_time;
    longint first_edge;
    real    raise_time;
    @(data_taken);
    request_time = longint'(taken_time * 1000.0) + RING_PERIOD;
    first_edge = CORE_FIRST + ((request_time - CORE_FIRST) / CORE_PERIOD + 1) * CORE_PERIOD;
    raise_time = real'(first_edge + longint'(offset + 1) * CORE_PERIOD + CORE_PERIOD / 2) / 1000.0;
    while ($realtime < raise_time - 0.1) begin
      @(negedge core_clk);
    end
    if ($realtime > raise_time + 0.1) begin
      return;
    end
    err_pulse = 1'b1;
    @(negedge core_clk);
    err_pulse = 1'b0;
  endtask

  // CTRL after a write that meets a count edge, from the table of the halt chapter
  function automatic logic [1:0] table_ctrl(input logic [1:0] prior, input logic [1:0] written, input int offset);
    if (offset == NO_PULSE) begin
      return written;
    end
    if (offset < 0) begin
      return written;
    end
    if (offset == 0) begin
      return prior[1] ? {written[1], 1'b0} : written;
    end
    return written[1] ? 2'b10 : written;
  endfunction

  // a write placed against a count edge, retried at another phase until the offset is met
  task automatic against(input logic [7:0] addr, input logic [31:0] prior, input logic [31:0] data,
                         input int offset, input int start, output bit met);
    logic [1:0]  status;
    logic [31:0] rdata;
    met = 1'b0;
    for (int attempt = 0; attempt < 12 && !met; attempt++) begin
      int counts_before;
      if (start > 0) begin
        write_ok(A_STATUS_CLEAR, CLEAR_ERRORS);
        pulses(start == SATURATED ? start + 2 : start);
      end
      write_ok(A_CTRL, prior);
      read_check(A_CTRL, int'(prior[1:0]), "setup");
      ring_idle(attempt % 3);
      repeat (attempt) @(negedge core_clk);
      counts_before = counts;

      if (offset == NO_PULSE) begin
        access(1'b1, addr, data, status, rdata);
      end
      else begin
        fork
          access(1'b1, addr, data, status, rdata);
          place_pulse(offset);
        join
      end
      repeat (6) @(negedge core_clk);
      if (status !== OK) begin
        fail($sformatf("write %h of %h: completion status %0d", addr, data, status));
      end
      met = (offset == NO_PULSE) ? (counts == counts_before)
                                 : (counts == counts_before + 1 && count_edge - write_edge == offset);
    end
  endtask

  task automatic ctrl_case(input logic [1:0] prior, input logic [1:0] written, input int offset);
    bit    met;
    string name;
    int    want;
    name = $sformatf("CTRL %h then %h, count edge %s", prior, written,
                     offset == NO_PULSE ? "none" : $sformatf("%0d", offset));
    $display("case %s", name);
    against(A_CTRL, 32'(prior), 32'(written), offset, 0, met);
    if (!met) begin
      fail($sformatf("%s: count edge not placed", name));
    end
    want = int'(table_ctrl(prior, written, offset));
    read_check(A_CTRL, want, name);
  endtask

  task automatic clear_case(input logic [31:0] clear_data, input int start, input int offset);
    bit    met;
    string name;
    int    want;
    name = $sformatf("clear %h from %0d under halt, count edge %0d", clear_data, start, offset);
    $display("case %s", name);
    against(A_STATUS_CLEAR, 32'h3, clear_data, offset, start, met);
    if (!met) begin
      fail($sformatf("%s: count edge not placed", name));
    end
    want = (offset == 0 || offset > 0) ? 1 : 0;
    read_check(A_ERRORS, want, name);
    read_check(A_CTRL, 2, name);
  endtask

  // the clear edge seen at reg_enable
  task automatic stop_case(input logic [1:0] ctrl, input int start);
    int    sample_edge;
    int    want_errors;
    string name;
    name = $sformatf("pulse with CTRL %h and ERRORS %0d", ctrl, start);
    $display("case %s", name);
    write_ok(A_STATUS_CLEAR, CLEAR_ERRORS);
    if (start > 0) begin
      pulses(start == SATURATED ? start + 2 : start);
    end
    write_ok(A_CTRL, 32'(ctrl));
    repeat (3) @(negedge core_clk);
    err_pulse = 1'b1;
    sample_edge = core_edge + 1;
    @(negedge core_clk);
    err_pulse = 1'b0;
    if (core_edge != sample_edge || reg_enable !== ctrl[0]) begin
      fail($sformatf("%s: reg_enable %b after the edge that samples the pulse", name, reg_enable));
    end
    @(negedge core_clk);
    if (core_edge != sample_edge + 1 || reg_enable !== (ctrl[0] && !ctrl[1])) begin
      fail($sformatf("%s: reg_enable %b after the count edge", name, reg_enable));
    end
    repeat (3) @(negedge core_clk);
    want_errors = (start == SATURATED) ? SATURATED : start + 1;
    read_check(A_ERRORS, want_errors, name);
    read_check(A_CTRL, int'({ctrl[1], ctrl[0] && !ctrl[1]}), name);
  endtask

  task automatic ring_reset_case();
    $display("case ring reset");
    write_ok(A_STATUS_CLEAR, CLEAR_ERRORS);
    write_ok(A_CTRL, 32'h3);

    // halt and enable kept, so a pulse after the reset stops the engine
    ring_rst_n = 1'b0;
    ring_idle(5);
    ring_rst_n = 1'b1;
    ring_idle(5);
    read_check(A_CTRL, 3, "ring reset with CTRL 3");
    pulse();
    repeat (3) @(negedge core_clk);
    read_check(A_CTRL, 2, "halt after a ring reset");

    // a count edge inside the ring reset
    write_ok(A_CTRL, 32'h3);
    ring_rst_n = 1'b0;
    ring_idle(4);
    if (!ring_rst || !dut.ring_rst_core) begin
      fail("ring reset not seen by both sides");
    end
    pulse();
    repeat (3) @(negedge core_clk);
    if (reg_enable !== 1'b0) begin
      fail("enable not cleared by a count edge inside a ring reset");
    end
    ring_idle(2);
    ring_rst_n = 1'b1;
    ring_idle(5);
    read_check(A_CTRL, 2, "count edge inside a ring reset");
    read_check(A_ERRORS, 2, "count edge inside a ring reset");

    // CTRL 2 after a halt, through another ring reset
    ring_rst_n = 1'b0;
    ring_idle(6);
    ring_rst_n = 1'b1;
    ring_idle(5);
    read_check(A_CTRL, 2, "ring reset after a halt");
  endtask

  // core reset with its first edge placed around a count edge
  task automatic core_reset_case(input int offset);
    string name;
    name = $sformatf("core reset, count edge %0d", offset);
    $display("case %s", name);
    write_ok(A_STATUS_CLEAR, CLEAR_ERRORS);
    pulses(2);
    write_ok(A_CTRL, 32'h3);

    // the pin is sampled at the next edge and the reset acts one edge later, like the pulse
    @(negedge core_clk);
    if (offset <= 0) begin
      core_rst_n = 1'b0;
      repeat (-offset) @(negedge core_clk);
      err_pulse = 1'b1;
      @(negedge core_clk);
      err_pulse = 1'b0;
    end
    else begin
      err_pulse = 1'b1;
      @(negedge core_clk);
      err_pulse = 1'b0;
      repeat (offset - 1) @(negedge core_clk);
      core_rst_n = 1'b0;
    end
    ring_idle(4);
    if (reg_enable !== 1'b0 || dut.halt !== 1'b0 || dut.errors !== 16'd0) begin
      fail($sformatf("%s: registers not reset", name));
    end
    core_rst_n = 1'b1;
    ring_idle(8);
    read_check(A_CTRL, 0, name);
    read_check(A_ERRORS, 0, name);

    // halt must be set again
    write_ok(A_CTRL, 32'h1);
    pulse();
    repeat (3) @(negedge core_clk);
    read_check(A_CTRL, 1, name);
  endtask

  // random writes and clears against random pulse trains
  int  density = 0;
  bit  trains_on = 1'b0;

  task automatic trains();
    while (trains_on) begin
      @(negedge core_clk);
      err_pulse = ($urandom_range(0, 999) < density);
    end
    err_pulse = 1'b0;
  endtask

  int  random_reads = 0;
  int  random_writes = 0;
  int  random_resets = 0;

  task automatic random_part(input int rounds);
    int densities [6] = '{0, 20, 120, 300, 600, 1000};
    logic [31:0] data;
    for (int i = 0; i < rounds; i++) begin
      int choice;
      if (i % 200 == 100) begin
        density = 1000;
        wait (model_errors == SATURATED);
        density = 300;
      end
      else if (i % 5 == 0) begin
        density = densities[$urandom_range(0, 5)];
      end
      ring_idle($urandom_range(0, 3));
      repeat ($urandom_range(0, 5)) @(negedge core_clk);

      choice = $urandom_range(0, 99);
      if (choice < 40) begin
        case ($urandom_range(0, 7))
          0, 1, 2: data = 32'h3;
          3, 4: data = 32'h1;
          5: data = 32'h2;
          6: data = 32'h0;
          default: data = $urandom;
        endcase
        write_ok(A_CTRL, data);
        random_writes++;
      end
      else if (choice < 55) begin
        case ($urandom_range(0, 3))
          0, 1: data = CLEAR_ERRORS;
          2: data = CLEAR_BOTH;
          default: data = CLEAR_REFUSED;
        endcase
        write_ok(A_STATUS_CLEAR, data);
        random_writes++;
      end
      else if (choice < 75) begin
        read_check(A_CTRL, -1, "random");
        random_reads++;
      end
      else if (choice < 93) begin
        read_check(A_ERRORS, -1, "random");
        random_reads++;
      end
      else if (choice < 98) begin
        ring_rst_n = 1'b0;
        ring_idle($urandom_range(3, 8));
        ring_rst_n = 1'b1;
        ring_idle(4);
        random_resets++;
      end
      else begin
        @(negedge core_clk);
        core_rst_n = 1'b0;
        ring_idle($urandom_range(3, 5));
        core_rst_n = 1'b1;
        ring_idle(8);
        random_resets++;
      end
    end
  endtask

  localparam int OFFSETS [7] = '{-3, -2, -1, 0, 1, 2, 3};

  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_idle(12);
    checking = 1'b1;

    read_check(A_ID, 32'h1DF7_0103, "ID");
    read_check(A_CTRL, 0, "reset");
    read_check(A_ERRORS, 0, "reset");

    foreach (OFFSETS[o]) begin
      ctrl_case(2'h3, 2'h3, OFFSETS[o]);
      ctrl_case(2'h3, 2'h1, OFFSETS[o]);
      ctrl_case(2'h1, 2'h3, OFFSETS[o]);
      ctrl_case(2'h3, 2'h2, OFFSETS[o]);
      ctrl_case(2'h1, 2'h1, OFFSETS[o]);
    end
    ctrl_case(2'h3, 2'h3, NO_PULSE);
    ctrl_case(2'h1, 2'h3, NO_PULSE);

    stop_case(2'h3, 0);
    stop_case(2'h1, 0);
    stop_case(2'h2, 0);
    stop_case(2'h0, 0);
    stop_case(2'h3, SATURATED);
    stop_case(2'h3, 65534);

    foreach (OFFSETS[o]) begin
      if (OFFSETS[o] >= -1 && OFFSETS[o] <= 1) begin
        clear_case(CLEAR_ERRORS, 5, OFFSETS[o]);
        clear_case(CLEAR_BOTH, 5, OFFSETS[o]);
        clear_case(CLEAR_ERRORS, SATURATED, OFFSETS[o]);
      end
    end

    ring_reset_case();
    for (int offset = -2; offset <= 2; offset++) begin
      core_reset_case(offset);
    end

    $display("directed: %0d count edges under halt, write edge before the count edge %0d, on it %0d, after it %0d, halt set then stop %0d, clear on it %0d, at 65,535 %0d, in a ring reset %0d, in a core reset %0d",
             halts, cover_write_after, cover_write_same, cover_write_before, cover_halt_set_stop, cover_clear_same,
             cover_saturated, cover_ring_reset, cover_core_reset);
    if (cover_write_after == 0 || cover_write_same == 0 || cover_write_before == 0 || cover_halt_set_stop == 0
        || cover_clear_same == 0 || cover_saturated == 0 || cover_ring_reset == 0 || cover_core_reset == 0) begin
      fail("directed cases missed a case");
    end

    halts = 0;
    cover_write_after = 0;
    cover_write_same = 0;
    cover_write_before = 0;
    cover_halt_set_stop = 0;
    cover_clear_same = 0;
    cover_saturated = 0;
    cover_ring_reset = 0;
    cover_core_reset = 0;
    trains_on = 1'b1;
    fork
      trains();
    join_none
    random_part(1000);
    trains_on = 1'b0;
    repeat (4) @(negedge core_clk);
    ring_idle(4);
    read_check(A_CTRL, -1, "random end");
    read_check(A_ERRORS, -1, "random end");
    $display("random: %0d writes, %0d reads, %0d resets, %0d count edges under halt, write edge before the count edge %0d, on it %0d, after it %0d, halt set then stop %0d, clear on it %0d, at 65,535 %0d, in a ring reset %0d",
             random_writes, random_reads, random_resets, halts, cover_write_after, cover_write_same,
             cover_write_before, cover_halt_set_stop, cover_clear_same, cover_saturated, cover_ring_reset);
    if (cover_write_after < 10 || cover_write_same < 10 || cover_write_before < 10 || cover_halt_set_stop < 10
        || cover_clear_same < 3 || cover_saturated < 2 || cover_ring_reset < 2) begin
      fail("random part missed a case");
    end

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
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
