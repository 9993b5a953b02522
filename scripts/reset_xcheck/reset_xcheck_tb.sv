`timescale 1ns/100fs

module reset_xcheck_tb;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // the core period comes from the grade's design file, and 100 fs keeps its half period exact
  real core_period;

  initial begin
    if (!$value$plusargs("core_period_ns=%f", core_period) || core_period <= 0.0) begin
      $fatal(1, "no core period: run with +core_period_ns=PERIOD");
    end
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  always #2.5 ring_clk = ~ring_clk;

  logic          desc_ready;
  logic          smp_ready;
  logic          out_valid;
  logic [127:0]  out_data;
  logic          out_hdr;
  logic          out_last;
  logic          ring_out_valid;
  logic [31:0]   ring_out_data;
  logic [15:0]   scan_out;

  // inputs idle and known, outputs always taken
  arganil_idft dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .desc_valid     (1'b0),
    .desc_ready     (desc_ready),
    .desc_data      (32'd0),
    .smp_valid      (1'b0),
    .smp_ready      (smp_ready),
    .smp_data       (128'd0),
    .out_valid      (out_valid),
    .out_ready      (1'b1),
    .out_data       (out_data),
    .out_hdr        (out_hdr),
    .out_last       (out_last),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_id        (4'h3),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  logic checking = 1'b0;
  int core_checks = 0;
  int ring_checks = 0;
  int unknown = 0;
  realtime first_check;
  realtime last_check;

  // core ports
  always @(negedge core_clk) begin
    if (checking) begin
      if (core_checks == 0) begin
        first_check = $realtime;
      end
      last_check = $realtime;
      core_checks++;
      if ($isunknown({desc_ready, smp_ready, out_valid, out_hdr, out_last})) begin
        unknown++;
        if (unknown <= 10) begin
          $error("unknown core control output at %t: desc_ready %b smp_ready %b out_valid %b out_hdr %b out_last %b",
                 $realtime, desc_ready, smp_ready, out_valid, out_hdr, out_last);
        end
      end
    end
  end

  // ring port
  always @(negedge ring_clk) begin
    if (checking) begin
      ring_checks++;
      if ($isunknown(ring_out_valid)) begin
        unknown++;
        if (unknown <= 10) begin
          $error("unknown ring_out_valid at %t", $realtime);
        end
      end
    end
  end

  initial begin
    $timeformat(-9, 4, " ns", 0);

    // both resets from power-up, checked once each synchronizer and the first reset edge have passed
    repeat (4) @(posedge ring_clk);
    checking = 1'b1;
    repeat (4) @(posedge ring_clk);
    #1.3;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    fork
      repeat (2000) @(posedge core_clk);
      repeat (400) @(posedge ring_clk);
    join

    // each reset alone
    #0.3;
    core_rst_n = 1'b0;
    repeat (20) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    repeat (500) @(posedge core_clk);
    #0.7;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #0.7;
    ring_rst_n = 1'b1;
    fork
      repeat (500) @(posedge core_clk);
      repeat (100) @(posedge ring_clk);
    join

    if (core_checks < 3000 || ring_checks < 500) begin
      $error("only %0d core and %0d ring checks ran", core_checks, ring_checks);
    end
    else if (unknown == 0) begin
      $display("XCHECK PASS %0d core cycles of %.1f ps and %0d ring cycles checked", core_checks,
               (last_check - first_check) * 1000.0 / (core_checks - 1), ring_checks);
    end
    else begin
      $display("XCHECK FAIL %0d unknown outputs", unknown);
    end
    $finish;
  end

endmodule
