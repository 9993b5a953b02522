module bfly_tb;

  localparam int LATENCY = 4;
  localparam int STRIDE = 11;
  localparam int MAX_VECTORS = 20000;

  logic        clk = 1'b0;
  logic        rst;
  logic        in_valid;
  logic [1:0]  in_radix;
  logic [31:0] in_x [5];
  logic [9:0]  in_round;
  logic        out_valid;
  logic [31:0] out_y [5];

  bfly_wfta5 dut (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_radix  (in_radix),
    .in_x0     (in_x[0]),
    .in_x1     (in_x[1]),
    .in_x2     (in_x[2]),
    .in_x3     (in_x[3]),
    .in_x4     (in_x[4]),
    .in_round  (in_round),
    .out_valid (out_valid),
    .out_y0    (out_y[0]),
    .out_y1    (out_y[1]),
    .out_y2    (out_y[2]),
    .out_y3    (out_y[3]),
    .out_y4    (out_y[4])
  );

  always #1 clk = ~clk;

  logic [31:0] vectors [MAX_VECTORS * STRIDE];
  logic [31:0] count_word [1];
  int          total;
  int          sent;
  int          checked;
  int          errors;
  int          cycle;
  int          history [int];
  string       dir;

  function automatic int outputs_of(input logic [1:0] code);
    case (code)
      2'd1: outputs_of = 3;
      2'd3: outputs_of = 5;
      default: outputs_of = 4;
    endcase
  endfunction

  task automatic check_outputs();
    int index;
    int expected_valid;
    expected_valid = history.exists(cycle - LATENCY) ? 1 : 0;
    if (out_valid !== expected_valid[0]) begin
      errors++;
      if (errors <= 10) begin
        $display("BENCH FAIL bfly cycle %0d: out_valid %b, expected %0d", cycle, out_valid, expected_valid);
      end
    end
    if (expected_valid != 0) begin
      index = history[cycle - LATENCY];
      for (int k = 0; k < outputs_of(vectors[index * STRIDE][1:0]); k++) begin
        if (out_y[k] !== vectors[index * STRIDE + 6 + k]) begin
          errors++;
          if (errors <= 10) begin
            $display("BENCH FAIL bfly vector %0d radix code %0d output %0d: got %08x expected %08x", index,
                     vectors[index * STRIDE][1:0], k, out_y[k], vectors[index * STRIDE + 6 + k]);
          end
        end
      end
      checked++;
      history.delete(cycle - LATENCY);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", dir)) begin
      $fatal(1, "BENCH FAIL bfly: no +vectors=DIR");
    end
    $readmemh({dir, "/bfly.count"}, count_word);
    total = int'(count_word[0]);
    if (total <= 0 || total > MAX_VECTORS) begin
      $fatal(1, "BENCH FAIL bfly: vector count %0d", total);
    end
    $readmemh({dir, "/bfly.hex"}, vectors, 0, total * STRIDE - 1);
    sent = 0;
    checked = 0;
    errors = 0;
    cycle = 0;
    rst = 1'b1;
    in_valid = 1'b0;
    in_radix = 2'd0;
    in_round = '0;
    for (int k = 0; k < 5; k++) begin
      in_x[k] = '0;
    end
    while (checked < total && cycle < 4 * total + 100) begin
      @(negedge clk);
      check_outputs();
      rst = cycle < 3;
      // inputs held in reset must be dropped
      in_valid = (cycle < 3) ? 1'b1 : ($urandom_range(0, 9) < 8 && sent < total);
      in_radix = $urandom();
      in_round = 10'($urandom());
      if (in_valid && !rst) begin
        in_radix = vectors[sent * STRIDE][1:0];
        // part of each component comes as its round bit, where the component is above -32768
        for (int k = 0; k < 5; k++) begin
          in_x[k] = vectors[sent * STRIDE + 1 + k];
          for (int h = 0; h < 2; h++) begin
            if (in_x[k][16*h +: 16] == 16'h8000) begin
              in_round[2*k+h] = 1'b0;
            end
            in_x[k][16*h +: 16] = in_x[k][16*h +: 16] - 16'(in_round[2*k+h]);
          end
        end
        history[cycle] = sent;
        sent++;
      end
      else begin
        for (int k = 0; k < 5; k++) begin
          in_x[k] = $urandom();
        end
      end
      cycle++;
    end
    if (checked != total) begin
      errors++;
      $display("BENCH FAIL bfly: %0d of %0d vectors checked", checked, total);
    end
    if (errors != 0) begin
      $display("BENCH FAIL bfly: %0d mismatches in %0d vectors", errors, total);
      $fatal(1, "BENCH FAIL");
    end
    $display("bfly: %0d vectors, all outputs match the model", total);
    $display("BENCH PASS");
    $finish;
  end

endmodule
