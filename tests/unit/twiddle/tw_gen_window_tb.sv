module tw_gen_window_tb #(
  parameter int LANES = 2
);

  localparam int LATENCY = 8;
  localparam int STRIDE = 35;
  localparam int MAX_WINDOWS = 4000;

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

  logic [31:0] vectors [MAX_WINDOWS * STRIDE];
  logic [31:0] table_words [512];
  logic [31:0] count_word [1];
  int          total;
  int          cycle;
  int          errors;
  int          checked;
  int          second_checked;
  int          resets;
  int          resets_between;
  int          history [int];
  string       dir;
  string       break_mode;
  int          break_window;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) begin
      $display("BENCH FAIL tw_gen window cycle %0d: %s", cycle, text);
    end
  endtask

  function automatic bit two_pass(input logic [1:0] code);
    int outputs;
    outputs = code == 2'd0 ? 1 : int'(code) + 1;
    return outputs > LANES;
  endfunction

  // With two lanes the outputs carry the powers of the pass (W and W for a dual radix 2), otherwise all four.
  function automatic int power_index(input logic [1:0] code, input bit pass, input int k);
    if (LANES != 2) begin
      return k;
    end
    if (pass) begin
      return k + 2;
    end
    if (code == 2'd0 && k == 1) begin
      return 2;
    end
    return k;
  endfunction

  function automatic logic [35:0] expected_power(input int window, input int slot, input int power);
    int base;
    base = window * STRIDE + 3 + 8 * slot + 2 * power;
    return {vectors[base + 1][3:0], vectors[base]};
  endfunction

  task automatic check_outputs();
    int key;
    int window;
    int slot;
    bit pass;
    logic [1:0] code;
    logic expected_valid;
    expected_valid = history.exists(cycle - LATENCY);
    if (out_valid !== expected_valid) begin
      fail($sformatf("out_valid %b, expected %b", out_valid, expected_valid));
    end
    if (expected_valid) begin
      key = history[cycle - LATENCY];
      window = key / 8;
      pass = key[2];
      slot = key % 4;
      code = vectors[window * STRIDE + 2][1:0];
      for (int k = 0; k < (LANES == 2 ? 2 : 4); k++) begin
        logic [35:0] expected;
        expected = expected_power(window, slot, power_index(code, pass, k));
        if (window == break_window && break_mode == "expect" && k == 0 && slot == 0) begin
          expected[3] = ~expected[3];
        end
        if (out_tw[k] !== expected) begin
          fail($sformatf("window %0d radix code %0d pass %0d slot %0d output %0d: got %09x expected %09x", window, code,
                         pass, slot, k + 1, out_tw[k], expected));
        end
      end
      if (pass) begin
        second_checked++;
      end
      else begin
        checked++;
      end
      history.delete(cycle - LATENCY);
    end
  endtask

  task automatic drive(input logic valid, input int window, input int slot, input bit pass, input logic reset);
    logic [31:0] phase;
    logic [31:0] step;
    @(negedge clk);
    check_outputs();
    phase = vectors[window * STRIDE];
    step = vectors[window * STRIDE + 1];
    rst = reset;
    in_valid = valid;
    in_phase = valid ? phase + 32'(slot) * step : $urandom();
    in_radix = valid ? vectors[window * STRIDE + 2][1:0] : 2'($urandom());
    in_pass = valid ? pass : 1'($urandom());
    tbl_we = 1'b0;
    if (valid && window == break_window && break_mode == "table" && pass && slot == 2) begin
      tbl_we = 1'b1;
      tbl_addr = 8'd17;
      tbl_data = {table_words[35], table_words[34]};
    end
    if (reset) begin
      for (int issued = cycle - LATENCY + 1; issued < cycle; issued++) begin
        history.delete(issued);
      end
    end
    else if (valid) begin
      history[cycle] = window * 8 + 4 * int'(pass) + slot;
    end
    cycle++;
  endtask

  task automatic core_reset();
    int length;
    length = $urandom_range(1, 3);
    resets++;
    for (int i = 0; i < length; i++) begin
      drive(1'b0, 0, 0, 1'b0, 1'b1);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", dir)) begin
      $fatal(1, "BENCH FAIL tw_gen window: no +vectors=DIR");
    end
    if (!$value$plusargs("break=%s", break_mode)) begin
      break_mode = "";
    end
    $readmemh({dir, "/windows.count"}, count_word);
    total = int'(count_word[0]);
    if (total <= 0 || total > MAX_WINDOWS) begin
      $fatal(1, "BENCH FAIL tw_gen window: window count %0d", total);
    end
    $readmemh({dir, "/windows.hex"}, vectors, 0, total * STRIDE - 1);
    $readmemh({dir, "/table.hex"}, table_words);
    cycle = 0;
    errors = 0;
    checked = 0;
    second_checked = 0;
    resets = 0;
    resets_between = 0;
    rst = 1'b1;
    in_valid = 1'b0;
    in_phase = '0;
    in_radix = '0;
    in_pass = 1'b0;
    tbl_we = 1'b0;
    tbl_addr = '0;
    tbl_data = '0;

    // table load
    for (int entry = 0; entry < 256; entry++) begin
      @(negedge clk);
      rst = entry < 4;
      tbl_we = 1'b1;
      tbl_addr = 8'(entry);
      tbl_data = {table_words[2 * entry + 1], table_words[2 * entry]};
      cycle++;
    end
    @(negedge clk);
    tbl_we = 1'b0;
    cycle++;

    // the first two-pass window past the middle carries a deliberate fault
    break_window = -1;
    if (break_mode != "") begin
      for (int window = total / 2; window < total && break_window < 0; window++) begin
        if (two_pass(vectors[window * STRIDE + 2][1:0])) begin
          break_window = window;
        end
      end
    end

    // Windows follow each other as the compute loop issues them, four slots each and both passes back to back.
    // About one window in ten is cut by a core reset, at any slot or while its twiddles are in flight, and the
    // next window starts in the first cycle after the reset.
    for (int window = 0; window < total; window++) begin
      int passes;
      int cut;
      bit after_reset;
      passes = two_pass(vectors[window * STRIDE + 2][1:0]) ? 2 : 1;
      cut = -1;
      if ($urandom_range(0, 9) == 0 && window != break_window) begin
        cut = (passes == 2 && $urandom_range(0, 2) == 0) ? 4 : $urandom_range(0, 4 * passes + 7);
      end
      if (!after_reset && $urandom_range(0, 3) == 0) begin
        repeat (4 * $urandom_range(1, 2)) drive(1'b0, 0, 0, 1'b0, 1'b0);
      end
      after_reset = 1'b0;
      for (int slot = 0; slot < 4 * passes && !after_reset; slot++) begin
        if (slot == cut) begin
          if (slot == 4) begin
            resets_between++;
          end
          core_reset();
          after_reset = 1'b1;
        end
        else if (window == break_window && break_mode == "lone" && slot < 4) begin
          continue;
        end
        else begin
          if (window == break_window && break_mode == "late" && slot == 4) begin
            drive(1'b0, 0, 0, 1'b0, 1'b0);
          end
          drive(1'b1, window, slot % 4, slot >= 4, 1'b0);
        end
      end
      if (cut >= 4 * passes) begin
        repeat (cut - 4 * passes) drive(1'b0, 0, 0, 1'b0, 1'b0);
        core_reset();
        after_reset = 1'b1;
      end
    end
    repeat (LATENCY + 2) drive(1'b0, 0, 0, 1'b0, 1'b0);

    if (history.size() != 0) begin
      fail($sformatf("%0d twiddles never came out", history.size()));
    end
    if (errors != 0) begin
      $display("BENCH FAIL tw_gen window: %0d mismatches", errors);
      $fatal(1, "BENCH FAIL");
    end
    $display("tw_gen windows at %0d lanes: %0d windows, %0d first-pass and %0d second-pass twiddles, %0d core resets, %0d between two passes",
             LANES, total, checked, second_checked, resets, resets_between);
    $display("BENCH PASS");
    $finish;
  end

endmodule
