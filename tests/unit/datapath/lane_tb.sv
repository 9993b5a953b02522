module lane_tb;

  localparam int LATENCY = 3;
  localparam int STRIDE = 4;
  localparam int MAX_VECTORS = 20000;

  logic        clk = 1'b0;
  logic [31:0] in_x;
  logic [35:0] in_tw;
  logic [31:0] out_z;

  tw_lane dut (
    .clk   (clk),
    .in_x  (in_x),
    .in_tw (in_tw),
    .out_z (out_z)
  );

  always #1 clk = ~clk;

  logic [31:0] vectors [MAX_VECTORS * STRIDE];
  logic [31:0] count_word [1];
  int          total;
  int          errors;
  string       dir;

  initial begin
    if (!$value$plusargs("vectors=%s", dir)) begin
      $fatal(1, "BENCH FAIL lane: no +vectors=DIR");
    end
    $readmemh({dir, "/lane.count"}, count_word);
    total = int'(count_word[0]);
    if (total <= 0 || total > MAX_VECTORS) begin
      $fatal(1, "BENCH FAIL lane: vector count %0d", total);
    end
    $readmemh({dir, "/lane.hex"}, vectors, 0, total * STRIDE - 1);
    errors = 0;
    // one vector a cycle, result LATENCY cycles later
    for (int cycle = 0; cycle < total + LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY) begin
        int index;
        index = cycle - LATENCY;
        if (out_z !== vectors[index * STRIDE + 3]) begin
          errors++;
          if (errors <= 10) begin
            $display("BENCH FAIL lane vector %0d: x %08x tw %01x%08x got %08x expected %08x", index,
                     vectors[index * STRIDE], vectors[index * STRIDE + 2][3:0], vectors[index * STRIDE + 1],
                     out_z, vectors[index * STRIDE + 3]);
          end
        end
      end
      if (cycle < total) begin
        in_x = vectors[cycle * STRIDE];
        in_tw = {vectors[cycle * STRIDE + 2][3:0], vectors[cycle * STRIDE + 1]};
      end
      else begin
        in_x = $urandom();
        in_tw = {$urandom(), $urandom()};
      end
    end
    if (errors != 0) begin
      $display("BENCH FAIL lane: %0d mismatches in %0d vectors", errors, total);
      $fatal(1, "BENCH FAIL");
    end
    $display("lane: %0d vectors, all outputs match the model", total);
    $display("BENCH PASS");
    $finish;
  end

endmodule
