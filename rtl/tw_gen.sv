module tw_gen #(
  parameter int TWIDDLE_LANES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  // the core reset pin as driven; the assertions also wait for it, since rst follows it two edges late
  input  logic        rst_pin_n,
  input  logic        in_valid,
  input  logic [31:0] in_phase,
  input  logic [1:0]  in_radix,
  input  logic        in_pass,
  output logic        out_valid,
  output logic [35:0] out_tw1,
  output logic [35:0] out_tw2,
  output logic [35:0] out_tw3,
  output logic [35:0] out_tw4,
  input  logic        tbl_we,
  input  logic [7:0]  tbl_addr,
  input  logic [63:0] tbl_data,
  output logic        tw_busy
);

  localparam int TW_LATENCY = 8;

  localparam logic [1:0] DUAL2 = 2'd0;
  localparam logic [35:0] ONE = {18'sd0, 18'sd65536};

  // Sums cross a register as two words (carry-save), and their carry chain runs in the next stage. Rows
  // are added modulo 2^44, three at a time in full adders, until the words that the register takes are
  // left.
  localparam int MAX_ROWS = 20;

  typedef logic [MAX_ROWS-1:0][43:0] rows_t;
  typedef logic [8:0][43:0] booth_rows_t;

  function automatic rows_t compress(input rows_t rows, input int count, input int left);
    rows_t current;
    rows_t reduced;
    int have;
    int made;
    current = rows;
    have = count;
    for (int level = 0; level < 8; level++) begin
      if (have > left) begin
        reduced = '0;
        made = 0;
        for (int first = 0; first < MAX_ROWS; first += 3) begin
          if (first + 2 < have) begin
            reduced[made] = current[first] ^ current[first + 1] ^ current[first + 2];
            reduced[made + 1] = ((current[first] & current[first + 1]) | (current[first] & current[first + 2])
                                 | (current[first + 1] & current[first + 2])) << 1;
            made += 2;
          end
          else begin
            for (int rest = first; rest < have; rest++) begin
              reduced[made] = current[rest];
              made += 1;
            end
          end
        end
        current = reduced;
        have = made;
      end
    end
    return current;
  endfunction

  // Radix-4 Booth rows of the 18-bit multiplier plus its low bit. A row is the multiplicand times one
  // digit with the sign bit inverted, so it is 2^19 more than that product, which booth_offset takes back.
  // The +1 of a negative digit goes into the free low bits of the next row, and the caller adds that of
  // the last digit.
  function automatic booth_rows_t booth_rows(input logic [19:0] multiplicand, input logic [17:0] multiplier,
                                             input logic low, input logic negate, input int shift);
    booth_rows_t rows;
    logic [18:0] bits;
    logic [2:0]  digit;
    logic        one;
    logic        two;
    logic [19:0] magnitude;
    logic [19:0] product;
    bits = {multiplier, low};
    for (int k = 0; k < 9; k++) begin
      digit = bits[2 * k +: 3];
      one = digit[1] ^ digit[0];
      two = (digit[2] && !digit[1] && !digit[0]) || (!digit[2] && digit[1] && digit[0]);
      magnitude = two ? multiplicand << 1 : (one ? multiplicand : '0);
      product = magnitude ^ {20{digit[2] ^ negate}};
      rows[k] = 44'({!product[19], product[18:0]}) << (2 * k + shift);
      if (k > 0) begin
        rows[k][2 * k - 2 + shift] = bits[2 * k] ^ negate;
      end
    end
    return rows;
  endfunction

  function automatic logic [43:0] booth_offset(input int shift);
    logic [43:0] offset;
    offset = '0;
    for (int k = 0; k < 9; k++) begin
      offset = offset - (44'd1 << (19 + 2 * k + shift));
    end
    return offset;
  endfunction

  // Booth digits of an 18-bit multiplier plus its low bit, each as its one, two and sign (negate folded in)
  typedef logic [8:0][2:0] digits_t;

  function automatic digits_t booth_digits(input logic [17:0] multiplier, input logic low, input logic negate);
    logic [18:0] bits;
    logic [2:0]  digit;
    bits = {multiplier, low};
    for (int k = 0; k < 9; k++) begin
      digit = bits[2 * k +: 3];
      booth_digits[k][0] = digit[1] ^ digit[0];
      booth_digits[k][1] = (digit[2] && !digit[1] && !digit[0]) || (!digit[2] && digit[1] && digit[0]);
      booth_digits[k][2] = digit[2] ^ negate;
    end
  endfunction

  // the rows of booth_rows from digits that are already coded
  function automatic booth_rows_t digit_rows(input logic [19:0] multiplicand, input digits_t digits);
    booth_rows_t rows;
    logic [19:0] magnitude;
    logic [19:0] product;
    for (int k = 0; k < 9; k++) begin
      magnitude = digits[k][1] ? multiplicand << 1 : (digits[k][0] ? multiplicand : '0);
      product = magnitude ^ {20{digits[k][2]}};
      rows[k] = 44'({!product[19], product[18:0]}) << (2 * k);
      if (k > 0) begin
        rows[k][2 * k - 2] = digits[k - 1][2];
      end
    end
    return rows;
  endfunction

  logic [7:0] valid;

  // table read at the nearest entry
  logic [9:0]  index;
  logic        table_ce;
  logic [7:0]  table_addr;
  logic [63:0] table_data;
  logic [1:0]  radix1;
  logic [1:0]  quadrant1;

  assign index = in_phase[31:22] + 10'(in_phase[21]);
  assign table_ce = in_valid || tbl_we;
  assign table_addr = tbl_we ? tbl_addr : index[7:0];

  sram_256x64 u_table (
    .clk   (clk),
    .ce    (table_ce),
    .we    (tbl_we),
    .addr  (table_addr),
    .wdata (tbl_data),
    .rdata (table_data)
  );

  // fine angle in two words, theta = (delta 3217 + 2^14) / 2^15 and 3217 = 2^11 + 2^10 + 2^7 + 2^4 + 1
  // The low four bits are those of delta alone and carry nothing, so they are not registered.
  logic signed [21:0] delta;
  rows_t       theta_rows;
  rows_t       theta_words_full;
  logic [29:0] theta_sum1;
  logic [29:0] theta_carry1;

  assign delta = in_phase[21:0];

  always_comb begin
    theta_rows = '0;
    theta_rows[0] = 44'(delta) << 11;
    theta_rows[1] = 44'(delta) << 10;
    theta_rows[2] = 44'(delta) << 7;
    theta_rows[3] = 44'(delta) << 4;
    theta_rows[4] = 44'(delta);
    theta_rows[5] = 44'd16384;
    theta_words_full = compress(theta_rows, 6, 2);
  end

  always_ff @(posedge clk) begin
    radix1 <= in_radix;
    quadrant1 <= index[9:8];
    theta_sum1 <= theta_words_full[0][33:4];
    theta_carry1 <= theta_words_full[1][33:4];
  end

  // quadrant fold and fine angle
  // A negated field is kept inverted, and its +1 is added in the later sums. The +1 that rounds a field to
  // 18 bits is the low bit of its Booth digits.
  logic [30:0] cos_field;
  logic [30:0] sin_field;
  logic        cos_negate;
  logic        sin_negate;
  logic        swap;
  logic [31:0] cos_inverted;
  logic [31:0] sin_inverted;
  logic [29:0] theta_full;

  assign swap = quadrant1[0];
  assign cos_field = swap ? table_data[62:32] : table_data[30:0];
  assign sin_field = swap ? table_data[30:0] : table_data[62:32];
  assign cos_negate = quadrant1 == 2'd1 || quadrant1 == 2'd2;
  assign sin_negate = quadrant1[1];
  assign cos_inverted = {1'b0, cos_field} ^ {32{cos_negate}};
  assign sin_inverted = {1'b0, sin_field} ^ {32{sin_negate}};
  assign theta_full = theta_sum1 + theta_carry1;

  logic        cos_round_up;
  logic        sin_round_up;

  assign cos_round_up = cos_inverted[13] || (&cos_inverted[12:0] && cos_negate);
  assign sin_round_up = sin_inverted[13] || (&sin_inverted[12:0] && sin_negate);

  // The Booth digits of the two products of the next cycle are coded here, where the table read leaves
  // time, so that the next cycle starts with the row selects.
  logic [1:0]  radix2;
  logic [31:0] cos2;
  logic [31:0] sin2;
  logic        cos_negate2;
  logic        sin_negate2;
  digits_t     cos_digits2;
  digits_t     sin_digits2;
  logic signed [18:0] theta;

  always_ff @(posedge clk) begin
    radix2 <= radix1;
    cos2 <= cos_inverted;
    sin2 <= sin_inverted;
    cos_negate2 <= cos_negate;
    sin_negate2 <= sin_negate;
    cos_digits2 <= booth_digits(cos_inverted[31:14], cos_round_up, 1'b0);
    sin_digits2 <= booth_digits(sin_inverted[31:14], sin_round_up, 1'b1);
    theta <= theta_full[29:11];
  end

  // corrected twiddle in two words, both roundings in one sum
  // W_re = (c 2^12 + 2^25 + 2047 - theta s16) / 2^26 and W_im = (s 2^12 + 2^25 + 2048 + theta c16) / 2^26.
  // A subtracted product takes 2047 as its half, so that it rounds as the model's c - round(p). Bits 12
  // and 16 of the base are free for the +1 of a negated field and that of the last Booth digit.
  localparam logic [43:0] RE_BASE = (44'd8192 << 12) + 44'd2047 + booth_offset(0);
  localparam logic [43:0] IM_BASE = (44'd8192 << 12) + 44'd2048 + booth_offset(0);

  rows_t re_rows;
  rows_t im_rows;
  rows_t re_words_full;
  rows_t im_words_full;

  always_comb begin
    re_rows = '0;
    re_rows[8:0] = digit_rows(20'(theta), sin_digits2);
    re_rows[9] = {cos2, 12'd0};
    re_rows[10] = RE_BASE | (44'(cos_negate2) << 12) | (44'(!sin2[31]) << 16);
    re_words_full = compress(re_rows, 11, 2);
    im_rows = '0;
    im_rows[8:0] = digit_rows(20'(theta), cos_digits2);
    im_rows[9] = {sin2, 12'd0};
    im_rows[10] = IM_BASE | (44'(sin_negate2) << 12) | (44'(cos2[31]) << 16);
    im_words_full = compress(im_rows, 11, 2);
  end

  logic [1:0]  radix3;
  logic [43:0] re_sum3;
  logic [43:0] re_carry3;
  logic [43:0] im_sum3;
  logic [43:0] im_carry3;

  always_ff @(posedge clk) begin
    radix3 <= radix2;
    re_sum3 <= re_words_full[0];
    re_carry3 <= re_words_full[1];
    im_sum3 <= im_words_full[0];
    im_carry3 <= im_words_full[1];
  end

  logic [43:0] w_re_full;
  logic [43:0] w_im_full;

  assign w_re_full = re_sum3 + re_carry3;
  assign w_im_full = im_sum3 + im_carry3;

  logic [1:0]  radix4;
  logic signed [17:0] w_re4;
  logic signed [17:0] w_im4;

  always_ff @(posedge clk) begin
    radix4 <= radix3;
    w_re4 <= w_re_full[43:26];
    w_im4 <= w_im_full[43:26];
  end

  // rounding half of a power, with the offsets of its Booth rows
  localparam logic [43:0] SQUARE_BASE = 44'd32768 + booth_offset(0);
  localparam logic [43:0] TWICE_BASE = 44'd32768 + booth_offset(1);
  localparam logic [43:0] CUBE_BASE = 44'd32768 + booth_offset(0) + booth_offset(0);

  if (TWIDDLE_LANES == 2) begin : g_shared
    logic pass1;
    logic pass2;
    logic pass3;
    logic pass4;

    always_ff @(posedge clk) begin
      pass1 <= in_pass;
      pass2 <= pass1;
      pass3 <= pass2;
      pass4 <= pass3;
    end

    // The second pass of a phase comes four cycles after its first, when the first pass's W^2 is in the
    // output register. The squarer then takes that W^2 instead of W, and the cube multiplies it by W.
    // Operands are registered after the select, so that no multiplexer stands in front of a multiplier.
    // The cube has its own copy of the kept W^2, which it uses only in a second pass.
    logic signed [17:0] kept_re;
    logic signed [17:0] kept_im;
    logic signed [17:0] kept_sum;
    logic signed [17:0] kept_diff;
    logic signed [17:0] w_sum;
    logic signed [17:0] w_diff;

    assign kept_re = out_tw2[17:0];
    assign kept_im = out_tw2[35:18];
    assign kept_sum = kept_re + kept_im;
    assign kept_diff = kept_re - kept_im;
    assign w_sum = w_re4 + w_im4;
    assign w_diff = w_re4 - w_im4;

    logic        pass5;
    logic        dual5;
    logic signed [17:0] w_re5;
    logic signed [17:0] w_im5;
    logic signed [17:0] w_sum5;
    logic signed [17:0] w_diff5;
    logic signed [17:0] square_re5;
    logic signed [17:0] square_im5;
    logic signed [17:0] square_sum5;
    logic signed [17:0] square_diff5;
    logic signed [17:0] cube_re5;
    logic signed [17:0] cube_im5;
    logic signed [17:0] cube_sum5;

    always_ff @(posedge clk) begin
      pass5 <= pass4;
      dual5 <= radix4 == DUAL2;
      w_re5 <= w_re4;
      w_im5 <= w_im4;
      w_sum5 <= w_sum;
      w_diff5 <= w_diff;
      square_re5 <= pass4 ? kept_re : w_re4;
      square_im5 <= pass4 ? kept_im : w_im4;
      square_sum5 <= pass4 ? kept_sum : w_sum;
      square_diff5 <= pass4 ? kept_diff : w_diff;
      cube_re5 <= kept_re;
      cube_im5 <= kept_im;
      cube_sum5 <= kept_sum;
    end

    // squarer in both passes, cube in the second, each product in two words
    // The cube's products k2 = (W_re - W_im) W2_re and k3 = (W_re + W_im) W2_im are formed negated, so
    // that its real part is k1 + k3 and its imaginary part k1 + k2.
    rows_t square_a_rows;
    rows_t square_b_rows;
    rows_t cube_k1_rows;
    rows_t cube_k2_rows;
    rows_t cube_k3_rows;
    rows_t square_a_words_full;
    rows_t square_b_words_full;
    rows_t cube_k1_words_full;
    rows_t cube_k2_words_full;
    rows_t cube_k3_words_full;

    always_comb begin
      square_a_rows = '0;
      square_b_rows = '0;
      cube_k1_rows = '0;
      cube_k2_rows = '0;
      cube_k3_rows = '0;
      square_a_rows[8:0] = booth_rows(20'(square_sum5), square_diff5, 1'b0, 1'b0, 0);
      square_b_rows[8:0] = booth_rows(20'(square_re5), square_im5, 1'b0, 1'b0, 1);
      cube_k1_rows[8:0] = booth_rows(20'(cube_sum5), w_re5, 1'b0, 1'b0, 0);
      cube_k2_rows[8:0] = booth_rows(20'(w_diff5), cube_re5, 1'b0, 1'b1, 0);
      cube_k3_rows[8:0] = booth_rows(20'(w_sum5), cube_im5, 1'b0, 1'b1, 0);
      square_a_words_full = compress(square_a_rows, 9, 2);
      square_b_words_full = compress(square_b_rows, 9, 2);
      cube_k1_words_full = compress(cube_k1_rows, 9, 2);
      cube_k2_words_full = compress(cube_k2_rows, 9, 2);
      cube_k3_words_full = compress(cube_k3_rows, 9, 2);
    end

    logic        pass6;
    logic        dual6;
    logic [35:0] w6;
    logic [1:0][33:0] square_a6;
    logic [1:0][33:0] square_b6;
    logic [1:0][33:0] cube_k1_6;
    logic [1:0][33:0] cube_k2_6;
    logic [1:0][33:0] cube_k3_6;
    logic [4:0]  last_negative6;

    always_ff @(posedge clk) begin
      pass6 <= pass5;
      dual6 <= dual5;
      w6 <= {w_im5, w_re5};
      square_a6 <= {square_a_words_full[1][33:0], square_a_words_full[0][33:0]};
      square_b6 <= {square_b_words_full[1][33:0], square_b_words_full[0][33:0]};
      cube_k1_6 <= {cube_k1_words_full[1][33:0], cube_k1_words_full[0][33:0]};
      cube_k2_6 <= {cube_k2_words_full[1][33:0], cube_k2_words_full[0][33:0]};
      cube_k3_6 <= {cube_k3_words_full[1][33:0], cube_k3_words_full[0][33:0]};
      last_negative6 <= {!cube_im5[17], !cube_re5[17], w_re5[17], square_im5[17], square_diff5[17]};
    end

    // Each power as the upper 18 bits of two words and the carry out of their lower 16. The lane
    // twiddles are selected here: W and W^2 in a first pass, W^3 and W^4 in a second, W and W in a dual
    // radix 2.
    rows_t square_re_rows;
    rows_t square_im_rows;
    rows_t cube_re_rows;
    rows_t cube_im_rows;
    rows_t square_re_words_full;
    rows_t square_im_words_full;
    rows_t cube_re_words_full;
    rows_t cube_im_words_full;
    logic [16:0] square_re_low_full;
    logic [16:0] square_im_low_full;
    logic [16:0] cube_re_low_full;
    logic [16:0] cube_im_low_full;

    always_comb begin
      square_re_rows = '0;
      square_im_rows = '0;
      cube_re_rows = '0;
      cube_im_rows = '0;
      square_re_rows[0] = 44'(square_a6[0]);
      square_re_rows[1] = 44'(square_a6[1]);
      square_re_rows[2] = SQUARE_BASE | (44'(last_negative6[0]) << 16);
      square_im_rows[0] = 44'(square_b6[0]);
      square_im_rows[1] = 44'(square_b6[1]);
      square_im_rows[2] = TWICE_BASE | (44'(last_negative6[1]) << 17);
      cube_re_rows[0] = 44'(cube_k1_6[0]);
      cube_re_rows[1] = 44'(cube_k1_6[1]);
      cube_re_rows[2] = 44'(cube_k3_6[0]);
      cube_re_rows[3] = 44'(cube_k3_6[1]);
      cube_re_rows[4] = CUBE_BASE | (44'(last_negative6[2]) << 16);
      cube_re_rows[5] = 44'(last_negative6[4]) << 16;
      cube_im_rows[0] = 44'(cube_k1_6[0]);
      cube_im_rows[1] = 44'(cube_k1_6[1]);
      cube_im_rows[2] = 44'(cube_k2_6[0]);
      cube_im_rows[3] = 44'(cube_k2_6[1]);
      cube_im_rows[4] = CUBE_BASE | (44'(last_negative6[2]) << 16);
      cube_im_rows[5] = 44'(last_negative6[3]) << 16;
      square_re_words_full = compress(square_re_rows, 3, 2);
      square_im_words_full = compress(square_im_rows, 3, 2);
      cube_re_words_full = compress(cube_re_rows, 6, 2);
      cube_im_words_full = compress(cube_im_rows, 6, 2);
      square_re_low_full = 17'(square_re_words_full[0][15:0]) + 17'(square_re_words_full[1][15:0]);
      square_im_low_full = 17'(square_im_words_full[0][15:0]) + 17'(square_im_words_full[1][15:0]);
      cube_re_low_full = 17'(cube_re_words_full[0][15:0]) + 17'(cube_re_words_full[1][15:0]);
      cube_im_low_full = 17'(cube_im_words_full[0][15:0]) + 17'(cube_im_words_full[1][15:0]);
    end

    logic [35:0] first_sum7;
    logic [35:0] first_carry7;
    logic [1:0]  first_low_carry7;
    logic [35:0] second_sum7;
    logic [35:0] second_carry7;
    logic [1:0]  second_low_carry7;

    always_ff @(posedge clk) begin
      first_sum7 <= pass6 ? {cube_im_words_full[0][33:16], cube_re_words_full[0][33:16]} : w6;
      first_carry7 <= pass6 ? {cube_im_words_full[1][33:16], cube_re_words_full[1][33:16]} : '0;
      first_low_carry7 <= pass6 ? {cube_im_low_full[16], cube_re_low_full[16]} : '0;
      second_sum7 <= dual6 ? w6 : {square_im_words_full[0][33:16], square_re_words_full[0][33:16]};
      second_carry7 <= dual6 ? '0 : {square_im_words_full[1][33:16], square_re_words_full[1][33:16]};
      second_low_carry7 <= dual6 ? '0 : {square_im_low_full[16], square_re_low_full[16]};
    end

    always_ff @(posedge clk) begin
      out_tw1 <= {first_sum7[35:18] + first_carry7[35:18] + 18'(first_low_carry7[1]),
                  first_sum7[17:0] + first_carry7[17:0] + 18'(first_low_carry7[0])};
      out_tw2 <= {second_sum7[35:18] + second_carry7[35:18] + 18'(second_low_carry7[1]),
                  second_sum7[17:0] + second_carry7[17:0] + 18'(second_low_carry7[0])};
    end

    assign out_tw3 = '0;
    assign out_tw4 = '0;

    always_ff @(posedge clk) begin
      if (!rst && rst_pin_n && !test_enable && in_valid && in_pass) begin
        assert (valid[3] && !pass4 && radix4 != DUAL2)
          else $error("tw_gen: second pass without a first pass four cycles before");
      end
    end
  end
  else begin : g_full
    // W_re + W_im and W_re - W_im from the upper 18 bits of the words of W and their lower carries
    logic [26:0] re_low_full;
    logic [26:0] im_low_full;
    rows_t       w_sum_rows;
    rows_t       w_diff_rows;
    rows_t       w_sum_words_full;
    rows_t       w_diff_words_full;
    logic signed [17:0] w_sum4;
    logic signed [17:0] w_diff4;

    always_comb begin
      re_low_full = 27'(re_sum3[25:0]) + 27'(re_carry3[25:0]);
      im_low_full = 27'(im_sum3[25:0]) + 27'(im_carry3[25:0]);
      w_sum_rows = '0;
      w_sum_rows[0] = 44'(re_sum3[43:26]);
      w_sum_rows[1] = 44'(re_carry3[43:26]);
      w_sum_rows[2] = 44'(im_sum3[43:26]);
      w_sum_rows[3] = 44'(im_carry3[43:26]);
      w_sum_words_full = compress(w_sum_rows, 4, 2);
      w_diff_rows = '0;
      w_diff_rows[0] = 44'(re_sum3[43:26]);
      w_diff_rows[1] = 44'(re_carry3[43:26]);
      w_diff_rows[2] = 44'(~im_sum3[43:26]);
      w_diff_rows[3] = 44'(~im_carry3[43:26]);
      w_diff_words_full = compress(w_diff_rows, 4, 2);
    end

    always_ff @(posedge clk) begin
      w_sum4 <= 18'(w_sum_words_full[0] + w_sum_words_full[1] + 44'(re_low_full[26]) + 44'(im_low_full[26]));
      w_diff4 <= 18'(w_diff_words_full[0] + w_diff_words_full[1] + 44'(re_low_full[26]) + 44'({!im_low_full[26], im_low_full[26]}));
    end

    // W^2 as (re + im)(re - im) and 2 re im, in two words
    rows_t square_a_rows;
    rows_t square_b_rows;
    rows_t square_a_words_full;
    rows_t square_b_words_full;

    always_comb begin
      square_a_rows = '0;
      square_b_rows = '0;
      square_a_rows[8:0] = booth_rows(20'(w_sum4), w_diff4, 1'b0, 1'b0, 0);
      square_a_rows[9] = SQUARE_BASE | (44'(w_diff4[17]) << 16);
      square_b_rows[8:0] = booth_rows(20'(w_re4), w_im4, 1'b0, 1'b0, 1);
      square_b_rows[9] = TWICE_BASE | (44'(w_im4[17]) << 17);
      square_a_words_full = compress(square_a_rows, 10, 2);
      square_b_words_full = compress(square_b_rows, 10, 2);
    end

    logic [1:0]  radix5;
    logic [35:0] w5;
    logic signed [17:0] w_re5;
    logic signed [17:0] w_sum5;
    logic signed [17:0] w_diff5;
    logic [1:0][33:0] square_a5;
    logic [1:0][33:0] square_b5;

    always_ff @(posedge clk) begin
      radix5 <= radix4;
      w5 <= {w_im4, w_re4};
      w_re5 <= w_re4;
      w_sum5 <= w_sum4;
      w_diff5 <= w_diff4;
      square_a5 <= {square_a_words_full[1][33:0], square_a_words_full[0][33:0]};
      square_b5 <= {square_b_words_full[1][33:0], square_b_words_full[0][33:0]};
    end

    // W^2, its sum and its difference from the upper 18 bits of its words and their lower carries
    logic [16:0] square_a_low_full;
    logic [16:0] square_b_low_full;
    rows_t       w2_sum_rows;
    rows_t       w2_diff_rows;
    rows_t       w2_sum_words_full;
    rows_t       w2_diff_words_full;
    logic [33:0] w2_re_full;
    logic [33:0] w2_im_full;

    always_comb begin
      square_a_low_full = 17'(square_a5[0][15:0]) + 17'(square_a5[1][15:0]);
      square_b_low_full = 17'(square_b5[0][15:0]) + 17'(square_b5[1][15:0]);
      w2_re_full = square_a5[0] + square_a5[1];
      w2_im_full = square_b5[0] + square_b5[1];
      w2_sum_rows = '0;
      w2_sum_rows[0] = 44'(square_a5[0][33:16]);
      w2_sum_rows[1] = 44'(square_a5[1][33:16]);
      w2_sum_rows[2] = 44'(square_b5[0][33:16]);
      w2_sum_rows[3] = 44'(square_b5[1][33:16]);
      w2_sum_words_full = compress(w2_sum_rows, 4, 2);
      w2_diff_rows = '0;
      w2_diff_rows[0] = 44'(square_a5[0][33:16]);
      w2_diff_rows[1] = 44'(square_a5[1][33:16]);
      w2_diff_rows[2] = 44'(~square_b5[0][33:16]);
      w2_diff_rows[3] = 44'(~square_b5[1][33:16]);
      w2_diff_words_full = compress(w2_diff_rows, 4, 2);
    end

    logic [1:0]  radix6;
    logic [35:0] w6;
    logic signed [17:0] w_re6;
    logic signed [17:0] w_sum6;
    logic signed [17:0] w_diff6;
    logic signed [17:0] w2_re6;
    logic signed [17:0] w2_im6;
    logic signed [17:0] w2_sum6;
    logic signed [17:0] w2_diff6;

    always_ff @(posedge clk) begin
      radix6 <= radix5;
      w6 <= w5;
      w_re6 <= w_re5;
      w_sum6 <= w_sum5;
      w_diff6 <= w_diff5;
      w2_re6 <= w2_re_full[33:16];
      w2_im6 <= w2_im_full[33:16];
      w2_sum6 <= 18'(w2_sum_words_full[0] + w2_sum_words_full[1] + 44'(square_a_low_full[16]) + 44'(square_b_low_full[16]));
      w2_diff6 <= 18'(w2_diff_words_full[0] + w2_diff_words_full[1] + 44'(square_a_low_full[16])
                      + 44'({!square_b_low_full[16], square_b_low_full[16]}));
    end

    // cube as W2 times W with three products, fourth power as the square of W2, each in three words
    rows_t w3_re_rows;
    rows_t w3_im_rows;
    rows_t w4_re_rows;
    rows_t w4_im_rows;
    rows_t w3_re_words_full;
    rows_t w3_im_words_full;
    rows_t w4_re_words_full;
    rows_t w4_im_words_full;
    booth_rows_t k1_rows;

    always_comb begin
      w3_re_rows = '0;
      w3_im_rows = '0;
      w4_re_rows = '0;
      w4_im_rows = '0;
      k1_rows = booth_rows(20'(w2_sum6), w_re6, 1'b0, 1'b0, 0);
      w3_re_rows[8:0] = k1_rows;
      w3_re_rows[17:9] = booth_rows(20'(w2_im6), w_sum6, 1'b0, 1'b1, 0);
      w3_re_rows[18] = CUBE_BASE | (44'(w_re6[17] ^ !w_sum6[17]) << 16) | (44'(w_re6[17] && !w_sum6[17]) << 17);
      w3_im_rows[8:0] = k1_rows;
      w3_im_rows[17:9] = booth_rows(20'(w2_re6), w_diff6, 1'b0, 1'b1, 0);
      w3_im_rows[18] = CUBE_BASE | (44'(w_re6[17] ^ !w_diff6[17]) << 16) | (44'(w_re6[17] && !w_diff6[17]) << 17);
      w4_re_rows[8:0] = booth_rows(20'(w2_sum6), w2_diff6, 1'b0, 1'b0, 0);
      w4_re_rows[9] = SQUARE_BASE | (44'(w2_diff6[17]) << 16);
      w4_im_rows[8:0] = booth_rows(20'(w2_re6), w2_im6, 1'b0, 1'b0, 1);
      w4_im_rows[9] = TWICE_BASE | (44'(w2_im6[17]) << 17);
      w3_re_words_full = compress(w3_re_rows, 19, 3);
      w3_im_words_full = compress(w3_im_rows, 19, 3);
      w4_re_words_full = compress(w4_re_rows, 10, 3);
      w4_im_words_full = compress(w4_im_rows, 10, 3);
    end

    logic [1:0]  radix7;
    logic [35:0] w7;
    logic [35:0] w2_7;
    logic [2:0][33:0] w3_re7;
    logic [2:0][33:0] w3_im7;
    logic [2:0][33:0] w4_re7;
    logic [2:0][33:0] w4_im7;

    always_ff @(posedge clk) begin
      radix7 <= radix6;
      w7 <= w6;
      w2_7 <= {w2_im6, w2_re6};
      for (int word = 0; word < 3; word++) begin
        w3_re7[word] <= w3_re_words_full[word][33:0];
        w3_im7[word] <= w3_im_words_full[word][33:0];
        w4_re7[word] <= w4_re_words_full[word][33:0];
        w4_im7[word] <= w4_im_words_full[word][33:0];
      end
    end

    logic [33:0] w3_re_full;
    logic [33:0] w3_im_full;
    logic [33:0] w4_re_full;
    logic [33:0] w4_im_full;
    logic [35:0] w3;
    logic [35:0] w4;

    assign w3_re_full = w3_re7[0] + w3_re7[1] + w3_re7[2];
    assign w3_im_full = w3_im7[0] + w3_im7[1] + w3_im7[2];
    assign w4_re_full = w4_re7[0] + w4_re7[1] + w4_re7[2];
    assign w4_im_full = w4_im7[0] + w4_im7[1] + w4_im7[2];
    assign w3 = {w3_im_full[33:16], w3_re_full[33:16]};
    assign w4 = {w4_im_full[33:16], w4_re_full[33:16]};

    // lanes 2 and 4 of a dual radix 2 take exactly 1.0
    always_ff @(posedge clk) begin
      out_tw1 <= w7;
      out_tw2 <= (radix7 == DUAL2) ? ONE : w2_7;
      out_tw3 <= (radix7 == DUAL2) ? w7 : w3;
      out_tw4 <= (radix7 == DUAL2) ? ONE : w4;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end
    else begin
      valid <= {valid[6:0], in_valid};
    end
  end

  assign out_valid = valid[7];
  assign tw_busy = |valid;

  always_ff @(posedge clk) begin
    if (!rst && rst_pin_n && !test_enable) begin
      assert (!(tbl_we && in_valid))
        else $error("tw_gen: table write while a twiddle is requested");
    end
  end

endmodule
