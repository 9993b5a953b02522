module bfly_wfta5 (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [1:0]  in_radix,
  input  logic [31:0] in_x0,
  input  logic [31:0] in_x1,
  input  logic [31:0] in_x2,
  input  logic [31:0] in_x3,
  input  logic [31:0] in_x4,
  input  logic [9:0]  in_round,
  output logic        out_valid,
  output logic [31:0] out_y0,
  output logic [31:0] out_y1,
  output logic [31:0] out_y2,
  output logic [31:0] out_y3,
  output logic [31:0] out_y4
);

  localparam int LATENCY = 4;

  localparam logic [1:0] DUAL2 = 2'd0;
  localparam logic [1:0] RADIX3 = 2'd1;
  localparam logic [1:0] RADIX4 = 2'd2;
  localparam logic [1:0] RADIX5 = 2'd3;

  // coefficients, 14 fraction bits
  // C1 of radix 4 and dual radix 2 and K4 of radix 4 are powers of two and need no product.
  localparam logic [15:0] C1_R5 = 16'd9159;
  localparam logic [15:0] K2_R5 = 16'd9630;
  localparam logic [15:0] K3_R5 = 16'd5952;
  localparam logic [15:0] K3_R3 = 16'd14189;
  localparam logic [15:0] K4_R5 = 16'd25212;

  typedef struct packed {
    logic radix5;
    logic radix4;
    logic radix3;
    logic dual;
  } mode_t;

  // position map
  // Input k is in_xk plus the round bits in_round[2k] (real) and in_round[2k+1] (imaginary), which the input
  // adders take as carries.
  logic        valid1;
  logic [1:0]  radix1;
  logic signed [15:0] p_re [5];
  logic signed [15:0] p_im [5];
  logic [4:0]  round_re;
  logic [4:0]  round_im;
  logic [33:0] pos [5];

  always_comb begin
    pos[0] = {in_round[1:0], in_x0};
    pos[1] = {in_round[3:2], in_x1};
    pos[2] = {in_round[5:4], in_x2};
    pos[3] = {in_round[7:6], in_x3};
    pos[4] = {in_round[9:8], in_x4};
    case (in_radix)
      RADIX3: begin
        pos[2] = '0;
        pos[3] = '0;
        pos[4] = {in_round[5:4], in_x2};
      end
      RADIX4: begin
        pos[0] = '0;
        pos[1] = {in_round[1:0], in_x0};
        pos[2] = {in_round[3:2], in_x1};
        pos[4] = {in_round[5:4], in_x2};
      end
      DUAL2: begin
        pos[0] = '0;
        pos[1] = {in_round[1:0], in_x0};
        pos[4] = {in_round[3:2], in_x1};
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
    end
    else begin
      valid1 <= in_valid;
    end
    radix1 <= in_radix;
    for (int k = 0; k < 5; k++) begin
      p_re[k] <= pos[k][15:0];
      p_im[k] <= pos[k][31:16];
      round_re[k] <= pos[k][32];
      round_im[k] <= pos[k][33];
    end
  end

  // input adders
  // A difference takes the inverted position and its round bit, since -(x + r) = ~x + (1 - r). The operands
  // and round bits are reduced to two words in full adders, and the sum of the two is split at bit 9, with
  // the upper half formed for both carries, so that no carry runs more than ten bits.
  typedef logic [1:0][17:0] words_t;

  function automatic words_t full_add(input logic [17:0] a, input logic [17:0] b, input logic [17:0] c);
    full_add[0] = a ^ b ^ c;
    full_add[1] = {(a[16:0] & b[16:0]) | (a[16:0] & c[16:0]) | (b[16:0] & c[16:0]), 1'b0};
  endfunction

  // the round bits fill bit 0 of the carry words, which is free
  function automatic words_t four_rows(input logic [17:0] a, input logic [17:0] b, input logic [17:0] c,
                                       input logic [17:0] d, input logic [3:0] round);
    words_t first;
    words_t second;
    words_t third;
    first = full_add(a, b, c);
    second = full_add(d, 18'(round[0]), 18'(round[1]));
    third = full_add(first[0], first[1] | 18'(round[2]), second[0]);
    four_rows = full_add(third[0], third[1] | 18'(round[3]), second[1]);
  endfunction

  function automatic logic [17:0] split_sum(input words_t words);
    logic [9:0] low;
    logic [8:0] high;
    logic [8:0] high_carry;
    low = 10'(words[0][8:0]) + 10'(words[1][8:0]);
    high = words[0][17:9] + words[1][17:9];
    high_carry = words[0][17:9] + words[1][17:9] + 9'd1;
    split_sum = {low[9] ? high_carry : high, low[8:0]};
  endfunction

  logic        valid2;
  mode_t       mode2;
  logic signed [17:0] t_re;
  logic signed [17:0] t_im;
  logic signed [17:0] f_re;
  logic signed [17:0] f_im;
  logic signed [17:0] g_re;
  logic signed [17:0] g_im;
  logic signed [16:0] d_re;
  logic signed [16:0] d_im;
  logic signed [16:0] e_re;
  logic signed [16:0] e_im;
  logic [15:0] p0_re;
  logic [15:0] p0_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid2 <= 1'b0;
    end
    else begin
      valid2 <= valid1;
    end
    mode2 <= {radix1 == RADIX5, radix1 == RADIX4, radix1 == RADIX3, radix1 == DUAL2};
    t_re <= split_sum(four_rows(18'(p_re[1]), 18'(p_re[4]), 18'(p_re[2]), 18'(p_re[3]),
                                {round_re[1], round_re[4], round_re[2], round_re[3]}));
    t_im <= split_sum(four_rows(18'(p_im[1]), 18'(p_im[4]), 18'(p_im[2]), 18'(p_im[3]),
                                {round_im[1], round_im[4], round_im[2], round_im[3]}));
    f_re <= split_sum(four_rows(18'(p_re[1]), 18'(p_re[4]), ~18'(p_re[2]), ~18'(p_re[3]),
                                {round_re[1], round_re[4], !round_re[2], !round_re[3]}));
    f_im <= split_sum(four_rows(18'(p_im[1]), 18'(p_im[4]), ~18'(p_im[2]), ~18'(p_im[3]),
                                {round_im[1], round_im[4], !round_im[2], !round_im[3]}));
    g_re <= split_sum(four_rows(18'(p_re[1]), ~18'(p_re[4]), 18'(p_re[2]), ~18'(p_re[3]),
                                {round_re[1], !round_re[4], round_re[2], !round_re[3]}));
    g_im <= split_sum(four_rows(18'(p_im[1]), ~18'(p_im[4]), 18'(p_im[2]), ~18'(p_im[3]),
                                {round_im[1], !round_im[4], round_im[2], !round_im[3]}));
    d_re <= 17'(p_re[1]) + ~17'(p_re[4]) + 17'(round_re[1]) + 17'(!round_re[4]);
    d_im <= 17'(p_im[1]) + ~17'(p_im[4]) + 17'(round_im[1]) + 17'(!round_im[4]);
    e_re <= 17'(p_re[2]) + ~17'(p_re[3]) + 17'(round_re[2]) + 17'(!round_re[3]);
    e_im <= 17'(p_im[2]) + ~17'(p_im[3]) + 17'(round_im[2]) + 17'(!round_im[3]);
    p0_re <= p_re[0] + 16'(round_re[0]);
    p0_im <= p_im[0] + 16'(round_im[0]);
  end

  // semi-complex products, two fraction bits kept
  // Each coefficient has a product of its own, and the radix picks among the rounded products, so that no
  // select lies ahead of a sum.
  function automatic logic [17:0] gate(input logic [17:0] value, input logic enable);
    gate = {18{enable}} & value;
  endfunction

  // the real part of an imaginary product is rounded after its negation, so it takes -K and 2047
  function automatic logic [17:0] product(input logic signed [17:0] value, input logic [15:0] coefficient,
                                          input logic negate);
    logic [29:0] product_full;
    product_full = 30'(value) * 30'(coefficient);
    product_full = negate ? 30'd2047 - product_full : product_full + 30'd2048;
    product = product_full[29:12];
  endfunction

  // C0 t and the 4 s0 of the m0 sum come to u0 = 4 p0 + 2 - k t, with k = 1, 2, 0 and -2 for radix 5, 3, 4 and
  // dual radix 2.
  function automatic logic [17:0] u0_sum(input logic [15:0] p0, input logic [17:0] t, input logic one,
                                         input logic two, input logic minus_two);
    u0_sum = {p0, 1'b1, one | two} + (gate(~t, one) | gate(~{t[16:0], 1'b0}, two) | gate({t[16:0], 1'b0}, minus_two));
  endfunction

  function automatic logic [17:0] product1(input logic signed [17:0] f, input logic radix5, input logic radix4,
                                           input logic dual);
    product1 = gate(product(f, C1_R5, 1'b0), radix5) | gate({f[15:0], 2'b00}, radix4) | gate({f[16:0], 1'b0}, dual);
  endfunction

  function automatic logic [17:0] product3(input logic signed [16:0] d, input logic negate, input logic radix5,
                                           input logic radix3);
    product3 = gate(product(18'(d), K3_R5, negate), radix5) | gate(product(18'(d), K3_R3, negate), radix3);
  endfunction

  // K4 of radix 4 is -16384, which makes the real part 4 e_im and the imaginary part -4 e_re
  function automatic logic [17:0] product4(input logic signed [16:0] e, input logic negate, input logic radix5,
                                           input logic radix4);
    product4 = gate(product(18'(e), K4_R5, negate), radix5)
             | gate(negate ? {e[15:0], 2'b00} : -{e[15:0], 2'b00}, radix4);
  endfunction

  // output selects, a copy for each sum and half
  typedef struct packed {
    logic dual;
    logic radix4;
    logic radix5_or_3;
  } output_select_t;

  logic        valid3;
  logic [1:0]  y0_dual;
  output_select_t [1:0] y1_select;
  logic [1:0]  y2_radix4;
  logic [1:0]  y2_radix3_or_4;
  output_select_t [1:0] y3_select;
  logic [17:0] u0_re;
  logic [17:0] u0_im;
  logic [17:0] m1_re;
  logic [17:0] m1_im;
  logic [17:0] m2_re;
  logic [17:0] m2_im;
  logic [17:0] m3_re;
  logic [17:0] m3_im;
  logic [17:0] m4_re;
  logic [17:0] m4_im;
  logic [31:0] p0_late;
  logic [31:0] t_late;
  logic [31:0] d_late;
  logic [31:0] e_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid3 <= 1'b0;
    end
    else begin
      valid3 <= valid2;
    end
    y0_dual <= {2{mode2.dual}};
    y1_select <= {2{mode2.dual, mode2.radix4, mode2.radix5 | mode2.radix3}};
    y2_radix4 <= {2{mode2.radix4}};
    y2_radix3_or_4 <= {2{mode2.radix3 | mode2.radix4}};
    y3_select <= {2{mode2.dual, mode2.radix4, mode2.radix5 | mode2.radix3}};
    u0_re <= u0_sum(p0_re, t_re, mode2.radix5, mode2.radix3, mode2.dual);
    u0_im <= u0_sum(p0_im, t_im, mode2.radix5, mode2.radix3, mode2.dual);
    m1_re <= product1(f_re, mode2.radix5, mode2.radix4, mode2.dual);
    m1_im <= product1(f_im, mode2.radix5, mode2.radix4, mode2.dual);
    m2_re <= gate(product(g_im, K2_R5, 1'b1), mode2.radix5);
    m2_im <= gate(product(g_re, K2_R5, 1'b0), mode2.radix5);
    m3_re <= product3(d_im, 1'b1, mode2.radix5, mode2.radix3);
    m3_im <= product3(d_re, 1'b0, mode2.radix5, mode2.radix3);
    m4_re <= product4(e_im, 1'b1, mode2.radix5, mode2.radix4);
    m4_im <= product4(e_re, 1'b0, mode2.radix5, mode2.radix4);
    p0_late <= {p0_im, p0_re};
    t_late <= {t_im[15:0], t_re[15:0]};
    d_late <= {d_im[15:0], d_re[15:0]};
    e_late <= {e_im[15:0], e_re[15:0]};
  end

  // output adders in quarter units
  // Each output has a sum of its own, whose operands the radix zeroes or inverts ahead of it, so that no
  // multiplexer follows the sum. An inverted operand brings its one into the constant.
  function automatic logic [17:0] either(input logic [17:0] a, input logic take_a, input logic [17:0] b,
                                         input logic take_b);
    either = gate(a, take_a) | gate(b, take_b);
  endfunction

  // y0 is X0 = p0 + t, or X1 = u0 + m1 of a dual radix 2
  function automatic logic [17:0] sum0(input logic [17:0] u0, input logic [17:0] m1, input logic [15:0] p0,
                                       input logic [15:0] t, input logic dual);
    sum0 = either(u0, dual, {p0, 2'b00}, !dual) + either(m1, dual, {t, 2'b00}, !dual);
  endfunction

  // y1 is X1 = u0 + m1 + m2 + m3, X2 = u0 + 4 d - m4 of radix 4, or d of a dual radix 2
  function automatic logic [17:0] sum1(input logic [17:0] u0, input logic [17:0] m1, input logic [17:0] m2,
                                       input logic [17:0] m3, input logic [17:0] m4, input logic [15:0] d,
                                       input logic dual, input logic radix4, input logic radix5_or_3);
    sum1 = either(u0, !dual, {d, 2'b00}, dual) + either(m1, radix5_or_3, {d, 2'b00}, radix4) + m2
         + either(m3, !radix4, ~m4, radix4) + 18'(radix4);
  endfunction

  // y2 is X2 = u0 - m1 + m2 - m4, X4 = u0 - m3 of radix 3, or X1 = u0 + m1 of radix 4
  function automatic logic [17:0] sum2(input logic [17:0] u0, input logic [17:0] m1, input logic [17:0] m2,
                                       input logic [17:0] m3, input logic [17:0] m4, input logic radix4,
                                       input logic radix3_or_4);
    sum2 = u0 + either(m1, radix4, ~m1, !radix4) + m2 + either(~m3, radix3_or_4, ~m4, !radix3_or_4)
         + 18'(2'd1 + 2'(!radix4));
  endfunction

  // y3 is X3 = u0 - m1 - m2 + m4, with 4 d for -m1 in radix 4, or e of a dual radix 2
  function automatic logic [17:0] sum3(input logic [17:0] u0, input logic [17:0] m1, input logic [17:0] m2,
                                       input logic [17:0] m4, input logic [15:0] d, input logic [15:0] e,
                                       input logic dual, input logic radix4, input logic radix5_or_3);
    sum3 = either(u0, !dual, {e, 2'b00}, dual) + either(~m1, radix5_or_3, {d, 2'b00}, radix4) + ~m2 + m4
         + 18'(2'd1 + 2'(radix5_or_3));
  endfunction

  logic [17:0] y0_re_full;
  logic [17:0] y0_im_full;
  logic [17:0] y1_re_full;
  logic [17:0] y1_im_full;
  logic [17:0] y2_re_full;
  logic [17:0] y2_im_full;
  logic [17:0] y3_re_full;
  logic [17:0] y3_im_full;
  logic [17:0] y4_re_full;
  logic [17:0] y4_im_full;

  assign y0_re_full = sum0(u0_re, m1_re, p0_late[15:0], t_late[15:0], y0_dual[0]);
  assign y0_im_full = sum0(u0_im, m1_im, p0_late[31:16], t_late[31:16], y0_dual[1]);
  assign y1_re_full = sum1(u0_re, m1_re, m2_re, m3_re, m4_re, d_late[15:0], y1_select[0].dual, y1_select[0].radix4,
                           y1_select[0].radix5_or_3);
  assign y1_im_full = sum1(u0_im, m1_im, m2_im, m3_im, m4_im, d_late[31:16], y1_select[1].dual, y1_select[1].radix4,
                           y1_select[1].radix5_or_3);
  assign y2_re_full = sum2(u0_re, m1_re, m2_re, m3_re, m4_re, y2_radix4[0], y2_radix3_or_4[0]);
  assign y2_im_full = sum2(u0_im, m1_im, m2_im, m3_im, m4_im, y2_radix4[1], y2_radix3_or_4[1]);
  assign y3_re_full = sum3(u0_re, m1_re, m2_re, m4_re, d_late[15:0], e_late[15:0], y3_select[0].dual,
                           y3_select[0].radix4, y3_select[0].radix5_or_3);
  assign y3_im_full = sum3(u0_im, m1_im, m2_im, m4_im, d_late[31:16], e_late[31:16], y3_select[1].dual,
                           y3_select[1].radix4, y3_select[1].radix5_or_3);

  // y4 is X4 = u0 + m1 - m2 - m3 at every radix
  assign y4_re_full = u0_re + m1_re + ~m2_re + ~m3_re + 18'd2;
  assign y4_im_full = u0_im + m1_im + ~m2_im + ~m3_im + 18'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end
    else begin
      out_valid <= valid3;
    end
    out_y0 <= {y0_im_full[17:2], y0_re_full[17:2]};
    out_y1 <= {y1_im_full[17:2], y1_re_full[17:2]};
    out_y2 <= {y2_im_full[17:2], y2_re_full[17:2]};
    out_y3 <= {y3_im_full[17:2], y3_re_full[17:2]};
    out_y4 <= {y4_im_full[17:2], y4_re_full[17:2]};
  end

endmodule
