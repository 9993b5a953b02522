`timescale 1ns/1ps

module core_smoke_tb;

  localparam logic [3:0] NODE = 4'h3;

  // clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.452 core_clk = ~core_clk;
  always #2.5 ring_clk = ~ring_clk;

  logic          desc_valid = 1'b0;
  logic          desc_ready;
  logic [31:0]   desc_data = '0;
  logic          smp_valid = 1'b0;
  logic          smp_ready;
  logic [127:0]  smp_data = '0;
  logic          out_valid;
  logic          out_ready = 1'b0;
  logic [127:0]  out_data;
  logic          out_hdr;
  logic          out_last;
  logic          ring_in_valid = 1'b0;
  logic [31:0]   ring_in_data = '0;
  logic          ring_out_valid;
  logic [31:0]   ring_out_data;
  logic [15:0]   scan_out;

  arganil_idft dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .smp_data       (smp_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_hdr        (out_hdr),
    .out_last       (out_last),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_id        (NODE),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // ring access, one outstanding
  task automatic ring_write(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] header;
    int wait_cycles;
    @(posedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= {4'h1, NODE, 16'd0, addr};
    @(posedge ring_clk);
    ring_in_data <= value;
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
    wait_cycles = 0;
    header = '0;
    while (1) begin
      @(posedge ring_clk);
      wait_cycles++;
      if (ring_out_valid && ring_out_data[31:28] == 4'hC) begin
        header = ring_out_data;
        break;
      end
      if (wait_cycles > 200) begin
        $error("ring write %h: no completion", addr);
        $finish;
      end
    end
    @(posedge ring_clk);
    if (header[21:20] != 2'd0) begin
      $error("ring write %h: status %0d", addr, header[21:20]);
    end
  endtask

  // stimulus
  string case_dir;
  string table_file;
  string actual_file;
  int    gaps;
  int    stall;
  int    timeout_cycles;
  logic [31:0]  descs [$];
  logic [127:0] beats [$];
  logic [131:0] expected [$];
  int    out_count;
  int    total_out;
  int    mismatches;
  int    cycle;
  int    fd;
  bit    have_expected;
  bit    stimulus_done;

  initial begin
    int file;
    logic [63:0] entry;
    logic [31:0] word;
    logic [127:0] beat;
    logic [131:0] ebeat;
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case");
    end
    if (!$value$plusargs("table=%s", table_file)) begin
      $fatal(1, "no +table");
    end
    if (!$value$plusargs("actual=%s", actual_file)) begin
      actual_file = "actual.hex";
    end
    fd = $fopen(actual_file, "w");
    if (!$value$plusargs("gaps=%d", gaps)) begin
      gaps = 0;
    end
    if (!$value$plusargs("stall=%d", stall)) begin
      stall = 0;
    end
    if (!$value$plusargs("timeout=%d", timeout_cycles)) begin
      timeout_cycles = 200000;
    end
    file = $fopen({case_dir, "/desc.hex"}, "r");
    if (file == 0) $fatal(1, "no desc.hex");
    while ($fscanf(file, "%h\n", word) == 1) descs.push_back(word);
    $fclose(file);
    file = $fopen({case_dir, "/smp.hex"}, "r");
    if (file == 0) $fatal(1, "no smp.hex");
    while ($fscanf(file, "%h\n", beat) == 1) beats.push_back(beat);
    $fclose(file);
    file = $fopen({case_dir, "/count.hex"}, "r");
    if (file == 0) $fatal(1, "no count.hex");
    if ($fscanf(file, "%h\n%h\n%h\n", word, word, total_out) != 3) $fatal(1, "bad count.hex");
    $fclose(file);
    file = $fopen({case_dir, "/out.hex"}, "r");
    have_expected = file != 0 && !$test$plusargs("noexpect");
    if (have_expected) begin
      while ($fscanf(file, "%h\n", ebeat) == 1) expected.push_back(ebeat);
      $fclose(file);
    end
    $display("case %s: %0d descriptors, %0d beats, %0d expected", case_dir, descs.size(), beats.size(), expected.size());

    repeat (4) @(posedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (20) @(posedge ring_clk);

    // twiddle table, then enable
    file = $fopen(table_file, "r");
    if (file == 0) $fatal(1, "no table");
    ring_write(8'h06, 32'd0);
    for (int i = 0; i < 256; i++) begin
      if ($fscanf(file, "%h\n", entry) != 1) $fatal(1, "short table");
      ring_write(8'h07, entry[31:0]);
      ring_write(8'h08, entry[63:32]);
    end
    $fclose(file);
    ring_write(8'h01, 32'd1);
    $display("table loaded at cycle %0d", cycle);

    // drive and sample at the falling edge, for the rising edge that follows
    fork
      begin
        for (int i = 0; i < descs.size(); i++) begin
          @(negedge core_clk);
          while (gaps != 0 && $urandom_range(3) == 0) @(negedge core_clk);
          desc_valid = 1'b1;
          desc_data = descs[i];
          while (1) begin
            bit ready_now;
            ready_now = desc_ready;
            @(negedge core_clk);
            if (ready_now) break;
          end
          desc_valid = 1'b0;
        end
      end
      begin
        for (int i = 0; i < beats.size(); i++) begin
          smp_valid = 1'b1;
          smp_data = beats[i];
          while (1) begin
            bit ready_now;
            ready_now = smp_ready;
            @(negedge core_clk);
            if (ready_now) break;
          end
          smp_valid = 1'b0;
          while (gaps != 0 && $urandom_range(3) == 0) @(negedge core_clk);
        end
      end
    join
    stimulus_done = 1'b1;
  end

  // output
  initial begin
    string dump;
    if ($value$plusargs("dump=%s", dump)) begin
      $dumpfile(dump);
      $dumpvars(0, core_smoke_tb);
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge core_clk) begin
    out_ready = (stall == 0) || ($urandom_range(3) != 0);
    if (out_valid && out_ready) begin
      $fwrite(fd, "%1h%032h\n", {2'b00, out_last, out_hdr}, out_data);
      if (have_expected) begin
        if (out_count >= expected.size()) begin
          mismatches++;
          if (mismatches < 10) $display("extra beat %0d: %1h%032h", out_count, {2'b00, out_last, out_hdr}, out_data);
        end
        else if (expected[out_count] != {2'b00, out_last, out_hdr, out_data}) begin
          mismatches++;
          if (mismatches < 10) begin
            $display("beat %0d: got %1h%032h", out_count, {2'b00, out_last, out_hdr}, out_data);
            $display("beat %0d: exp %033h", out_count, expected[out_count]);
          end
        end
      end
      out_count++;
      if (out_count == total_out) begin
        $display("all %0d beats received at cycle %0d, %0d mismatches", out_count, cycle, mismatches);
        $fclose(fd);
        if (mismatches == 0) $display("SMOKE PASS");
        else $display("SMOKE FAIL");
        $finish;
      end
    end
    if (cycle > timeout_cycles) begin
      $display("timeout at cycle %0d with %0d beats", cycle, out_count);
      $fclose(fd);
      $display("SMOKE FAIL");
      $finish;
    end
  end

  initial begin
    cycle = 0;
    out_count = 0;
    mismatches = 0;
    stimulus_done = 1'b0;
  end

endmodule
