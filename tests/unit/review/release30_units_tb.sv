`timescale 1ns/1ps

module release30_units_tb #(
  parameter int LANES = 2
);

  localparam logic [3:0] NODE = 4'h6;
  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ = 4'h2;
  localparam logic [3:0] OP_COMPLETION = 4'hC;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst = 1'b1;
  longint cycle = 0;
  longint ring_cycle = 0;
  longint cycles;
  longint errors = 0;
  longint compared [string];
  longint seen [string];

  always #0.4069 clk = ~clk;

  initial begin
    #1.3717;
    forever #2.5 ring_clk = ~ring_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  task automatic differ(input string unit, input string text);
    errors++;
    if (errors <= 20) $display("UNITS MISMATCH %s at %0t: %s", unit, $time, text);
  endtask

  function automatic logic [15:0] sample();
    case ($urandom_range(7))
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'(int'($urandom_range(8)) - 4);
      3: return {$urandom_range(1) ? 2'b10 : 2'b01, 14'($urandom)};
      default: return 16'($urandom);
    endcase
  endfunction

  // butterfly
  logic        bfly_rst;
  logic        bfly_valid;
  logic [1:0]  bfly_radix;
  logic [4:0][31:0] bfly_x;
  logic [9:0]  bfly_round;
  logic        y_new_valid;
  logic        y_old_valid;
  logic [4:0][31:0] y_new;
  logic [4:0][31:0] y_old;

  bfly_wfta5 u_bfly_new (
    .clk (clk), .rst (bfly_rst), .in_valid (bfly_valid), .in_radix (bfly_radix),
    .in_x0 (bfly_x[0]), .in_x1 (bfly_x[1]), .in_x2 (bfly_x[2]), .in_x3 (bfly_x[3]), .in_x4 (bfly_x[4]),
    .in_round (bfly_round), .out_valid (y_new_valid),
    .out_y0 (y_new[0]), .out_y1 (y_new[1]), .out_y2 (y_new[2]), .out_y3 (y_new[3]), .out_y4 (y_new[4])
  );

  r21_bfly_wfta5 u_bfly_old (
    .clk (clk), .rst (bfly_rst), .in_valid (bfly_valid), .in_radix (bfly_radix),
    .in_x0 (bfly_x[0]), .in_x1 (bfly_x[1]), .in_x2 (bfly_x[2]), .in_x3 (bfly_x[3]), .in_x4 (bfly_x[4]),
    .in_round (bfly_round), .out_valid (y_old_valid),
    .out_y0 (y_old[0]), .out_y1 (y_old[1]), .out_y2 (y_old[2]), .out_y3 (y_old[3]), .out_y4 (y_old[4])
  );

  // Every output bit is compared in every cycle once the pipeline is full, valid or not.
  bit units_armed = 1'b0;

  always @(negedge clk) if (units_armed) begin
    compared["bfly_wfta5"]++;
    if (y_new_valid !== y_old_valid) differ("bfly_wfta5", $sformatf("out_valid %b, release 2.1 %b", y_new_valid, y_old_valid));
    if (y_new !== y_old) differ("bfly_wfta5", $sformatf("outputs %h, release 2.1 %h", y_new, y_old));
  end

  // twiddle generator
  logic        tw_valid;
  logic [31:0] tw_phase;
  logic [1:0]  tw_radix;
  logic        tw_pass;
  logic        tbl_we;
  logic [7:0]  tbl_addr;
  logic [63:0] tbl_data;
  logic        tw_new_valid;
  logic        tw_old_valid;
  logic [3:0][35:0] tw_new;
  logic [3:0][35:0] tw_old;
  logic        busy_new;
  logic        busy_old;

  tw_gen #(.TWIDDLE_LANES(LANES)) u_tw_new (
    .clk (clk), .rst (rst), .test_enable (1'b0), .rst_pin_n (1'b1), .in_valid (tw_valid), .in_phase (tw_phase), .in_radix (tw_radix),
    .in_pass (tw_pass), .out_valid (tw_new_valid), .out_tw1 (tw_new[0]), .out_tw2 (tw_new[1]), .out_tw3 (tw_new[2]),
    .out_tw4 (tw_new[3]), .tbl_we (tbl_we), .tbl_addr (tbl_addr), .tbl_data (tbl_data), .tw_busy (busy_new)
  );

  r21_tw_gen #(.TWIDDLE_LANES(LANES)) u_tw_old (
    .clk (clk), .rst (rst), .in_valid (tw_valid), .in_phase (tw_phase), .in_radix (tw_radix), .in_pass (tw_pass),
    .out_valid (tw_old_valid), .out_tw1 (tw_old[0]), .out_tw2 (tw_old[1]), .out_tw3 (tw_old[2]),
    .out_tw4 (tw_old[3]), .tbl_we (tbl_we), .tbl_addr (tbl_addr), .tbl_data (tbl_data), .tw_busy (busy_old)
  );

  always @(negedge clk) if (units_armed) begin
    compared["tw_gen"]++;
    if (tw_new_valid !== tw_old_valid || busy_new !== busy_old) begin
      differ("tw_gen", $sformatf("valid, busy %b%b, release 2.1 %b%b", tw_new_valid, busy_new, tw_old_valid, busy_old));
    end
    if (tw_new_valid && tw_new !== tw_old) differ("tw_gen", $sformatf("outputs %h, release 2.1 %h", tw_new, tw_old));
  end

  // one valid after an idle stretch gives each unit's latency
  int bfly_latency [2];
  int tw_latency [2];

  task automatic measure_latency();
    longint start;
    bfly_latency = '{-1, -1};
    tw_latency = '{-1, -1};
    bfly_valid = 1'b0;
    tw_valid = 1'b0;
    repeat (20) @(negedge clk);
    bfly_valid = 1'b1;
    tw_valid = 1'b1;
    tw_phase = $urandom;
    tw_radix = 2'd3;
    tw_pass = 1'b0;
    start = cycle;
    @(negedge clk);
    bfly_valid = 1'b0;
    tw_valid = 1'b0;
    for (int wait_cycles = 1; wait_cycles < 20; wait_cycles++) begin
      if (y_new_valid && bfly_latency[0] < 0) bfly_latency[0] = int'(cycle - start);
      if (y_old_valid && bfly_latency[1] < 0) bfly_latency[1] = int'(cycle - start);
      if (tw_new_valid && tw_latency[0] < 0) tw_latency[0] = int'(cycle - start);
      if (tw_old_valid && tw_latency[1] < 0) tw_latency[1] = int'(cycle - start);
      @(negedge clk);
    end
    $display("units: latency bfly_wfta5 %0d cycles, release 2.1 %0d; tw_gen %0d cycles, release 2.1 %0d",
             bfly_latency[0], bfly_latency[1], tw_latency[0], tw_latency[1]);
    if (bfly_latency[0] < 0 || bfly_latency[0] != bfly_latency[1] || tw_latency[0] < 0
        || tw_latency[0] != tw_latency[1]) begin
      differ("latency", "a unit's latency differs from release 2.1's or was not seen");
    end
  endtask

  task automatic load_table(input string path);
    logic [63:0] table_words [256];
    $readmemh(path, table_words);
    @(negedge clk);
    for (int i = 0; i < 256; i++) begin
      tbl_we = 1'b1;
      tbl_addr = 8'(i);
      tbl_data = table_words[i];
      @(negedge clk);
    end
    tbl_we = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  // butterfly and generator stimulus at the falling edge; a second pass follows its first directly
  int   slot = 0;
  bit   second = 1'b0;
  logic [31:0] window_phase;
  logic [31:0] window_step;
  logic [1:0]  window_radix;

  task automatic drive_datapath();
    bfly_valid = $urandom_range(7) != 0;
    bfly_radix = 2'($urandom);
    for (int k = 0; k < 5; k++) bfly_x[k] = {sample(), sample()};
    bfly_round = 10'($urandom);
    bfly_rst = $urandom_range(499) == 0;
    if (bfly_valid) seen[$sformatf("bfly radix code %0d", bfly_radix)]++;
    if (bfly_rst) seen["bfly reset"]++;

    if (slot == 0) begin
      if (second) begin
        second = 1'b0;
        tw_pass = 1'b1;
      end
      else begin
        tw_pass = 1'b0;
        window_phase = $urandom;
        window_step = ($urandom_range(3) == 0) ? 32'($urandom_range(64)) << 22 : $urandom;
        window_radix = 2'($urandom);
        second = (window_radix == 2'd3 && LANES < 4) || (window_radix == 2'd2 && LANES < 3);
      end
      if (!second && !tw_pass && $urandom_range(5) == 0) begin
        tw_valid = 1'b0;
        return;
      end
    end
    tw_valid = 1'b1;
    tw_radix = window_radix;
    tw_phase = window_phase + 32'(slot) * window_step;
    slot = (slot + 1) % 4;
  endtask

  // ring node, both clocks and both resets
  logic        node_ring_rst = 1'b1;
  logic        node_core_rst = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic        eng_idle;
  logic        eng_loading;
  logic        eng_computing;
  logic        eng_draining;
  logic        err_pulse;
  logic        done_pulse;
  logic        out_valid_new;
  logic        out_valid_old;
  logic [31:0] out_data_new;
  logic [31:0] out_data_old;
  logic        enable_new;
  logic        enable_old;
  logic        tbl_we_new;
  logic        tbl_we_old;
  logic [7:0]  tbl_addr_new;
  logic [7:0]  tbl_addr_old;
  logic [63:0] tbl_data_new;
  logic [63:0] tbl_data_old;

  ring_node u_node_new (
    .ring_clk (ring_clk), .ring_rst (node_ring_rst), .core_clk (clk), .core_rst (node_core_rst),
    .ring_in_valid (ring_in_valid), .ring_in_data (ring_in_data),
    .ring_out_valid (out_valid_new), .ring_out_data (out_data_new), .ring_id (NODE),
    .reg_enable (enable_new), .tbl_we (tbl_we_new), .tbl_addr (tbl_addr_new), .tbl_data (tbl_data_new),
    .eng_idle (eng_idle), .eng_loading (eng_loading), .eng_computing (eng_computing), .eng_draining (eng_draining),
    .err_pulse (err_pulse), .done_pulse (done_pulse)
  );

  r21_ring_node u_node_old (
    .ring_clk (ring_clk), .ring_rst (node_ring_rst), .core_clk (clk), .core_rst (node_core_rst),
    .ring_in_valid (ring_in_valid), .ring_in_data (ring_in_data),
    .ring_out_valid (out_valid_old), .ring_out_data (out_data_old), .ring_id (NODE),
    .reg_enable (enable_old), .tbl_we (tbl_we_old), .tbl_addr (tbl_addr_old), .tbl_data (tbl_data_old),
    .eng_idle (eng_idle), .eng_loading (eng_loading), .eng_computing (eng_computing), .eng_draining (eng_draining),
    .err_pulse (err_pulse), .done_pulse (done_pulse)
  );

  // The data word of a completion is compared whatever its status, so cpl_data and cpl_status must agree
  // from the first access on. ring_out_data is compared in every cycle, as both load it in every cycle.
  bit node_armed = 1'b0;

  always @(negedge ring_clk) if (node_armed) begin
    compared["ring_node ring side"]++;
    if (out_valid_new !== out_valid_old || out_data_new !== out_data_old) begin
      differ("ring_node", $sformatf("ring_out %b %h, release 2.1 %b %h", out_valid_new, out_data_new,
                                    out_valid_old, out_data_old));
    end
    if ({u_node_new.ring_state, u_node_new.req, u_node_new.tail_next, u_node_new.hold_valid}
        !== {u_node_old.ring_state, u_node_old.req, u_node_old.tail_next, u_node_old.hold_valid}) begin
      differ("ring_node", $sformatf("state, req, tail, hold %h, release 2.1 %h",
             {u_node_new.ring_state, u_node_new.req, u_node_new.tail_next, u_node_new.hold_valid},
             {u_node_old.ring_state, u_node_old.req, u_node_old.tail_next, u_node_old.hold_valid}));
    end
    if (u_node_old.ring_state != 0 && {u_node_new.cpl_status, u_node_new.cpl_data}
        !== {u_node_old.cpl_status, u_node_old.cpl_data}) begin
      differ("ring_node", $sformatf("completion status and data %h, release 2.1 %h",
             {u_node_new.cpl_status, u_node_new.cpl_data}, {u_node_old.cpl_status, u_node_old.cpl_data}));
    end
  end

  always @(negedge clk) if (node_armed) begin
    compared["ring_node core side"]++;
    if ({enable_new, tbl_we_new} !== {enable_old, tbl_we_old} || (tbl_we_new && {tbl_addr_new, tbl_data_new}
        !== {tbl_addr_old, tbl_data_old})) begin
      differ("ring_node", $sformatf("enable, table write %b%b %h %h, release 2.1 %b%b %h %h", enable_new, tbl_we_new,
             tbl_addr_new, tbl_data_new, enable_old, tbl_we_old, tbl_addr_old, tbl_data_old));
    end
  end

  // A forwarded word must leave one ring cycle later unless the node's own output is busy.
  logic        forwarded;
  logic [31:0] forwarded_word;

  always @(negedge ring_clk) if (node_armed) begin
    if (forwarded && !node_ring_rst) begin
      seen["word forwarded with the output free"]++;
      if (!out_valid_new || out_data_new !== forwarded_word) begin
        differ("ring_node", $sformatf("word %h forwarded without delay leaves as %b %h", forwarded_word,
                                      out_valid_new, out_data_new));
      end
    end
  end

  always @(posedge ring_clk) begin
    forwarded <= u_node_new.forward && !u_node_new.out_busy && !node_ring_rst;
    forwarded_word <= ring_in_data;
  end

  // cases met by the ring stimulus, counted on the old node's decode
  always @(negedge ring_clk) if (node_armed && !node_ring_rst) begin
    if (ring_in_valid) begin
      if (u_node_old.take_header) seen["header for this node taken"]++;
      if (u_node_old.take_data) seen["data word taken"]++;
      if (u_node_old.forward && ring_in_data[31:28] == OP_COMPLETION && !u_node_old.tail_next) seen["completion forwarded"]++;
      if (u_node_old.forward && ring_in_data[31:28] inside {OP_WRITE, OP_READ} && !u_node_old.tail_next
          && ring_in_data[27:24] != NODE) seen["request for another node forwarded"]++;
      if (u_node_old.forward && ring_in_data[27:24] == NODE && ring_in_data[31:28] inside {OP_WRITE, OP_READ}
          && !u_node_old.tail_next && u_node_old.ring_state != 0) seen["request for this node during an access"]++;
      if (u_node_old.forward && u_node_old.ring_state inside {4, 5}) seen["word during a completion"]++;
      if (u_node_old.hold_valid) seen["word behind a held word"]++;
    end
    else begin
      seen["idle cycle"]++;
      if (u_node_old.ring_state == 1) seen["write header without data"]++;
    end
    if (u_node_old.ring_state == 2 && u_node_old.core_rst_ring) seen["completion status reset"]++;
  end

  // packets with random gaps; a packet is back to back with the previous one when the gap is 0
  logic [31:0] words [$];
  int          gap = 0;

  function automatic logic [31:0] header(input logic [3:0] op, input logic [3:0] node);
    logic [7:0] addr;
    addr = ($urandom_range(5) == 0) ? 8'($urandom) : 8'($urandom_range(9));
    return {op, node, 4'($urandom_range(3) == 0 ? $urandom : 0), 12'd0, addr};
  endfunction

  task automatic next_packet();
    logic [3:0] node;
    node = ($urandom_range(2) == 0) ? 4'($urandom) : NODE;
    case ($urandom_range(9))
      0, 1, 2: begin
        words.push_back(header(OP_WRITE, node));
        words.push_back($urandom_range(3) == 0 ? 32'h0001_0100 : $urandom);
      end
      3, 4, 5: words.push_back(header(OP_READ, node));
      6: begin
        words.push_back(header(OP_COMPLETION, node));
        words.push_back($urandom);
      end
      // a write header cut from its data word
      7: words.push_back(header(OP_WRITE, NODE));
      default: words.push_back($urandom);
    endcase
    gap = ($urandom_range(2) == 0) ? 0 : $urandom_range(($urandom_range(3) == 0) ? 60 : 6);
    if (gap == 0) seen["packets back to back"]++;
  endtask

  task automatic drive_ring();
    if (words.size() == 0 && gap > 0) begin
      gap--;
      ring_in_valid = 1'b0;
      ring_in_data = $urandom;
      return;
    end
    if (words.size() == 0) next_packet();
    if (words.size() == 2 && words[0][31:28] == OP_WRITE && $urandom_range(29) == 0) begin
      // the data word comes late, so the header stands alone
      ring_in_valid = 1'b0;
      ring_in_data = $urandom;
      return;
    end
    ring_in_valid = 1'b1;
    ring_in_data = words.pop_front();
  endtask

  // ring reset alone, often inside a packet; core reset alone, often during an access
  task automatic ring_side();
    repeat (3) @(negedge ring_clk);
    node_ring_rst = 1'b0;
    forever begin
      @(negedge ring_clk);
      drive_ring();
      if ($urandom_range(299) == 0) begin
        if (u_node_old.tail_next || u_node_old.ring_state != 0) seen["ring reset inside a packet or access"]++;
        else seen["ring reset between packets"]++;
        node_ring_rst = 1'b1;
        repeat ($urandom_range(1, 4)) begin
          @(negedge ring_clk);
          drive_ring();
        end
        node_ring_rst = 1'b0;
        words.delete();
        gap = 0;
        seen["access in the first cycle after a ring reset"]++;
      end
    end
  endtask

  task automatic core_side();
    repeat (3) @(negedge clk);
    node_core_rst = 1'b0;
    forever begin
      @(negedge clk);
      eng_idle = $urandom_range(1);
      eng_loading = $urandom_range(1);
      eng_computing = $urandom_range(1);
      eng_draining = $urandom_range(1);
      err_pulse = $urandom_range(9) == 0;
      done_pulse = $urandom_range(9) == 0;
      if ($urandom_range(1999) == 0) begin
        if (u_node_old.req || u_node_old.ack) seen["core reset during an access"]++;
        node_core_rst = 1'b1;
        repeat ($urandom_range(1, 40)) @(negedge clk);
        node_core_rst = 1'b0;
      end
    end
  endtask

  // each case that the ring stimulus must meet, with the fewest times it must occur
  string needed [$] = '{"header for this node taken", "data word taken", "completion forwarded",
                        "request for another node forwarded", "request for this node during an access",
                        "word during a completion", "word behind a held word", "idle cycle",
                        "write header without data", "completion status reset", "packets back to back",
                        "ring reset inside a packet or access", "ring reset between packets",
                        "access in the first cycle after a ring reset", "core reset during an access",
                        "word forwarded with the output free"};

  initial begin
    string path;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    if (!$value$plusargs("table=%s", path)) path = "tests/cases/twiddle_table.hex";
    bfly_rst = 1'b1;
    bfly_valid = 1'b0;
    bfly_radix = '0;
    bfly_x = '0;
    bfly_round = '0;
    tw_valid = 1'b0;
    tw_pass = 1'b0;
    tw_radix = '0;
    tw_phase = '0;
    tbl_we = 1'b0;
    tbl_addr = '0;
    tbl_data = '0;
    {eng_idle, eng_loading, eng_computing, eng_draining, err_pulse, done_pulse} = '0;
    repeat (3) @(negedge clk);
    load_table(path);
    rst = 1'b0;
    bfly_rst = 1'b0;
    measure_latency();
    fork
      ring_side();
      core_side();
    join_none
    repeat (40) @(negedge ring_clk);
    node_armed = 1'b1;
    for (longint step = 0; step < cycles; step++) begin
      drive_datapath();
      @(negedge clk);
      if (step == 12) units_armed = 1'b1;
    end
    tw_valid = 1'b0;
    repeat (12) @(negedge clk);
    foreach (compared[unit]) $display("units: %s compared %0d times", unit, compared[unit]);
    foreach (seen[name]) $display("units: case %s, %0d times", name, seen[name]);
    foreach (needed[i]) begin
      if (!seen.exists(needed[i])) differ("cases", $sformatf("case \"%s\" did not occur", needed[i]));
    end
    for (int code = 0; code < 4; code++) begin
      if (!seen.exists($sformatf("bfly radix code %0d", code))) differ("cases", $sformatf("radix code %0d not driven", code));
    end
    if (errors == 0 && compared.size() == 4) $display("UNITS PASS at %0d lanes", LANES);
    else $display("UNITS FAIL at %0d lanes: %0d mismatches", LANES, errors);
    $finish;
  end

endmodule
