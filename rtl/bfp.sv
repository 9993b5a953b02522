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

  // Components are compared by the key {v ^ sign, sign}, which orders them as their magnitudes do. The
  // magnitude is the key's upper 15 bits plus its lowest bit. That increment follows the peak register, on
  // the path to the scheduler, so that no compare waits for a carry.
  function automatic logic [15:0] key(input logic [15:0] value);
    key = {value[14:0] ^ {15{value[15]}}, value[15]};
  endfunction

  // a > b from the compares of the two bytes
  function automatic logic above(input logic [15:0] a, input logic [15:0] b);
    above = a[15:8] > b[15:8] || (a[15:8] == b[15:8] && a[7:0] > b[7:0]);
  endfunction

  // larger component of each counted output
  logic [31:0] words [5];
  logic [15:0] largest [5];

  assign words[0] = in_y0;
  assign words[1] = in_y1;
  assign words[2] = in_y2;
  assign words[3] = in_y3;
  assign words[4] = in_y4;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      logic [15:0] key_re;
      logic [15:0] key_im;
      key_re = key(words[k][15:0]);
      key_im = key(words[k][31:16]);
      largest[k] = above(key_re, key_im) ? key_re : key_im;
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

  always_comb begin
    peak_low = above(peak1[0], peak1[1]) ? peak1[0] : peak1[1];
    if (above(peak1[2], peak1[3]) && above(peak1[2], peak1[4])) begin
      peak_high = peak1[2];
    end
    else if (above(peak1[3], peak1[4])) begin
      peak_high = peak1[3];
    end
    else begin
      peak_high = peak1[4];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid2 <= 1'b0;
    end
    else begin
      valid2 <= valid1;
    end
    last2 <= last1;
    peak2[0] <= peak_low;
    peak2[1] <= peak_high;
  end

  // running maximum, restarted after the last butterfly of a stage
  logic [15:0] running;
  logic [15:0] total;
  logic [15:0] peak;

  always_comb begin
    if (above(peak2[0], peak2[1]) && above(peak2[0], running)) begin
      total = peak2[0];
    end
    else if (above(peak2[1], running)) begin
      total = peak2[1];
    end
    else begin
      total = running;
    end
  end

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
      peak <= total;
    end
  end

  // magnitude of the peak, the carry into each nibble formed from all bits below it
  always_comb begin
    logic [15:0] upper;
    logic        carry;
    upper = {1'b0, peak[15:1]};
    for (int n = 0; n < 4; n++) begin
      carry = peak[0];
      for (int b = 0; b < 4 * n; b++) begin
        carry = carry & upper[b];
      end
      out_peak[4*n +: 4] = upper[4*n +: 4] + 4'(carry);
    end
  end

endmodule
