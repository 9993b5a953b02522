module addr_gen #(
  parameter int TWIDDLE_LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,
  // the core reset pin as driven; the assertions also wait for it, since rst follows it two edges late
  input  logic                  rst_pin_n,
  input  logic [1:0]            phase,

  // stage request from the scheduler
  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [4:0]            req_user,
  input  logic [8:0]            req_len,
  input  logic [2:0]            req_stage,
  input  logic [7:0]            req_base,
  input  logic [1:0]            req_src,
  input  logic [1:0]            req_dst,
  input  logic [2:0]            req_shift,

  // window bundle, valid in the cycle before the first read
  output logic                  window_valid,
  output logic [1:0]            window_src,
  output logic [1:0]            window_dst,
  output logic [1:0][3:0]       window_read_ce,
  output logic [1:0][3:0][7:0]  window_read_row,
  output logic [4:0]            window_word_valid,
  output logic [4:0][1:0]       window_word_bank,
  output logic [4:0]            window_word_group,
  output logic [1:0][3:0]       window_write_ce,
  output logic [1:0][3:0][7:0]  window_write_row,
  output logic [1:0][3:0][2:0]  window_write_word,
  output logic [1:0]            window_radix,
  output logic [2:0]            window_count,
  output logic [2:0]            window_shift,
  output logic [4:0]            window_user,
  output logic                  window_last,
  output logic                  window_pass,
  output logic                  window_final,
  output logic [2:0]            window_next_code,
  output logic [31:0]           window_phase,
  output logic [31:0]           window_step,
  output logic                  busy
);

  // next request
  logic        next_full;
  logic [4:0]  next_user;
  logic [8:0]  next_len;
  logic [2:0]  next_stage;
  logic [7:0]  next_base;
  logic [1:0]  next_src;
  logic [1:0]  next_dst;
  logic [2:0]  next_shift;

  // length decode
  logic        rom_legal;
  logic [2:0]  rom_stage_count;
  logic [11:0] rom_stage_radix;
  logic [9:0]  rom_a1;
  logic [9:0]  rom_a2;
  logic [31:0] rom_recip;
  logic [9:0]  rom_words;

  len_rom u_len_rom (
    .len         (next_len),
    .legal       (rom_legal),
    .stage_count (rom_stage_count),
    .stage_radix (rom_stage_radix),
    .place_a1    (rom_a1),
    .place_a2    (rom_a2),
    .recip       (rom_recip),
    .words       (rom_words)
  );

  // setup sequence
  typedef enum logic [1:0] {
    SETUP_IDLE,
    SETUP_PRODUCT,
    SETUP_WAIT
  } setup_state_t;

  setup_state_t setup_state;
  logic [2:0]   setup_index;
  logic [2:0]   setup_count;
  logic [11:0]  setup_radix;
  logic [9:0]   setup_a1;
  logic [9:0]   setup_a2;
  logic [9:0]   product_stride;
  logic [9:0]   product_distance;
  logic [31:0]  product_step;
  logic [1:0]   product_code;
  logic         product_below;
  logic         product_other;

  // active stage
  logic         active_valid;
  logic [4:0]   active_user;
  logic [7:0]   active_base;
  logic [1:0]   active_src;
  logic [1:0]   active_dst;
  logic [2:0]   active_shift;
  logic [1:0]   active_radix;
  logic         active_final;
  logic [2:0]   active_next_code;
  logic [9:0]   active_distance;
  logic [9:0]   active_stride;
  logic [3:0][9:0] active_read_offset;
  logic [3:0][9:0] active_write_offset;
  logic [9:0]   active_jump;
  logic [31:0]  active_step;
  logic [9:0]   active_a1;
  logic [9:0]   active_a2;
  logic [9:0]   active_read_base;
  logic [9:0]   active_write_base;
  logic [9:0]   active_q;
  logic [31:0]  active_phase;

  logic         active_two_pass;
  logic         active_pass;
  logic         active_dual;
  logic [9:0]   active_advance;
  logic [31:0]  phase_sum;
  logic [9:0]   write_step;
  logic         step_wrap;
  logic         step_last;
  logic         step_half;

  assign req_ready = !next_full;
  assign busy = next_full || active_valid || setup_state != SETUP_IDLE;

  // the next stage becomes active at the end of window cycle 3, when the last bundle has been taken
  logic active_load;
  logic next_clk;
  logic setup_clk;
  logic product_clk;
  logic active_clk;
  logic count_clk;
  logic setup_start;
  logic count_step;

  assign setup_start = setup_state == SETUP_IDLE && next_full;
  assign active_load = setup_state == SETUP_WAIT && !active_valid && phase == 2'd3;
  assign count_step = active_valid && phase == 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_full <= 1'b0;
      setup_state <= SETUP_IDLE;
      setup_index <= '0;
    end
    else begin
      if (req_valid && req_ready) begin
        next_full <= 1'b1;
      end
      case (setup_state)
        SETUP_IDLE: begin
          if (next_full) begin
            setup_index <= '0;
            setup_state <= SETUP_PRODUCT;
          end
        end
        SETUP_PRODUCT: begin
          if (setup_index == setup_count - 3'd1) begin
            setup_state <= SETUP_WAIT;
          end
          else begin
            setup_index <= setup_index + 3'd1;
          end
        end
        default: begin
          if (active_load) begin
            setup_state <= SETUP_IDLE;
            next_full <= 1'b0;
          end
        end
      endcase
    end
  end

  // request, length decode and products on clock-gated flops
  clk_gate u_next_clock_gate (.clk(clk), .enable(req_valid && req_ready), .test_enable(test_enable), .gclk(next_clk));

  always_ff @(posedge next_clk) begin
    next_user <= req_user;
    next_len <= req_len;
    next_stage <= req_stage;
    next_base <= req_base;
    next_src <= req_src;
    next_dst <= req_dst;
    next_shift <= req_shift;
  end

  clk_gate u_setup_clock_gate (.clk(clk), .enable(setup_start), .test_enable(test_enable), .gclk(setup_clk));

  always_ff @(posedge setup_clk) begin
    setup_count <= rom_stage_count;
    setup_radix <= rom_stage_radix;
    setup_a1 <= rom_a1;
    setup_a2 <= rom_a2;
  end

  // stride, distance and twiddle step as products of radices
  clk_gate u_product_clock_gate (.clk(clk), .enable(setup_start || setup_state == SETUP_PRODUCT), .test_enable(test_enable), .gclk(product_clk));

  always_ff @(posedge product_clk) begin
    if (setup_start) begin
      product_stride <= 10'd1;
      product_distance <= 10'd1;
      product_step <= rom_recip;
    end
    else begin
      if (product_below) begin
        product_stride <= multiply_code10(product_stride, product_code);
        product_step <= multiply_code32(product_step, product_code);
      end
      if (product_other) begin
        product_distance <= multiply_code10(product_distance, product_code);
      end
    end
  end

  // radix and stage tests of the following set-up cycle, registered a cycle ahead
  always_ff @(posedge clk) begin
    if (setup_start) begin
      product_code <= rom_stage_radix[1:0];
      product_below <= next_stage != 3'd0;
      product_other <= next_stage != 3'd0;
    end
    else begin
      product_code <= radix_of(setup_radix, setup_index + 3'd1);
      product_below <= setup_index + 3'd1 < next_stage;
      product_other <= setup_index + 3'd1 != next_stage;
    end
  end

  // active stage
  logic [1:0] stage_radix;
  logic [2:0] stage_next_code;
  logic [1:0] load_radix;
  logic       load_dual;
  logic       load_two_pass;
  logic       load_final;
  logic [2:0] next_code;

  assign stage_radix = radix_of(setup_radix, next_stage);

  // radix code of the following stage, or the drain's after the last
  always_comb begin
    stage_next_code = 3'd4;
    for (int i = 0; i < 5; i++) begin
      if (next_stage == 3'(i) && setup_count > 3'(i + 1)) begin
        stage_next_code = {1'b0, setup_radix[2*i+2 +: 2]};
      end
    end
  end

  // The request and the set-up fields hold from the set-up cycle to the load, which comes at least two
  // cycles later, so the stage decode is registered on its way. A radix with more twiddled outputs than
  // lanes runs every window twice.
  always_ff @(posedge clk) begin
    load_radix <= stage_radix;
    load_dual <= stage_radix == 2'd0;
    load_two_pass <= (stage_radix == 2'd3 && TWIDDLE_LANES < 4) || (stage_radix == 2'd2 && TWIDDLE_LANES < 3);
    load_final <= next_stage == setup_count - 3'd1;
    next_code <= stage_next_code;
  end

  // write base jump when q wraps, 1 + (r-1) s, with the 1 as the carry into the one sum
  logic [9:0] load_jump;

  always_comb begin
    case (load_radix)
      2'd1: load_jump = {product_stride[8:0], 1'b1};
      2'd2: load_jump = 10'(({1'b0, product_stride, 1'b1} + {1'b0, product_stride[8:0], 2'b01}) >> 1);
      2'd3: load_jump = {product_stride[7:0], 2'b01};
      default: load_jump = 10'd1 + multiply_small10(product_stride, 3'd1);
    endcase
  end

  clk_gate u_active_clock_gate (.clk(clk), .enable(active_load), .test_enable(test_enable), .gclk(active_clk));

  always_ff @(posedge active_clk) begin
    active_user <= next_user;
    active_base <= next_base;
    active_src <= next_src;
    active_dst <= next_dst;
    active_shift <= next_shift;
    active_radix <= load_radix;
    active_two_pass <= load_two_pass;
    active_final <= load_final;
    active_next_code <= next_code;
    active_distance <= product_distance;
    active_stride <= product_stride;
    active_step <= product_step;
    active_a1 <= setup_a1;
    active_a2 <= setup_a2;
    if (load_dual) begin
      active_read_offset[0] <= product_distance;
      active_read_offset[1] <= 10'd1;
      active_read_offset[2] <= product_distance + 10'd1;
      active_read_offset[3] <= '0;
      active_write_offset[0] <= product_distance;
      active_write_offset[1] <= 10'd1;
      active_write_offset[2] <= product_distance + 10'd1;
      active_write_offset[3] <= '0;
      active_jump <= '0;
    end
    else begin
      active_read_offset[0] <= product_distance;
      active_read_offset[1] <= {product_distance[8:0], 1'b0};
      active_read_offset[2] <= product_distance + {product_distance[8:0], 1'b0};
      active_read_offset[3] <= {product_distance[7:0], 2'b00};
      active_write_offset[0] <= product_stride;
      active_write_offset[1] <= {product_stride[8:0], 1'b0};
      active_write_offset[2] <= product_stride + {product_stride[8:0], 1'b0};
      active_write_offset[3] <= {product_stride[7:0], 2'b00};
      active_jump <= load_jump;
    end
  end

  // window counters
  assign active_dual = active_radix == 2'd0;
  assign active_advance = active_dual ? 10'd2 : 10'd1;

  // The tests and the write base step of the next count step are registered in the cycles between
  // steps, and at the load from the values that the load writes, since the first step follows it
  // directly.
  always_ff @(posedge clk) begin
    if (active_load) begin
      step_wrap <= !load_dual && product_stride == 10'd1;
      write_step <= load_dual ? 10'd2 : ((product_stride == 10'd1) ? load_jump : 10'd1);
      step_last <= load_dual ? (product_distance <= 10'd2) : (product_distance == 10'd1);
      step_half <= load_dual && product_distance == 10'd1;
    end
    else begin
      step_wrap <= !active_dual && active_q + 10'd1 == active_stride;
      write_step <= active_dual ? 10'd2 : ((active_q + 10'd1 == active_stride) ? active_jump : 10'd1);
      step_last <= active_dual ? (active_read_base + 10'd2 >= active_distance) : (active_read_base + 10'd1 == active_distance);
      step_half <= active_dual && (active_read_base + 10'd1 == active_distance);
    end
  end

  // The phase after the next wrap, likewise, in halves over window cycles 1 and 2. The load sets the
  // phase to 0, so there the sum is the step alone.
  logic phase_clk;
  logic phase_carry;

  clk_gate u_phase_clock_gate (.clk(clk), .enable(active_load || phase == 2'd1 || phase == 2'd2), .test_enable(test_enable), .gclk(phase_clk));

  always_ff @(posedge phase_clk) begin
    if (active_load) begin
      phase_sum <= {product_step[29:0], 2'b00};
    end
    else if (phase == 2'd1) begin
      {phase_carry, phase_sum[15:0]} <= 17'(active_phase[15:0]) + 17'({active_step[13:0], 2'b00});
    end
    else begin
      phase_sum[31:16] <= active_phase[31:16] + active_step[29:14] + 16'(phase_carry);
    end
  end

  // the counters hold over the first pass, so the second pass repeats the window
  logic window_done;

  assign window_done = !active_two_pass || active_pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_valid <= 1'b0;
    end
    else if (active_load) begin
      active_valid <= 1'b1;
    end
    else if (count_step && step_last && window_done) begin
      active_valid <= 1'b0;
    end
  end

  clk_gate u_count_clock_gate (.clk(clk), .enable(active_load || count_step), .test_enable(test_enable), .gclk(count_clk));

  always_ff @(posedge count_clk) begin
    if (active_load) begin
      active_pass <= 1'b0;
      active_read_base <= '0;
      active_write_base <= '0;
      active_q <= '0;
      active_phase <= '0;
    end
    else if (!window_done) begin
      active_pass <= 1'b1;
    end
    else begin
      active_pass <= 1'b0;
      active_read_base <= active_read_base + active_advance;
      active_write_base <= active_write_base + write_step;
      if (step_wrap) begin
        active_q <= '0;
        active_phase <= phase_sum;
      end
      else begin
        active_q <= active_q + active_advance;
      end
    end
  end

  // window pipeline, word indices
  logic            index_valid;
  logic [4:0]      index_word_valid;
  logic [4:0]      index_write_valid;
  logic            index_pass;
  logic [4:0][9:0] index_read_word;
  logic [4:0][9:0] index_write_word;
  logic [2:0]      index_count;
  logic            index_last;
  logic [31:0]     index_phase;
  logic            index_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      index_valid <= 1'b0;
    end
    else if (phase == 2'd0) begin
      index_valid <= active_valid;
    end
  end

  // words read, and words written in this pass (the count covers the written positions)
  localparam logic [4:0] FIRST_PASS_WORDS = 5'((1 << (TWIDDLE_LANES + 1)) - 1);

  logic [4:0] word_valid_next;
  logic [4:0] write_valid_next;
  logic [2:0] count_next;
  logic [2:0] radix_size;

  always_comb begin
    case (active_radix)
      2'd0: word_valid_next = step_half ? 5'b00011 : 5'b01111;
      2'd1: word_valid_next = 5'b00111;
      2'd2: word_valid_next = 5'b01111;
      default: word_valid_next = 5'b11111;
    endcase
    case (active_radix)
      2'd0: radix_size = step_half ? 3'd2 : 3'd4;
      2'd1: radix_size = 3'd3;
      2'd2: radix_size = 3'd4;
      default: radix_size = 3'd5;
    endcase
    if (!active_two_pass) begin
      write_valid_next = word_valid_next;
      count_next = radix_size;
    end
    else if (!active_pass) begin
      write_valid_next = word_valid_next & FIRST_PASS_WORDS;
      count_next = 3'(TWIDDLE_LANES + 1);
    end
    else begin
      write_valid_next = word_valid_next & ~FIRST_PASS_WORDS;
      count_next = radix_size - 3'(TWIDDLE_LANES);
    end
  end

  clk_gate u_word_clock_gate (.clk(clk), .enable(count_step), .test_enable(test_enable), .gclk(index_clk));

  always_ff @(posedge index_clk) begin
    index_read_word[0] <= active_read_base;
    index_write_word[0] <= active_write_base;
    for (int k = 1; k < 5; k++) begin
      index_read_word[k] <= active_read_base + active_read_offset[k-1];
      index_write_word[k] <= active_write_base + active_write_offset[k-1];
    end
    index_word_valid <= word_valid_next;
    index_write_valid <= write_valid_next;
    index_count <= count_next;
    index_pass <= active_pass;
    index_last <= step_last && window_done;
    index_phase <= active_phase;
  end

  // placement and groups
  logic [4:0][1:0] read_bank;
  logic [4:0][1:0] write_bank;
  logic [4:0]      read_group;
  logic [4:0]      write_group;

  for (genvar k = 0; k < 5; k++) begin : g_place
    bank_placement u_read_place (
      .word     (index_read_word[k]),
      .place_a1 (active_a1),
      .place_a2 (active_a2),
      .bank     (read_bank[k])
    );

    bank_placement u_write_place (
      .word     (index_write_word[k]),
      .place_a1 (active_a1),
      .place_a2 (active_a2),
      .bank     (write_bank[k])
    );
  end

  // a word goes to the second access cycle when an earlier word of the window shares its bank
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      read_group[k] = 1'b0;
      write_group[k] = 1'b0;
      for (int j = 0; j < k; j++) begin
        if (index_word_valid[j] && read_bank[j] == read_bank[k]) begin
          read_group[k] = 1'b1;
        end
        if (index_write_valid[j] && write_bank[j] == write_bank[k]) begin
          write_group[k] = 1'b1;
        end
      end
    end
  end

  logic [4:0]      placed_word_valid;
  logic [4:0]      placed_write_valid;
  logic [4:0][1:0] placed_read_bank;
  logic [4:0][1:0] placed_write_bank;
  logic [4:0]      placed_read_group;
  logic [4:0]      placed_write_group;
  logic [4:0][7:0] placed_read_row;
  logic [4:0][7:0] placed_write_row;

  logic placed_clk;

  clk_gate u_bank_clock_gate (.clk(clk), .enable(phase == 2'd1 && index_valid), .test_enable(test_enable), .gclk(placed_clk));

  always_ff @(posedge placed_clk) begin
    placed_word_valid <= index_word_valid;
    placed_write_valid <= index_write_valid;
    placed_read_bank <= read_bank;
    placed_write_bank <= write_bank;
    placed_read_group <= read_group;
    placed_write_group <= write_group;
    for (int k = 0; k < 5; k++) begin
      placed_read_row[k] <= active_base + index_read_word[k][9:2];
      placed_write_row[k] <= active_base + index_write_word[k][9:2];
    end
  end

  // Output k of a window is written from assembly position k, except in a second pass, where lane j
  // carries output L+1+j to position j+1, and in a dual radix 2 with two lanes, where output 2 takes the
  // second direct delay at position 3 and output 3 comes from lane 1 at position 2.
  logic [4:0][2:0] write_position;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      write_position[k] = 3'(k);
      if (index_pass) begin
        write_position[k] = 3'(k - TWIDDLE_LANES);
      end
      else if (TWIDDLE_LANES == 2 && active_dual && k == 2) begin
        write_position[k] = 3'd3;
      end
      else if (TWIDDLE_LANES == 2 && active_dual && k == 3) begin
        write_position[k] = 3'd2;
      end
    end
  end

  // per-bank access lists, held for the compute loop's registers at the end of window cycle 3
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      for (int b = 0; b < 4; b++) begin
        window_read_ce[g][b] = 1'b0;
        window_read_row[g][b] = '0;
        window_write_ce[g][b] = 1'b0;
        window_write_row[g][b] = '0;
        window_write_word[g][b] = '0;
        for (int k = 0; k < 5; k++) begin
          if (placed_word_valid[k] && placed_read_bank[k] == 2'(b) && placed_read_group[k] == 1'(g)) begin
            window_read_ce[g][b] = 1'b1;
            window_read_row[g][b] = placed_read_row[k];
          end
          if (placed_write_valid[k] && placed_write_bank[k] == 2'(b) && placed_write_group[k] == 1'(g)) begin
            window_write_ce[g][b] = 1'b1;
            window_write_row[g][b] = placed_write_row[k];
            window_write_word[g][b] = write_position[k];
          end
        end
      end
    end
  end

  assign window_valid = index_valid && phase == 2'd3;
  assign window_word_valid = placed_word_valid;
  assign window_word_bank = placed_read_bank;
  assign window_word_group = placed_read_group;
  assign window_src = active_src;
  assign window_dst = active_dst;
  assign window_radix = active_radix;
  assign window_count = index_count;
  assign window_shift = active_shift;
  assign window_user = active_user;
  assign window_last = index_last;
  assign window_pass = index_pass;
  assign window_final = active_final;
  assign window_next_code = active_next_code;
  assign window_phase = index_phase;
  assign window_step = active_step;

  // at most two words of a window in one bank
  always_ff @(posedge clk) begin
    if (!rst && rst_pin_n && !test_enable && index_valid && phase == 2'd1) begin
      for (int k = 0; k < 5; k++) begin
        for (int j = 0; j < k; j++) begin
          for (int i = 0; i < j; i++) begin
            assert (!(index_word_valid[k] && index_word_valid[j] && index_word_valid[i] && read_bank[i] == read_bank[k] && read_bank[j] == read_bank[k]))
              else $error("addr_gen: three reads in bank %0d", read_bank[k]);
            assert (!(index_write_valid[k] && index_write_valid[j] && index_write_valid[i] && write_bank[i] == write_bank[k] && write_bank[j] == write_bank[k]))
              else $error("addr_gen: three writes in bank %0d", write_bank[k]);
          end
        end
      end
    end
  end

  // a second pass re-reads its source, which the stage never writes
  always_ff @(posedge clk) begin
    if (!rst && rst_pin_n && !test_enable && window_valid) begin
      assert (window_src != window_dst)
        else $error("addr_gen: stage reads and writes set %0d", window_src);
    end
  end

  // radix code of a stage, that of stage 0 for an index beyond the last
  function automatic logic [1:0] radix_of(input logic [11:0] radix, input logic [2:0] stage);
    radix_of = radix[1:0];
    for (int i = 1; i < 6; i++) begin
      if (stage == 3'(i)) begin
        radix_of = radix[2*i +: 2];
      end
    end
  endfunction

  function automatic logic [9:0] multiply_small10(input logic [9:0] value, input logic [2:0] factor);
    case (factor)
      3'd2: multiply_small10 = {value[8:0], 1'b0};
      3'd3: multiply_small10 = value + {value[8:0], 1'b0};
      3'd4: multiply_small10 = {value[7:0], 2'b00};
      default: multiply_small10 = value + {value[7:0], 2'b00};
    endcase
  endfunction

  // times the radix of code 0 to 3 (2 to 5), with one sum for 3 and 5
  function automatic logic [9:0] multiply_code10(input logic [9:0] value, input logic [1:0] code);
    logic [9:0] added;
    added = value + ((code == 2'd1) ? {value[8:0], 1'b0} : {value[7:0], 2'b00});
    case (code)
      2'd0: multiply_code10 = {value[8:0], 1'b0};
      2'd2: multiply_code10 = {value[7:0], 2'b00};
      default: multiply_code10 = added;
    endcase
  endfunction

  // a radix-2 stage is always the last, so the step is never doubled, and code 0 falls to the factor 5
  function automatic logic [31:0] multiply_code32(input logic [31:0] value, input logic [1:0] code);
    logic [31:0] added;
    added = value + ((code == 2'd1) ? {value[30:0], 1'b0} : {value[29:0], 2'b00});
    multiply_code32 = (code == 2'd2) ? {value[29:0], 2'b00} : added;
  endfunction

endmodule
