module compute_loop #(
  parameter int TWIDDLE_LANES = 4,
  parameter int BFP_LATENCY = 3
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,
  // the core reset pin as driven; the assertions also wait for it, since rst follows it two edges late
  input  logic                  rst_pin_n,
  input  logic [1:0]            phase,

  // window bundle from the address generator
  input  logic                  window_valid,
  input  logic [1:0]            window_src,
  input  logic [1:0]            window_dst,
  input  logic [1:0][3:0]       window_read_ce,
  input  logic [1:0][3:0][7:0]  window_read_row,
  input  logic [4:0]            window_word_valid,
  input  logic [4:0][1:0]       window_word_bank,
  input  logic [4:0]            window_word_group,
  input  logic [1:0][3:0]       window_write_ce,
  input  logic [1:0][3:0][7:0]  window_write_row,
  input  logic [1:0][3:0][2:0]  window_write_word,
  input  logic [1:0]            window_radix,
  input  logic [2:0]            window_count,
  input  logic [2:0]            window_shift,
  input  logic [4:0]            window_user,
  input  logic                  window_last,
  input  logic                  window_pass,
  input  logic                  window_final,
  input  logic [2:0]            window_next_code,
  input  logic [31:0]           window_phase,
  input  logic [31:0]           window_step,

  // compute port of the buffers
  output logic [1:0]            compute_set,
  output logic [2:0][3:0]       compute_select,
  output logic [2:0][3:0][7:0]  compute_half_select,
  output logic [3:0]            compute_we,
  output logic [3:0][7:0]       compute_addr,
  output logic [3:0][127:0]     compute_wdata,
  input  logic [3:0][127:0]     compute_rdata,

  // twiddle table loading
  input  logic                  tbl_we,
  input  logic [7:0]            tbl_addr,
  input  logic [63:0]           tbl_data,
  output logic                  tw_busy,

  // stage peak
  output logic                  peak_valid,
  output logic [4:0]            peak_user,
  output logic                  peak_final,
  output logic [2:0]            peak_next_code,
  output logic [15:0]           peak_value,
  output logic                  busy
);

  // assembly positions: output 0, the lanes, and with two lanes the dual radix 2's untwiddled output 2
  localparam int POSITIONS = (TWIDDLE_LANES == 2) ? 4 : TWIDDLE_LANES + 1;

  // window context, one entry per window in flight
  typedef struct packed {
    logic [1:0]      dst;
    logic [1:0][3:0] write_ce;
    logic [1:0][3:0][7:0] write_row;
    logic [1:0][3:0][2:0] write_word;
    logic [4:0]      word_valid;
    logic [1:0]      radix;
    logic [2:0]      count;
    logic [2:0]      shift;
    logic [4:0]      user;
    logic            last;
    logic            pass;
    logic            final_stage;
    logic [2:0]      next_code;
  } context_t;

  context_t [3:0] ring;
  logic [3:0]     ring_valid;
  logic [1:0]     window_index;
  context_t       feed_context;
  context_t       write_context;
  context_t       incoming;
  logic           feed_valid;
  logic           write_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_index <= '0;
      ring_valid <= '0;
    end
    else if (phase == 2'd3) begin
      window_index <= window_index + 2'd1;
      for (int i = 0; i < 4; i++) begin
        if (window_index + 2'd1 == 2'(i)) begin
          ring_valid[i] <= window_valid;
        end
      end
    end
  end

  always_comb begin
    incoming.dst = window_dst;
    incoming.write_ce = window_write_ce;
    incoming.write_row = window_write_row;
    incoming.write_word = window_write_word;
    incoming.word_valid = window_word_valid;
    incoming.radix = window_radix;
    incoming.count = window_count;
    incoming.shift = window_shift;
    incoming.user = window_user;
    incoming.last = window_last;
    incoming.pass = window_pass;
    incoming.final_stage = window_final;
    incoming.next_code = window_next_code;
  end

  // window contexts on clock-gated flops
  for (genvar i = 0; i < 4; i++) begin : g_ring
    logic     ring_clk;
    context_t entry_q;

    clk_gate u_ring_clock_gate (.clk(clk), .enable(phase == 2'd3 && window_valid && window_index + 2'd1 == 2'(i)), .test_enable(test_enable), .gclk(ring_clk));

    always_ff @(posedge ring_clk) begin
      entry_q <= incoming;
    end

    assign ring[i] = entry_q;
  end

  assign feed_context = (phase == 2'd3) ? ring[window_index] : ring[window_index - 2'd1];
  assign feed_valid = (phase == 2'd3) ? ring_valid[window_index] : ring_valid[window_index - 2'd1];
  assign write_context = ring[window_index + 2'd1];
  assign write_valid = ring_valid[window_index + 2'd1];

  // buffer port schedule: reads in window cycles 0 and 1, writes in 2 and 3
  logic [3:0]       second_read_ce;
  logic [3:0][7:0]  second_read_row;
  logic [1:0]       read_set;
  logic [3:0][4:0]  write_pick;
  logic [3:0]       write_first;
  logic [1:0]       write_window;
  logic [3:0]       next_ce;
  logic [1:0]       next_set;
  logic [3:0]       compute_ce;

  always_comb begin
    case (phase)
      2'd3: begin
        next_ce = window_valid ? window_read_ce[0] : 4'b0000;
        next_set = window_src;
      end
      2'd0: begin
        next_ce = second_read_ce;
        next_set = read_set;
      end
      2'd1: begin
        next_ce = write_valid ? write_context.write_ce[0] : 4'b0000;
        next_set = write_context.dst;
      end
      default: begin
        next_ce = ring_valid[write_window] ? ring[write_window].write_ce[1] : 4'b0000;
        next_set = ring[write_window].dst;
      end
    endcase
  end

  // Each macro gets its own select flops, so that no set decode lies between the port and the macro
  // pins. The write data select is split by half slot, which keeps each flop's fanout to 16 multiplexers.
  always_ff @(posedge clk) begin
    if (rst) begin
      compute_we <= '0;
      compute_select <= '0;
      compute_half_select <= '0;
    end
    else begin
      compute_we <= (phase == 2'd1 || phase == 2'd2) ? 4'b1111 : 4'b0000;
      for (int s = 0; s < 3; s++) begin
        for (int b = 0; b < 4; b++) begin
          compute_select[s][b] <= next_set == 2'(s) && next_ce[b];
          compute_half_select[s][b] <= {8{next_set == 2'(s) && next_ce[b]}};
        end
      end
    end
  end

  assign compute_ce = compute_select[0] | compute_select[1] | compute_select[2];

  // the write word select runs one cycle ahead of the write, one-hot and per bank
  always_ff @(posedge clk) begin
    compute_set <= next_set;
    case (phase)
      2'd3: begin
        compute_addr <= window_read_row[0];
      end
      2'd0: begin
        compute_addr <= second_read_row;
        for (int b = 0; b < 4; b++) begin
          for (int k = 0; k < 5; k++) begin
            write_pick[b][k] <= write_context.write_word[0][b] == 3'(k);
          end
        end
        write_first <= 4'b1111;
      end
      2'd1: begin
        compute_addr <= write_context.write_row[0];
        for (int b = 0; b < 4; b++) begin
          for (int k = 0; k < 5; k++) begin
            write_pick[b][k] <= write_context.write_word[1][b] == 3'(k);
          end
        end
        write_first <= 4'b0000;
        write_window <= window_index + 2'd1;
      end
      default: begin
        compute_addr <= ring[write_window].write_row[1];
      end
    endcase
  end

  // A core reset clears the second read group, so that a loop clock edge in window cycle 0 before the
  // first window, as a table write gives, selects no macro.
  always_ff @(posedge clk) begin
    if (rst) begin
      second_read_ce <= 4'b0000;
    end
    else if (phase == 2'd3) begin
      second_read_ce <= window_valid ? window_read_ce[1] : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd3) begin
      second_read_row <= window_read_row[1];
      read_set <= window_src;
    end
  end


  // word staging
  logic [4:0]        stage_valid;
  logic [4:0][1:0]   stage_bank;
  logic [4:0]        stage_group;
  logic [4:0][127:0] staging;
  logic [4:0][31:0]  shadow;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end
    else if (phase == 2'd3) begin
      stage_valid <= window_valid ? window_word_valid : 5'b00000;
    end
    if (phase == 2'd3) begin
      stage_bank <= window_word_bank;
      stage_group <= window_word_group;
    end
  end

  // staging and the slot 3 copy on clock-gated flops
  for (genvar k = 0; k < 5; k++) begin : g_stage
    logic         stage_clk;
    logic         stage_write;
    logic [127:0] word_q;

    assign stage_write = stage_valid[k] && ((phase == 2'd1 && !stage_group[k]) || (phase == 2'd2 && stage_group[k]));

    clk_gate u_stage_clock_gate (.clk(clk), .enable(stage_write), .test_enable(test_enable), .gclk(stage_clk));

    always_ff @(posedge stage_clk) begin
      word_q <= compute_rdata[stage_bank[k]];
    end

    assign staging[k] = word_q;
  end

  logic shadow_clk;

  clk_gate u_shadow_clock_gate (.clk(clk), .enable(phase == 2'd1), .test_enable(test_enable), .gclk(shadow_clk));

  always_ff @(posedge shadow_clk) begin
    for (int k = 0; k < 5; k++) begin
      shadow[k] <= staging[k][127:96];
    end
  end

  // slot feed with the input shift
  // The word select, the shift and the radix are registered a cycle ahead from the window context, so that
  // no phase or ring decode lies between the staging registers and the butterfly. Select and shift have a
  // copy for each half of a word, which keeps their fanout near 16.
  logic [1:0]            feed_slot;
  context_t              ahead_context;
  logic                  ahead_valid;
  logic [1:0]            ahead_slot;
  logic [3:0]            ahead_shift;
  logic [4:0][1:0][3:0]  feed_pick;
  logic [4:0][1:0][3:0]  feed_shift;
  logic [1:0]            feed_radix;
  logic [4:0][31:0]      feed_x;
  logic [9:0]            feed_round;

  assign feed_slot = phase + 2'd1;
  assign ahead_slot = phase + 2'd2;
  assign ahead_context = phase[1] ? ring[window_index] : ring[window_index - 2'd1];
  assign ahead_valid = phase[1] ? ring_valid[window_index] : ring_valid[window_index - 2'd1];
  assign ahead_shift = {ahead_context.shift >= 3'd3, ahead_context.shift == 3'd2, ahead_context.shift == 3'd1,
                        ahead_context.shift == 3'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      feed_pick <= '0;
      feed_shift <= '0;
      feed_radix <= '0;
    end
    else begin
      for (int k = 0; k < 5; k++) begin
        for (int h = 0; h < 2; h++) begin
          for (int s = 0; s < 4; s++) begin
            feed_pick[k][h][s] <= ahead_valid && ahead_context.word_valid[k] && ahead_slot == 2'(s);
          end
          feed_shift[k][h] <= ahead_shift;
        end
      end
      feed_radix <= ahead_context.radix;
    end
  end

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      for (int h = 0; h < 2; h++) begin
        logic [15:0] sample;
        sample = ({16{feed_pick[k][h][0]}} & staging[k][16*h +: 16])
               | ({16{feed_pick[k][h][1]}} & staging[k][32+16*h +: 16])
               | ({16{feed_pick[k][h][2]}} & staging[k][64+16*h +: 16])
               | ({16{feed_pick[k][h][3]}} & shadow[k][16*h +: 16]);
        feed_x[k][16*h +: 16] = shift_down(sample, feed_shift[k][h]);
        feed_round[2*k+h] = round_bit(sample, feed_shift[k][h]);
      end
    end
  end

  // the registered selects against the window context
  always_ff @(posedge clk) begin
    if (!rst && rst_pin_n && !test_enable) begin
      for (int k = 0; k < 5; k++) begin
        for (int h = 0; h < 2; h++) begin
          assert (feed_pick[k][h] == ((feed_valid && feed_context.word_valid[k]) ? 4'(1 << feed_slot) : 4'b0000))
            else $error("compute_loop: word select of input %0d out of step with the window context", k);
        end
      end
      if (feed_valid) begin
        assert (feed_radix == feed_context.radix
                && feed_shift[0][0] == 4'(1 << ((feed_context.shift > 3'd3) ? 3'd3 : feed_context.shift)))
          else $error("compute_loop: radix or shift of the feed out of step with the window context");
      end
    end
  end

  // slot control beside the data
  typedef struct packed {
    logic       valid;
    logic [1:0] slot;
    logic [2:0] count;
    logic       last;
    logic       pass;
    logic       dual;
    logic [4:0] user;
    logic       final_stage;
    logic [2:0] next_code;
  } slot_control_t;

  slot_control_t [6:0] control_pipe;
  slot_control_t       feed_control;
  slot_control_t       lane_control;
  slot_control_t       peak_control;
  slot_control_t [BFP_LATENCY-1:0] peak_pipe;

  // butterfly and twiddle lanes
  logic             bfly_valid;
  logic [4:0][31:0] bfly_y;
  logic             tw_valid;
  logic [3:0][35:0] tw_value;
  logic [TWIDDLE_LANES-1:0][31:0] lane_z;

  bfly_wfta5 u_bfly (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (feed_valid),
    .in_radix  (feed_radix),
    .in_x0     (feed_x[0]),
    .in_x1     (feed_x[1]),
    .in_x2     (feed_x[2]),
    .in_x3     (feed_x[3]),
    .in_x4     (feed_x[4]),
    .in_round  (feed_round),
    .out_valid (bfly_valid),
    .out_y0    (bfly_y[0]),
    .out_y1    (bfly_y[1]),
    .out_y2    (bfly_y[2]),
    .out_y3    (bfly_y[3]),
    .out_y4    (bfly_y[4])
  );

  // the generator takes 8 cycles, so the phase of slot 0 leaves in the bundle cycle
  logic [2:0]  tw_run;
  logic [31:0] tw_acc;
  logic [31:0] tw_step;
  logic [1:0]  tw_radix;
  logic        tw_pass;
  logic        tw_in_valid;
  logic [31:0] tw_in_phase;
  logic [1:0]  tw_in_radix;
  logic        tw_in_pass;
  logic        tw_first;
  logic        tw_clk;

  assign tw_first = phase == 2'd3 && window_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      tw_run <= '0;
    end
    else if (tw_first) begin
      tw_run <= 3'd3;
    end
    else if (tw_run != 3'd0) begin
      tw_run <= tw_run - 3'd1;
    end
  end

  clk_gate u_twiddle_clock_gate (.clk(clk), .enable(tw_in_valid), .test_enable(test_enable), .gclk(tw_clk));

  // both sums are formed ahead of the select, which comes late from the window valid; keep holds them
  // apart, since one adder after an operand select would put the select back in front
  (* keep *) logic [31:0] tw_first_sum;
  (* keep *) logic [31:0] tw_next_sum;

  assign tw_first_sum = window_phase + window_step;
  assign tw_next_sum = tw_acc + tw_step;

  always_ff @(posedge tw_clk) begin
    tw_acc <= tw_first ? tw_first_sum : tw_next_sum;
    if (tw_first) begin
      tw_step <= window_step;
      tw_radix <= window_radix;
      tw_pass <= window_pass;
    end
  end

  assign tw_in_valid = tw_first || tw_run != 3'd0;
  assign tw_in_phase = tw_first ? window_phase : tw_acc;
  assign tw_in_radix = tw_first ? window_radix : tw_radix;
  assign tw_in_pass = tw_first ? window_pass : tw_pass;

  tw_gen #(.TWIDDLE_LANES(TWIDDLE_LANES)) u_tw_gen (
    .clk       (clk),
    .rst       (rst),
    .test_enable (test_enable),
    .rst_pin_n (rst_pin_n),
    .in_valid  (tw_in_valid),
    .in_phase  (tw_in_phase),
    .in_radix  (tw_in_radix),
    .in_pass   (tw_in_pass),
    .out_valid (tw_valid),
    .out_tw1   (tw_value[0]),
    .out_tw2   (tw_value[1]),
    .out_tw3   (tw_value[2]),
    .out_tw4   (tw_value[3]),
    .tbl_we    (tbl_we),
    .tbl_addr  (tbl_addr),
    .tbl_data  (tbl_data),
    .tw_busy   (tw_busy)
  );

  // Lane k takes output k+1 and W^(k+1) in a first pass, output L+1+k and W^(L+1+k) in a second.
  // With two lanes a dual radix 2 sends output 3 through lane 1, because output 2 bypasses the lanes,
  // and the generator itself gives each lane the power of its pass on its first two outputs.
  slot_control_t    bfly_control;
  logic [TWIDDLE_LANES-1:0][31:0] lane_x;
  logic [TWIDDLE_LANES-1:0][35:0] lane_tw;

  assign bfly_control = control_pipe[3];

  for (genvar k = 0; k < TWIDDLE_LANES; k++) begin : g_lane
    if (TWIDDLE_LANES == 2 && k == 1) begin : g_three
      always_comb begin
        if (bfly_control.pass) begin
          lane_x[k] = bfly_y[4];
        end
        else if (bfly_control.dual) begin
          lane_x[k] = bfly_y[3];
        end
        else begin
          lane_x[k] = bfly_y[2];
        end
      end

      assign lane_tw[k] = tw_value[1];
    end
    else if (TWIDDLE_LANES == 2) begin : g_first
      assign lane_x[k] = bfly_control.pass ? bfly_y[3] : bfly_y[1];
      assign lane_tw[k] = tw_value[0];
    end
    else if (TWIDDLE_LANES + 1 + k <= 4) begin : g_two
      assign lane_x[k] = bfly_control.pass ? bfly_y[TWIDDLE_LANES+1+k] : bfly_y[k+1];
      assign lane_tw[k] = bfly_control.pass ? tw_value[TWIDDLE_LANES+k] : tw_value[k];
    end
    else begin : g_one
      assign lane_x[k] = bfly_y[k+1];
      assign lane_tw[k] = tw_value[k];
    end

    tw_lane u_lane (
      .clk   (clk),
      .in_x  (lane_x[k]),
      .in_tw (lane_tw[k]),
      .out_z (lane_z[k])
    );
  end

  // outputs that bypass the lanes, delayed by the lane latency
  logic [2:0][31:0] direct_delay;
  logic [POSITIONS-1:0][31:0] lane_word;

  // A second pass neither writes output 0 nor counts it in the peak, so output 0 is cleared as it enters
  // its last delay register rather than in front of bfp.
  always_ff @(posedge clk) begin
    direct_delay[1:0] <= {direct_delay[0], bfly_y[0]};
    direct_delay[2] <= control_pipe[5].pass ? '0 : direct_delay[1];
  end

  if (TWIDDLE_LANES == 2) begin : g_bypass
    logic [2:0][31:0] bypass_delay;

    always_ff @(posedge clk) begin
      bypass_delay <= {bypass_delay[1:0], bfly_y[2]};
    end

    assign lane_word = {bypass_delay[2], lane_z, direct_delay[2]};
  end
  else begin : g_direct
    assign lane_word = {lane_z, direct_delay[2]};
  end

  assign feed_control.valid = feed_valid;
  assign feed_control.slot = feed_slot;
  assign feed_control.count = feed_context.count;
  assign feed_control.last = feed_context.last && feed_slot == 2'd3;
  assign feed_control.pass = feed_context.pass;
  assign feed_control.dual = feed_context.radix == 2'd0;
  assign feed_control.user = feed_context.user;
  assign feed_control.final_stage = feed_context.final_stage;
  assign feed_control.next_code = feed_context.next_code;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 7; i++) begin
        control_pipe[i].valid <= 1'b0;
      end
      for (int i = 0; i < BFP_LATENCY; i++) begin
        peak_pipe[i].valid <= 1'b0;
      end
    end
    else begin
      control_pipe <= {control_pipe[5:0], feed_control};
      peak_pipe[0] <= lane_control;
      for (int i = 1; i < BFP_LATENCY; i++) begin
        peak_pipe[i] <= peak_pipe[i-1];
      end
    end
  end

  assign lane_control = control_pipe[6];
  assign peak_control = peak_pipe[BFP_LATENCY-1];

  // word assembly
  logic [POSITIONS-1:0][3:0][31:0] assembly;

  for (genvar t = 0; t < 4; t++) begin : g_slot
    logic                       slot_clk;
    logic [POSITIONS-1:0][31:0] slot_q;

    clk_gate u_slot_clock_gate (.clk(clk), .enable(lane_control.valid && lane_control.slot == 2'(t)), .test_enable(test_enable), .gclk(slot_clk));

    always_ff @(posedge slot_clk) begin
      slot_q <= lane_word;
    end

    for (genvar k = 0; k < POSITIONS; k++) begin : g_word
      assign assembly[k][t] = slot_q[k];
    end
  end

  // Write data is registered in the cycle before each write so that the register can stand beside
  // the macros. Slot 3 of the first write group comes straight from the lanes in that cycle.
  logic [3:0][127:0] write_data;
  logic              write_clk;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_data[b] = '0;
      for (int k = 0; k < POSITIONS; k++) begin
        logic [127:0] picked;
        picked = {128{write_pick[b][k]}} & assembly[k];
        if (write_first[b]) begin
          picked[127:96] = {32{write_pick[b][k]}} & lane_word[k];
        end
        write_data[b] = write_data[b] | picked;
      end
    end
  end

  clk_gate u_write_clock_gate (.clk(clk), .enable(phase == 2'd1 || phase == 2'd2), .test_enable(test_enable), .gclk(write_clk));

  always_ff @(posedge write_clk) begin
    compute_wdata <= write_data;
  end

  // stage peak over the positions written
  logic        bfp_valid;
  logic [15:0] bfp_peak;
  logic [4:0][31:0] peak_word;

  assign peak_word = 160'(lane_word);

  bfp u_bfp (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (lane_control.valid),
    .in_count  (lane_control.count),
    .in_y0     (peak_word[0]),
    .in_y1     (peak_word[1]),
    .in_y2     (peak_word[2]),
    .in_y3     (peak_word[3]),
    .in_y4     (peak_word[4]),
    .in_last   (lane_control.last),
    .out_valid (bfp_valid),
    .out_peak  (bfp_peak)
  );

  assign peak_valid = bfp_valid;
  assign peak_user = peak_control.user;
  assign peak_final = peak_control.final_stage;
  assign peak_next_code = peak_control.next_code;
  assign peak_value = bfp_peak;

  // window activity
  logic [4:0] busy_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_count <= '0;
    end
    else if (window_valid) begin
      busy_count <= 5'd20;
    end
    else if (busy_count != 5'd0) begin
      busy_count <= busy_count - 5'd1;
    end
  end

  assign busy = busy_count != 5'd0;

  // loop check: each window is written exactly 14 cycles after it was read
  logic [13:0]      read_history;
  logic [13:0][1:0] read_window;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_history <= '0;
    end
    else begin
      read_history <= {read_history[12:0], compute_ce != 4'b0000 && compute_we == 4'b0000 && phase == 2'd0};
    end
    read_window <= {read_window[12:0], window_index};
  end

  always_ff @(posedge clk) begin
    if (!rst && rst_pin_n && !test_enable) begin
      if (compute_ce != 4'b0000 && compute_we == 4'b0000) begin
        assert (phase == 2'd0 || phase == 2'd1)
          else $error("compute_loop: read outside window cycles 0 and 1");
      end
      if (compute_ce != 4'b0000 && compute_we != 4'b0000) begin
        assert (phase == 2'd2 || phase == 2'd3)
          else $error("compute_loop: write outside window cycles 2 and 3");
      end
      if (phase == 2'd2 && compute_ce != 4'b0000 && compute_we != 4'b0000) begin
        assert (read_history[13] && read_window[13] == write_window)
          else $error("compute_loop: write of a window not read 14 cycles before");
      end
      if (bfp_valid) begin
        assert (peak_control.valid && peak_control.last)
          else $error("compute_loop: peak without a last slot");
      end
      assert (bfly_valid == control_pipe[3].valid)
        else $error("compute_loop: butterfly output not aligned with the slot control");
      if (control_pipe[3].valid) begin
        assert (tw_valid)
          else $error("compute_loop: twiddle not aligned with the lanes");
      end
    end
  end

  // a second pass follows its first pass directly and reads the same words
  logic                 previous_valid;
  logic                 previous_pass;
  logic [1:0]           previous_src;
  logic [1:0][3:0]      previous_read_ce;
  logic [1:0][3:0][7:0] previous_read_row;
  logic [4:0]           previous_word_valid;
  logic [31:0]          previous_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      previous_valid <= 1'b0;
    end
    else if (phase == 2'd3) begin
      previous_valid <= window_valid;
    end
    if (phase == 2'd3) begin
      previous_pass <= window_pass;
      previous_src <= window_src;
      previous_read_ce <= window_read_ce;
      previous_read_row <= window_read_row;
      previous_word_valid <= window_word_valid;
      previous_phase <= window_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && rst_pin_n && !test_enable && phase == 2'd3 && window_valid && window_pass) begin
      assert (previous_valid && !previous_pass)
        else $error("compute_loop: second pass without its first pass");
      assert (window_src == previous_src && window_read_ce == previous_read_ce && window_read_row == previous_read_row
              && window_word_valid == previous_word_valid && window_phase == previous_phase)
        else $error("compute_loop: second pass reads other words than its first pass");
    end
  end

  // no write reaches a word of the previous window's reads before the next window has read it again
  always_ff @(posedge clk) begin
    if (!rst && rst_pin_n && !test_enable && (phase == 2'd2 || phase == 2'd3) && compute_we != 4'b0000 && previous_valid) begin
      for (int b = 0; b < 4; b++) begin
        for (int g = 0; g < 2; g++) begin
          assert (!(previous_read_ce[g][b] && compute_select[previous_src][b] && compute_addr[b] == previous_read_row[g][b]))
            else $error("compute_loop: write to a source word in bank %0d between two passes", b);
        end
      end
    end
  end

  // Round half up by a one-hot shift of 0, 1, 2 or 3. The butterfly adds the round bit in its input adders.
  function automatic logic [15:0] shift_down(input logic [15:0] value, input logic [3:0] by);
    shift_down = ({16{by[0]}} & value) | ({16{by[1]}} & {value[15], value[15:1]})
               | ({16{by[2]}} & {{2{value[15]}}, value[15:2]}) | ({16{by[3]}} & {{3{value[15]}}, value[15:3]});
  endfunction

  function automatic logic round_bit(input logic [15:0] value, input logic [3:0] by);
    round_bit = (by[1] & value[0]) | (by[2] & value[1]) | (by[3] & value[2]);
  endfunction

endmodule
