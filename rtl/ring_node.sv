module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  input  logic [3:0]  ring_id,
  output logic        reg_enable,
  output logic        tbl_we,
  output logic [7:0]  tbl_addr,
  output logic [63:0] tbl_data,
  input  logic        eng_idle,
  input  logic        eng_loading,
  input  logic        eng_computing,
  input  logic        eng_draining,
  input  logic        err_pulse,
  input  logic        done_pulse
);

  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ = 4'h2;
  localparam logic [3:0] OP_COMPLETION = 4'hC;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_REFUSED = 2'd1;
  localparam logic [1:0] STATUS_RESET = 2'd2;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd3;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_STATUS_CLEAR = 8'h03;
  localparam logic [7:0] ADDR_ERRORS = 8'h04;
  localparam logic [7:0] ADDR_DONE = 8'h05;
  localparam logic [7:0] ADDR_TBL_ADDR = 8'h06;
  localparam logic [7:0] ADDR_TBL_LO = 8'h07;
  localparam logic [7:0] ADDR_TBL_HI = 8'h08;
  localparam logic [7:0] ADDR_SCRATCH = 8'h09;

  localparam logic [31:0] ID_VALUE = 32'h1DF7_0103;
  localparam int CLEAR_REFUSED_BIT = 8;
  localparam int CLEAR_ERRORS_BIT = 16;

  typedef enum logic [2:0] {
    RING_IDLE,
    RING_DATA,
    RING_PEND,
    RING_REQ,
    RING_SEND,
    RING_SEND_DATA
  } ring_state_t;

  // crossing
  logic        req;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [31:0] req_wdata;
  logic        req_core;
  logic        ack;
  logic        ack_ring;
  logic [1:0]  resp_status;
  logic [31:0] resp_data;
  logic        core_rst_ring;
  logic        ring_rst_core;

  sync_2ff #(.WIDTH(1)) u_req_sync (
    .clk (core_clk),
    .d   (req),
    .q   (req_core)
  );

  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk (ring_clk),
    .d   (ack),
    .q   (ack_ring)
  );

  sync_2ff #(.WIDTH(1)) u_core_rst_sync (
    .clk (ring_clk),
    .d   (core_rst),
    .q   (core_rst_ring)
  );

  sync_2ff #(.WIDTH(1)) u_ring_rst_sync (
    .clk (core_clk),
    .d   (ring_rst),
    .q   (ring_rst_core)
  );

  // ring input decode
  ring_state_t ring_state;
  logic        tail_next;
  logic        hold_valid;
  logic [31:0] hold_data;
  logic        out_valid_q;
  logic [31:0] out_data_q;
  logic [1:0]  cpl_status;
  logic [31:0] cpl_data;

  logic [3:0]  in_opcode;
  logic        in_request;
  logic        header_match;
  logic        data_state;
  logic        passes;
  logic        take_header;
  logic        take_data;
  logic        forward;
  logic        packet_head;
  logic        send_wait;
  logic        send_slot;
  logic        hold_next;
  logic        out_busy;
  logic        cpl_bad;
  logic [31:0] cpl_header;

  // Each next state joins ring_in_valid on one input to a term computed without it. Where the valid
  // reached one gate by several paths, the timing model took them as switching together and asked for
  // more hold on the port than the block needs.
  assign in_opcode = ring_in_data[31:28];
  assign in_request = (in_opcode == OP_WRITE) || (in_opcode == OP_READ);
  assign header_match = !tail_next && (ring_state == RING_IDLE) && in_request && (ring_in_data[27:24] == ring_id);
  assign data_state = ring_state == RING_DATA;
  assign passes = !header_match && !data_state;
  assign take_header = ring_in_valid && header_match;
  assign take_data = ring_in_valid && data_state;
  assign forward = ring_in_valid && passes;
  assign packet_head = !tail_next && ((in_opcode == OP_WRITE) || (in_opcode == OP_COMPLETION));
  assign send_wait = (ring_state == RING_SEND) && !hold_valid;
  assign send_slot = send_wait && !ring_in_valid;
  assign hold_next = passes && ((ring_state == RING_SEND_DATA) || hold_valid);
  assign out_busy = (ring_state == RING_SEND_DATA) || (ring_state == RING_SEND) || hold_valid;
  assign cpl_bad = data_state && !ring_in_valid;

  assign cpl_header = {OP_COMPLETION, ring_id, 2'b00, cpl_status, (req_write ? OP_WRITE : OP_READ), 8'h00,
                       req_addr};

  // packet framing
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      tail_next <= 1'b0;
    end
    else begin
      tail_next <= ring_in_valid && (passes && packet_head);
    end
  end

  // access state
  ring_state_t state_next;

  always_comb begin
    case (ring_state)
      RING_IDLE: state_next = !take_header ? RING_IDLE : (in_opcode == OP_WRITE) ? RING_DATA : RING_PEND;
      RING_DATA: state_next = ring_in_valid ? RING_PEND : RING_SEND;
      RING_PEND: state_next = core_rst_ring ? RING_SEND : ack_ring ? RING_PEND : RING_REQ;
      RING_REQ: state_next = ack_ring ? RING_SEND : RING_REQ;
      RING_SEND: state_next = send_slot ? RING_SEND_DATA : RING_SEND;
      default: state_next = RING_IDLE;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_state <= RING_IDLE;
      req <= 1'b0;
    end
    else begin
      ring_state <= state_next;
      if (ring_state == RING_PEND && !core_rst_ring && !ack_ring) begin
        req <= 1'b1;
      end
      if (ring_state == RING_REQ && ack_ring) begin
        req <= 1'b0;
      end
    end
  end

  // request fields, held while req is high
  always_ff @(posedge ring_clk) begin
    if (take_header) begin
      req_write <= in_opcode == OP_WRITE;
      req_addr <= ring_in_data[7:0];
    end
    if (take_data) begin
      req_wdata <= ring_in_data;
    end
  end

  // completion fields
  // The bad-address status (all ones) is ORed in and the data masked, instead of taking a branch of
  // its own, because a branch turns cpl_bad into a load enable that brings ring_in_valid onto two pins.
  logic [1:0]  cpl_status_kept;
  logic [31:0] cpl_data_kept;

  always_comb begin
    cpl_status_kept = cpl_status;
    cpl_data_kept = cpl_data;
    if (ring_state == RING_PEND && core_rst_ring) begin
      cpl_status_kept = STATUS_RESET;
      cpl_data_kept = 32'd0;
    end
    else if (ring_state == RING_REQ && ack_ring) begin
      cpl_status_kept = resp_status;
      cpl_data_kept = resp_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    cpl_status <= cpl_status_kept | {2{cpl_bad}};
    cpl_data <= cpl_data_kept & {32{!cpl_bad}};
  end

  // ring output
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      out_valid_q <= 1'b0;
      out_data_q <= 32'd0;
      hold_valid <= 1'b0;
    end
    else begin
      out_valid_q <= out_busy || forward;
      hold_valid <= ring_in_valid && hold_next;
      if (ring_state == RING_SEND_DATA) begin
        out_data_q <= cpl_data;
      end
      else if (hold_valid) begin
        out_data_q <= hold_data;
      end
      else if (send_slot) begin
        out_data_q <= cpl_header;
      end
      else begin
        out_data_q <= ring_in_data;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    hold_data <= ring_in_data;
  end

  assign ring_out_valid = out_valid_q && !ring_rst;
  assign ring_out_data = out_data_q;

  // core side handshake
  // seen, act and ack stay out of the core reset, so that a request is answered
  // exactly once whether or not the core is in reset
  logic        seen;
  logic        start;
  logic        act;
  logic        act_write;
  logic [7:0]  act_addr;
  logic [31:0] act_wdata;

  assign start = req_core && !seen;

  always_ff @(posedge core_clk) begin
    seen <= req_core;
    act <= start;
    ack <= act || (ack && req_core);
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      act_write <= req_write;
      act_addr <= req_addr;
      act_wdata <= req_wdata;
    end
  end

  // engine inputs
  logic idle_q;
  logic loading_q;
  logic computing_q;
  logic draining_q;
  logic err_q;
  logic done_q;

  always_ff @(posedge core_clk) begin
    idle_q <= eng_idle;
    loading_q <= eng_loading;
    computing_q <= eng_computing;
    draining_q <= eng_draining;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      err_q <= 1'b0;
      done_q <= 1'b0;
    end
    else begin
      err_q <= err_pulse;
      done_q <= done_pulse;
    end
  end

  // registers
  logic        enable;
  logic        halt;
  logic        refused;
  logic [15:0] errors;
  logic [15:0] done_count;
  logic [7:0]  table_addr;
  logic [31:0] table_low;
  logic [31:0] scratch;
  logic        table_allowed;
  logic        perform;

  logic        errors_clear;
  logic        halt_stop;

  assign table_allowed = !enable && idle_q;
  assign perform = act && !ring_rst_core;
  assign errors_clear = perform && act_write && (act_addr == ADDR_STATUS_CLEAR) && act_wdata[CLEAR_ERRORS_BIT];
  assign halt_stop = halt && err_q;

  // access decode
  logic [1:0]  status_next;
  logic [31:0] data_next;

  always_comb begin
    status_next = STATUS_OK;
    data_next = 32'd0;
    if (act_write) begin
      case (act_addr)
        ADDR_CTRL,
        ADDR_STATUS_CLEAR,
        ADDR_TBL_ADDR,
        ADDR_TBL_LO,
        ADDR_SCRATCH: status_next = STATUS_OK;
        ADDR_TBL_HI: status_next = table_allowed ? STATUS_OK : STATUS_REFUSED;
        default: status_next = STATUS_BAD_ADDRESS;
      endcase
    end
    else begin
      case (act_addr)
        ADDR_ID: data_next = ID_VALUE;
        ADDR_CTRL: data_next = {30'd0, halt, enable};
        ADDR_STATUS: data_next = {23'd0, refused, 4'd0, draining_q, computing_q, loading_q, idle_q};
        ADDR_STATUS_CLEAR: data_next = 32'd0;
        ADDR_ERRORS: data_next = {16'd0, errors};
        ADDR_DONE: data_next = {16'd0, done_count};
        ADDR_TBL_ADDR: data_next = {24'd0, table_addr};
        ADDR_TBL_LO: data_next = table_low;
        ADDR_TBL_HI: data_next = 32'd0;
        ADDR_SCRATCH: data_next = scratch;
        default: status_next = STATUS_BAD_ADDRESS;
      endcase
    end

    if (core_rst || ring_rst_core) begin
      status_next = STATUS_RESET;
      data_next = 32'd0;
    end
  end

  // response, held while ack is high
  always_ff @(posedge core_clk) begin
    if (act) begin
      resp_status <= status_next;
      resp_data <= data_next;
    end
  end

  // register writes
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      enable <= 1'b0;
      halt <= 1'b0;
      refused <= 1'b0;
      table_addr <= 8'd0;
      table_low <= 32'd0;
      scratch <= 32'd0;
      tbl_we <= 1'b0;
    end
    else begin
      tbl_we <= 1'b0;
      if (perform && act_write) begin
        case (act_addr)
          ADDR_CTRL: begin
            enable <= act_wdata[0];
            halt <= act_wdata[1];
          end
          ADDR_STATUS_CLEAR: begin
            if (act_wdata[CLEAR_REFUSED_BIT]) begin
              refused <= 1'b0;
            end
          end
          ADDR_TBL_ADDR: begin
            table_addr <= act_wdata[7:0];
          end
          ADDR_TBL_LO: begin
            table_low <= act_wdata;
          end
          ADDR_TBL_HI: begin
            if (table_allowed) begin
              tbl_we <= 1'b1;
              table_addr <= table_addr + 8'd1;
            end
            else begin
              refused <= 1'b1;
            end
          end
          ADDR_SCRATCH: begin
            scratch <= act_wdata;
          end
          default: begin
          end
        endcase
      end

      // an illegal descriptor under halt clears enable on its count edge, over a CTRL write of that edge
      if (halt_stop) begin
        enable <= 1'b0;
      end
    end
  end

  // table write port
  always_ff @(posedge core_clk) begin
    if (perform && act_write && (act_addr == ADDR_TBL_HI)) begin
      tbl_addr <= table_addr;
      tbl_data <= {act_wdata, table_low};
    end
  end

  // counters
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      errors <= 16'd0;
      done_count <= 16'd0;
    end
    else begin
      // a clear restarts the count, and an error of the same cycle counts after it
      if (errors_clear) begin
        errors <= {15'd0, err_q};
      end
      else if (err_q && (errors != 16'hFFFF)) begin
        errors <= errors + 16'd1;
      end
      if (done_q) begin
        done_count <= done_count + 16'd1;
      end
    end
  end

  assign reg_enable = enable;

endmodule
