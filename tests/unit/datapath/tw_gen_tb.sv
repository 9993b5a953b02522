module tw_gen_tb #(
  parameter int LANES = 4
);

  localparam int LATENCY = 8;
  localparam int STRIDE = 10;
  localparam int MAX_VECTORS = 20000;

  logic        clk = 1'b0;
  logic        rst;
  logic        in_valid;
  logic [31:0] in_phase;
  logic [1:0]  in_radix;
  logic        in_pass;
  logic        out_valid;
  logic [35:0] out_tw [4];
  logic        tbl_we;
  logic [7:0]  tbl_addr;
  logic [63:0] tbl_data;
  logic        tw_busy;

  tw_gen #(.TWIDDLE_LANES(LANES)) dut (
    .clk       (clk),
    .rst       (rst),
    .test_enable (1'b0),
    .rst_pin_n (1'b1),
    .in_valid  (in_valid),
    .in_phase  (in_phase),
    .in_radix  (in_radix),
    .in_pass   (in_pass),
    .out_valid (out_valid),
    .out_tw1   (out_tw[0]),
    .out_tw2   (out_tw[1]),
    .out_tw3   (out_tw[2]),
    .out_tw4   (out_tw[3]),
    .tbl_we    (tbl_we),
    .tbl_addr  (tbl_addr),
    .tbl_data  (tbl_data),
    .tw_busy   (tw_busy)
  );

  always #1 clk = ~clk;

  logic [31:0] vectors [MAX_VECTORS * STRIDE];
  logic [31:0] table_words [512];
  logic [31:0] count_word [1];
  int          total;
  int          sent;
  int          checked;
  int          second_checked;
  int          errors;
  int          cycle;
  int          last_sent_cycle;
  int          history [int];
  bit          history_pass [int];
  int          second_pass [int];
  string       dir;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) begin
      $display("BENCH FAIL tw_gen cycle %0d: %s", cycle, text);
    end
  endtask

  // With two lanes each output carries the power of its lane in the pass: W and W^2 in a first pass,
  // W^3 and W^4 in a second, W and W in a dual radix 2 (radix code 0).
  function automatic int power_index(input int index, input bit pass, input int k);
    int code;
    code = int'(vectors[index * STRIDE + 1][1:0]);
    if (LANES != 2) begin
      return k;
    end
    if (pass) begin
      return k + 2;
    end
    if (code == 0 && k == 1) begin
      return 2;
    end
    return k;
  endfunction

  task automatic check_outputs();
    int index;
    bit pass;
    logic expected_valid;
    logic expected_busy;
    expected_valid = history.exists(cycle - LATENCY);
    expected_busy = cycle - last_sent_cycle <= LATENCY;
    if (out_valid !== expected_valid) begin
      fail($sformatf("out_valid %b, expected %b", out_valid, expected_valid));
    end
    if (tw_busy !== expected_busy) begin
      fail($sformatf("tw_busy %b, expected %b", tw_busy, expected_busy));
    end
    if (expected_valid) begin
      index = history[cycle - LATENCY];
      pass = history_pass[cycle - LATENCY];
      for (int k = 0; k < (LANES == 2 ? 2 : 4); k++) begin
        logic [35:0] expected;
        int power;
        power = power_index(index, pass, k);
        expected = {vectors[index * STRIDE + 3 + 2 * power][3:0], vectors[index * STRIDE + 2 + 2 * power]};
        if (out_tw[k] !== expected) begin
          fail($sformatf("vector %0d phase %08x radix code %0d pass %0d output %0d: got %09x expected %09x", index,
                         vectors[index * STRIDE], vectors[index * STRIDE + 1][1:0], pass, k + 1, out_tw[k],
                         expected));
        end
      end
      if (pass) begin
        second_checked++;
      end
      else begin
        checked++;
      end
      history.delete(cycle - LATENCY);
      history_pass.delete(cycle - LATENCY);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", dir)) begin
      $fatal(1, "BENCH FAIL tw_gen: no +vectors=DIR");
    end
    $readmemh({dir, "/tw_gen.count"}, count_word);
    total = int'(count_word[0]);
    if (total <= 0 || total > MAX_VECTORS) begin
      $fatal(1, "BENCH FAIL tw_gen: vector count %0d", total);
    end
    $readmemh({dir, "/tw_gen.hex"}, vectors, 0, total * STRIDE - 1);
    $readmemh({dir, "/table.hex"}, table_words);
    sent = 0;
    checked = 0;
    second_checked = 0;
    errors = 0;
    cycle = 0;
    last_sent_cycle = -100;
    rst = 1'b1;
    in_valid = 1'b0;
    in_phase = '0;
    in_radix = '0;
    in_pass = 1'b0;
    tbl_we = 1'b0;
    tbl_addr = '0;
    tbl_data = '0;

    // load the table through the write port, last entry first, garbage in between
    for (int entry = 255; entry >= -1; entry--) begin
      @(negedge clk);
      rst = entry > 250;
      tbl_we = entry >= 0;
      tbl_addr = 8'(entry);
      tbl_data = {table_words[2 * entry + 1], table_words[2 * entry]};
      if (entry == 128) begin
        tbl_data = ~tbl_data;
      end
      cycle++;
    end
    @(negedge clk);
    tbl_we = 1'b1;
    tbl_addr = 8'd128;
    tbl_data = {table_words[257], table_words[256]};
    cycle++;
    @(negedge clk);
    tbl_we = 1'b0;
    cycle++;

    // With two lanes radix codes 2 and 3 (radix 4 and 5) repeat their phase as a second pass exactly four
    // cycles later, and a cycle that holds a second pass takes no new vector.
    while ((checked < total || history.size() != 0) && cycle < 1000 + 8 * total) begin
      @(negedge clk);
      check_outputs();
      in_valid = 1'b0;
      in_phase = $urandom();
      in_radix = $urandom();
      in_pass = LANES == 2 ? 1'($urandom()) : 1'b0;
      if (second_pass.exists(cycle)) begin
        in_valid = 1'b1;
        in_phase = vectors[second_pass[cycle] * STRIDE];
        in_radix = vectors[second_pass[cycle] * STRIDE + 1][1:0];
        in_pass = 1'b1;
        history[cycle] = second_pass[cycle];
        history_pass[cycle] = 1'b1;
        last_sent_cycle = cycle;
        second_pass.delete(cycle);
      end
      else if ($urandom_range(0, 9) < 8 && sent < total) begin
        in_valid = 1'b1;
        in_phase = vectors[sent * STRIDE];
        in_radix = vectors[sent * STRIDE + 1][1:0];
        in_pass = 1'b0;
        history[cycle] = sent;
        history_pass[cycle] = 1'b0;
        if (LANES == 2 && in_radix[1]) begin
          second_pass[cycle + 4] = sent;
        end
        last_sent_cycle = cycle;
        sent++;
      end
      cycle++;
    end
    if (checked != total) begin
      fail($sformatf("%0d of %0d vectors checked", checked, total));
    end
    if (errors != 0) begin
      $display("BENCH FAIL tw_gen: %0d mismatches in %0d vectors", errors, total);
      $fatal(1, "BENCH FAIL");
    end
    $display("tw_gen at %0d lanes: %0d vectors and %0d second passes, all twiddles match the model", LANES, total,
             second_checked);
    $display("BENCH PASS");
    $finish;
  end

endmodule
