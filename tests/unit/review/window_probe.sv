module window_probe (
  input logic                  clk,
  input logic                  rst,
  input logic                  window_valid,
  input logic [1:0]            window_src,
  input logic [1:0]            window_dst,
  input logic [1:0][3:0]       window_read_ce,
  input logic [1:0][3:0][7:0]  window_read_row,
  input logic [1:0][3:0]       window_write_ce,
  input logic [1:0][3:0][7:0]  window_write_row,
  input logic [1:0]            window_radix,
  input logic [4:0]            window_user,
  input logic                  window_last,
  input logic                  window_pass,
  input logic [2:0][3:0]       compute_select,
  input logic [3:0]            compute_we,
  input logic [3:0][7:0]       compute_addr,
  input logic [3:0][127:0]     compute_wdata,
  input logic                  peak_valid,
  input logic [4:0]            peak_user,
  input logic [15:0]           peak_value
);

  typedef struct {
    bit              valid;
    logic [1:0]      src;
    logic [1:0]      dst;
    logic [1:0][3:0] read_ce;
    logic [1:0][3:0][7:0] read_row;
    logic [1:0][3:0] write_ce;
    logic [1:0][3:0][7:0] write_row;
    logic [1:0]      radix;
    logic [4:0]      user;
    logic            last;
    logic            pass;
  } window_t;

  // reads of the two groups 1 and 2 cycles after the bundle, writes 15 and 16
  localparam int BACKS [4] = '{1, 2, 15, 16};

  window_t window_at [32];
  bit      pending [3][4][256];
  longint  cycle = 0;
  longint  errors = 0;
  longint  windows = 0;
  longint  reads = 0;
  longint  writes = 0;
  longint  peaks = 0;
  longint  resets = 0;
  longint  dual_after_radix5 = 0;
  longint  second_passes = 0;
  longint  second_after_stage_change = 0;
  longint  next_stage_on_written_set = 0;
  longint  stage_ends = 0;
  int      stage_peak = 0;
  bit      in_reset = 1'b0;
  bit      armed = 1'b0;
  window_t previous;
  longint  previous_cycle = -100;

  // set by a bench around a known fault that it clears before the next allocation
  bit      excused = 1'b0;
  longint  excused_errors = 0;

  task automatic error(input string text);
    if (excused) begin
      excused_errors++;
      return;
    end
    errors++;
    if (errors <= 20) begin
      $display("PROBE FAIL at cycle %0d: %s", cycle, text);
    end
  endtask

  function automatic int magnitude(input logic [15:0] value);
    return value[15] ? 65536 - int'(value) : int'(value);
  endfunction

  // expected port use of a cycle from the windows 1, 2, 15 and 16 cycles back
  always @(negedge clk) begin
    logic [2:0][3:0] select_want;
    logic [3:0]      we_want;
    logic [3:0][7:0] addr_want;
    int              group;
    cycle++;
    if (rst || !armed) begin
      armed = armed || rst;
      if (rst && !in_reset) resets++;
      in_reset = rst;
      foreach (window_at[i]) window_at[i].valid = 1'b0;
      foreach (pending[s, b, r]) pending[s][b][r] = 1'b0;
      stage_peak = 0;
      previous.valid = 1'b0;
    end
    else begin
      in_reset = 1'b0;
      select_want = '0;
      we_want = '0;
      addr_want = '0;
      foreach (BACKS[i]) begin
        window_t seen;
        seen = window_at[(cycle + 32 - BACKS[i]) % 32];
        if (!seen.valid) continue;
        group = i % 2;
        for (int b = 0; b < 4; b++) begin
          if (i < 2 && seen.read_ce[group][b]) begin
            select_want[seen.src][b] = 1'b1;
            addr_want[b] = seen.read_row[group][b];
          end
          if (i >= 2 && seen.write_ce[group][b]) begin
            select_want[seen.dst][b] = 1'b1;
            we_want[b] = 1'b1;
            addr_want[b] = seen.write_row[group][b];
          end
        end
      end
      for (int b = 0; b < 4; b++) begin
        for (int s = 0; s < 3; s++) begin
          if (compute_select[s][b] !== select_want[s][b]) begin
            error($sformatf("set %0d bank %0d selected %b, the windows give %b", s, b, compute_select[s][b],
                            select_want[s][b]));
          end
          if (compute_select[s][b] && select_want[s][b]) begin
            if (compute_we[b] !== we_want[b] || compute_addr[b] !== addr_want[b]) begin
              error($sformatf("set %0d bank %0d we %b row %0d, the windows give we %b row %0d", s, b,
                              compute_we[b], compute_addr[b], we_want[b], addr_want[b]));
            end
            else if (!we_want[b]) begin
              reads++;
              if (pending[s][b][compute_addr[b]]) begin
                error($sformatf("set %0d bank %0d row %0d read before the write of an earlier window", s, b,
                                compute_addr[b]));
              end
            end
            else begin
              writes++;
              pending[s][b][compute_addr[b]] = 1'b0;
              for (int h = 0; h < 8; h++) begin
                if (magnitude(compute_wdata[b][16*h +: 16]) > stage_peak) begin
                  stage_peak = magnitude(compute_wdata[b][16*h +: 16]);
                end
              end
            end
          end
        end
      end

      // stage peak, three cycles after the last lane output
      begin
        window_t ended;
        ended = window_at[(cycle + 32 - 17) % 32];
        if (ended.valid && ended.last) begin
          stage_ends++;
          if (!peak_valid) begin
            error($sformatf("no peak 16 cycles after the first reads of user %0d's last window", ended.user));
          end
          else if (peak_user !== ended.user || int'(peak_value) != stage_peak) begin
            error($sformatf("peak %0d of user %0d, the written words give %0d of user %0d", peak_value, peak_user,
                            stage_peak, ended.user));
          end
          else begin
            peaks++;
          end
          stage_peak = 0;
        end
        else if (peak_valid) begin
          error($sformatf("peak %0d of user %0d without a last window 17 cycles before", peak_value, peak_user));
        end
      end
    end

    // the window of this cycle
    window_at[cycle % 32].valid = 1'b0;
    if (!rst && armed && window_valid) begin
      window_t now;
      now.valid = 1'b1;
      now.src = window_src;
      now.dst = window_dst;
      now.read_ce = window_read_ce;
      now.read_row = window_read_row;
      now.write_ce = window_write_ce;
      now.write_row = window_write_row;
      now.radix = window_radix;
      now.user = window_user;
      now.last = window_last;
      now.pass = window_pass;
      window_at[cycle % 32] = now;
      windows++;
      for (int g = 0; g < 2; g++) begin
        for (int b = 0; b < 4; b++) begin
          if (window_write_ce[g][b]) pending[window_dst][b][window_write_row[g][b]] = 1'b1;
        end
      end

      // window orders counted
      if (previous.valid && cycle - previous_cycle == 4) begin
        if (now.radix == 2'd0 && previous.radix == 2'd3 && previous.last && previous.user != now.user) begin
          dual_after_radix5++;
        end
        if (now.pass) begin
          second_passes++;
          if (previous.pass || previous.user != now.user) begin
            error("second pass that does not follow its first pass");
          end
        end
        if (!now.pass && previous.last && now.src == previous.dst) begin
          next_stage_on_written_set++;
        end
        if (now.pass && window_at[(cycle + 32 - 8) % 32].valid && window_at[(cycle + 32 - 8) % 32].last) begin
          second_after_stage_change++;
        end
      end
      previous = now;
      previous_cycle = cycle;
    end
  end

  final begin
    $display("probe: %0d windows, %0d reads, %0d writes, %0d of %0d stage peaks, %0d core resets",
             windows, reads, writes, peaks, stage_ends, resets);
    $display("probe: %0d dual radix 2 windows directly after the last window of another user's radix 5",
             dual_after_radix5);
    $display("probe: %0d second passes four cycles after their first, %0d of them right after a stage change",
             second_passes, second_after_stage_change);
    $display("probe: %0d stages whose first window reads the set that the stage before writes",
             next_stage_on_written_set);
    if (excused_errors != 0) begin
      $display("probe: %0d objections set apart by the bench around a known fault", excused_errors);
    end
    if (errors != 0) begin
      $display("PROBE FAIL: %0d errors", errors);
    end
  end

endmodule

bind arganil_idft_new window_probe u_window_probe (
  .clk              (core_clk),
  .rst              (core_rst),
  .window_valid     (window_valid),
  .window_src       (window_src),
  .window_dst       (window_dst),
  .window_read_ce   (window_read_ce),
  .window_read_row  (window_read_row),
  .window_write_ce  (window_write_ce),
  .window_write_row (window_write_row),
  .window_radix     (window_radix),
  .window_user      (window_user),
  .window_last      (window_last),
  .window_pass      (window_pass),
  .compute_select   (compute_select),
  .compute_we       (compute_we),
  .compute_addr     (compute_addr),
  .compute_wdata    (compute_wdata),
  .peak_valid       (peak_valid),
  .peak_user        (peak_user),
  .peak_value       (peak_value)
);
