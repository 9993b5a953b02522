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
  // C0 is -20480, -24576, -16384 and C1 is 9159, 0, 16384 for radix 5, 3 and 4 (written out as shifts
  // below). Dual radix 2 runs with C0 = -1/2 and C1 = 1/2, so that X1 and X2 return a and b exactly.
  localparam logic signed [15:0] K2_R5 = 16'sd9630;
  localparam logic signed [15:0] K3_R5 = 16'sd5952;
  localparam logic signed [15:0] K3_R3 = 16'sd14189;
  localparam logic signed [15:0] K4_R5 = 16'sd25212;
  localparam logic signed [15:0] K4_R4 = -16'sd16384;

  // rounding offsets of the products and the outputs
  localparam logic signed [29:0] HALF = 30'sd2048;
  localparam logic signed [29:0] HALF_NEG = 30'sd2047;
  localparam logic signed [29:0] HALF_OUT = 30'sd8192;

  // position map
  logic [1:0]  radix1;
  logic        valid1;
  logic signed [15:0] p_re [5];
  logic signed [15:0] p_im [5];
  logic [31:0] pos [5];

  always_comb begin
    pos[0] = in_x0;
    pos[1] = in_x1;
    pos[2] = in_x2;
    pos[3] = in_x3;
    pos[4] = in_x4;
    case (in_radix)
      RADIX3: begin
        pos[2] = '0;
        pos[3] = '0;
        pos[4] = in_x2;
      end
      RADIX4: begin
        pos[0] = '0;
        pos[1] = in_x0;
        pos[2] = in_x1;
        pos[4] = in_x2;
      end
      DUAL2: begin
        pos[0] = '0;
        pos[1] = in_x0;
        pos[4] = in_x1;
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
    end
  end

  // input adders
  logic        valid2;
  logic [1:0]  radix2;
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
  logic signed [15:0] s0_re;
  logic signed [15:0] s0_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid2 <= 1'b0;
    end
    else begin
      valid2 <= valid1;
    end
    radix2 <= radix1;
    t_re <= 18'(p_re[1]) + 18'(p_re[4]) + 18'(p_re[2]) + 18'(p_re[3]);
    t_im <= 18'(p_im[1]) + 18'(p_im[4]) + 18'(p_im[2]) + 18'(p_im[3]);
    f_re <= 18'(p_re[1]) + 18'(p_re[4]) - 18'(p_re[2]) - 18'(p_re[3]);
    f_im <= 18'(p_im[1]) + 18'(p_im[4]) - 18'(p_im[2]) - 18'(p_im[3]);
    g_re <= 18'(p_re[1]) - 18'(p_re[4]) + 18'(p_re[2]) - 18'(p_re[3]);
    g_im <= 18'(p_im[1]) - 18'(p_im[4]) + 18'(p_im[2]) - 18'(p_im[3]);
    d_re <= 17'(p_re[1]) - 17'(p_re[4]);
    d_im <= 17'(p_im[1]) - 17'(p_im[4]);
    e_re <= 17'(p_re[2]) - 17'(p_re[3]);
    e_im <= 17'(p_im[2]) - 17'(p_im[3]);
    s0_re <= p_re[0] + p_re[1] + p_re[2] + p_re[3] + p_re[4];
    s0_im <= p_im[0] + p_im[1] + p_im[2] + p_im[3] + p_im[4];
  end

  // semi-complex products, two fraction bits kept
  logic signed [29:0] u0_re_full;
  logic signed [29:0] u0_im_full;
  logic signed [29:0] m1_re_full;
  logic signed [29:0] m1_im_full;
  logic signed [29:0] m2_re_full;
  logic signed [29:0] m2_im_full;
  logic signed [29:0] m3_re_full;
  logic signed [29:0] m3_im_full;
  logic signed [29:0] m4_re_full;
  logic signed [29:0] m4_im_full;
  logic signed [29:0] u0_re_base;
  logic signed [29:0] u0_im_base;

  // 4 s0 and the output rounding half are added inside the m0 sum.
  assign u0_re_base = (30'(s0_re) <<< 14) + HALF + HALF_OUT;
  assign u0_im_base = (30'(s0_im) <<< 14) + HALF + HALF_OUT;

  // C0 is -8192 times 2.5, 3, 2 or 1, so u0 subtracts one or two shifted copies of t. C1 of radix 4
  // and dual radix 2 is a shift, and that of radix 5 is 8192 + 1024 - 64 + 8 - 1.
  logic [29:0] u0_re_first;
  logic [29:0] u0_im_first;
  logic [29:0] u0_re_second;
  logic [29:0] u0_im_second;
  logic [29:0] m1_re_r5;
  logic [29:0] m1_im_r5;

  assign u0_re_first = (radix2 == DUAL2) ? (30'(t_re) <<< 13) : (30'(t_re) <<< 14);
  assign u0_im_first = (radix2 == DUAL2) ? (30'(t_im) <<< 13) : (30'(t_im) <<< 14);
  assign u0_re_second = (radix2 == RADIX5) ? (30'(t_re) <<< 12) : ((radix2 == RADIX3) ? (30'(t_re) <<< 13) : 30'd0);
  assign u0_im_second = (radix2 == RADIX5) ? (30'(t_im) <<< 12) : ((radix2 == RADIX3) ? (30'(t_im) <<< 13) : 30'd0);
  assign m1_re_r5 = (30'(f_re) <<< 13) + (30'(f_re) <<< 10) - (30'(f_re) <<< 6) + (30'(f_re) <<< 3) - 30'(f_re);
  assign m1_im_r5 = (30'(f_im) <<< 13) + (30'(f_im) <<< 10) - (30'(f_im) <<< 6) + (30'(f_im) <<< 3) - 30'(f_im);

  always_comb begin
    u0_re_full = u0_re_base - u0_re_first - u0_re_second;
    u0_im_full = u0_im_base - u0_im_first - u0_im_second;
    case (radix2)
      RADIX5: begin
        m1_re_full = m1_re_r5 + HALF;
        m1_im_full = m1_im_r5 + HALF;
      end
      RADIX3: begin
        m1_re_full = '0;
        m1_im_full = '0;
      end
      RADIX4: begin
        m1_re_full = (30'(f_re) <<< 14) + HALF;
        m1_im_full = (30'(f_im) <<< 14) + HALF;
      end
      default: begin
        m1_re_full = (30'(f_re) <<< 13) + HALF;
        m1_im_full = (30'(f_im) <<< 13) + HALF;
      end
    endcase
  end

  // the real part of an imaginary product is rounded after its negation, so it takes -K and 2047.
  always_comb begin
    m2_re_full = '0;
    m2_im_full = '0;
    m3_re_full = '0;
    m3_im_full = '0;
    m4_re_full = '0;
    m4_im_full = '0;
    case (radix2)
      RADIX5: begin
        m2_re_full = 30'(g_im) * (-30'(K2_R5)) + HALF_NEG;
        m2_im_full = 30'(g_re) * 30'(K2_R5) + HALF;
        m3_re_full = 30'(d_im) * (-30'(K3_R5)) + HALF_NEG;
        m3_im_full = 30'(d_re) * 30'(K3_R5) + HALF;
        m4_re_full = 30'(e_im) * (-30'(K4_R5)) + HALF_NEG;
        m4_im_full = 30'(e_re) * 30'(K4_R5) + HALF;
      end
      RADIX3: begin
        m3_re_full = 30'(d_im) * (-30'(K3_R3)) + HALF_NEG;
        m3_im_full = 30'(d_re) * 30'(K3_R3) + HALF;
      end
      RADIX4: begin
        m4_re_full = 30'(e_im) * (-30'(K4_R4)) + HALF_NEG;
        m4_im_full = 30'(e_re) * 30'(K4_R4) + HALF;
      end
      default: begin
      end
    endcase
  end

  logic        valid3;
  logic [1:0]  radix3;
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
  logic [31:0] x0_late;
  logic [31:0] d_late;
  logic [31:0] e_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid3 <= 1'b0;
    end
    else begin
      valid3 <= valid2;
    end
    radix3 <= radix2;
    u0_re <= u0_re_full[29:12];
    u0_im <= u0_im_full[29:12];
    m1_re <= m1_re_full[29:12];
    m1_im <= m1_im_full[29:12];
    m2_re <= m2_re_full[29:12];
    m2_im <= m2_im_full[29:12];
    m3_re <= m3_re_full[29:12];
    m3_im <= m3_im_full[29:12];
    m4_re <= m4_re_full[29:12];
    m4_im <= m4_im_full[29:12];
    x0_late <= {s0_im, s0_re};
    d_late <= {d_im[15:0], d_re[15:0]};
    e_late <= {e_im[15:0], e_re[15:0]};
  end

  // output adders in quarter units
  // radix 4 takes 4 d in place of -m1.
  logic [17:0] r2_re;
  logic [17:0] r2_im;
  logic [17:0] q1_re;
  logic [17:0] q1_im;
  logic [17:0] q2_re;
  logic [17:0] q2_im;
  logic [17:0] q3_re;
  logic [17:0] q3_im;
  logic [17:0] q4_re;
  logic [17:0] q4_im;
  logic [31:0] x1;
  logic [31:0] x2;
  logic [31:0] x3;
  logic [31:0] x4;

  assign r2_re = (radix3 == RADIX4) ? {d_late[15:0], 2'b00} : -m1_re;
  assign r2_im = (radix3 == RADIX4) ? {d_late[31:16], 2'b00} : -m1_im;
  assign q1_re = u0_re + m1_re + m2_re + m3_re;
  assign q1_im = u0_im + m1_im + m2_im + m3_im;
  assign q4_re = u0_re + m1_re - m2_re - m3_re;
  assign q4_im = u0_im + m1_im - m2_im - m3_im;
  assign q2_re = u0_re + r2_re + m2_re - m4_re;
  assign q2_im = u0_im + r2_im + m2_im - m4_im;
  assign q3_re = u0_re + r2_re - m2_re + m4_re;
  assign q3_im = u0_im + r2_im - m2_im + m4_im;
  assign x1 = {q1_im[17:2], q1_re[17:2]};
  assign x2 = {q2_im[17:2], q2_re[17:2]};
  assign x3 = {q3_im[17:2], q3_re[17:2]};
  assign x4 = {q4_im[17:2], q4_re[17:2]};

  // output map
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end
    else begin
      out_valid <= valid3;
    end
    out_y4 <= x4;
    case (radix3)
      RADIX5: begin
        out_y0 <= x0_late;
        out_y1 <= x1;
        out_y2 <= x2;
        out_y3 <= x3;
      end
      RADIX3: begin
        out_y0 <= x0_late;
        out_y1 <= x1;
        out_y2 <= x4;
        out_y3 <= x3;
      end
      RADIX4: begin
        out_y0 <= x0_late;
        out_y1 <= x2;
        out_y2 <= x1;
        out_y3 <= x3;
      end
      default: begin
        out_y0 <= x1;
        out_y1 <= d_late;
        out_y2 <= x2;
        out_y3 <= e_late;
      end
    endcase
  end

endmodule
