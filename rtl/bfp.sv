module bfp (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [2:0]  in_count,
  input  logic [31:0] in_y0,
  input  logic [31:0] in_y1,
  input  logic [31:0] in_y2,
  input  logic [31:0] in_y3,
  input  logic [31:0] in_y4,
  input  logic        in_last,
  output logic        out_valid,
  output logic [15:0] out_peak
);

  localparam int BFP_LATENCY = 3;

  // magnitudes of the counted outputs, larger part of each
  logic [31:0] words [5];
  logic [15:0] largest [5];

  assign words[0] = in_y0;
  assign words[1] = in_y1;
  assign words[2] = in_y2;
  assign words[3] = in_y3;
  assign words[4] = in_y4;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      logic [15:0] magnitude_re;
      logic [15:0] magnitude_im;
      magnitude_re = words[k][15] ? -words[k][15:0] : words[k][15:0];
      magnitude_im = words[k][31] ? -words[k][31:16] : words[k][31:16];
      largest[k] = (magnitude_re > magnitude_im) ? magnitude_re : magnitude_im;
      if (!in_valid || 3'(k) >= in_count) begin
        largest[k] = '0;
      end
    end
  end

  logic        valid1;
  logic        last1;
  logic [15:0] peak1 [5];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
    end
    else begin
      valid1 <= in_valid;
    end
    last1 <= in_last;
    for (int k = 0; k < 5; k++) begin
      peak1[k] <= largest[k];
    end
  end

  // five to two
  logic        valid2;
  logic        last2;
  logic [15:0] peak2 [2];
  logic [15:0] peak_low;
  logic [15:0] peak_high;

  assign peak_low = (peak1[0] > peak1[1]) ? peak1[0] : peak1[1];
  assign peak_high = (peak1[2] > peak1[3]) ? peak1[2] : peak1[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid2 <= 1'b0;
    end
    else begin
      valid2 <= valid1;
    end
    last2 <= last1;
    peak2[0] <= peak_low;
    peak2[1] <= (peak_high > peak1[4]) ? peak_high : peak1[4];
  end

  // running maximum, restarted after the last butterfly of a stage
  logic [15:0] running;
  logic [15:0] newest;
  logic [15:0] total;

  assign newest = (peak2[0] > peak2[1]) ? peak2[0] : peak2[1];
  assign total = (newest > running) ? newest : running;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= '0;
      out_valid <= 1'b0;
    end
    else begin
      out_valid <= valid2 && last2;
      if (valid2) begin
        running <= last2 ? 16'd0 : total;
      end
    end
    if (valid2 && last2) begin
      out_peak <= total;
    end
  end

endmodule
