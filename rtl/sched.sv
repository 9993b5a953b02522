module sched (
  input  logic          clk,
  input  logic          rst,
  input  logic          test_enable,

  // placement of offered descriptors
  input  logic          place_valid,
  input  logic          place_error,
  input  logic [31:0]   place_desc,
  input  logic [7:0]    place_rows,
  output logic          place_grant,
  input  logic          place_take,
  output logic [1:0]    place_set,
  output logic [7:0]    place_base,
  output logic [4:0]    place_user,

  // loaded allocations
  input  logic          load_done,
  input  logic [4:0]    load_user,
  input  logic [2:0]    load_shift,

  // stage requests to the address generator
  output logic          req_valid,
  input  logic          req_ready,
  output logic [4:0]    req_user,
  output logic [8:0]    req_len,
  output logic [2:0]    req_stage,
  output logic [7:0]    req_base,
  output logic [1:0]    req_src,
  output logic [1:0]    req_dst,
  output logic [2:0]    req_shift,

  // stage results
  input  logic          peak_valid,
  input  logic [4:0]    peak_user,
  input  logic          peak_final,
  input  logic [2:0]    peak_next_code,
  input  logic [15:0]   peak_value,

  // drain jobs
  output logic          job_valid,
  input  logic          job_ready,
  output logic          job_error,
  output logic [31:0]   job_desc,
  output logic [7:0]    job_exponent,
  output logic [2:0]    job_shift,
  output logic [1:0]    job_set,
  output logic [7:0]    job_base,
  input  logic          job_finished,
  input  logic [1:0]    job_finished_set,

  output logic          computing,
  output logic          table_empty
);

  // set roles
  typedef enum logic [2:0] {
    SET_FREE,
    SET_LOAD,
    SET_CLOSED,
    SET_COMPUTE,
    SET_PARTNER,
    SET_DRAIN
  } set_role_t;

  set_role_t [2:0] role;
  logic [2:0][5:0] users_in;
  logic [2:0]      set_free;
  logic            any_free;
  logic [1:0]      free_set;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      set_free[s] = role[s] == SET_FREE;
    end
    any_free = set_free != 3'b000;
    free_set = set_free[0] ? 2'd0 : (set_free[1] ? 2'd1 : 2'd2);
  end

  // allocation table in descriptor order, legal and illegal alike
  logic [31:0][28:0] entry_desc;
  logic [31:0]       entry_error;
  logic [31:0][7:0]  entry_base;
  logic [31:0][1:0]  entry_set;
  logic [31:0][2:0]  entry_stage;
  logic [31:0][1:0]  entry_shift;
  logic [31:0][4:0]  entry_exponent;
  logic [31:0]       entry_inflight;
  logic [31:0]       entry_computed;
  logic [31:0]       entry_done;
  logic [4:0]        head;
  logic [4:0]        tail;
  logic [5:0]        count;

  // open, closed and computing batch
  logic        load_open;
  logic        load_closing;
  logic [1:0]  load_set;
  logic [8:0]  load_next_row;
  logic [4:0]  load_first;
  logic [5:0]  load_span;
  logic [5:0]  load_users;
  logic [5:0]  load_pending;
  logic        closed_valid;
  logic [1:0]  closed_set;
  logic [4:0]  closed_first;
  logic [5:0]  closed_span;
  logic [5:0]  closed_users;
  logic        compute_valid;
  logic [1:0]  compute_load;
  logic [1:0]  compute_partner;
  logic [5:0]  compute_remaining;
  logic [31:0] compute_mask;
  logic [2:0]  compute_finish;

  // placement is decided from registered state and committed at the take, two cycles later
  logic place_seen;
  logic place_fits;
  logic placing;
  logic grant_error;
  logic grant_legal;
  logic take_slot;
  logic commit;
  logic commit_legal;
  logic open_batch;

  // The decoded descriptor holds from the edge before the offer is seen until it is taken, so a copy of
  // place_error one cycle old is exact wherever it is read. Three copies split its hundred-odd loads.
  logic [2:0] error_copy;

  always_ff @(posedge clk) begin
    error_copy <= {3{place_error}};
  end

  assign placing = place_grant || take_slot;
  assign grant_error = place_valid && place_seen && error_copy[0] && count != 6'd32 && !placing;
  assign grant_legal = place_valid && place_seen && !error_copy[0] && count != 6'd32 && !placing
                       && load_open && !load_closing && place_fits;
  assign open_batch = !load_open && !closed_valid && any_free && place_valid && place_seen && !error_copy[0]
                      && !placing;
  assign commit = take_slot && place_take;
  assign commit_legal = commit && !error_copy[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      place_seen <= 1'b0;
      place_grant <= 1'b0;
      take_slot <= 1'b0;
    end
    else begin
      place_seen <= place_valid && !placing && !open_batch;
      place_fits <= load_next_row + 9'(place_rows) <= 9'd256;
      place_grant <= grant_error || grant_legal;
      take_slot <= place_grant;
    end
    if (grant_error || grant_legal) begin
      place_set <= load_set;
      place_base <= load_next_row[7:0];
      place_user <= tail;
    end
  end

  // Descriptor and region of an entry, written once, on clock-gated flops. The base row is the one
  // registered at the grant, since load_next_row holds from the grant to the take.
  for (genvar i = 0; i < 32; i++) begin : g_entry
    logic        entry_clk;
    logic        entry_write;
    logic [28:0] desc_q;
    logic        error_q;
    logic [7:0]  base_q;

    assign entry_write = commit && tail == 5'(i);

    clk_gate u_entry_clock_gate (.clk(clk), .enable(entry_write), .test_enable(test_enable), .gclk(entry_clk));

    always_ff @(posedge entry_clk) begin
      desc_q <= place_desc[31:3];
      error_q <= error_copy[1];
      base_q <= place_base;
    end

    assign entry_desc[i] = desc_q;
    assign entry_error[i] = error_q;
    assign entry_base[i] = base_q;
  end

  // compute scheduling
  typedef enum logic [1:0] {
    PICK_IDLE,
    PICK_READ,
    PICK_PUSH
  } pick_state_t;

  pick_state_t pick_state;
  logic [31:0] candidate;
  logic [31:0] candidate_upper;
  logic [4:0]  pick_index;
  logic [4:0]  pick_next;
  logic        pick_found;
  logic [31:0] round_mask;

  assign candidate = compute_mask & ~entry_inflight & ~entry_computed;

  // the lowest candidate in the round mask, else the lowest of all, as one search over both
  always_comb begin
    candidate_upper = candidate & round_mask;
    pick_found = candidate != 32'd0;
    pick_next = 5'(lowest_one({candidate, candidate_upper}));
  end

  // stage results, entry update a cycle after the shift
  logic        result_valid;
  logic [4:0]  result_user;
  logic [15:0] result_peak;
  logic        result_final;
  logic [2:0]  result_code;
  logic [2:0]  result_shift;
  logic        update_valid;
  logic [4:0]  update_user;
  logic        update_final;
  logic [2:0]  update_shift;
  logic [1:0]  update_set;
  logic [4:0]  update_exponent;
  logic [2:0]  update_stage;

  bfp_shift u_stage_shift (
    .peak      (result_peak),
    .next_code (result_code),
    .shift     (result_shift)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      update_valid <= 1'b0;
    end
    else begin
      result_valid <= peak_valid;
      update_valid <= result_valid;
    end
    result_user <= peak_user;
    result_peak <= peak_value;
    result_final <= peak_final;
    result_code <= peak_next_code;
    update_user <= result_user;
    update_final <= result_final;
    update_shift <= result_shift;
    update_set <= entry_set[result_user];
    update_exponent <= entry_exponent[result_user];
    update_stage <= entry_stage[result_user];
  end

  // drain jobs from the head
  logic job_take;

  assign job_take = job_valid && job_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid <= 1'b0;
    end
    else begin
      job_valid <= !job_take && !job_valid && count != 6'd0 && entry_done[head];
    end
    job_error <= entry_error[head];
    job_desc <= {entry_desc[head], 3'b000};
    job_exponent <= 8'(entry_exponent[head]);
    job_shift <= 3'(entry_shift[head]);
    job_set <= entry_set[head];
    job_base <= entry_base[head];
  end

  // main state
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 3; s++) begin
        role[s] <= SET_FREE;
        users_in[s] <= '0;
      end
      head <= '0;
      tail <= '0;
      count <= '0;
      entry_inflight <= '0;
      entry_computed <= '0;
      entry_done <= '0;
      load_open <= 1'b0;
      load_closing <= 1'b0;
      load_span <= '0;
      load_users <= '0;
      load_pending <= '0;
      closed_valid <= 1'b0;
      compute_valid <= 1'b0;
      compute_mask <= '0;
      compute_finish <= '0;
      pick_state <= PICK_IDLE;
      round_mask <= '1;
      req_valid <= 1'b0;
    end
    else begin
      // open a batch in a free set
      if (open_batch) begin
        load_open <= 1'b1;
        load_closing <= 1'b0;
        load_set <= free_set;
        load_next_row <= '0;
        load_first <= tail;
        for (int i = 0; i < 3; i++) begin
          if (free_set == 2'(i)) begin
            role[i] <= SET_LOAD;
          end
        end
      end

      // commit at the take
      if (commit) begin
        tail <= tail + 5'd1;
        for (int i = 0; i < 32; i++) begin
          if (tail == 5'(i)) begin
            entry_set[i] <= load_set;
            entry_stage[i] <= '0;
            entry_computed[i] <= error_copy[2];
            entry_done[i] <= error_copy[2];
          end
        end
      end
      if (commit_legal) begin
        load_next_row <= load_next_row + 9'(place_rows);
      end
      if (open_batch) begin
        load_span <= '0;
        load_users <= '0;
      end
      else if (commit && load_open) begin
        load_span <= load_span + 6'd1;
        load_users <= load_users + 6'(!error_copy[0]);
      end
      load_pending <= load_pending + 6'(commit_legal) - 6'(load_done);

      // the open batch closes when the next does not fit, the table is full, or the compute pair is free
      if (place_valid && place_seen && !placing && !error_copy[0] && load_open && load_users != 6'd0
          && (!place_fits || count == 6'd32)) begin
        load_closing <= 1'b1;
      end
      if (load_open && load_users != 6'd0 && !compute_valid && !closed_valid && any_free) begin
        load_closing <= 1'b1;
      end
      if (load_open && load_closing && load_pending == 6'd0 && !placing && !closed_valid) begin
        load_open <= 1'b0;
        closed_valid <= 1'b1;
        closed_set <= load_set;
        closed_first <= load_first;
        closed_span <= load_span;
        closed_users <= load_users;
        for (int i = 0; i < 3; i++) begin
          if (load_set == 2'(i)) begin
            role[i] <= SET_CLOSED;
          end
        end
      end

      if (load_done) begin
        for (int i = 0; i < 32; i++) begin
          if (load_user == 5'(i)) begin
            entry_shift[i] <= 2'(load_shift);
            entry_exponent[i] <= 5'(load_shift);
          end
        end
      end

      // a freed set goes first to the oldest closed batch
      if (closed_valid && !compute_valid && any_free) begin
        closed_valid <= 1'b0;
        compute_valid <= 1'b1;
        compute_load <= closed_set;
        compute_partner <= free_set;
        compute_remaining <= closed_users;
        compute_finish <= '0;
        for (int i = 0; i < 3; i++) begin
          if (closed_set == 2'(i)) begin
            role[i] <= SET_COMPUTE;
          end
          if (free_set == 2'(i)) begin
            role[i] <= SET_PARTNER;
          end
        end
        for (int i = 0; i < 32; i++) begin
          compute_mask[i] <= 6'(5'(5'(i) - closed_first)) < closed_span;
        end
        round_mask <= after_pointer(closed_first);
      end

      // stage issue
      case (pick_state)
        PICK_IDLE: begin
          if (compute_valid && pick_found) begin
            pick_index <= pick_next;
            pick_state <= PICK_READ;
          end
        end
        PICK_READ: begin
          req_valid <= 1'b1;
          req_user <= pick_index;
          req_len <= entry_desc[pick_index][8:0];
          req_stage <= entry_stage[pick_index];
          req_base <= entry_base[pick_index];
          req_src <= entry_set[pick_index];
          req_dst <= (entry_set[pick_index] == compute_load) ? compute_partner : compute_load;
          req_shift <= 3'(entry_shift[pick_index]);
          pick_state <= PICK_PUSH;
        end
        default: begin
          if (req_ready) begin
            req_valid <= 1'b0;
            for (int i = 0; i < 32; i++) begin
              if (req_user == 5'(i)) begin
                entry_inflight[i] <= 1'b1;
                entry_set[i] <= req_dst;
              end
            end
            round_mask <= after_user(req_user);
            pick_state <= PICK_IDLE;
          end
        end
      endcase

      // stage results
      if (update_valid) begin
        for (int i = 0; i < 32; i++) begin
          if (update_user == 5'(i)) begin
            entry_inflight[i] <= 1'b0;
            entry_stage[i] <= update_stage + 3'd1;
            entry_shift[i] <= 2'(update_shift);
            entry_exponent[i] <= update_exponent + 5'(update_shift);
            if (update_final) begin
              entry_computed[i] <= 1'b1;
            end
          end
        end
      end
      if (compute_valid && update_valid && update_final) begin
        compute_remaining <= compute_remaining - 6'd1;
      end
      for (int s = 0; s < 3; s++) begin
        if (update_valid && update_final && update_set == 2'(s)) begin
          users_in[s] <= users_in[s] + 6'd1;
        end
        if (job_finished && job_finished_set == 2'(s)) begin
          users_in[s] <= users_in[s] - 6'd1;
          if (users_in[s] == 6'd1 && role[s] == SET_DRAIN) begin
            role[s] <= SET_FREE;
          end
        end
      end

      // batch complete once the last writes have landed
      if (compute_valid && compute_remaining == 6'd0) begin
        compute_finish <= compute_finish + 3'd1;
      end
      if (compute_valid && compute_finish == 3'd3) begin
        compute_valid <= 1'b0;
        compute_mask <= '0;
        for (int i = 0; i < 32; i++) begin
          if (compute_mask[i]) begin
            entry_done[i] <= 1'b1;
          end
        end
        for (int i = 0; i < 3; i++) begin
          if (compute_load == 2'(i) || compute_partner == 2'(i)) begin
            role[i] <= (users_in[i] != 6'd0) ? SET_DRAIN : SET_FREE;
          end
        end
      end

      // drain
      if (job_take) begin
        head <= head + 5'd1;
        for (int i = 0; i < 32; i++) begin
          if (head == 5'(i)) begin
            entry_computed[i] <= 1'b0;
            entry_done[i] <= 1'b0;
          end
        end
      end
      count <= count + 6'(commit) - 6'(job_take);
    end
  end

  assign computing = compute_valid || closed_valid || pick_state != PICK_IDLE;
  assign table_empty = count == 6'd0;

  // the round pointer as a mask of the users at or after it, given the pointer or the user before it
  function automatic logic [31:0] after_pointer(input logic [4:0] pointer);
    for (int i = 0; i < 32; i++) begin
      after_pointer[i] = 5'(i) >= pointer;
    end
  endfunction

  function automatic logic [31:0] after_user(input logic [4:0] user);
    for (int i = 0; i < 32; i++) begin
      after_user[i] = 5'(i) > user || user == 5'd31;
    end
  endfunction

  // index of the lowest set bit, by halves in six levels; all ones when none is set
  function automatic logic [5:0] lowest_one(input logic [63:0] bits);
    logic [63:0]      any;
    logic [63:0][5:0] index;
    for (int i = 0; i < 64; i++) begin
      any[i] = bits[i];
      index[i] = '0;
    end
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < (32 >> level); i++) begin
        index[i] = any[2*i] ? index[2*i] : (index[2*i+1] | 6'(1 << level));
        any[i] = any[2*i] || any[2*i+1];
      end
    end
    lowest_one = index[0];
  endfunction

endmodule
