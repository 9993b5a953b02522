`timescale 1ns/1ps

module units_tb #(
  parameter int LANES = 2
);

  logic clk = 1'b0;
  logic rst = 1'b1;
  longint cycle = 0;
  longint cycles;
  longint errors = 0;
  longint compared [string];

  always #1 clk = ~clk;

  task automatic differ(input string unit, input string text);
    errors++;
    if (errors <= 20) $display("UNITS MISMATCH %s at cycle %0d: %s", unit, cycle, text);
  endtask

  function automatic logic [15:0] sample();
    case ($urandom_range(7))
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'(int'($urandom_range(8)) - 4);
      3: return {$urandom_range(1) ? 2'b10 : 2'b01, 14'($urandom)};
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [17:0] twiddle_part();
    case ($urandom_range(7))
      0: return 18'sd65536;
      1: return -18'sd65536;
      2: return 18'sd65535;
      3: return -18'sd65535;
      4: return 18'(int'($urandom_range(4)) - 2);
      default: return 18'(int'($urandom_range(131072)) - 65536);
    endcase
  endfunction

  // Release 1.3's butterfly takes the rounded shift, the current one the shifted component and its round bit.
  logic        bfly_valid;
  logic [1:0]  bfly_radix;
  logic [4:0][31:0] bfly_value;
  logic [2:0]  bfly_shift;
  logic [4:0][31:0] rounded;
  logic [4:0][31:0] shifted;
  logic [9:0]  round_bits;
  logic [4:0][31:0] y_new;
  logic [4:0][31:0] y_old;
  logic        y_new_valid;
  logic        y_old_valid;

  function automatic logic [15:0] shift_round(input logic [15:0] value, input logic [2:0] amount);
    logic signed [16:0] widened;
    widened = $signed({value[15], value});
    case (amount)
      3'd0: shift_round = value;
      3'd1: shift_round = 16'((widened + 17'sd1) >>> 1);
      3'd2: shift_round = 16'((widened + 17'sd2) >>> 2);
      default: shift_round = 16'((widened + 17'sd4) >>> 3);
    endcase
  endfunction

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      for (int h = 0; h < 2; h++) begin
        logic [15:0] part;
        int          by;
        part = bfly_value[k][16*h +: 16];
        by = (bfly_shift > 3) ? 3 : int'(bfly_shift);
        rounded[k][16*h +: 16] = shift_round(part, bfly_shift);
        shifted[k][16*h +: 16] = 16'($signed(part) >>> by);
        round_bits[2*k+h] = (by == 0) ? 1'b0 : part[by-1];
      end
    end
  end

  bfly_wfta5 u_bfly_new (
    .clk (clk), .rst (rst), .in_valid (bfly_valid), .in_radix (bfly_radix),
    .in_x0 (shifted[0]), .in_x1 (shifted[1]), .in_x2 (shifted[2]), .in_x3 (shifted[3]), .in_x4 (shifted[4]),
    .in_round (round_bits),
    .out_valid (y_new_valid), .out_y0 (y_new[0]), .out_y1 (y_new[1]), .out_y2 (y_new[2]), .out_y3 (y_new[3]),
    .out_y4 (y_new[4])
  );

  r13_bfly_wfta5 u_bfly_old (
    .clk (clk), .rst (rst), .in_valid (bfly_valid), .in_radix (bfly_radix),
    .in_x0 (rounded[0]), .in_x1 (rounded[1]), .in_x2 (rounded[2]), .in_x3 (rounded[3]), .in_x4 (rounded[4]),
    .out_valid (y_old_valid), .out_y0 (y_old[0]), .out_y1 (y_old[1]), .out_y2 (y_old[2]), .out_y3 (y_old[3]),
    .out_y4 (y_old[4])
  );

  // outputs that the compute loop uses
  logic [1:0] radix_pipe [4];

  always_ff @(posedge clk) begin
    radix_pipe[0] <= bfly_radix;
    for (int i = 1; i < 4; i++) radix_pipe[i] <= radix_pipe[i-1];
  end

  always @(negedge clk) begin
    if (!rst) begin
      if (y_new_valid !== y_old_valid) differ("bfly", "valid");
      if (y_new_valid) begin
        int used;
        used = (radix_pipe[3] == 2'd3) ? 5 : (radix_pipe[3] == 2'd1) ? 3 : 4;
        compared["bfly"]++;
        for (int k = 0; k < used; k++) begin
          if (y_new[k] !== y_old[k]) differ("bfly", $sformatf("radix code %0d y%0d %h, release 1.3 %h", radix_pipe[3], k,
                                                                y_new[k], y_old[k]));
        end
      end
    end
  end

  // lane
  logic [31:0] lane_x;
  logic [35:0] lane_tw;
  logic [31:0] z_new;
  logic [31:0] z_old;
  int          lane_fill = 0;

  tw_lane u_lane_new (.clk (clk), .in_x (lane_x), .in_tw (lane_tw), .out_z (z_new));
  r13_tw_lane u_lane_old (.clk (clk), .in_x (lane_x), .in_tw (lane_tw), .out_z (z_old));

  always @(negedge clk) begin
    if (lane_fill > 3) begin
      compared["lane"]++;
      if (z_new !== z_old) differ("lane", $sformatf("%h, release 1.3 %h", z_new, z_old));
    end
    lane_fill++;
  end

  // bfp
  logic        bfp_valid;
  logic [2:0]  bfp_count;
  logic [4:0][31:0] bfp_y;
  logic        bfp_last;
  logic        peak_new_valid;
  logic        peak_old_valid;
  logic [15:0] peak_new;
  logic [15:0] peak_old;

  bfp u_bfp_new (
    .clk (clk), .rst (rst), .in_valid (bfp_valid), .in_count (bfp_count), .in_y0 (bfp_y[0]), .in_y1 (bfp_y[1]),
    .in_y2 (bfp_y[2]), .in_y3 (bfp_y[3]), .in_y4 (bfp_y[4]), .in_last (bfp_last), .out_valid (peak_new_valid),
    .out_peak (peak_new)
  );

  r13_bfp u_bfp_old (
    .clk (clk), .rst (rst), .in_valid (bfp_valid), .in_count (bfp_count), .in_y0 (bfp_y[0]), .in_y1 (bfp_y[1]),
    .in_y2 (bfp_y[2]), .in_y3 (bfp_y[3]), .in_y4 (bfp_y[4]), .in_last (bfp_last), .out_valid (peak_old_valid),
    .out_peak (peak_old)
  );

  always @(negedge clk) begin
    if (!rst) begin
      if (peak_new_valid !== peak_old_valid) differ("bfp", "valid");
      if (peak_new_valid) begin
        compared["bfp"]++;
        if (peak_new !== peak_old) differ("bfp", $sformatf("peak %h, release 1.3 %h", peak_new, peak_old));
      end
    end
  end

  // twiddle generator
  logic        tw_valid;
  logic [31:0] tw_phase;
  logic [1:0]  tw_radix;
  logic        tw_pass;
  logic        tw_new_valid;
  logic        tw_old_valid;
  logic [3:0][35:0] tw_new;
  logic [3:0][35:0] tw_old;
  logic        tbl_we = 1'b0;
  logic [7:0]  tbl_addr = '0;
  logic [63:0] tbl_data = '0;
  logic        busy_new;
  logic        busy_old;
  logic [1:0]  tw_radix_pipe [8];

  tw_gen #(.TWIDDLE_LANES(LANES)) u_tw_new (
    .clk (clk), .rst (rst), .test_enable (1'b0), .rst_pin_n (1'b1), .in_valid (tw_valid), .in_phase (tw_phase), .in_radix (tw_radix),
    .in_pass (tw_pass), .out_valid (tw_new_valid), .out_tw1 (tw_new[0]), .out_tw2 (tw_new[1]), .out_tw3 (tw_new[2]),
    .out_tw4 (tw_new[3]), .tbl_we (tbl_we), .tbl_addr (tbl_addr), .tbl_data (tbl_data), .tw_busy (busy_new)
  );

  r13_tw_gen #(.TWIDDLE_LANES(LANES)) u_tw_old (
    .clk (clk), .rst (rst), .in_valid (tw_valid), .in_phase (tw_phase), .in_radix (tw_radix), .in_pass (tw_pass),
    .out_valid (tw_old_valid), .out_tw1 (tw_old[0]), .out_tw2 (tw_old[1]), .out_tw3 (tw_old[2]),
    .out_tw4 (tw_old[3]), .tbl_we (tbl_we), .tbl_addr (tbl_addr), .tbl_data (tbl_data), .tw_busy (busy_old)
  );

  always_ff @(posedge clk) begin
    tw_radix_pipe[0] <= tw_radix;
    for (int i = 1; i < 8; i++) tw_radix_pipe[i] <= tw_radix_pipe[i-1];
  end

  always @(negedge clk) begin
    if (!rst) begin
      if (tw_new_valid !== tw_old_valid) differ("tw_gen", "valid");
      if (tw_new_valid) begin
        int used;
        used = (LANES == 2) ? 2 : 4;
        compared["tw_gen"]++;
        for (int k = 0; k < used; k++) begin
          if (tw_new[k] !== tw_old[k]) differ("tw_gen", $sformatf("radix code %0d output %0d %h, release 1.3 %h",
                                                                  tw_radix_pipe[7], k + 1, tw_new[k], tw_old[k]));
        end
      end
    end
  end

  // table through the table port
  logic [63:0] table_words [256];

  task automatic load_table(input string path);
    $readmemh(path, table_words);
    @(negedge clk);
    for (int i = 0; i < 256; i++) begin
      tbl_we = 1'b1;
      tbl_addr = 8'(i);
      tbl_data = table_words[i];
      @(negedge clk);
    end
    tbl_we = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  // stimulus at the falling edge
  int   slot = 0;
  bit   second = 1'b0;
  logic [31:0] window_phase;
  logic [31:0] window_step;
  logic [1:0]  window_radix;

  task automatic drive();
    bfly_valid = $urandom_range(7) != 0;
    bfly_radix = 2'($urandom);
    bfly_shift = 3'($urandom_range(4));
    for (int k = 0; k < 5; k++) bfly_value[k] = {sample(), sample()};
    lane_x = {sample(), sample()};
    lane_tw = {twiddle_part(), twiddle_part()};
    bfp_valid = $urandom_range(3) != 0;
    bfp_count = 3'($urandom_range(5));
    bfp_last = $urandom_range(5) == 0;
    for (int k = 0; k < 5; k++) bfp_y[k] = {sample(), sample()};

    // Slot 0 of a window takes a new phase, or the first pass's again, since a second pass must follow its
    // first directly. Gaps fall between windows only.
    if (slot == 0) begin
      if (second) begin
        second = 1'b0;
        tw_pass = 1'b1;
      end
      else begin
        tw_pass = 1'b0;
        window_phase = $urandom;
        window_step = ($urandom_range(3) == 0) ? 32'($urandom_range(64)) << 22 : $urandom;
        window_radix = 2'($urandom);
        second = (window_radix == 2'd3 && LANES < 4) || (window_radix == 2'd2 && LANES < 3);
      end
      if (!second && !tw_pass && $urandom_range(5) == 0) begin
        tw_valid = 1'b0;
        return;
      end
    end
    tw_valid = 1'b1;
    tw_radix = window_radix;
    tw_phase = window_phase + 32'(slot) * window_step;
    slot = (slot + 1) % 4;
  endtask

  initial begin
    string path;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    if (!$value$plusargs("table=%s", path)) path = "tests/cases/twiddle_table.hex";
    tw_valid = 1'b0;
    tw_pass = 1'b0;
    tw_radix = '0;
    tw_phase = '0;
    bfly_valid = 1'b0;
    bfp_valid = 1'b0;
    repeat (3) @(negedge clk);
    load_table(path);
    rst = 1'b0;
    for (cycle = 0; cycle < cycles; cycle++) begin
      drive();
      @(negedge clk);
    end
    tw_valid = 1'b0;
    repeat (12) @(negedge clk);
    foreach (compared[unit]) $display("units: %s compared %0d times", unit, compared[unit]);
    if (errors == 0 && compared.size() == 4) $display("UNITS PASS at %0d lanes", LANES);
    else $display("UNITS FAIL at %0d lanes: %0d mismatches", LANES, errors);
    $finish;
  end

endmodule
