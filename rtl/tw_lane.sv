module tw_lane (
  input  logic        clk,
  input  logic [31:0] in_x,
  input  logic [35:0] in_tw,
  output logic [31:0] out_z
);

  localparam int LATENCY = 3;
  localparam int DIGITS = 9;
  localparam int ROWS = 2 * DIGITS + 1;
  localparam int KEPT = 6;
  localparam int NIBBLES = 8;

  // Each part of the product is the sum of 19 rows modulo 2^32: the radix-4 digits of two twiddle parts
  // times a sample part, and one row of constants. The rows are reduced three to two and registered as
  // sums and carries. Only nibble-wide adds and the carries between nibbles follow, in the next two
  // stages, so that no stage holds a carry across the word.
  typedef logic [ROWS-1:0][31:0] rows_t;

  // rows of digit(w, i) * x * 4^i, the sign of each digit flipped by flip
  function automatic logic [DIGITS-1:0][31:0] digit_rows(input logic [17:0] w, input logic [15:0] x, input logic flip);
    logic [16:0] wide;
    logic [16:0] term;
    logic [2:0]  bits;
    logic        one;
    logic        two;
    logic        negative;
    logic        carry;
    wide = {x[15], x};
    carry = 1'b0;
    for (int i = 0; i < DIGITS; i++) begin
      bits = {w[2*i+1], w[2*i], (i == 0) ? 1'b0 : w[2*i-1]};
      one = bits[1] ^ bits[0];
      two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
      negative = bits[2] ^ flip;
      term = (({17{one}} & wide) | ({17{two}} & {wide[15:0], 1'b0})) ^ {17{negative}};
      digit_rows[i] = 32'({~term[16], term[15:0]}) << (2 * i);
      // the +1 of the digit below completes its complement, in a column that this row leaves free
      if (i > 0) begin
        digit_rows[i][2*i-2] = carry;
      end
      carry = negative;
    end
  endfunction

  // Rounding half, -2^16 4^i for each row whose sign bit is inverted, and the +1 of the two top digits,
  // which have no row above them.
  function automatic logic [31:0] base_row(input logic first_top, input logic second_top);
    base_row = 32'h5556_8000 + {15'd0, first_top, 16'd0} + {15'd0, second_top, 16'd0};
  endfunction

  // three rows to two
  function automatic rows_t compress(input rows_t rows, input int count);
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    compress = '0;
    for (int g = 0; g < count / 3; g++) begin
      a = rows[3*g];
      b = rows[3*g+1];
      c = rows[3*g+2];
      compress[2*g] = a ^ b ^ c;
      compress[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end
    for (int r = count / 3 * 3; r < count; r++) begin
      compress[r-count/3] = rows[r];
    end
  endfunction

  function automatic int reduced(input int count);
    reduced = count - count / 3;
  endfunction

  // bits of the kept rows that can be set, from the compression run on the rows' reach
  function automatic logic [KEPT-1:0][31:0] reach();
    rows_t       rows;
    rows_t       next;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    for (int i = 0; i < DIGITS; i++) begin
      rows[i] = (32'h1_ffff << (2 * i)) | ((i > 0) ? 32'd1 << (2 * i - 2) : 32'd0);
      rows[DIGITS+i] = rows[i];
    end
    rows[ROWS-1] = base_row(1'b0, 1'b0) | base_row(1'b1, 1'b0) | base_row(1'b1, 1'b1);
    for (int count = ROWS; count > KEPT; count = reduced(count)) begin
      next = '0;
      for (int g = 0; g < count / 3; g++) begin
        a = rows[3*g];
        b = rows[3*g+1];
        c = rows[3*g+2];
        next[2*g] = a | b | c;
        next[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (int r = count / 3 * 3; r < count; r++) begin
        next[r-count/3] = rows[r];
      end
      rows = next;
    end
    reach = rows[KEPT-1:0];
  endfunction

  localparam logic [KEPT-1:0][31:0] LIVE = reach();
  localparam int LIVE_BITS = $countones(LIVE);

  function automatic logic [LIVE_BITS-1:0] pack(input rows_t rows);
    int index;
    index = 0;
    pack = '0;
    for (int r = 0; r < KEPT; r++) begin
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        if (LIVE[r][bit_index]) begin
          pack[index] = rows[r][bit_index];
          index++;
        end
      end
    end
  endfunction

  function automatic rows_t unpack(input logic [LIVE_BITS-1:0] bits);
    int index;
    index = 0;
    unpack = '0;
    for (int r = 0; r < KEPT; r++) begin
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        if (LIVE[r][bit_index]) begin
          unpack[r][bit_index] = bits[index];
          index++;
        end
      end
    end
  endfunction

  // digit rows and the first levels
  logic [15:0] x_re;
  logic [15:0] x_im;
  logic [17:0] w_re;
  logic [17:0] w_im;
  rows_t       re_level;
  rows_t       im_level;

  assign x_re = in_x[15:0];
  assign x_im = in_x[31:16];
  assign w_re = in_tw[17:0];
  assign w_im = in_tw[35:18];

  always_comb begin
    re_level = {base_row(w_re[17], ~w_im[17]), digit_rows(w_im, x_im, 1'b1), digit_rows(w_re, x_re, 1'b0)};
    im_level = {base_row(w_im[17], w_re[17]), digit_rows(w_re, x_im, 1'b0), digit_rows(w_im, x_re, 1'b0)};
    for (int count = ROWS; count > KEPT; count = reduced(count)) begin
      re_level = compress(re_level, count);
      im_level = compress(im_level, count);
    end
  end

  logic [LIVE_BITS-1:0] re_rows;
  logic [LIVE_BITS-1:0] im_rows;

  always_ff @(posedge clk) begin
    re_rows <= pack(re_level);
    im_rows <= pack(im_level);
  end

  // last levels, then the nibble sums with their carries out and whether they pass a carry on
  typedef struct packed {
    logic [NIBBLES/2-1:0][3:0] sum;
    logic [NIBBLES-2:0]        carry;
    logic [NIBBLES-2:1]        propagate;
  } nibbles_t;

  function automatic nibbles_t nibble_sums(input logic [LIVE_BITS-1:0] kept);
    rows_t      rows;
    logic [4:0] sum;
    rows = unpack(kept);
    for (int count = KEPT; count > 2; count = reduced(count)) begin
      rows = compress(rows, count);
    end
    for (int n = 0; n < NIBBLES; n++) begin
      sum = {1'b0, rows[0][4*n +: 4]} + {1'b0, rows[1][4*n +: 4]};
      if (n >= NIBBLES / 2) begin
        nibble_sums.sum[n-NIBBLES/2] = sum[3:0];
      end
      if (n < NIBBLES - 1) begin
        nibble_sums.carry[n] = sum[4];
      end
      if (n > 0 && n < NIBBLES - 1) begin
        nibble_sums.propagate[n] = &(rows[0][4*n +: 4] ^ rows[1][4*n +: 4]);
      end
    end
  endfunction

  nibbles_t re_sums;
  nibbles_t im_sums;

  always_ff @(posedge clk) begin
    re_sums <= nibble_sums(re_rows);
    im_sums <= nibble_sums(im_rows);
  end

  // carries between the nibbles, upper half
  function automatic logic [15:0] upper_half(input nibbles_t part);
    logic carry;
    carry = part.carry[0];
    for (int n = 1; n < NIBBLES / 2; n++) begin
      carry = part.carry[n] | (part.propagate[n] & carry);
    end
    for (int n = 0; n < NIBBLES / 2; n++) begin
      upper_half[4*n +: 4] = part.sum[n] + 4'(carry);
      if (n < NIBBLES / 2 - 1) begin
        carry = part.carry[NIBBLES/2+n] | (part.propagate[NIBBLES/2+n] & carry);
      end
    end
  endfunction

  always_ff @(posedge clk) begin
    out_z <= {upper_half(im_sums), upper_half(re_sums)};
  end

endmodule
