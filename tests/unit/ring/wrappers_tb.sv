`timescale 1ns/1ps

module wrappers_tb;

  logic clk = 1'b0;
  int errors = 0;

  always #1 clk = ~clk;

  task automatic expect_bit(input string what, input logic got, input logic want);
    if (got !== want) begin
      $display("BENCH FAIL %s: got %b, want %b at %0t", what, got, want, $time);
      errors++;
    end
  endtask

  // sync_2ff
  logic [2:0] sync_d = '0;
  logic [2:0] sync_q;

  sync_2ff #(.WIDTH(3)) u_sync (
    .clk (clk),
    .d   (sync_d),
    .q   (sync_q)
  );

  // reset_sync
  logic pin_n = 1'b0;
  logic rst;

  reset_sync u_reset (
    .clk         (clk),
    .rst_n_async (pin_n),
    .rst         (rst)
  );

  // clk_gate
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gclk;
  int gated_edges = 0;

  clk_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  always @(posedge gclk) gated_edges++;

  // sram wrappers
  logic         ce128 = 1'b0;
  logic         we128 = 1'b0;
  logic [7:0]   addr128 = '0;
  logic [127:0] wdata128 = '0;
  logic [127:0] rdata128;
  logic         ce64 = 1'b0;
  logic         we64 = 1'b0;
  logic [7:0]   addr64 = '0;
  logic [63:0]  wdata64 = '0;
  logic [63:0]  rdata64;

  sram_256x128 u_ram128 (
    .clk   (clk),
    .ce    (ce128),
    .we    (we128),
    .addr  (addr128),
    .wdata (wdata128),
    .rdata (rdata128)
  );

  sram_256x64 u_ram64 (
    .clk   (clk),
    .ce    (ce64),
    .we    (we64),
    .addr  (addr64),
    .wdata (wdata64),
    .rdata (rdata64)
  );

  task automatic ram_op(input logic ce, input logic we, input logic [7:0] addr, input logic [127:0] data);
    @(negedge clk);
    ce128 = ce;
    we128 = we;
    addr128 = addr;
    wdata128 = data;
    ce64 = ce;
    we64 = we;
    addr64 = addr;
    wdata64 = data[63:0];
    @(posedge clk);
    #0.1;
  endtask

  logic [127:0] want_old;

  function automatic logic [127:0] pattern(input int n);
    return {4{32'(32'h9e37_79b9 * (n + 1))}} ^ {96'd0, 32'(n)};
  endfunction

  initial begin
    // sync_2ff: two edges of latency
    @(negedge clk);
    sync_d = 3'b101;
    @(posedge clk);
    #0.1;
    if (sync_q === 3'b101) begin
      $display("BENCH FAIL sync_2ff passed data after one edge");
      errors++;
    end
    @(posedge clk);
    #0.1;
    if (sync_q !== 3'b101) begin
      $display("BENCH FAIL sync_2ff q %b after two edges", sync_q);
      errors++;
    end

    // reset_sync: assertion and release each take two edges
    repeat (3) @(posedge clk);
    #0.1;
    expect_bit("reset held", rst, 1'b1);
    @(negedge clk);
    pin_n = 1'b1;
    @(posedge clk);
    #0.1;
    expect_bit("reset one edge after release", rst, 1'b1);
    @(posedge clk);
    #0.1;
    expect_bit("reset two edges after release", rst, 1'b0);
    @(negedge clk);
    pin_n = 1'b0;
    #0.2;
    expect_bit("reset at pin assertion", rst, 1'b0);
    @(posedge clk);
    #0.1;
    expect_bit("reset one edge after assertion", rst, 1'b0);
    @(posedge clk);
    #0.1;
    expect_bit("reset two edges after assertion", rst, 1'b1);

    // clk_gate: no edges while disabled, every edge with either enable
    @(negedge clk);
    enable = 1'b0;
    test_enable = 1'b0;
    @(negedge clk);
    gated_edges = 0;
    repeat (4) @(negedge clk);
    if (gated_edges != 0) begin
      $display("BENCH FAIL clk_gate passed %0d edges while disabled", gated_edges);
      errors++;
    end
    enable = 1'b1;
    repeat (4) @(negedge clk);
    if (gated_edges != 4) begin
      $display("BENCH FAIL clk_gate passed %0d of 4 edges when enabled", gated_edges);
      errors++;
    end
    enable = 1'b0;
    test_enable = 1'b1;
    repeat (3) @(negedge clk);
    if (gated_edges != 7) begin
      $display("BENCH FAIL clk_gate passed %0d of 7 edges with the test enable", gated_edges);
      errors++;
    end
    test_enable = 1'b0;
    #0.2;
    expect_bit("gated clock low", gclk, 1'b0);

    // sram: whole-word writes, old data on a read during write
    for (int i = 0; i < 4; i++) begin
      ram_op(1'b1, 1'b1, 8'(i * 37), pattern(i));
    end
    ram_op(1'b1, 1'b1, 8'd37, pattern(9));
    want_old = pattern(1);
    if (rdata128 !== want_old || rdata64 !== want_old[63:0]) begin
      $display("BENCH FAIL sram read during write gave %h, want the old word %h", rdata128, pattern(1));
      errors++;
    end
    ram_op(1'b1, 1'b1, 8'd74, 128'd0);
    for (int i = 0; i < 4; i++) begin
      logic [127:0] want;
      want = (i == 1) ? pattern(9) : (i == 2) ? 128'd0 : pattern(i);
      ram_op(1'b1, 1'b0, 8'(i * 37), 128'hdead);
      if (rdata128 !== want || rdata64 !== want[63:0]) begin
        $display("BENCH FAIL sram word %0d read %h / %h, want %h", i * 37, rdata128, rdata64, want);
        errors++;
      end
    end
    ram_op(1'b1, 1'b0, 8'd0, 128'd0);
    ram_op(1'b0, 1'b0, 8'd0, 128'd0);
    if (rdata128 === pattern(0)) begin
      $display("BENCH FAIL sram held read data with ce low");
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #10000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
