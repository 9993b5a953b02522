module out_unit (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_enable,

  // drain job from the scheduler
  input  logic                 job_valid,
  output logic                 job_ready,
  input  logic                 job_error,
  input  logic [31:0]          job_desc,
  input  logic [7:0]           job_exponent,
  input  logic [2:0]           job_shift,
  input  logic [1:0]           job_set,
  input  logic [7:0]           job_base,
  output logic                 job_finished,
  output logic [1:0]           job_finished_set,

  // drain port of the buffers
  output logic [2:0][3:0]      drain_select,
  output logic [1:0]           drain_set,
  output logic [7:0]           drain_addr,
  input  logic [3:0][127:0]    drain_rdata,

  // output port
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [127:0]         out_data,
  output logic                 out_hdr,
  output logic                 out_last,

  output logic                 done_pulse,
  output logic                 draining
);

  // job decode
  logic        rom_legal;
  logic [2:0]  rom_stage_count;
  logic [11:0] rom_stage_radix;
  logic [9:0]  rom_a1;
  logic [9:0]  rom_a2;
  logic [31:0] rom_recip;
  logic [9:0]  rom_words;

  len_rom u_len_rom (
    .len         (job_desc[11:3]),
    .legal       (rom_legal),
    .stage_count (rom_stage_count),
    .stage_radix (rom_stage_radix),
    .place_a1    (rom_a1),
    .place_a2    (rom_a2),
    .recip       (rom_recip),
    .words       (rom_words)
  );

  // one token a cycle, the header or the read of one aligned row for one quarter
  typedef struct packed {
    logic       valid;
    logic       header;
    logic       last;
    logic [1:0] quarter;
    logic [2:0] count;
    logic [1:0] rotation;
    logic [3:0] select;
    logic [7:0] row;
  } token_t;

  logic        job_active;
  logic        job_header;
  logic        job_legal;
  logic [40:0] header_data;
  logic [2:0]  job_shift_q;
  logic [1:0]  job_set_q;
  logic [7:0]  job_base_q;
  logic [9:0]  job_a1;
  logic [9:0]  job_a2;
  logic [7:0]  row;
  logic [1:0]  quarter;
  logic [7:0]  last_row;
  logic [2:0]  last_count;
  logic [1:0]  rotation;
  logic        issue;
  logic        issue_last;
  token_t      token0;
  token_t      token1;
  token_t      token2;
  token_t      token3;

  bank_placement u_place (
    .word     ({row, 2'b00}),
    .place_a1 (job_a1),
    .place_a2 (job_a2),
    .bank     (rotation)
  );

  // the row and the count of the last read follow from the 3 len words of a legal job
  logic [1:0] last_words;

  assign last_words = 2'(job_desc[4:3] + {job_desc[3], 1'b0});

  // a beat that finds the port and the skid register full is dropped, and its reads are issued again
  logic replay;
  logic pipe_empty;

  assign pipe_empty = !token0.valid && !token1.valid && !token2.valid && !token3.valid;
  assign issue = job_active && !replay;
  assign issue_last = job_header ? !job_legal : (row == last_row && quarter == 2'd3);

  // a job starts once the previous one has left the pipeline, so a replay never crosses jobs
  assign job_ready = !job_active && pipe_empty && !job_finished;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_active <= 1'b0;
      job_finished <= 1'b0;
      drain_select <= '0;
      token0.valid <= 1'b0;
    end
    else begin
      job_finished <= token3.valid && token3.last && !replay && job_legal;
      drain_select <= '0;
      token0.valid <= issue;
      token0.header <= job_header;
      token0.last <= issue_last;
      token0.quarter <= quarter;
      token0.count <= (row == last_row) ? last_count : 3'd4;
      token0.rotation <= rotation;
      token0.select <= 4'b0001 << job_shift_q[1:0];
      token0.row <= row;
      if (issue) begin
        if (job_header) begin
          job_header <= 1'b0;
        end
        else begin
          for (int s = 0; s < 3; s++) begin
            drain_select[s] <= (job_set_q == 2'(s)) ? 4'b1111 : 4'b0000;
          end
          drain_addr <= job_base_q + row;
          drain_set <= job_set_q;
          if (row == last_row) begin
            row <= '0;
            quarter <= quarter + 2'd1;
          end
          else begin
            row <= row + 8'd1;
          end
        end
        if (issue_last) begin
          job_active <= 1'b0;
        end
      end
      if (replay) begin
        token0.valid <= 1'b0;
        job_active <= 1'b1;
        job_header <= token3.header;
        row <= token3.row;
        quarter <= token3.quarter;
      end
      if (job_valid && job_ready) begin
        job_active <= 1'b1;
        job_header <= 1'b1;
        job_legal <= !job_error;
        header_data <= {job_error, job_error ? 8'd0 : job_exponent, job_desc};
        job_shift_q <= job_shift;
        job_set_q <= job_set;
        job_base_q <= job_base;
        job_a1 <= rom_a1;
        job_a2 <= rom_a2;
        last_row <= rom_legal ? 8'((11'(job_desc[11:3]) + 11'({job_desc[11:3], 1'b0}) - 11'd1) >> 2) : 8'hff;
        last_count <= (!rom_legal || last_words == 2'd0) ? 3'd4 : {1'b0, last_words};
        row <= '0;
        quarter <= '0;
      end
    end
  end

  assign job_finished_set = job_set_q;

  // read data, then radix-4 across the slots with the rounding constant
  logic [3:0][127:0]     capture;
  logic [3:0][1:0][17:0] sum;
  logic [3:0][1:0][16:0] carry;
  logic [2:0]            rounding;
  logic                  capture_clk;

  clk_gate u_capture_clock_gate (.clk(clk), .enable(token1.valid && !token1.header), .test_enable(test_enable), .gclk(capture_clk));

  // Words are put back in row order as they are captured. Each word and half has its own copy of the
  // quarter's operation, as the inversion of each slot, and the rounding constant is formed here too.
  // Quarter 1 adds j times the odd pair and quarter 3 subtracts it.
  typedef struct packed {
    logic swap_first;
    logic swap_second;
    logic negate_even;
    logic negate_first;
    logic negate_second;
  } operation_t;

  operation_t [3:0][1:0] operation;

  always_ff @(posedge capture_clk) begin
    for (int i = 0; i < 4; i++) begin
      capture[i] <= drain_rdata[2'(i) + token1.rotation];
      for (int c = 0; c < 2; c++) begin
        operation[i][c].swap_first <= token1.quarter[0];
        operation[i][c].swap_second <= token1.quarter[0];
        operation[i][c].negate_even <= token1.quarter[0];
      end
      operation[i][0].negate_first <= token1.quarter[0] ^ token1.quarter[1];
      operation[i][0].negate_second <= token1.quarter[1];
      operation[i][1].negate_first <= token1.quarter[1];
      operation[i][1].negate_second <= token1.quarter[0] ^ token1.quarter[1];
    end
    rounding <= token1.select[3:1] + 3'(token1.quarter[0]) + 3'(token1.quarter[1]) + 3'(^token1.quarter);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      token1.valid <= 1'b0;
      token2.valid <= 1'b0;
      token3.valid <= 1'b0;
    end
    else begin
      token1 <= token0;
      token2 <= token1;
      token3 <= token2;
      if (replay) begin
        token1.valid <= 1'b0;
        token2.valid <= 1'b0;
        token3.valid <= 1'b0;
      end
    end
  end

  logic sum_clk;

  clk_gate u_sum_clock_gate (.clk(clk), .enable(token2.valid && !token2.header), .test_enable(test_enable), .gclk(sum_clk));

  // The four slots and the rounding constant are reduced in one carry-save tree to a sum and a carry
  // word, which the next stage adds. A negated slot is inverted, and its +1 joins the constant.
  always_ff @(posedge sum_clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int c = 0; c < 2; c++) begin
        logic [127:0] word;
        logic [15:0]  odd_first;
        logic [15:0]  odd_second;
        word = capture[i];
        odd_first = operation[i][c].swap_first ? word[48 - 16*c +: 16] : word[32 + 16*c +: 16];
        odd_second = operation[i][c].swap_second ? word[112 - 16*c +: 16] : word[96 + 16*c +: 16];
        {sum[i][c], carry[i][c]} <= compress(sext(word[16*c +: 16]),
                                             sext(word[64 + 16*c +: 16]) ^ {18{operation[i][c].negate_even}},
                                             sext(odd_first) ^ {18{operation[i][c].negate_first}},
                                             sext(odd_second) ^ {18{operation[i][c].negate_second}},
                                             {15'd0, rounding});
      end
    end
  end

  // add, then pack samples into beats across quarter boundaries
  logic [3:0][31:0] fresh;
  logic [2:0][31:0] left;
  logic [1:0]       left_count;
  logic [3:0][3:0]  left_one;
  logic [6:0][31:0] joined;
  logic [2:0]       total;
  logic [1:0]       left_next;
  logic [129:0]     beat;
  logic             beat_valid;

  // left_count is kept one-hot as well, one copy for each pair of joined words
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      fresh[i] = {drop_bits(sum[i][1] + {carry[i][1], 1'b0}, token3.select),
                  drop_bits(sum[i][0] + {carry[i][0], 1'b0}, token3.select)};
    end
    for (int i = 0; i < 7; i++) begin
      joined[i] = '0;
      for (int k = 0; k < 4; k++) begin
        if (i < k) begin
          joined[i] = joined[i] | ({32{left_one[i/2][k]}} & left[i]);
        end
        else if (i - k < 4) begin
          joined[i] = joined[i] | ({32{left_one[i/2][k]}} & fresh[i - k]);
        end
      end
    end
    total = 3'(left_count) + token3.count;
    if (token3.header) begin
      beat = {1'b1, header_data[40], 87'd0, header_data};
      beat_valid = token3.valid;
    end
    else begin
      beat = {1'b0, token3.last, joined[3], joined[2], joined[1], joined[0]};
      beat_valid = token3.valid && total >= 3'd4;
    end
  end

  logic left_update;
  logic left_clk;

  assign left_update = token3.valid && !token3.header && !replay;
  assign left_next = (total >= 3'd4) ? 2'(total - 3'd4) : 2'(total);

  always_ff @(posedge clk) begin
    if (rst) begin
      left_count <= '0;
      left_one <= {4{4'b0001}};
    end
    else if (left_update) begin
      left_count <= left_next;
      left_one <= {4{4'(1 << left_next)}};
    end
  end

  clk_gate u_left_clock_gate (.clk(clk), .enable(left_update), .test_enable(test_enable), .gclk(left_clk));

  always_ff @(posedge left_clk) begin
    if (total >= 3'd4) begin
      left[0] <= joined[4];
      left[1] <= joined[5];
      left[2] <= joined[6];
    end
    else begin
      left[0] <= joined[0];
      left[1] <= joined[1];
      left[2] <= joined[2];
    end
  end

  // output register and one skid register
  logic         out_valid_q;
  logic         out_take;
  logic         skid_valid;
  logic [129:0] skid;

  assign out_valid = out_valid_q & ~rst;
  assign out_take = out_valid_q && out_ready;
  assign replay = beat_valid && out_valid_q && skid_valid;

  logic skid_clk;

  clk_gate u_skid_clock_gate (.clk(clk), .enable(beat_valid && out_valid_q && !skid_valid), .test_enable(test_enable), .gclk(skid_clk));

  always_ff @(posedge skid_clk) begin
    skid <= beat;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      done_pulse <= 1'b0;
    end
    else begin
      if (skid_valid) begin
        skid_valid <= !out_take;
      end
      else begin
        skid_valid <= beat_valid && out_valid_q && !out_take;
      end
      done_pulse <= out_take && out_hdr;
    end
  end

  // The output registers load through clock gates, so that out_ready reaches them at one pin, the gate's
  // enable. A load enable in their data logic takes the port on two pins of each register's gate, which the
  // timing model counts as switching together.
  logic out_load;
  logic data_clk;
  logic frame_clk;

  assign out_load = !out_valid_q || out_ready;

  clk_gate u_data_clock_gate (.clk(clk), .enable(out_load), .test_enable(test_enable), .gclk(data_clk));
  clk_gate u_frame_clock_gate (.clk(clk), .enable(rst || out_load), .test_enable(test_enable), .gclk(frame_clk));

  always_ff @(posedge data_clk) begin
    out_data <= skid_valid ? skid[127:0] : beat[127:0];
  end

  always_ff @(posedge frame_clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      out_hdr <= 1'b0;
      out_last <= 1'b0;
    end
    else begin
      out_valid_q <= out_valid_q ? skid_valid || beat_valid : beat_valid;
      out_hdr <= skid_valid ? skid[129] : beat[129];
      out_last <= skid_valid ? skid[128] : beat[128];
    end
  end

  assign draining = job_active || !pipe_empty || skid_valid || out_valid_q;

  // five terms to a sum and a carry word in three levels of full adders; the carry word leaves out its
  // low bit, which is always 0
  function automatic logic [34:0] compress(input logic [17:0] a, input logic [17:0] b, input logic [17:0] c,
                                           input logic [17:0] d, input logic [17:0] e);
    logic [17:0] sum1;
    logic [17:0] carry1;
    logic [17:0] sum2;
    logic [17:0] carry2;
    logic [17:0] sum3;
    logic [17:0] carry3;
    sum1 = a ^ b ^ c;
    carry1 = {(a[16:0] & b[16:0]) | (a[16:0] & c[16:0]) | (b[16:0] & c[16:0]), 1'b0};
    sum2 = sum1 ^ d ^ e;
    carry2 = {(sum1[16:0] & d[16:0]) | (sum1[16:0] & e[16:0]) | (d[16:0] & e[16:0]), 1'b0};
    sum3 = sum2 ^ carry1 ^ carry2;
    carry3 = {(sum2[16:0] & carry1[16:0]) | (sum2[16:0] & carry2[16:0]) | (carry1[16:0] & carry2[16:0]), 1'b0};
    compress = {sum3, carry3[17:1]};
  endfunction

  // the rounding constant is already in the sum
  function automatic logic [15:0] drop_bits(input logic [17:0] value, input logic [3:0] select);
    drop_bits = '0;
    for (int s = 0; s < 4; s++) begin
      if (select[s]) begin
        drop_bits = drop_bits | 16'($signed(value) >>> s);
      end
    end
  endfunction

  function automatic logic [17:0] sext(input logic [15:0] value);
    sext = {{2{value[15]}}, value};
  endfunction

endmodule
