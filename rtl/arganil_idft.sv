// builds at another lane count define ARGANIL_TWIDDLE_LANES
`ifndef ARGANIL_TWIDDLE_LANES
`define ARGANIL_TWIDDLE_LANES 2
`endif

module arganil_idft #(
  parameter int TWIDDLE_LANES = `ARGANIL_TWIDDLE_LANES
) (
  input  logic          core_clk,
  input  logic          ring_clk,
  input  logic          core_rst_n,
  input  logic          ring_rst_n,

  input  logic          desc_valid,
  output logic          desc_ready,
  input  logic [31:0]   desc_data,

  input  logic          smp_valid,
  output logic          smp_ready,
  input  logic [127:0]  smp_data,

  output logic          out_valid,
  input  logic          out_ready,
  output logic [127:0]  out_data,
  output logic          out_hdr,
  output logic          out_last,

  input  logic          ring_in_valid,
  input  logic [31:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [31:0]   ring_out_data,
  input  logic [3:0]    ring_id,

  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // resets
  logic core_rst;
  logic ring_rst;

  reset_sync u_core_reset_sync (.clk(core_clk), .rst_n_async(core_rst_n), .rst(core_rst));
  reset_sync u_ring_reset_sync (.clk(ring_clk), .rst_n_async(ring_rst_n), .rst(ring_rst));

  // scan chains are stitched in layout
  logic test_enable;

  assign test_enable = scan_en | scan_mode;
  assign scan_out = '0;

  // window phase
  logic [1:0] window_cycle;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      window_cycle <= '0;
    end
    else begin
      window_cycle <= window_cycle + 2'd1;
    end
  end

  // control ring
  logic        reg_enable;
  logic        tbl_we;
  logic [7:0]  tbl_addr;
  logic [63:0] tbl_data;
  logic        eng_idle;
  logic        eng_loading;
  logic        eng_computing;
  logic        eng_draining;
  logic        err_pulse;
  logic        done_pulse;

  ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_id        (ring_id),
    .reg_enable     (reg_enable),
    .tbl_we         (tbl_we),
    .tbl_addr       (tbl_addr),
    .tbl_data       (tbl_data),
    .eng_idle       (eng_idle),
    .eng_loading    (eng_loading),
    .eng_computing  (eng_computing),
    .eng_draining   (eng_draining),
    .err_pulse      (err_pulse),
    .done_pulse     (done_pulse)
  );

  // intake
  logic          place_valid;
  logic          place_error;
  logic [31:0]   place_desc;
  logic [7:0]    place_rows;
  logic          place_grant;
  logic          place_take;
  logic [1:0]    place_set;
  logic [7:0]    place_base;
  logic [4:0]    place_user;
  logic          load_done;
  logic [4:0]    load_user;
  logic [2:0]    load_shift;
  logic          load_ce;
  logic [1:0]    load_set;
  logic [1:0]    load_bank;
  logic [7:0]    load_addr;
  logic [127:0]  load_wdata;
  logic          loading;

  in_unit u_in_unit (
    .clk               (core_clk),
    .rst               (core_rst),
    .test_enable       (test_enable),
    .enable            (reg_enable),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_data         (desc_data),
    .smp_valid         (smp_valid),
    .smp_ready         (smp_ready),
    .smp_data          (smp_data),
    .place_valid       (place_valid),
    .place_error       (place_error),
    .place_desc        (place_desc),
    .place_rows        (place_rows),
    .place_grant       (place_grant),
    .place_take        (place_take),
    .place_set         (place_set),
    .place_base        (place_base),
    .place_user        (place_user),
    .load_done         (load_done),
    .load_user         (load_user),
    .load_shift        (load_shift),
    .load_ce           (load_ce),
    .load_set          (load_set),
    .load_bank         (load_bank),
    .load_addr         (load_addr),
    .load_wdata        (load_wdata),
    .err_pulse         (err_pulse),
    .loading           (loading)
  );

  // scheduler
  logic          req_valid;
  logic          req_ready;
  logic [4:0]    req_user;
  logic [8:0]    req_len;
  logic [2:0]    req_stage;
  logic [7:0]    req_base;
  logic [1:0]    req_src;
  logic [1:0]    req_dst;
  logic [2:0]    req_shift;
  logic          peak_valid;
  logic [4:0]    peak_user;
  logic          peak_final;
  logic [2:0]    peak_next_code;
  logic [15:0]   peak_value;
  logic          job_valid;
  logic          job_ready;
  logic          job_error;
  logic [31:0]   job_desc;
  logic [7:0]    job_exponent;
  logic [2:0]    job_shift;
  logic [1:0]    job_set;
  logic [7:0]    job_base;
  logic          job_finished;
  logic [1:0]    job_finished_set;
  logic          computing;
  logic          table_empty;

  sched u_sched (
    .clk               (core_clk),
    .rst               (core_rst),
    .test_enable       (test_enable),
    .place_valid       (place_valid),
    .place_error       (place_error),
    .place_desc        (place_desc),
    .place_rows        (place_rows),
    .place_grant       (place_grant),
    .place_take        (place_take),
    .place_set         (place_set),
    .place_base        (place_base),
    .place_user        (place_user),
    .load_done         (load_done),
    .load_user         (load_user),
    .load_shift        (load_shift),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_user          (req_user),
    .req_len           (req_len),
    .req_stage         (req_stage),
    .req_base          (req_base),
    .req_src           (req_src),
    .req_dst           (req_dst),
    .req_shift         (req_shift),
    .peak_valid        (peak_valid),
    .peak_user         (peak_user),
    .peak_final        (peak_final),
    .peak_next_code    (peak_next_code),
    .peak_value        (peak_value),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .job_error         (job_error),
    .job_desc          (job_desc),
    .job_exponent      (job_exponent),
    .job_shift         (job_shift),
    .job_set           (job_set),
    .job_base          (job_base),
    .job_finished      (job_finished),
    .job_finished_set  (job_finished_set),
    .computing         (computing),
    .table_empty       (table_empty)
  );

  // address generator
  logic                  window_valid;
  logic [1:0]            window_src;
  logic [1:0]            window_dst;
  logic [1:0][3:0]       window_read_ce;
  logic [1:0][3:0][7:0]  window_read_row;
  logic [4:0]            window_word_valid;
  logic [4:0][1:0]       window_word_bank;
  logic [4:0]            window_word_group;
  logic [1:0][3:0]       window_write_ce;
  logic [1:0][3:0][7:0]  window_write_row;
  logic [1:0][3:0][2:0]  window_write_word;
  logic [1:0]            window_radix;
  logic [2:0]            window_count;
  logic [2:0]            window_shift;
  logic [4:0]            window_user;
  logic                  window_last;
  logic                  window_pass;
  logic                  window_final;
  logic [2:0]            window_next_code;
  logic [31:0]           window_phase;
  logic [31:0]           window_step;
  logic                  addr_busy;

  addr_gen #(.TWIDDLE_LANES(TWIDDLE_LANES)) u_addr_gen (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_enable    (test_enable),
    .rst_pin_n      (core_rst_n),
    .phase          (window_cycle),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_user       (req_user),
    .req_len        (req_len),
    .req_stage      (req_stage),
    .req_base       (req_base),
    .req_src        (req_src),
    .req_dst        (req_dst),
    .req_shift      (req_shift),
    .window_valid      (window_valid),
    .window_src        (window_src),
    .window_dst        (window_dst),
    .window_read_ce      (window_read_ce),
    .window_read_row     (window_read_row),
    .window_word_valid (window_word_valid),
    .window_word_bank  (window_word_bank),
    .window_word_group (window_word_group),
    .window_write_ce      (window_write_ce),
    .window_write_row     (window_write_row),
    .window_write_word    (window_write_word),
    .window_radix      (window_radix),
    .window_count      (window_count),
    .window_shift      (window_shift),
    .window_user       (window_user),
    .window_last       (window_last),
    .window_pass       (window_pass),
    .window_final      (window_final),
    .window_next_code  (window_next_code),
    .window_phase      (window_phase),
    .window_step       (window_step),
    .busy           (addr_busy)
  );

  // compute loop on its own clock gate
  logic             loop_clk;
  logic             loop_enable;
  logic             loop_busy;
  logic             tw_busy;
  logic [1:0]       compute_set;
  logic [2:0][3:0]  compute_select;
  logic [2:0][3:0][7:0] compute_half_select;
  logic [3:0]       compute_we;
  logic [3:0][7:0]  compute_addr;
  logic [3:0][127:0] compute_wdata;
  logic [3:0][127:0] compute_rdata;

  assign loop_enable = core_rst | window_valid | loop_busy | tbl_we | tw_busy | peak_valid;

  clk_gate u_loop_clock_gate (.clk(core_clk), .enable(loop_enable), .test_enable(test_enable), .gclk(loop_clk));

  compute_loop #(.TWIDDLE_LANES(TWIDDLE_LANES)) u_compute_loop (
    .clk            (loop_clk),
    .rst            (core_rst),
    .test_enable    (test_enable),
    .rst_pin_n      (core_rst_n),
    .phase          (window_cycle),
    .window_valid      (window_valid),
    .window_src        (window_src),
    .window_dst        (window_dst),
    .window_read_ce      (window_read_ce),
    .window_read_row     (window_read_row),
    .window_word_valid (window_word_valid),
    .window_word_bank  (window_word_bank),
    .window_word_group (window_word_group),
    .window_write_ce      (window_write_ce),
    .window_write_row     (window_write_row),
    .window_write_word    (window_write_word),
    .window_radix      (window_radix),
    .window_count      (window_count),
    .window_shift      (window_shift),
    .window_user       (window_user),
    .window_last       (window_last),
    .window_pass       (window_pass),
    .window_final      (window_final),
    .window_next_code  (window_next_code),
    .window_phase      (window_phase),
    .window_step       (window_step),
    .compute_set       (compute_set),
    .compute_select    (compute_select),
    .compute_half_select (compute_half_select),
    .compute_we        (compute_we),
    .compute_addr      (compute_addr),
    .compute_wdata     (compute_wdata),
    .compute_rdata     (compute_rdata),
    .tbl_we         (tbl_we),
    .tbl_addr       (tbl_addr),
    .tbl_data       (tbl_data),
    .tw_busy        (tw_busy),
    .peak_valid     (peak_valid),
    .peak_user      (peak_user),
    .peak_final     (peak_final),
    .peak_next_code (peak_next_code),
    .peak_value     (peak_value),
    .busy           (loop_busy)
  );

  // buffers
  logic [2:0][3:0]  drain_select;
  logic [1:0]       drain_set;
  logic [7:0]       drain_addr;
  logic [3:0][127:0] drain_rdata;

  buf_banks u_buf_banks (
    .clk         (core_clk),
    .rst         (core_rst),
    .test_enable (test_enable),
    .rst_pin_n   (core_rst_n),
    .compute_set    (compute_set),
    .compute_select (compute_select),
    .compute_half_select (compute_half_select),
    .compute_we     (compute_we),
    .compute_addr   (compute_addr),
    .compute_wdata  (compute_wdata),
    .compute_rdata  (compute_rdata),
    .load_ce     (load_ce),
    .load_set    (load_set),
    .load_bank   (load_bank),
    .load_addr   (load_addr),
    .load_wdata  (load_wdata),
    .drain_select (drain_select),
    .drain_set   (drain_set),
    .drain_addr  (drain_addr),
    .drain_rdata (drain_rdata)
  );

  // drain and output on their own clock gate
  logic out_clk;
  logic out_enable;
  logic draining;

  assign out_enable = core_rst | job_valid | draining | done_pulse | job_finished;

  clk_gate u_out_clock_gate (.clk(core_clk), .enable(out_enable), .test_enable(test_enable), .gclk(out_clk));

  out_unit u_out_unit (
    .clk              (out_clk),
    .rst              (core_rst),
    .test_enable      (test_enable),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_error        (job_error),
    .job_desc         (job_desc),
    .job_exponent     (job_exponent),
    .job_shift        (job_shift),
    .job_set          (job_set),
    .job_base         (job_base),
    .job_finished     (job_finished),
    .job_finished_set (job_finished_set),
    .drain_select     (drain_select),
    .drain_set        (drain_set),
    .drain_addr       (drain_addr),
    .drain_rdata      (drain_rdata),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_data         (out_data),
    .out_hdr          (out_hdr),
    .out_last         (out_last),
    .done_pulse       (done_pulse),
    .draining         (draining)
  );

  // engine status
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      eng_loading <= 1'b0;
      eng_computing <= 1'b0;
      eng_draining <= 1'b0;
      eng_idle <= 1'b1;
    end
    else begin
      eng_loading <= loading;
      eng_computing <= computing | addr_busy | loop_busy;
      eng_draining <= draining | job_valid;
      eng_idle <= !loading && !computing && !addr_busy && !loop_busy && !draining && !job_valid
                  && table_empty && !tw_busy;
    end
  end

endmodule
