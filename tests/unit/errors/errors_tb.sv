`timescale 1ns/1ps

module errors_tb;

  localparam logic [3:0] NODE = 4'h9;
  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ = 4'h2;
  localparam logic [3:0] OP_COMPLETION = 4'hC;
  localparam logic [1:0] OK = 2'd0;
  localparam logic [1:0] REFUSED = 2'd1;

  localparam logic [7:0] A_ID = 8'h00;
  localparam logic [7:0] A_CTRL = 8'h01;
  localparam logic [7:0] A_STATUS = 8'h02;
  localparam logic [7:0] A_STATUS_CLEAR = 8'h03;
  localparam logic [7:0] A_ERRORS = 8'h04;
  localparam logic [7:0] A_TBL_HI = 8'h08;

  localparam logic [31:0] CLEAR_REFUSED = 32'h0000_0100;
  localparam logic [31:0] CLEAR_ERRORS = 32'h0001_0000;
  localparam logic [31:0] CLEAR_BOTH = 32'h0001_0100;
  localparam int SATURATED = 65535;
  localparam int NO_PULSE = 9;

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

  // reference count, one step per core edge
  int   core_edge = 0;
  int   model = 0;
  logic err_delayed = 1'b0;
  int   performs = 0;
  int   clears = 0;
  int   clear_edge = -100;
  int   count_edge = -100;
  real  clear_time = 0.0;
  int   read_expect = -1;
  int   reads = 0;

  int   cover_before = 0;
  int   cover_same = 0;
  int   cover_after = 0;
  int   cover_saturated_same = 0;
  int   cover_saturated = 0;

  always @(posedge core_clk) begin
    logic count_now;
    logic clear_now;
    core_edge++;
    count_now = err_delayed;
    clear_now = 1'b0;
    if (core_rst) begin
      model = 0;
      err_delayed = 1'b0;
    end
    else begin
      if (dut.perform) begin
        performs++;
        if (dut.act_write !== pending_write || dut.act_addr !== pending_addr
            || (pending_write && dut.act_wdata !== pending_data)) begin
          fail($sformatf("performed access %0d %h %h, sent %0d %h %h", dut.act_write, dut.act_addr,
                         dut.act_wdata, pending_write, pending_addr, pending_data));
        end
        clear_now = pending_write && (pending_addr == A_STATUS_CLEAR) && pending_data[16];
        if (!pending_write && pending_addr == A_ERRORS) begin
          read_expect = model;
        end
      end

      if (clear_now) begin
        clears++;
        clear_edge = core_edge;
        clear_time = $realtime;
        cover_before += int'(count_edge == core_edge - 1);
        cover_same += int'(count_now);
        cover_after += int'(err_pulse);
        cover_saturated += int'(model == SATURATED);
        cover_saturated_same += int'(model == SATURATED && count_now);
        model = count_now ? 1 : 0;
      end
      else if (count_now && model < SATURATED) begin
        model++;
      end
      if (count_now) begin
        count_edge = core_edge;
      end
      err_delayed = err_pulse;
    end
  end

  // internal register against the reference, every cycle
  always @(negedge core_clk) begin
    if (dut.err_q !== err_delayed) begin
      fail($sformatf("err_q %b, bench expects %b", dut.err_q, err_delayed));
    end
    if (dut.errors !== 16'(model)) begin
      fail($sformatf("ERRORS register %0d, rule gives %0d", dut.errors, model));
      model = int'(dut.errors);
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
    int   clears_before;
    real  taken_time;
    logic [31:0] head;
    pending_write = write;
    pending_addr = addr;
    pending_data = data;
    performs = 0;
    clears_before = clears;
    read_expect = -1;

    ring_word({(write ? OP_WRITE : OP_READ), NODE, 16'h0000, addr});
    if (write) begin
      ring_word(data);
    end
    taken_time = ring_edge_time;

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

    // the clear edge lies between the data word and the completion header
    if (write && addr == A_STATUS_CLEAR && data[16]) begin
      if (clears != clears_before + 1) begin
        fail($sformatf("%0d clear edges for one write", clears - clears_before));
      end
      else if (!(clear_time > taken_time && clear_time < header_time)) begin
        fail($sformatf("clear edge at %0.3f outside %0.3f to %0.3f", clear_time, taken_time, header_time));
      end
    end
  endtask

  task automatic expect_write(input logic [7:0] addr, input logic [31:0] data, input logic [1:0] want);
    logic [1:0]  status;
    logic [31:0] rdata;
    access(1'b1, addr, data, status, rdata);
    if (status !== want || rdata !== 32'd0) begin
      fail($sformatf("write %h of %h: status %0d data %h, want %0d", addr, data, status, rdata, want));
    end
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] want);
    logic [1:0]  status;
    logic [31:0] rdata;
    access(1'b0, addr, 32'h0, status, rdata);
    if (status !== OK || rdata !== want) begin
      fail($sformatf("read %h: status %0d data %h, want %h", addr, status, rdata, want));
    end
  endtask

  task automatic read_errors(input int want);
    logic [1:0]  status;
    logic [31:0] rdata;
    access(1'b0, A_ERRORS, 32'h0, status, rdata);
    reads++;
    if (status !== OK || rdata !== 32'(read_expect) || (want >= 0 && rdata !== 32'(want))) begin
      fail($sformatf("ERRORS read %0d (status %0d), rule gives %0d, case wants %0d", rdata, status, read_expect,
                     want));
    end
  endtask

  // engine error pulses on consecutive core cycles
  task automatic pulses(input int count);
    @(negedge core_clk);
    err_pulse = 1'b1;
    repeat (count) @(negedge core_clk);
    err_pulse = 1'b0;
    repeat (3) @(negedge core_clk);
  endtask

  // the pulse is raised by the node's own progress. The clear edge is the third core edge after the request
  // synchronizer's first flop is seen high, the second after start and the next after perform, and a pulse
  // counts one edge after the edge that samples it.
  task automatic place_pulse(input int offset, output bit placed);
    int waited;
    placed = 1'b0;
    waited = 0;
    while (!placed && waited < 600) begin
      @(negedge core_clk);
      waited++;
      if ((offset == -1 && dut.u_req_sync.meta === 1'b1 && dut.req_core === 1'b0)
          || (offset == 0 && dut.start === 1'b1)
          || (offset == 1 && dut.perform === 1'b1)) begin
        err_pulse = 1'b1;
        @(negedge core_clk);
        err_pulse = 1'b0;
        placed = 1'b1;
      end
    end
  endtask

  task automatic set_refused();
    expect_write(A_CTRL, 32'h1, OK);
    expect_write(A_TBL_HI, 32'h0BAD_0000, REFUSED);
    expect_write(A_CTRL, 32'h0, OK);
    expect_read(A_STATUS, 32'h0000_0101);
  endtask

  // one clear with the count edge placed against its clear edge
  task automatic directed(input logic [31:0] clear_data, input int start, input int offset);
    string name;
    int    want;
    bit    placed;
    logic [1:0]  status;
    logic [31:0] rdata;
    name = $sformatf("clear %h from %0d, count edge %s", clear_data, start,
                     offset == NO_PULSE ? "none" : $sformatf("%0d", offset));
    $display("case %s", name);

    // starting count
    expect_write(A_STATUS_CLEAR, CLEAR_ERRORS, OK);
    read_errors(0);
    if (start > 0) begin
      pulses(start == SATURATED ? start + 2 : start);
    end
    read_errors(start);
    set_refused();

    if (offset == NO_PULSE) begin
      access(1'b1, A_STATUS_CLEAR, clear_data, status, rdata);
      placed = 1'b1;
    end
    else begin
      fork
        access(1'b1, A_STATUS_CLEAR, clear_data, status, rdata);
        place_pulse(offset, placed);
      join
    end
    if (status !== OK) begin
      fail($sformatf("%s: completion status %0d", name, status));
    end
    repeat (4) @(negedge core_clk);

    want = (offset == 0 || offset == 1) ? 1 : 0;
    if (!placed) begin
      fail($sformatf("%s: pulse not placed", name));
    end
    else if (offset != NO_PULSE && count_edge - clear_edge != offset) begin
      fail($sformatf("%s: count edge %0d, clear edge %0d", name, count_edge, clear_edge));
    end
    if (dut.errors !== 16'(want)) begin
      fail($sformatf("%s: ERRORS register %0d, want %0d", name, dut.errors, want));
    end
    read_errors(want);
    expect_read(A_STATUS, clear_data[8] ? 32'h0000_0001 : 32'h0000_0101);

    // counting resumes, and bit 8 alone leaves ERRORS
    pulses(3);
    read_errors(want + 3);
    expect_write(A_STATUS_CLEAR, CLEAR_REFUSED, OK);
    read_errors(want + 3);
    expect_read(A_STATUS, 32'h0000_0001);
  endtask

  // random pulse trains around many clears
  int  density = 0;
  bit  trains_on = 1'b0;

  task automatic trains();
    while (trains_on) begin
      @(negedge core_clk);
      err_pulse = ($urandom_range(0, 999) < density);
    end
    err_pulse = 1'b0;
  endtask

  task automatic random_clears(input int rounds);
    logic [31:0] data;
    logic [1:0]  status;
    logic [31:0] rdata;
    int          densities [6] = '{0, 30, 200, 500, 850, 1000};
    for (int i = 0; i < rounds; i++) begin
      bit read;
      bit saturate;
      saturate = (i % 150 == 75);
      if (saturate) begin
        density = 1000;
        wait (model == SATURATED);
        repeat ($urandom_range(0, 8)) @(negedge core_clk);
      end
      else if (i % 4 == 0) begin
        density = densities[$urandom_range(0, 5)];
      end
      ring_idle($urandom_range(0, 3));
      read = 1'b0;
      case ($urandom_range(0, 9))
        0, 1, 2: data = CLEAR_ERRORS;
        3, 4: data = CLEAR_BOTH;
        5: data = CLEAR_REFUSED;
        6: data = $urandom;
        default: read = 1'b1;
      endcase
      if (saturate) begin
        data = CLEAR_ERRORS;
        read = 1'b0;
      end

      if (read) begin
        read_errors(-1);
      end
      else begin
        access(1'b1, A_STATUS_CLEAR, data, status, rdata);
        if (status !== OK) begin
          fail($sformatf("clear %h: completion status %0d", data, status));
        end
        if ($urandom_range(0, 2) == 0) begin
          read_errors(-1);
        end
      end
    end
  endtask

  localparam int STARTS [4] = '{0, 5, 65534, SATURATED};
  localparam int OFFSETS [3] = '{-1, 0, 1};

  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_idle(12);

    expect_read(A_ID, 32'h1DF7_0103);
    read_errors(0);

    foreach (STARTS[s]) begin
      foreach (OFFSETS[o]) begin
        directed(CLEAR_ERRORS, STARTS[s], OFFSETS[o]);
        directed(CLEAR_BOTH, STARTS[s], OFFSETS[o]);
      end
      directed(CLEAR_ERRORS, STARTS[s], NO_PULSE);
    end
    $display("directed: %0d clears, count edge before %0d, on %0d, after %0d, at 65,535 %0d", clears,
             cover_before, cover_same, cover_after, cover_saturated);

    clears = 0;
    reads = 0;
    cover_before = 0;
    cover_same = 0;
    cover_after = 0;
    cover_saturated = 0;
    cover_saturated_same = 0;
    trains_on = 1'b1;
    fork
      trains();
    join_none
    random_clears(600);
    trains_on = 1'b0;
    repeat (4) @(negedge core_clk);
    ring_idle(4);
    read_errors(-1);
    $display("random: %0d clears, %0d reads, count edge before %0d, on %0d, after %0d, at 65,535 %0d (%0d counting)",
             clears, reads, cover_before, cover_same, cover_after, cover_saturated, cover_saturated_same);
    if (cover_before < 20 || cover_same < 20 || cover_after < 20 || cover_saturated_same < 2) begin
      fail("random clears missed a case");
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
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
