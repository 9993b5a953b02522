module tw_lane (
  input  logic        clk,
  input  logic [31:0] in_x,
  input  logic [35:0] in_tw,
  output logic [31:0] out_z
);

  localparam int LATENCY = 3;

  // pre-adds of the three-multiplier product
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [16:0] x_sum;
  logic signed [17:0] w_re;
  logic signed [18:0] w_diff;
  logic signed [18:0] w_sum;

  always_ff @(posedge clk) begin
    x_re <= in_x[15:0];
    x_im <= in_x[31:16];
    x_sum <= 17'(signed'(in_x[15:0])) + 17'(signed'(in_x[31:16]));
    w_re <= in_tw[17:0];
    w_diff <= 19'(signed'(in_tw[35:18])) - 19'(signed'(in_tw[17:0]));
    w_sum <= 19'(signed'(in_tw[17:0])) + 19'(signed'(in_tw[35:18]));
  end

  // products in two registered halves, split on the sample operand
  logic signed [8:0]  x_sum_high;
  logic signed [8:0]  x_sum_low;
  logic signed [8:0]  x_re_high;
  logic signed [8:0]  x_re_low;
  logic signed [8:0]  x_im_high;
  logic signed [8:0]  x_im_low;
  logic signed [26:0] k1_high;
  logic signed [26:0] k1_low;
  logic signed [27:0] k2_high;
  logic signed [27:0] k2_low;
  logic signed [27:0] k3_high;
  logic signed [27:0] k3_low;

  assign x_sum_high = x_sum[16:8];
  assign x_sum_low = {1'b0, x_sum[7:0]};
  assign x_re_high = {x_re[15], x_re[15:8]};
  assign x_re_low = {1'b0, x_re[7:0]};
  assign x_im_high = {x_im[15], x_im[15:8]};
  assign x_im_low = {1'b0, x_im[7:0]};

  always_ff @(posedge clk) begin
    k1_high <= 27'(w_re) * 27'(x_sum_high);
    k1_low <= 27'(w_re) * 27'(x_sum_low);
    k2_high <= 28'(w_diff) * 28'(x_re_high);
    k2_low <= 28'(w_diff) * 28'(x_re_low);
    k3_high <= 28'(w_sum) * 28'(x_im_high);
    k3_low <= 28'(w_sum) * 28'(x_im_low);
  end

  // sums and rounding, modulo 2^32
  logic [31:0] k1;
  logic [31:0] z_re_full;
  logic [31:0] z_im_full;

  assign k1 = (32'(k1_high) <<< 8) + 32'(k1_low) + 32'd32768;
  assign z_re_full = k1 - (32'(k3_high) <<< 8) - 32'(k3_low);
  assign z_im_full = k1 + (32'(k2_high) <<< 8) + 32'(k2_low);

  always_ff @(posedge clk) begin
    out_z <= {z_im_full[31:16], z_re_full[31:16]};
  end

endmodule
