module in_unit (
  input  logic          clk,
  input  logic          rst,
  input  logic          test_enable,
  input  logic          enable,

  // descriptor and sample ports
  input  logic          desc_valid,
  output logic          desc_ready,
  input  logic [31:0]   desc_data,
  input  logic          smp_valid,
  output logic          smp_ready,
  input  logic [127:0]  smp_data,

  // placement by the scheduler
  output logic          place_valid,
  output logic          place_error,
  output logic [31:0]   place_desc,
  output logic [7:0]    place_rows,
  input  logic          place_grant,
  output logic          place_take,
  input  logic [1:0]    place_set,
  input  logic [7:0]    place_base,
  input  logic [4:0]    place_user,

  // loaded allocations
  output logic          load_done,
  output logic [4:0]    load_user,
  output logic [2:0]    load_shift,

  // load port of the buffers
  output logic          load_ce,
  output logic [1:0]    load_set,
  output logic [1:0]    load_bank,
  output logic [7:0]    load_addr,
  output logic [127:0]  load_wdata,

  output logic          err_pulse,
  output logic          loading
);

  // an offered descriptor is decoded and placed before it is taken
  logic        desc_ready_q;
  logic        desc_offer;
  logic        desc_taken;
  logic [31:0] desc_word;

  assign desc_ready = desc_ready_q & ~rst;
  assign place_take = desc_ready;

  always_ff @(posedge clk) begin
    desc_word <= desc_data;
    if (rst) begin
      desc_offer <= 1'b0;
      desc_taken <= 1'b0;
    end
    else begin
      desc_offer <= desc_valid & ~desc_ready;
      desc_taken <= desc_valid & desc_ready;
    end
  end

  // length decode
  logic        rom_legal;
  logic [2:0]  rom_stage_count;
  logic [11:0] rom_stage_radix;
  logic [9:0]  rom_a1;
  logic [9:0]  rom_a2;
  logic [31:0] rom_recip;
  logic [9:0]  rom_words;

  len_rom u_len_rom (
    .len         (desc_word[11:3]),
    .legal       (rom_legal),
    .stage_count (rom_stage_count),
    .stage_radix (rom_stage_radix),
    .place_a1    (rom_a1),
    .place_a2    (rom_a2),
    .recip       (rom_recip),
    .words       (rom_words)
  );

  logic        pending_valid;
  logic        pending_error;
  logic [2:0]  pending_first_code;
  logic [31:0] pending_desc;
  logic [10:0] pending_beats;
  logic [9:0]  pending_a1;
  logic [9:0]  pending_a2;
  logic [9:0]  start_end;

  assign start_end = {1'b0, desc_word[20:12]} + {1'b0, desc_word[11:3]};

  // load queue
  logic        head_valid;
  logic        head_error;
  logic [1:0]  head_set;
  logic [7:0]  head_base;
  logic [4:0]  head_user;
  logic [10:0] head_beats;
  logic [9:0]  head_a1;
  logic [9:0]  head_a2;
  logic [2:0]  head_code;
  logic [10:0] head_word;
  logic [1:0]  head_bank;
  logic [7:0]  head_row;
  logic        next_valid;
  logic        next_error;
  logic [1:0]  next_set;
  logic [7:0]  next_base;
  logic [4:0]  next_user;
  logic [10:0] next_beats;
  logic [9:0]  next_a1;
  logic [9:0]  next_a2;
  logic [2:0]  next_code;

  typedef enum logic [1:0] {
    OFFER_IDLE,
    OFFER_DECODED,
    OFFER_GRANTED
  } offer_state_t;

  offer_state_t offer_state;

  assign pending_valid = offer_state != OFFER_IDLE;
  assign place_valid = offer_state == OFFER_DECODED && !next_valid && enable;
  assign place_error = pending_error;
  assign place_desc = pending_desc;

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_state <= OFFER_IDLE;
      desc_ready_q <= 1'b0;
      err_pulse <= 1'b0;
    end
    else begin
      err_pulse <= desc_taken && pending_error;
      case (offer_state)
        OFFER_IDLE: begin
          if (desc_offer && enable) begin
            offer_state <= OFFER_DECODED;
          end
        end
        OFFER_DECODED: begin
          // a grant that meets a cleared enable is dropped, and the descriptor is offered again later
          if (place_grant) begin
            offer_state <= OFFER_GRANTED;
            desc_ready_q <= enable;
          end
          else if (!enable) begin
            offer_state <= OFFER_IDLE;
          end
        end
        default: begin
          // the source holds the descriptor, so it is taken at the end of this cycle
          offer_state <= OFFER_IDLE;
          desc_ready_q <= 1'b0;
        end
      endcase
    end
  end

  // decoded descriptor, held while it is placed and taken
  logic decode_clk;

  clk_gate u_decode_clock_gate (.clk(clk), .enable(offer_state == OFFER_IDLE), .test_enable(test_enable), .gclk(decode_clk));

  always_ff @(posedge decode_clk) begin
    pending_error <= !rom_legal || start_end > 10'd273;
    pending_desc <= {desc_word[31:3], 3'b000};
    pending_beats <= 11'(desc_word[11:3]) + 11'({desc_word[11:3], 1'b0});
    pending_a1 <= rom_a1;
    pending_a2 <= rom_a2;
    pending_first_code <= {1'b0, rom_stage_radix[1:0]};
    // rows of 3 len words, taken from the length itself rather than after the table
    place_rows <= rom_legal ? 8'((11'(desc_word[11:3]) + 11'({desc_word[11:3], 1'b0}) + 11'd3) >> 2) : 8'd0;
  end

  // sample port, credits in beats of placed allocations
  logic        smp_ready_q;
  logic        smp_taken;
  logic [127:0] smp_word;
  logic [11:0] credit;
  logic        credit_smp_taken;   // copies of the taken flags for the credit update, for fanout
  logic        credit_desc_taken;
  logic [11:0] credit_step;
  logic [11:0] credit_next;
  logic [11:0] beats_less_one;
  logic [1:0]  beats_small;
  logic [1:0]  credit_small;
  logic [1:0]  added_small;

  assign smp_ready = smp_ready_q & ~rst;

  // The decoded beats hold for at least three cycles before the take, so their forms for the credit
  // update are registered a cycle after the decode.
  always_ff @(posedge clk) begin
    beats_less_one <= 12'(pending_beats) - 12'd1;
    beats_small <= (pending_beats > 11'd3) ? 2'd3 : 2'(pending_beats);
  end

  always_comb begin
    case ({credit_desc_taken, credit_smp_taken})
      2'b10: credit_step = 12'(pending_beats);
      2'b11: credit_step = beats_less_one;
      2'b01: credit_step = 12'hfff;
      default: credit_step = '0;
    endcase
  end

  assign credit_next = credit + credit_step;

  // the ready test compares with at most two, so credits and beats count only up to three
  assign credit_small = (credit[11:2] != '0) ? 2'd3 : credit[1:0];
  assign added_small = credit_desc_taken ? beats_small : 2'd0;

  always_ff @(posedge clk) begin
    smp_word <= smp_data;
    if (rst) begin
      smp_taken <= 1'b0;
      credit_smp_taken <= 1'b0;
      credit_desc_taken <= 1'b0;
      smp_ready_q <= 1'b0;
      credit <= '0;
    end
    else begin
      smp_taken <= smp_valid & smp_ready;
      credit_smp_taken <= smp_valid & smp_ready;
      credit_desc_taken <= desc_valid & desc_ready;
      credit <= credit_next;
      smp_ready_q <= 3'(credit_small) + 3'(added_small) > 3'(smp_ready_q) + 3'(credit_smp_taken);
    end
  end

  // load queue and word placement
  logic       push;
  logic [1:0] bank_next;
  logic       head_end;
  logic       head_final;
  logic [7:0] word_row;

  // head_final (the next beat is the head's last) and word_row (the row of head_word) are kept a beat
  // ahead, so neither the end test nor the next row waits for an adder after the transfer
  assign head_end = smp_taken && head_final;

  // an allocation of zero beats has nothing to load
  assign push = desc_taken && beats_small != 2'd0;

  // the bank is only taken for a beat within the allocation
  bank_placement u_place (
    .word     (10'(head_word + 11'd1)),
    .place_a1 (head_a1),
    .place_a2 (head_a2),
    .bank     (bank_next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      head_word <= '0;
      head_final <= head_beats == 11'd1;
      word_row <= head_base;
    end
    else begin
      if (head_end && next_valid) begin
        head_error <= next_error;
        head_set <= next_set;
        head_base <= next_base;
        head_user <= next_user;
        head_beats <= next_beats;
        head_a1 <= next_a1;
        head_a2 <= next_a2;
        head_code <= next_code;
        head_word <= '0;
        head_bank <= '0;
        head_row <= next_base;
        head_final <= next_beats == 11'd1;
        word_row <= next_base;
        next_valid <= push;
      end
      else if (push && (!head_valid || head_end)) begin
        head_valid <= 1'b1;
        head_error <= pending_error;
        head_set <= place_set;
        head_base <= place_base;
        head_user <= place_user;
        head_beats <= pending_beats;
        head_a1 <= pending_a1;
        head_a2 <= pending_a2;
        head_code <= pending_first_code;
        head_word <= '0;
        head_bank <= '0;
        head_row <= place_base;
        head_final <= pending_beats == 11'd1;
        word_row <= place_base;
      end
      else if (head_end) begin
        head_valid <= 1'b0;
        head_word <= '0;
        head_final <= head_beats == 11'd1;
        word_row <= head_base;
      end
      else if (smp_taken) begin
        head_word <= head_word + 11'd1;
        head_bank <= bank_next;
        head_row <= word_row + 8'(head_word[1:0] == 2'd3);
        head_final <= head_word + 11'd2 == head_beats;
        word_row <= word_row + 8'(head_word[1:0] == 2'd3);
      end

      if (push && (head_end && next_valid || head_valid && !head_end)) begin
        next_valid <= 1'b1;
      end
    end
  end

  logic next_clk;

  clk_gate u_next_clock_gate (.clk(clk), .enable(push && (head_end && next_valid || head_valid && !head_end)), .test_enable(test_enable), .gclk(next_clk));

  always_ff @(posedge next_clk) begin
    next_error <= pending_error;
    next_set <= place_set;
    next_base <= place_base;
    next_user <= place_user;
    next_beats <= pending_beats;
    next_a1 <= pending_a1;
    next_a2 <= pending_a2;
    next_code <= pending_first_code;
  end

  // one more register on the load write, which crosses the whole macro row
  always_ff @(posedge clk) begin
    if (rst) begin
      load_ce <= 1'b0;
    end
    else begin
      load_ce <= smp_taken && head_valid && !head_error;
    end
    load_set <= head_set;
    load_bank <= head_bank;
    load_addr <= head_row;
    load_wdata <= smp_word;
  end

  // input peak and its shift over three register stages
  logic [3:0][15:0] peak_pair;
  logic [15:0]      peak_beat;
  logic [2:0]       peak_valid;
  logic [1:0]       peak_first;
  logic [1:0]       peak_last;
  logic [1:0][4:0]  peak_user;
  logic [1:0][2:0]  peak_code;
  logic             peak_done;
  logic [4:0]       done_user;
  logic [2:0]       next_shift;
  logic [2:0]       beat_shift;
  logic             beat_first;
  logic [2:0]       earlier_shift;
  logic [2:0]       first_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      peak_valid <= '0;
      peak_done <= 1'b0;
    end
    else begin
      peak_valid <= {peak_valid[1:0], smp_taken && head_valid && !head_error};
      peak_done <= peak_valid[1] && peak_last[1];
    end
    for (int i = 0; i < 4; i++) begin
      peak_pair[i] <= max16(magnitude(smp_word[32*i +: 16]), magnitude(smp_word[32*i+16 +: 16]));
    end
    peak_beat <= max4(peak_pair);
    peak_first <= {peak_first[0], head_word == 11'd0};
    peak_last <= {peak_last[0], head_end};
    peak_user <= {peak_user[0], head_user};
    peak_code <= {peak_code[0], head_code};
    if (peak_valid[1]) begin
      beat_shift <= next_shift;
      beat_first <= peak_first[1];
      earlier_shift <= first_shift;
      done_user <= peak_user[1];
    end
  end

  // The shift grows with the peak, so the shift of the allocation's peak is the largest shift of its
  // beats. Each beat's shift is taken as the beat's peak is registered, and the largest one a cycle later.
  bfp_shift u_first_shift (
    .peak      (peak_beat),
    .next_code (peak_code[1]),
    .shift     (next_shift)
  );

  assign first_shift = (beat_first || beat_shift > earlier_shift) ? beat_shift : earlier_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_done <= 1'b0;
    end
    else begin
      load_done <= peak_done;
    end
    load_user <= done_user;
    load_shift <= first_shift;
  end

  assign loading = head_valid || pending_valid || desc_taken || credit != 12'd0;

  function automatic logic [15:0] magnitude(input logic [15:0] value);
    magnitude = value[15] ? 16'(-value) : value;
  endfunction

  function automatic logic [15:0] max16(input logic [15:0] a, input logic [15:0] b);
    max16 = (a > b) ? a : b;
  endfunction

  // largest of four from all six comparisons at once, one compare deep
  function automatic logic [15:0] max4(input logic [3:0][15:0] value);
    logic [3:0] wins;
    wins[0] = value[0] >= value[1] && value[0] >= value[2] && value[0] >= value[3];
    wins[1] = value[1] > value[0] && value[1] >= value[2] && value[1] >= value[3];
    wins[2] = value[2] > value[0] && value[2] > value[1] && value[2] >= value[3];
    wins[3] = value[3] > value[0] && value[3] > value[1] && value[3] > value[2];
    max4 = '0;
    for (int i = 0; i < 4; i++) begin
      max4 = max4 | ({16{wins[i]}} & value[i]);
    end
  endfunction

endmodule
