module bfp_tb;

  localparam int LATENCY = 3;
  localparam int STRIDE = 7;
  localparam int MAX_ENTRIES = 20000;

  logic        clk = 1'b0;
  logic        rst;
  logic        in_valid;
  logic [2:0]  in_count;
  logic [31:0] in_y [5];
  logic        in_last;
  logic        out_valid;
  logic [15:0] out_peak;

  bfp dut (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_count  (in_count),
    .in_y0     (in_y[0]),
    .in_y1     (in_y[1]),
    .in_y2     (in_y[2]),
    .in_y3     (in_y[3]),
    .in_y4     (in_y[4]),
    .in_last   (in_last),
    .out_valid (out_valid),
    .out_peak  (out_peak)
  );

  always #1 clk = ~clk;

  logic [31:0] entries [MAX_ENTRIES * STRIDE];
  logic [31:0] count_word [1];
  int          total;
  int          errors;
  int          peaks;
  int          expected_peak;
  int          held_peak;
  int          history [int];
  string       dir;

  initial begin
    if (!$value$plusargs("vectors=%s", dir)) begin
      $fatal(1, "BENCH FAIL bfp: no +vectors=DIR");
    end
    $readmemh({dir, "/bfp.count"}, count_word);
    total = int'(count_word[0]);
    if (total <= 0 || total > MAX_ENTRIES) begin
      $fatal(1, "BENCH FAIL bfp: entry count %0d", total);
    end
    $readmemh({dir, "/bfp.hex"}, entries, 0, total * STRIDE - 1);
    errors = 0;
    peaks = 0;
    held_peak = -1;
    rst = 1'b1;
    in_valid = 1'b0;
    in_last = 1'b0;
    in_count = '0;
    // a stage cut by reset leaves nothing behind
    for (int cycle = -4; cycle < total + LATENCY + 2; cycle++) begin
      @(negedge clk);
      if (history.exists(cycle - LATENCY)) begin
        expected_peak = history[cycle - LATENCY];
        if (!out_valid || out_peak !== 16'(expected_peak)) begin
          errors++;
          if (errors <= 10) begin
            $display("BENCH FAIL bfp entry %0d: out_valid %b peak %0d, expected %0d", cycle - LATENCY, out_valid,
                     out_peak, expected_peak);
          end
        end
        held_peak = expected_peak;
        peaks++;
      end
      else if (out_valid !== 1'b0 || (held_peak >= 0 && out_peak !== 16'(held_peak))) begin
        errors++;
        if (errors <= 10) begin
          $display("BENCH FAIL bfp cycle %0d: out_valid %b peak %0d without a last entry", cycle, out_valid, out_peak);
        end
      end
      rst = cycle < -2;
      if (cycle < 0) begin
        in_valid = rst;
        in_last = cycle == -3;
        in_count = 3'd5;
        for (int k = 0; k < 5; k++) begin
          in_y[k] = 32'h8000_8000;
        end
      end
      else if (cycle < total) begin
        in_valid = entries[cycle * STRIDE][0];
        in_last = entries[cycle * STRIDE][1];
        in_count = entries[cycle * STRIDE][4:2];
        for (int k = 0; k < 5; k++) begin
          in_y[k] = in_valid ? entries[cycle * STRIDE + 1 + k] : $urandom();
        end
        if (in_valid && in_last) begin
          history[cycle] = int'(entries[cycle * STRIDE + 6]);
        end
      end
      else begin
        in_valid = 1'b0;
        in_last = 1'b0;
      end
    end
    if (peaks == 0 || history.size() != peaks) begin
      errors++;
      $display("BENCH FAIL bfp: %0d peaks seen of %0d", peaks, history.size());
    end
    if (errors != 0) begin
      $display("BENCH FAIL bfp: %0d mismatches", errors);
      $fatal(1, "BENCH FAIL");
    end
    $display("bfp: %0d entries, %0d stage peaks match the model", total, peaks);
    $display("BENCH PASS");
    $finish;
  end

endmodule
