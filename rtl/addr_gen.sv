module addr_gen (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,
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
  output logic                  win_valid,
  output logic [1:0]            win_src,
  output logic [1:0]            win_dst,
  output logic [1:0][3:0]       win_rd_ce,
  output logic [1:0][3:0][7:0]  win_rd_row,
  output logic [4:0]            win_word_valid,
  output logic [4:0][1:0]       win_word_bank,
  output logic [4:0]            win_word_group,
  output logic [1:0][3:0]       win_wr_ce,
  output logic [1:0][3:0][7:0]  win_wr_row,
  output logic [1:0][3:0][2:0]  win_wr_word,
  output logic [1:0]            win_radix,
  output logic [2:0]            win_count,
  output logic [2:0]            win_shift,
  output logic [4:0]            win_user,
  output logic                  win_last,
  output logic                  win_final,
  output logic [2:0]            win_next_code,
  output logic [31:0]           win_phase,
  output logic [31:0]           win_step,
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
  logic [15:0]  setup_radix;
  logic [9:0]   setup_a1;
  logic [9:0]   setup_a2;
  logic [9:0]   product_stride;
  logic [9:0]   product_distance;
  logic [31:0]  product_step;
  logic [2:0]   setup_factor;
  logic [1:0]   setup_code;

  // active stage
  logic         act_valid;
  logic [4:0]   act_user;
  logic [7:0]   act_base;
  logic [1:0]   act_src;
  logic [1:0]   act_dst;
  logic [2:0]   act_shift;
  logic [1:0]   act_radix;
  logic         act_final;
  logic [2:0]   act_next_code;
  logic [9:0]   act_distance;
  logic [9:0]   act_stride;
  logic [3:0][9:0] act_read_offset;
  logic [3:0][9:0] act_write_offset;
  logic [9:0]   act_jump;
  logic [31:0]  act_step;
  logic [9:0]   act_a1;
  logic [9:0]   act_a2;
  logic [9:0]   act_read_base;
  logic [9:0]   act_write_base;
  logic [9:0]   act_q;
  logic [31:0]  act_phase;

  logic         act_dual;
  logic         act_last;
  logic         act_half;
  logic [9:0]   act_advance;

  assign req_ready = !next_full;
  assign busy = next_full || act_valid || setup_state != SETUP_IDLE;

  assign setup_code = setup_radix[2*setup_index +: 2];
  assign setup_factor = 3'(setup_code) + 3'd2;

  // the next stage becomes active at the end of window cycle 3, when the last bundle has been taken
  logic act_load;
  logic next_clk;
  logic setup_clk;
  logic product_clk;
  logic act_clk;
  logic count_clk;
  logic setup_start;
  logic count_step;

  assign setup_start = setup_state == SETUP_IDLE && next_full;
  assign act_load = setup_state == SETUP_WAIT && !act_valid && phase == 2'd3;
  assign count_step = act_valid && phase == 2'd0;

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
          if (act_load) begin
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
    setup_radix <= {4'd0, rom_stage_radix};
    setup_a1 <= rom_a1;
    setup_a2 <= rom_a2;
  end

  // stride = product of the earlier radices, distance = product of the others, step = stride * R_N
  clk_gate u_product_clock_gate (.clk(clk), .enable(setup_start || setup_state == SETUP_PRODUCT), .test_enable(test_enable), .gclk(product_clk));

  always_ff @(posedge product_clk) begin
    if (setup_start) begin
      product_stride <= 10'd1;
      product_distance <= 10'd1;
      product_step <= rom_recip;
    end
    else begin
      if (setup_index < next_stage) begin
        product_stride <= multiply_small10(product_stride, setup_factor);
        product_step <= multiply_small32(product_step, setup_factor);
      end
      if (setup_index != next_stage) begin
        product_distance <= multiply_small10(product_distance, setup_factor);
      end
    end
  end

  // active stage
  logic [1:0] load_radix;
  logic       load_dual;

  assign load_radix = setup_radix[2*next_stage +: 2];
  assign load_dual = load_radix == 2'd0;

  clk_gate u_active_clock_gate (.clk(clk), .enable(act_load), .test_enable(test_enable), .gclk(act_clk));

  always_ff @(posedge act_clk) begin
    act_user <= next_user;
    act_base <= next_base;
    act_src <= next_src;
    act_dst <= next_dst;
    act_shift <= next_shift;
    act_radix <= load_radix;
    act_final <= next_stage == setup_count - 3'd1;
    act_next_code <= (next_stage == setup_count - 3'd1) ? 3'd4 : {1'b0, setup_radix[2*(next_stage+3'd1) +: 2]};
    act_distance <= product_distance;
    act_stride <= product_stride;
    act_step <= product_step;
    act_a1 <= setup_a1;
    act_a2 <= setup_a2;
    if (load_dual) begin
      act_read_offset[0] <= product_distance;
      act_read_offset[1] <= 10'd1;
      act_read_offset[2] <= product_distance + 10'd1;
      act_read_offset[3] <= '0;
      act_write_offset[0] <= product_distance;
      act_write_offset[1] <= 10'd1;
      act_write_offset[2] <= product_distance + 10'd1;
      act_write_offset[3] <= '0;
      act_jump <= '0;
    end
    else begin
      act_read_offset[0] <= product_distance;
      act_read_offset[1] <= {product_distance[8:0], 1'b0};
      act_read_offset[2] <= product_distance + {product_distance[8:0], 1'b0};
      act_read_offset[3] <= {product_distance[7:0], 2'b00};
      act_write_offset[0] <= product_stride;
      act_write_offset[1] <= {product_stride[8:0], 1'b0};
      act_write_offset[2] <= product_stride + {product_stride[8:0], 1'b0};
      act_write_offset[3] <= {product_stride[7:0], 2'b00};
      act_jump <= 10'd1 + multiply_small10(product_stride, 3'(load_radix) + 3'd1);
    end
  end

  // window counters
  assign act_dual = act_radix == 2'd0;
  assign act_advance = act_dual ? 10'd2 : 10'd1;
  assign act_last = act_dual ? (act_read_base + 10'd2 >= act_distance) : (act_read_base + 10'd1 == act_distance);
  assign act_half = act_dual && (act_read_base + 10'd1 == act_distance);

  always_ff @(posedge clk) begin
    if (rst) begin
      act_valid <= 1'b0;
    end
    else if (act_load) begin
      act_valid <= 1'b1;
    end
    else if (count_step && act_last) begin
      act_valid <= 1'b0;
    end
  end

  clk_gate u_count_clock_gate (.clk(clk), .enable(act_load || count_step), .test_enable(test_enable), .gclk(count_clk));

  always_ff @(posedge count_clk) begin
    if (act_load) begin
      act_read_base <= '0;
      act_write_base <= '0;
      act_q <= '0;
      act_phase <= '0;
    end
    else begin
      act_read_base <= act_read_base + act_advance;
      if (!act_dual && act_q + 10'd1 == act_stride) begin
        act_q <= '0;
        act_write_base <= act_write_base + act_jump;
        act_phase <= act_phase + {act_step[29:0], 2'b00};
      end
      else begin
        act_q <= act_q + act_advance;
        act_write_base <= act_write_base + act_advance;
      end
    end
  end

  // window pipeline, word indices
  logic            w1_valid;
  logic [4:0]      w1_word_valid;
  logic [4:0][9:0] w1_read_word;
  logic [4:0][9:0] w1_write_word;
  logic [2:0]      w1_count;
  logic            w1_last;
  logic [31:0]     w1_phase;
  logic            w1_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      w1_valid <= 1'b0;
    end
    else if (phase == 2'd0) begin
      w1_valid <= act_valid;
    end
  end

  clk_gate u_word_clock_gate (.clk(clk), .enable(count_step), .test_enable(test_enable), .gclk(w1_clk));

  always_ff @(posedge w1_clk) begin
    w1_read_word[0] <= act_read_base;
    w1_write_word[0] <= act_write_base;
    for (int k = 1; k < 5; k++) begin
      w1_read_word[k] <= act_read_base + act_read_offset[k-1];
      w1_write_word[k] <= act_write_base + act_write_offset[k-1];
    end
    case (act_radix)
      2'd0: w1_word_valid <= act_half ? 5'b00011 : 5'b01111;
      2'd1: w1_word_valid <= 5'b00111;
      2'd2: w1_word_valid <= 5'b01111;
      default: w1_word_valid <= 5'b11111;
    endcase
    case (act_radix)
      2'd0: w1_count <= act_half ? 3'd2 : 3'd4;
      2'd1: w1_count <= 3'd3;
      2'd2: w1_count <= 3'd4;
      default: w1_count <= 3'd5;
    endcase
    w1_last <= act_last;
    w1_phase <= act_phase;
  end

  // placement and groups
  logic [4:0][1:0] read_bank;
  logic [4:0][1:0] write_bank;
  logic [4:0]      read_group;
  logic [4:0]      write_group;

  for (genvar k = 0; k < 5; k++) begin : g_place
    bank_placement u_read_place (
      .word     (w1_read_word[k]),
      .place_a1 (act_a1),
      .place_a2 (act_a2),
      .bank     (read_bank[k])
    );

    bank_placement u_write_place (
      .word     (w1_write_word[k]),
      .place_a1 (act_a1),
      .place_a2 (act_a2),
      .bank     (write_bank[k])
    );
  end

  // a word goes to the second access cycle when an earlier word of the window shares its bank
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      read_group[k] = 1'b0;
      write_group[k] = 1'b0;
      for (int j = 0; j < k; j++) begin
        if (w1_word_valid[j] && read_bank[j] == read_bank[k]) begin
          read_group[k] = 1'b1;
        end
        if (w1_word_valid[j] && write_bank[j] == write_bank[k]) begin
          write_group[k] = 1'b1;
        end
      end
    end
  end

  logic [4:0]      w2_word_valid;
  logic [4:0][1:0] w2_read_bank;
  logic [4:0][1:0] w2_write_bank;
  logic [4:0]      w2_read_group;
  logic [4:0]      w2_write_group;
  logic [4:0][7:0] w2_read_row;
  logic [4:0][7:0] w2_write_row;

  logic w2_clk;

  clk_gate u_bank_clock_gate (.clk(clk), .enable(phase == 2'd1 && w1_valid), .test_enable(test_enable), .gclk(w2_clk));

  always_ff @(posedge w2_clk) begin
    w2_word_valid <= w1_word_valid;
    w2_read_bank <= read_bank;
    w2_write_bank <= write_bank;
    w2_read_group <= read_group;
    w2_write_group <= write_group;
    for (int k = 0; k < 5; k++) begin
      w2_read_row[k] <= act_base + w1_read_word[k][9:2];
      w2_write_row[k] <= act_base + w1_write_word[k][9:2];
    end
  end

  // per-bank access lists, held for the compute loop's registers at the end of window cycle 3
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      for (int b = 0; b < 4; b++) begin
        win_rd_ce[g][b] = 1'b0;
        win_rd_row[g][b] = '0;
        win_wr_ce[g][b] = 1'b0;
        win_wr_row[g][b] = '0;
        win_wr_word[g][b] = '0;
        for (int k = 0; k < 5; k++) begin
          if (w2_word_valid[k] && w2_read_bank[k] == 2'(b) && w2_read_group[k] == 1'(g)) begin
            win_rd_ce[g][b] = 1'b1;
            win_rd_row[g][b] = w2_read_row[k];
          end
          if (w2_word_valid[k] && w2_write_bank[k] == 2'(b) && w2_write_group[k] == 1'(g)) begin
            win_wr_ce[g][b] = 1'b1;
            win_wr_row[g][b] = w2_write_row[k];
            win_wr_word[g][b] = 3'(k);
          end
        end
      end
    end
  end

  assign win_valid = w1_valid && phase == 2'd3;
  assign win_word_valid = w2_word_valid;
  assign win_word_bank = w2_read_bank;
  assign win_word_group = w2_read_group;
  assign win_src = act_src;
  assign win_dst = act_dst;
  assign win_radix = act_radix;
  assign win_count = w1_count;
  assign win_shift = act_shift;
  assign win_user = act_user;
  assign win_last = w1_last;
  assign win_final = act_final;
  assign win_next_code = act_next_code;
  assign win_phase = w1_phase;
  assign win_step = act_step;

  // at most two words of a window in one bank
  always_ff @(posedge clk) begin
    if (!rst && w1_valid && phase == 2'd1) begin
      for (int k = 0; k < 5; k++) begin
        for (int j = 0; j < k; j++) begin
          for (int i = 0; i < j; i++) begin
            assert (!(w1_word_valid[k] && w1_word_valid[j] && w1_word_valid[i] && read_bank[i] == read_bank[k] && read_bank[j] == read_bank[k]))
              else $error("addr_gen: three reads in bank %0d", read_bank[k]);
            assert (!(w1_word_valid[k] && w1_word_valid[j] && w1_word_valid[i] && write_bank[i] == write_bank[k] && write_bank[j] == write_bank[k]))
              else $error("addr_gen: three writes in bank %0d", write_bank[k]);
          end
        end
      end
    end
  end

  function automatic logic [9:0] multiply_small10(input logic [9:0] value, input logic [2:0] factor);
    case (factor)
      3'd2: multiply_small10 = {value[8:0], 1'b0};
      3'd3: multiply_small10 = value + {value[8:0], 1'b0};
      3'd4: multiply_small10 = {value[7:0], 2'b00};
      default: multiply_small10 = value + {value[7:0], 2'b00};
    endcase
  endfunction

  function automatic logic [31:0] multiply_small32(input logic [31:0] value, input logic [2:0] factor);
    case (factor)
      3'd2: multiply_small32 = {value[30:0], 1'b0};
      3'd3: multiply_small32 = value + {value[30:0], 1'b0};
      3'd4: multiply_small32 = {value[29:0], 2'b00};
      default: multiply_small32 = value + {value[29:0], 2'b00};
    endcase
  endfunction

endmodule
