module buf_banks (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,
  // the core reset pin as driven; the assertions also wait for it, since rst follows it two edges late
  input  logic                  rst_pin_n,

  // compute port, one set per cycle
  input  logic [1:0]            compute_set,
  input  logic [2:0][3:0]       compute_select,
  input  logic [2:0][3:0][7:0]  compute_half_select,
  input  logic [3:0]            compute_we,
  input  logic [3:0][7:0]       compute_addr,
  input  logic [3:0][127:0]     compute_wdata,
  output logic [3:0][127:0]     compute_rdata,

  // load port, one word per cycle
  input  logic                  load_ce,
  input  logic [1:0]            load_set,
  input  logic [1:0]            load_bank,
  input  logic [7:0]            load_addr,
  input  logic [127:0]          load_wdata,

  // drain port, one aligned row per cycle
  input  logic [2:0][3:0]       drain_select,
  input  logic [1:0]            drain_set,
  input  logic [7:0]            drain_addr,
  output logic [3:0][127:0]     drain_rdata
);

  logic [2:0][3:0][127:0] rdata;
  logic [2:0][3:0]        select_comp;
  logic [2:0][3:0]        select_load;
  logic [2:0][3:0]        select_drain;
  logic [3:0][2:0]        compute_read_pick;
  logic [3:0][2:0]        drain_read_pick;

  for (genvar s = 0; s < 3; s++) begin : g_set
    for (genvar b = 0; b < 4; b++) begin : g_bank
      logic         ce;
      logic         we;
      logic [7:0]   addr;
      logic [127:0] wdata;

      assign select_comp[s][b] = compute_select[s][b];
      assign select_load[s][b] = load_ce && load_set == 2'(s) && load_bank == 2'(b);
      assign select_drain[s][b] = drain_select[s][b];

      // owner select
      assign ce = select_comp[s][b] | select_load[s][b] | select_drain[s][b];
      assign we = (select_comp[s][b] & compute_we[b]) | select_load[s][b];
      assign addr = select_comp[s][b] ? compute_addr[b] : (select_load[s][b] ? load_addr : drain_addr);
      for (genvar h = 0; h < 8; h++) begin : g_half
        assign wdata[16*h +: 16] = compute_half_select[s][b][h] ? compute_wdata[b][16*h +: 16] : load_wdata[16*h +: 16];
      end

      sram_256x128 u_sram (
        .clk   (clk),
        .ce    (ce),
        .we    (we),
        .addr  (addr),
        .wdata (wdata),
        .rdata (rdata[s][b])
      );
    end
  end

  // Read data of the set read in the previous cycle. Each bank has its own one-hot set flops, since a
  // single pair of set flops for all 512 multiplexers of a port needed a deep buffer tree.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      compute_read_pick[b][0] <= compute_set != 2'd1 && compute_set != 2'd2;
      compute_read_pick[b][1] <= compute_set == 2'd1;
      compute_read_pick[b][2] <= compute_set == 2'd2;
      drain_read_pick[b][0] <= drain_set != 2'd1 && drain_set != 2'd2;
      drain_read_pick[b][1] <= drain_set == 2'd1;
      drain_read_pick[b][2] <= drain_set == 2'd2;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      compute_rdata[b] = '0;
      drain_rdata[b] = '0;
      for (int s = 0; s < 3; s++) begin
        compute_rdata[b] = compute_rdata[b] | ({128{compute_read_pick[b][s]}} & rdata[s][b]);
        drain_rdata[b] = drain_rdata[b] | ({128{drain_read_pick[b][s]}} & rdata[s][b]);
      end
    end
  end

  // one owner per macro and cycle
  always_ff @(posedge clk) begin
    if (!rst && rst_pin_n && !test_enable) begin
      for (int s = 0; s < 3; s++) begin
        for (int b = 0; b < 4; b++) begin
          assert (32'(select_comp[s][b]) + 32'(select_load[s][b]) + 32'(select_drain[s][b]) <= 1)
            else $error("buf_banks: two ports on set %0d bank %0d", s, b);
        end
      end
    end
  end

endmodule
