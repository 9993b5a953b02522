module buf_banks (
  input  logic                  clk,
  input  logic                  rst,

  // compute port, one set per cycle
  input  logic [1:0]            comp_set,
  input  logic [3:0]            comp_ce,
  input  logic [3:0]            comp_we,
  input  logic [3:0][7:0]       comp_addr,
  input  logic [3:0][127:0]     comp_wdata,
  output logic [3:0][127:0]     comp_rdata,

  // load port, one word per cycle
  input  logic                  load_ce,
  input  logic [1:0]            load_set,
  input  logic [1:0]            load_bank,
  input  logic [7:0]            load_addr,
  input  logic [127:0]          load_wdata,

  // drain port, one aligned row per cycle
  input  logic                  drain_ce,
  input  logic [1:0]            drain_set,
  input  logic [7:0]            drain_addr,
  output logic [3:0][127:0]     drain_rdata
);

  logic [2:0][3:0][127:0] rdata;
  logic [2:0][3:0]        sel_comp;
  logic [2:0][3:0]        sel_load;
  logic [2:0][3:0]        sel_drain;
  logic [1:0]             comp_read_set;
  logic [1:0]             drain_read_set;

  for (genvar s = 0; s < 3; s++) begin : g_set
    for (genvar b = 0; b < 4; b++) begin : g_bank
      logic         ce;
      logic         we;
      logic [7:0]   addr;
      logic [127:0] wdata;

      assign sel_comp[s][b] = comp_ce[b] && comp_set == 2'(s);
      assign sel_load[s][b] = load_ce && load_set == 2'(s) && load_bank == 2'(b);
      assign sel_drain[s][b] = drain_ce && drain_set == 2'(s);

      // owner select
      assign ce = sel_comp[s][b] | sel_load[s][b] | sel_drain[s][b];
      assign we = (sel_comp[s][b] & comp_we[b]) | sel_load[s][b];
      assign addr = sel_comp[s][b] ? comp_addr[b] : (sel_load[s][b] ? load_addr : drain_addr);
      assign wdata = sel_comp[s][b] ? comp_wdata[b] : load_wdata;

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

  // read data of the set read in the previous cycle
  always_ff @(posedge clk) begin
    comp_read_set <= comp_set;
    drain_read_set <= drain_set;
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      comp_rdata[b] = rdata[0][b];
      drain_rdata[b] = rdata[0][b];
      if (comp_read_set == 2'd1) begin
        comp_rdata[b] = rdata[1][b];
      end
      if (comp_read_set == 2'd2) begin
        comp_rdata[b] = rdata[2][b];
      end
      if (drain_read_set == 2'd1) begin
        drain_rdata[b] = rdata[1][b];
      end
      if (drain_read_set == 2'd2) begin
        drain_rdata[b] = rdata[2][b];
      end
    end
  end

  // one owner per macro and cycle
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int s = 0; s < 3; s++) begin
        for (int b = 0; b < 4; b++) begin
          assert (32'(sel_comp[s][b]) + 32'(sel_load[s][b]) + 32'(sel_drain[s][b]) <= 1)
            else $error("buf_banks: two ports on set %0d bank %0d", s, b);
        end
      end
    end
  end

endmodule
