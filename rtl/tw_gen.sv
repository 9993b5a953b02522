module tw_gen #(
  parameter int TWIDDLE_LANES = 4
) (
  input  logic        clk,
  input  logic        rst,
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

  // fine angle scale, 2^16 pi / 2
  localparam logic signed [39:0] HALF_PI = 40'sd102944;

  logic [7:0] valid;

  // table read at the nearest entry
  logic [9:0]  index;
  logic        table_ce;
  logic [7:0]  table_addr;
  logic [63:0] table_data;
  logic [1:0]  radix1;
  logic [1:0]  quadrant1;
  logic signed [21:0] delta1;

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

  always_ff @(posedge clk) begin
    radix1 <= in_radix;
    quadrant1 <= index[9:8];
    delta1 <= in_phase[21:0];
  end

  // quadrant fold and fine angle
  // a negated field is kept inverted, and its +1 is added in the later sums.
  logic [30:0] cos_field;
  logic [30:0] sin_field;
  logic        cos_negate;
  logic        sin_negate;
  logic        swap;
  logic [31:0] cos_inverted;
  logic [31:0] sin_inverted;
  logic [31:0] cos_round;
  logic [31:0] sin_round;
  logic signed [39:0] theta_full;

  assign swap = quadrant1[0];
  assign cos_field = swap ? table_data[62:32] : table_data[30:0];
  assign sin_field = swap ? table_data[30:0] : table_data[62:32];
  assign cos_negate = quadrant1 == 2'd1 || quadrant1 == 2'd2;
  assign sin_negate = quadrant1[1];
  assign cos_inverted = {1'b0, cos_field} ^ {32{cos_negate}};
  assign sin_inverted = {1'b0, sin_field} ^ {32{sin_negate}};
  assign cos_round = cos_inverted + 32'(cos_negate) + 32'd8192;
  assign sin_round = sin_inverted + 32'(sin_negate) + 32'd8192;
  assign theta_full = 40'(delta1) * HALF_PI + 40'sd524288;

  logic [1:0]  radix2;
  logic signed [31:0] cos2;
  logic signed [31:0] sin2;
  logic        cos_negate2;
  logic        sin_negate2;
  logic signed [17:0] cos16;
  logic signed [17:0] sin16;
  logic signed [18:0] theta;

  always_ff @(posedge clk) begin
    radix2 <= radix1;
    cos2 <= cos_inverted;
    sin2 <= sin_inverted;
    cos_negate2 <= cos_negate;
    sin_negate2 <= sin_negate;
    cos16 <= cos_round[31:14];
    sin16 <= sin_round[31:14];
    theta <= theta_full[38:20];
  end

  // fine products in registered halves, beside the bases of the corrected twiddle
  logic [1:0]  radix3;
  logic [31:0] cos_base;
  logic [31:0] sin_base;
  logic [31:0] cos_base3;
  logic [31:0] sin_base3;
  logic signed [27:0] theta_sin_high;
  logic signed [28:0] theta_sin_low;
  logic signed [27:0] theta_cos_high;
  logic signed [28:0] theta_cos_low;

  // The base is the field with its +1 and the rounding offset. Only its upper 32 bits are kept, since
  // its low 12 bits are the rounding halves 2047 and 2048.
  assign cos_base = cos2 + 32'(cos_negate2) + 32'd8192;
  assign sin_base = sin2 + 32'(sin_negate2) + 32'd8192;

  always_ff @(posedge clk) begin
    radix3 <= radix2;
    cos_base3 <= cos_base;
    sin_base3 <= sin_base;
    theta_sin_high <= 28'(theta) * 28'(signed'(sin16[17:9]));
    theta_sin_low <= 29'(theta) * 29'({1'b0, sin16[8:0]});
    theta_cos_high <= 28'(theta) * 28'(signed'(cos16[17:9]));
    theta_cos_low <= 29'(theta) * 29'({1'b0, cos16[8:0]});
  end

  // corrected twiddle, both roundings in one sum
  // a subtracted product takes 2047 as its half, so that it rounds as the model's c - round(p)
  // W, its sum and its difference are each built from the upper 18 bits of the three terms and the
  // carries out of their lower 26 bits, so that the sum and difference need no carry chain behind W.
  logic [2:0][43:0] re_terms;
  logic [2:0][43:0] im_terms;
  logic [27:0] re_low_full;
  logic [27:0] im_low_full;
  logic [17:0] re_carry;
  logic [17:0] im_carry;
  logic signed [17:0] w_re_next;
  logic signed [17:0] w_im_next;
  logic signed [17:0] w_sum_next;
  logic signed [17:0] w_diff_next;

  // the two subtracted terms are inverted, and their +1 goes into the low sum
  assign re_terms[0] = {cos_base3, 12'd2047};
  assign re_terms[1] = ~(44'(theta_sin_high) <<< 9);
  assign re_terms[2] = ~44'(theta_sin_low);
  assign im_terms[0] = {sin_base3, 12'd2048};
  assign im_terms[1] = 44'(theta_cos_high) <<< 9;
  assign im_terms[2] = 44'(theta_cos_low);
  assign re_low_full = 28'(re_terms[0][25:0]) + 28'(re_terms[1][25:0]) + 28'(re_terms[2][25:0]) + 28'd2;
  assign im_low_full = 28'(im_terms[0][25:0]) + 28'(im_terms[1][25:0]) + 28'(im_terms[2][25:0]);
  assign re_carry = 18'(re_low_full[27:26]);
  assign im_carry = 18'(im_low_full[27:26]);
  assign w_re_next = re_terms[0][43:26] + re_terms[1][43:26] + re_terms[2][43:26] + re_carry;
  assign w_im_next = im_terms[0][43:26] + im_terms[1][43:26] + im_terms[2][43:26] + im_carry;
  assign w_sum_next = re_terms[0][43:26] + re_terms[1][43:26] + re_terms[2][43:26] + im_terms[0][43:26]
                      + im_terms[1][43:26] + im_terms[2][43:26] + re_carry + im_carry;
  assign w_diff_next = re_terms[0][43:26] + re_terms[1][43:26] + re_terms[2][43:26] + re_carry
                       - im_terms[0][43:26] - im_terms[1][43:26] - im_terms[2][43:26] - im_carry;

  logic [1:0]  radix4;
  logic signed [17:0] w_re4;
  logic signed [17:0] w_im4;
  logic signed [17:0] w_sum4;
  logic signed [17:0] w_diff4;

  always_ff @(posedge clk) begin
    radix4 <= radix3;
    w_re4 <= w_re_next;
    w_im4 <= w_im_next;
    w_sum4 <= w_sum_next;
    w_diff4 <= w_diff_next;
  end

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

    assign kept_re = out_tw2[17:0];
    assign kept_im = out_tw2[35:18];

    always_ff @(posedge clk) begin
      pass5 <= pass4;
      dual5 <= radix4 == DUAL2;
      w_re5 <= w_re4;
      w_im5 <= w_im4;
      w_sum5 <= w_sum4;
      w_diff5 <= w_diff4;
      square_re5 <= pass4 ? kept_re : w_re4;
      square_im5 <= pass4 ? kept_im : w_im4;
      square_sum5 <= pass4 ? kept_re + kept_im : w_sum4;
      square_diff5 <= pass4 ? kept_re - kept_im : w_diff4;
      cube_re5 <= kept_re;
      cube_im5 <= kept_im;
      cube_sum5 <= kept_re + kept_im;
    end

    // squarer in both passes, cube in the second
    logic        pass6;
    logic        dual6;
    logic [35:0] w6;
    logic signed [28:0] square_a_high;
    logic signed [28:0] square_a_low;
    logic signed [26:0] square_b_high;
    logic signed [27:0] square_b_low;
    logic signed [28:0] cube_k1_high;
    logic signed [28:0] cube_k1_low;
    logic signed [27:0] cube_k2_high;
    logic signed [28:0] cube_k2_low;
    logic signed [27:0] cube_k3_high;
    logic signed [28:0] cube_k3_low;

    always_ff @(posedge clk) begin
      pass6 <= pass5;
      dual6 <= dual5;
      w6 <= {w_im5, w_re5};
      square_a_high <= 29'(square_sum5) * 29'(signed'(square_diff5[17:9]));
      square_a_low <= 29'(square_sum5) * 29'({1'b0, square_diff5[8:0]});
      square_b_high <= 27'(square_re5) * 27'(signed'(square_im5[17:9]));
      square_b_low <= 28'(square_re5) * 28'({1'b0, square_im5[8:0]});
      cube_k1_high <= 29'(w_re5) * 29'(signed'(cube_sum5[17:9]));
      cube_k1_low <= 29'(w_re5) * 29'({1'b0, cube_sum5[8:0]});
      cube_k2_high <= 28'(w_diff5) * 28'(signed'(cube_re5[17:9]));
      cube_k2_low <= 29'(w_diff5) * 29'({1'b0, cube_re5[8:0]});
      cube_k3_high <= 28'(w_sum5) * 28'(signed'(cube_im5[17:9]));
      cube_k3_low <= 29'(w_sum5) * 29'({1'b0, cube_im5[8:0]});
    end

    logic [33:0] square_re_full;
    logic [33:0] square_im_full;
    logic [33:0] cube_k1;
    logic [33:0] cube_re_full;
    logic [33:0] cube_im_full;
    logic [35:0] square;
    logic [35:0] cube;

    assign square_re_full = (34'(square_a_high) <<< 9) + 34'(square_a_low) + 34'd32768;
    assign square_im_full = (34'(square_b_high) <<< 10) + (34'(square_b_low) <<< 1) + 34'd32768;
    assign cube_k1 = (34'(cube_k1_high) <<< 9) + 34'(cube_k1_low) + 34'd32768;
    assign cube_re_full = cube_k1 - (34'(cube_k3_high) <<< 9) - 34'(cube_k3_low);
    assign cube_im_full = cube_k1 - (34'(cube_k2_high) <<< 9) - 34'(cube_k2_low);
    assign square = {square_im_full[33:16], square_re_full[33:16]};
    assign cube = {cube_im_full[33:16], cube_re_full[33:16]};

    // lane twiddles: W and W^2 in a first pass, W^3 and W^4 in a second, W and W in a dual radix 2
    logic [35:0] first7;
    logic [35:0] second7;

    always_ff @(posedge clk) begin
      first7 <= pass6 ? cube : w6;
      second7 <= dual6 ? w6 : square;
    end

    always_ff @(posedge clk) begin
      out_tw1 <= first7;
      out_tw2 <= second7;
    end

    assign out_tw3 = '0;
    assign out_tw4 = '0;

    always_ff @(posedge clk) begin
      if (!rst && in_valid && in_pass) begin
        assert (valid[3] && !pass4 && radix4 != DUAL2)
          else $error("tw_gen: second pass without a first pass four cycles before");
      end
    end
  end
  else begin : g_full
    // square of W as (re + im)(re - im) and re im
    logic [1:0]  radix5;
    logic [35:0] w5;
    logic signed [17:0] w_re5;
    logic signed [17:0] w_sum5;
    logic signed [17:0] w_diff5;
    logic signed [28:0] square_a_high;
    logic signed [28:0] square_a_low;
    logic signed [26:0] square_b_high;
    logic signed [27:0] square_b_low;

    always_ff @(posedge clk) begin
      radix5 <= radix4;
      w5 <= {w_im4, w_re4};
      w_re5 <= w_re4;
      w_sum5 <= w_sum4;
      w_diff5 <= w_diff4;
      square_a_high <= 29'(w_sum4) * 29'(signed'(w_diff4[17:9]));
      square_a_low <= 29'(w_sum4) * 29'({1'b0, w_diff4[8:0]});
      square_b_high <= 27'(w_re4) * 27'(signed'(w_im4[17:9]));
      square_b_low <= 28'(w_re4) * 28'({1'b0, w_im4[8:0]});
    end

    logic [33:0] w2_re_full;
    logic [33:0] w2_im_full;
    logic signed [17:0] w2_re_next;
    logic signed [17:0] w2_im_next;

    assign w2_re_full = (34'(square_a_high) <<< 9) + 34'(square_a_low) + 34'd32768;
    assign w2_im_full = (34'(square_b_high) <<< 10) + (34'(square_b_low) <<< 1) + 34'd32768;
    assign w2_re_next = w2_re_full[33:16];
    assign w2_im_next = w2_im_full[33:16];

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
      w2_re6 <= w2_re_next;
      w2_im6 <= w2_im_next;
      w2_sum6 <= w2_re_next + w2_im_next;
      w2_diff6 <= w2_re_next - w2_im_next;
    end

    // cube as W2 times W with three products, fourth power as the square of W2
    logic [1:0]  radix7;
    logic [35:0] w7;
    logic [35:0] w2_7;
    logic signed [28:0] cube_k1_high;
    logic signed [28:0] cube_k1_low;
    logic signed [27:0] cube_k2_high;
    logic signed [28:0] cube_k2_low;
    logic signed [27:0] cube_k3_high;
    logic signed [28:0] cube_k3_low;
    logic signed [28:0] fourth_a_high;
    logic signed [28:0] fourth_a_low;
    logic signed [26:0] fourth_b_high;
    logic signed [27:0] fourth_b_low;

    always_ff @(posedge clk) begin
      radix7 <= radix6;
      w7 <= w6;
      w2_7 <= {w2_im6, w2_re6};
      cube_k1_high <= 29'(w_re6) * 29'(signed'(w2_sum6[17:9]));
      cube_k1_low <= 29'(w_re6) * 29'({1'b0, w2_sum6[8:0]});
      cube_k2_high <= 28'(w_diff6) * 28'(signed'(w2_re6[17:9]));
      cube_k2_low <= 29'(w_diff6) * 29'({1'b0, w2_re6[8:0]});
      cube_k3_high <= 28'(w_sum6) * 28'(signed'(w2_im6[17:9]));
      cube_k3_low <= 29'(w_sum6) * 29'({1'b0, w2_im6[8:0]});
      fourth_a_high <= 29'(w2_sum6) * 29'(signed'(w2_diff6[17:9]));
      fourth_a_low <= 29'(w2_sum6) * 29'({1'b0, w2_diff6[8:0]});
      fourth_b_high <= 27'(w2_re6) * 27'(signed'(w2_im6[17:9]));
      fourth_b_low <= 28'(w2_re6) * 28'({1'b0, w2_im6[8:0]});
    end

    logic [33:0] cube_k1;
    logic [33:0] w3_re_full;
    logic [33:0] w3_im_full;
    logic [33:0] w4_re_full;
    logic [33:0] w4_im_full;
    logic [35:0] w3;
    logic [35:0] w4;

    assign cube_k1 = (34'(cube_k1_high) <<< 9) + 34'(cube_k1_low) + 34'd32768;
    assign w3_re_full = cube_k1 - (34'(cube_k3_high) <<< 9) - 34'(cube_k3_low);
    assign w3_im_full = cube_k1 - (34'(cube_k2_high) <<< 9) - 34'(cube_k2_low);
    assign w4_re_full = (34'(fourth_a_high) <<< 9) + 34'(fourth_a_low) + 34'd32768;
    assign w4_im_full = (34'(fourth_b_high) <<< 10) + (34'(fourth_b_low) <<< 1) + 34'd32768;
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
    if (!rst) begin
      assert (!(tbl_we && in_valid))
        else $error("tw_gen: table write while a twiddle is requested");
    end
  end

endmodule
