// Job and pass sequencer

module gpm_sequencer #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_mode,
  input  logic                job_valid,
  output logic                job_ready,
  input  logic [63:0]         job_data,
  output logic                load_start,
  output logic [9:0]          load_rows,
  output logic [2:0]          load_cands,
  input  logic                load_done,
  input  logic                load_error,
  output logic                rd_en,
  output logic [8:0]          rd_row,
  output logic [2:0]          rd_cand_a,
  output logic [2:0]          rd_cand_b,
  output logic                row_valid,
  output logic                row_first,
  output logic                row_last,
  output logic [2:0]          row_in_block,
  output logic [1:0]          row_pass,
  output logic [LANES-1:0]    lane_active,
  output logic [31:0]         rate,
  output logic                et_enable,
  output logic [LANES*20-1:0] hyp_info,
  input  logic [LANES-1:0]    lane_stopped,
  input  logic [LANES*2-1:0]  lane_stopped_pass,
  input  logic [LANES-1:0]    lane_busy,
  output logic [LANES-1:0]    build_start,
  output logic [LANES*6-1:0]  build_mode,
  output logic [1:0]          build_log2w,
  output logic [1:0]          build_log2h,
  input  logic [LANES-1:0]    next_ready,
  output logic                swap,
  output logic                cu_flush,
  output logic [15:0]         cu_tag,
  output logic                cu_error,
  input  logic                rank_idle,
  input  logic                result_free,
  output logic                err_header_type,
  output logic                err_header_field,
  output logic                err_group,
  output logic                ev_job_error,
  output logic                evaluating
);

  localparam int QUEUE_DEPTH = 4;

  // Job queue, keeping the type and bits 56 to 0 of each beat. The head is always entry 0, and the first free
  // entry takes job_data in every cycle, so that job_valid only moves the count.
  logic [58:0] queue_q [QUEUE_DEPTH];
  logic [2:0]  queue_count_q;
  logic        job_ready_q;
  logic        queue_push;
  logic        queue_pop;
  logic [2:0]  queue_count_next;
  logic [2:0]  count_held;
  logic [2:0]  count_pushed;
  logic [58:0] beat_in;

  // Work out both counts from registers, so that job_valid only selects between them at the end,
  // because the job port leaves the count little more than half the cycle
  assign job_ready        = job_ready_q & ~rst;
  assign queue_push       = job_valid & job_ready;
  assign count_held       = queue_count_q - 3'(queue_pop);
  assign count_pushed     = count_held + 3'd1;
  assign queue_count_next = queue_push ? count_pushed : count_held;
  assign beat_in          = {job_data[63:62], job_data[56:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count_q <= '0;
      job_ready_q   <= 1'b0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_q[i] <= '0;
      end
    end else begin
      queue_count_q <= queue_count_next;
      job_ready_q   <= queue_push ? (count_pushed != 3'(QUEUE_DEPTH)) : (count_held != 3'(QUEUE_DEPTH));
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (queue_pop) begin
          if (i + 1 == int'(queue_count_q) || i + 1 == QUEUE_DEPTH) begin
            queue_q[i] <= beat_in;
          end else begin
            queue_q[i] <= queue_q[i + 1];
          end
        end else if (i == int'(queue_count_q)) begin
          queue_q[i] <= beat_in;
        end
      end
    end
  end

  // Decode the head beat
  logic [58:0] head;
  logic        head_valid;
  logic        head_is_header;
  logic [1:0]  head_log2w;
  logic [1:0]  head_log2h;
  logic [2:0]  head_cands;
  logic        head_et;
  logic [4:0]  head_groups;
  logic [15:0] head_lambda;
  logic [15:0] head_tag;
  logic        head_is_group;
  logic [47:0] head_modes;
  logic [2:0]  head_cand_a;
  logic [2:0]  head_cand_b;
  logic [2:0]  head_count;

  assign head           = queue_q[0];
  assign head_valid     = (queue_count_q != 3'd0);
  assign head_is_header = (head[58:57] == 2'b01);
  assign head_is_group  = (head[58:57] == 2'b10);
  assign head_log2w     = head[1:0];
  assign head_log2h     = head[3:2];
  assign head_cands     = head[6:4];
  assign head_et        = head[7];
  assign head_groups    = head[12:8];
  assign head_lambda    = head[31:16];
  assign head_tag       = head[47:32];
  assign head_modes     = head[47:0];
  assign head_cand_a    = head[50:48];
  assign head_cand_b    = head[53:51];
  assign head_count     = head[56:54];

  // Check the header
  logic header_ok;
  logic header_aspect_ok;

  assign header_aspect_ok = ~((head_log2w == 2'd0) & (head_log2h == 2'd3)) & ~((head_log2w == 2'd3) & (head_log2h == 2'd0));
  assign header_ok        = (head_cands >= 3'd2) & (head_cands <= 3'd6) & header_aspect_ok;

  // Hold the job being taken
  logic [5:0]  groups_left_q;
  logic        plan_cu_q;
  logic        plan_ok_q;
  logic [2:0]  plan_cands_q;
  logic        plan_et_q;
  logic [15:0] plan_lambda_q;
  logic [1:0]  plan_log2w_q;
  logic [1:0]  plan_log2h_q;
  logic [8:0]  plan_last_row_q;
  logic        plan_first_q;
  logic [7:0]  plan_order_q;
  logic        in_job;

  assign in_job = (groups_left_q != 6'd0);

  // Describe two CUs in flight, indexed by an alternating CU number
  logic [1:0]  cu_valid_q;
  logic [15:0] cu_tag_q [2];
  logic [1:0]  cu_err_q;
  logic [1:0]  cu_planned_q;
  logic [1:0]  cu_load_started_q;
  logic [1:0]  cu_loaded_q;
  logic [1:0]  cu_log2w_q [2];
  logic [1:0]  cu_log2h_q [2];
  logic [2:0]  cu_cands_q [2];
  logic        alloc_cu_q;
  logic        head_cu_q;
  logic        load_cu_q;

  // Hold the group being split
  logic        group_valid_q;
  logic        group_ok_q;
  logic        group_rate_ok_q;
  logic        group_last_q;
  logic [2:0]  group_cand_a_q;
  logic [2:0]  group_cand_b_q;
  logic [47:0] group_modes_q;
  logic [3:0]  group_left_q;
  logic [7:0]  group_order_q;
  logic [3:0]  group_bins_q;
  logic        group_product_q;
  logic [17:0] group_low_q;
  logic [17:0] group_high_q;
  logic [15:0] group_rate_q;

  // Take beats
  logic take_discard;
  logic take_header;
  logic take_group;
  logic group_good;

  assign take_discard = head_valid & ~in_job & ~head_is_header;
  assign take_header  = head_valid & ~in_job & head_is_header & ~cu_valid_q[alloc_cu_q] & ~group_valid_q;
  assign take_group   = head_valid & in_job & ~group_valid_q;
  assign queue_pop    = take_discard | take_header | take_group;

  // Check the group
  assign group_good = head_is_group & (head_cand_a != head_cand_b) & (head_cand_a < plan_cands_q) & (head_cand_b < plan_cands_q);

  // Count the index bins
  logic [2:0] bins_b;
  logic [2:0] bins_a_part;
  logic [2:0] bins_b_part;
  logic [3:0] group_bins;

  assign bins_b      = (head_cand_b > head_cand_a) ? head_cand_b - 3'd1 : head_cand_b;
  assign bins_a_part = (head_cand_a < plan_cands_q - 3'd1) ? head_cand_a + 3'd1 : plan_cands_q - 3'd1;
  assign bins_b_part = (bins_b < plan_cands_q - 3'd2) ? bins_b + 3'd1 : plan_cands_q - 3'd2;
  assign group_bins  = 4'd6 + 4'(bins_a_part) + 4'(bins_b_part);

  // Form the next pass
  logic                chunk_ready;
  logic                chunk_last;
  logic [LANES-1:0]    chunk_active;
  logic [LANES*20-1:0] chunk_info;

  assign chunk_ready = group_valid_q & group_ok_q & group_rate_ok_q;
  assign chunk_last  = (group_left_q <= 4'(LANES));

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      chunk_active[k]          = (4'(k) < group_left_q);
      chunk_info[20*k +: 6]    = group_modes_q[6*k +: 6];
      chunk_info[20*k+6 +: 3]  = group_cand_a_q;
      chunk_info[20*k+9 +: 3]  = group_cand_b_q;
      chunk_info[20*k+12 +: 8] = group_order_q + 8'(k);
    end
  end

  // Hold the next pass
  logic                next_valid_q;
  logic                next_cu_q;
  logic                next_first_q;
  logic                next_built_q;
  logic                masks_ok_q;
  logic [LANES-1:0]    next_active_q;
  logic [LANES*20-1:0] next_info_q;
  logic [2:0]          next_cand_a_q;
  logic [2:0]          next_cand_b_q;
  logic [15:0]         next_rate_q;
  logic                next_et_q;
  logic [8:0]          next_last_row_q;

  // Hold the current pass
  logic                rd_en_q;
  logic [8:0]          rd_row_q;
  logic                rd_at_last_q;
  logic                cur_cu_q;
  logic [LANES-1:0]    cur_active_q;
  logic [LANES-1:0]    cur_stopped_q;
  logic [LANES*20-1:0] cur_info_q;
  logic [15:0]         cur_rate_q;
  logic                cur_et_q;
  logic [8:0]          cur_last_m1_q;
  logic [1:0]          pass_q;

  assign rd_en     = rd_en_q;
  assign rd_row    = rd_row_q;
  assign rate      = {16'h0, cur_rate_q};
  assign et_enable = cur_et_q;
  assign hyp_info  = cur_info_q;

  // Find CUs with no reads left
  logic [1:0] cu_reads_done;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      cu_reads_done[c] = cu_planned_q[c]
                       & ~(next_valid_q & (next_cu_q == 1'(c)))
                       & ~(rd_en_q & (cur_cu_q == 1'(c)));
    end
  end

  // Start a pass
  logic all_stopped;
  logic cur_free;
  logic first_ok;
  logic start_pass;
  logic chunk_take;

  assign all_stopped = &(cur_stopped_q | ~cur_active_q);
  assign cur_free    = ~rd_en_q | rd_at_last_q | all_stopped;

  // The first pass of a CU waits for its load, and for the CU before it to be flushed and its beats taken
  assign first_ok    = ~next_first_q | ((head_cu_q == next_cu_q) & cu_valid_q[next_cu_q] & cu_loaded_q[next_cu_q]
                                        & result_free & ~cu_flush);
  assign start_pass  = ~rst & next_valid_q & masks_ok_q & cur_free & first_ok;
  assign chunk_take  = chunk_ready & (~next_valid_q | start_pass);

  // Swap in the cycle before the first read, which is the last read of the pass before when passes follow
  // each other. A slice reads with its old roles in that cycle.
  assign swap = start_pass;

  // Take beats and split groups
  always_ff @(posedge clk) begin
    if (rst) begin
      groups_left_q    <= '0;
      plan_cu_q        <= 1'b0;
      plan_ok_q        <= 1'b0;
      plan_cands_q     <= '0;
      plan_et_q        <= 1'b0;
      plan_lambda_q    <= '0;
      plan_log2w_q     <= '0;
      plan_log2h_q     <= '0;
      plan_last_row_q  <= '0;
      plan_first_q     <= 1'b0;
      plan_order_q     <= '0;
      group_valid_q    <= 1'b0;
      group_ok_q       <= 1'b0;
      group_rate_ok_q  <= 1'b0;
      group_last_q     <= 1'b0;
      group_cand_a_q   <= '0;
      group_cand_b_q   <= '0;
      group_modes_q    <= '0;
      group_left_q     <= '0;
      group_order_q    <= '0;
      group_bins_q     <= '0;
      group_product_q  <= 1'b0;
      group_low_q      <= '0;
      group_high_q     <= '0;
      group_rate_q     <= '0;
      err_header_type  <= 1'b0;
      err_header_field <= 1'b0;
      err_group        <= 1'b0;
    end else begin
      err_header_type  <= take_discard;
      err_header_field <= take_header & ~header_ok;
      err_group        <= take_group & plan_ok_q & ~group_good;

      // Take a header
      if (take_header) begin
        groups_left_q   <= {1'b0, head_groups} + 6'd1;
        plan_cu_q       <= alloc_cu_q;
        plan_ok_q       <= header_ok;
        plan_cands_q    <= head_cands;
        plan_et_q       <= head_et;
        plan_lambda_q   <= head_lambda;
        plan_log2w_q    <= head_log2w;
        plan_log2h_q    <= head_log2h;
        plan_last_row_q <= 9'((10'd8 << (3'(head_log2w) + 3'(head_log2h))) - 10'd1);
        plan_first_q    <= 1'b1;
        plan_order_q    <= '0;
      end

      // Take a group
      if (take_group) begin
        groups_left_q   <= groups_left_q - 6'd1;
        plan_order_q    <= plan_order_q + 8'(head_count) + 8'd1;
        group_valid_q   <= 1'b1;
        group_ok_q      <= plan_ok_q & group_good;
        group_rate_ok_q <= 1'b0;
        group_product_q <= 1'b0;
        group_last_q    <= (groups_left_q == 6'd1);
        group_cand_a_q  <= head_cand_a;
        group_cand_b_q  <= head_cand_b;
        group_modes_q   <= head_modes;
        group_left_q    <= 4'(head_count) + 4'd1;
        group_order_q   <= plan_order_q;
        group_bins_q    <= group_bins;
      end else if (group_valid_q & ~group_rate_ok_q & ~group_product_q) begin
        // Multiply in two steps: lambda times each half of the bin count, then the rounded sum
        group_low_q     <= 18'(plan_lambda_q) * 18'(group_bins_q[1:0]);
        group_high_q    <= 18'(plan_lambda_q) * 18'(group_bins_q[3:2]);
        group_product_q <= 1'b1;
      end else if (group_valid_q & ~group_rate_ok_q) begin
        group_rate_q    <= 16'((20'(group_low_q) + (20'(group_high_q) << 2) + 20'd8) >> 4);
        group_rate_ok_q <= 1'b1;
      end

      // Hand modes to the next pass
      if (group_valid_q & ~group_ok_q) begin
        group_valid_q <= 1'b0;
      end else if (chunk_take) begin
        plan_first_q  <= 1'b0;
        group_modes_q <= group_modes_q >> (6 * LANES);
        group_left_q  <= group_left_q - 4'(LANES);
        group_order_q <= group_order_q + 8'(LANES);
        if (chunk_last) begin
          group_valid_q <= 1'b0;
        end
      end
    end
  end

  // Load the next pass and build its masks
  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid_q    <= 1'b0;
      next_cu_q       <= 1'b0;
      next_first_q    <= 1'b0;
      next_built_q    <= 1'b0;
      masks_ok_q      <= 1'b0;
      next_active_q   <= '0;
      next_info_q     <= '0;
      next_cand_a_q   <= '0;
      next_cand_b_q   <= '0;
      next_rate_q     <= '0;
      next_et_q       <= 1'b0;
      next_last_row_q <= '0;
      build_start     <= '0;
      build_mode      <= '0;
      build_log2w     <= '0;
      build_log2h     <= '0;
    end else begin
      build_start <= '0;
      if (chunk_take) begin
        next_valid_q    <= 1'b1;
        next_cu_q       <= plan_cu_q;
        next_first_q    <= plan_first_q;
        next_built_q    <= 1'b0;
        masks_ok_q      <= 1'b0;
        next_active_q   <= chunk_active;
        next_info_q     <= chunk_info;
        next_cand_a_q   <= group_cand_a_q;
        next_cand_b_q   <= group_cand_b_q;
        next_rate_q     <= group_rate_q;
        next_et_q       <= plan_et_q;
        next_last_row_q <= plan_last_row_q;
        build_start     <= chunk_active;
        build_mode      <= group_modes_q[6*LANES-1:0];
        build_log2w     <= plan_log2w_q;
        build_log2h     <= plan_log2h_q;
      end else if (start_pass) begin
        next_valid_q <= 1'b0;
        masks_ok_q   <= 1'b0;
      end else begin
        // A slice clears next_ready at build_start, so its flag is read from the cycle after
        next_built_q <= next_built_q | (|build_start);
        masks_ok_q   <= next_valid_q & next_built_q & (&(next_ready | ~next_active_q));
      end
    end
  end

  // Read rows
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en_q       <= 1'b0;
      rd_row_q      <= '0;
      rd_at_last_q  <= 1'b0;
      rd_cand_a     <= '0;
      rd_cand_b     <= '0;
      cur_cu_q      <= 1'b0;
      cur_active_q  <= '0;
      cur_stopped_q <= '0;
      cur_info_q    <= '0;
      cur_rate_q    <= '0;
      cur_et_q      <= 1'b0;
      cur_last_m1_q <= '0;
      pass_q        <= '0;
    end else if (start_pass) begin
      rd_en_q       <= 1'b1;
      rd_row_q      <= '0;
      rd_at_last_q  <= 1'b0;
      rd_cand_a     <= next_cand_a_q;
      rd_cand_b     <= next_cand_b_q;
      cur_cu_q      <= next_cu_q;
      cur_active_q  <= next_active_q;
      cur_stopped_q <= '0;
      cur_info_q    <= next_info_q;
      cur_rate_q    <= next_rate_q;
      cur_et_q      <= next_et_q;
      cur_last_m1_q <= next_last_row_q - 9'd1;
      pass_q        <= pass_q + 2'd1;
    end else begin
      if (rd_en_q & cur_free) begin
        rd_en_q <= 1'b0;
      end else if (rd_en_q) begin
        rd_row_q     <= rd_row_q + 9'd1;
        rd_at_last_q <= (rd_row_q == cur_last_m1_q);
      end

      // Count only stop events of this pass, since a stop can trail the pass by the lane latency
      for (int k = 0; k < LANES; k++) begin
        if (lane_stopped[k] & (lane_stopped_pass[2*k +: 2] == pass_q)) begin
          cur_stopped_q[k] <= 1'b1;
        end
      end
    end
  end

  // Drive row control a cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid    <= 1'b0;
      row_first    <= 1'b0;
      row_last     <= 1'b0;
      row_in_block <= '0;
      row_pass     <= '0;
      lane_active  <= '0;
    end else begin
      row_valid    <= rd_en_q;
      row_first    <= rd_en_q & (rd_row_q == 9'd0);
      row_last     <= rd_en_q & rd_at_last_q;
      row_in_block <= rd_row_q[2:0];
      row_pass     <= pass_q;
      if (rd_en_q & (rd_row_q == 9'd0)) begin
        lane_active <= cur_active_q;
      end
    end
  end

  // Start loads
  logic load_busy_q;
  logic load_cu_busy_q;
  logic banks_free;
  logic can_load;

  assign banks_free = (head_cu_q == load_cu_q) | cu_reads_done[~load_cu_q];
  assign can_load   = cu_valid_q[load_cu_q] & ~cu_load_started_q[load_cu_q] & ~load_busy_q & banks_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_busy_q    <= 1'b0;
      load_cu_busy_q <= 1'b0;
      load_cu_q      <= 1'b0;
      load_start     <= 1'b0;
      load_rows      <= '0;
      load_cands     <= '0;
    end else begin
      load_start <= can_load;
      if (can_load) begin
        load_busy_q    <= 1'b1;
        load_cu_busy_q <= load_cu_q;
        load_cu_q      <= ~load_cu_q;
        load_rows      <= 10'd8 << (3'(cu_log2w_q[load_cu_q]) + 3'(cu_log2h_q[load_cu_q]));
        load_cands     <= cu_cands_q[load_cu_q];
      end else if (load_done) begin
        load_busy_q <= 1'b0;
      end
    end
  end

  // Flush drained CUs
  logic [3:0] drain_q;
  logic       flush_now;

  assign flush_now = cu_valid_q[head_cu_q] & cu_loaded_q[head_cu_q] & cu_reads_done[head_cu_q]
                   & (drain_q == 4'hF) & ~|lane_busy & rank_idle & result_free & ~cu_flush;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_q      <= '0;
      cu_flush     <= 1'b0;
      cu_tag       <= '0;
      cu_error     <= 1'b0;
      ev_job_error <= 1'b0;
      evaluating   <= 1'b0;
      head_cu_q    <= 1'b0;
    end else begin
      // The lane latency is 13 cycles, so the rank has every cost once this count is full
      if (rd_en_q) begin
        drain_q <= '0;
      end else if (drain_q != 4'hF) begin
        drain_q <= drain_q + 4'd1;
      end

      cu_flush     <= flush_now;
      ev_job_error <= flush_now & cu_err_q[head_cu_q];
      if (flush_now) begin
        cu_tag    <= cu_tag_q[head_cu_q];
        cu_error  <= cu_err_q[head_cu_q];
        head_cu_q <= ~head_cu_q;
      end

      if (flush_now) begin
        evaluating <= 1'b0;
      end else if (start_pass & next_first_q) begin
        evaluating <= 1'b1;
      end
    end
  end

  // Update the CU descriptors
  always_ff @(posedge clk) begin
    if (rst) begin
      cu_valid_q        <= '0;
      cu_err_q          <= '0;
      cu_planned_q      <= '0;
      cu_load_started_q <= '0;
      cu_loaded_q       <= '0;
      alloc_cu_q        <= 1'b0;
      for (int c = 0; c < 2; c++) begin
        cu_tag_q[c]   <= '0;
        cu_log2w_q[c] <= '0;
        cu_log2h_q[c] <= '0;
        cu_cands_q[c] <= '0;
      end
    end else begin
      if (take_header) begin
        cu_valid_q[alloc_cu_q]        <= 1'b1;
        cu_err_q[alloc_cu_q]          <= ~header_ok;
        cu_planned_q[alloc_cu_q]      <= 1'b0;
        cu_load_started_q[alloc_cu_q] <= 1'b0;
        cu_loaded_q[alloc_cu_q]       <= 1'b0;
        cu_tag_q[alloc_cu_q]          <= head_tag;
        cu_log2w_q[alloc_cu_q]        <= head_log2w;
        cu_log2h_q[alloc_cu_q]        <= head_log2h;
        cu_cands_q[alloc_cu_q]        <= (head_cands > 3'd6) ? 3'd6 : head_cands;
        alloc_cu_q                    <= ~alloc_cu_q;
      end

      if (take_group & plan_ok_q & ~group_good) begin
        cu_err_q[plan_cu_q] <= 1'b1;
      end

      // Mark a CU fully planned
      if (group_valid_q & group_last_q & (~group_ok_q | (chunk_take & chunk_last))) begin
        cu_planned_q[plan_cu_q] <= 1'b1;
      end

      if (can_load) begin
        cu_load_started_q[load_cu_q] <= 1'b1;
      end

      if (load_done) begin
        cu_loaded_q[load_cu_busy_q] <= 1'b1;
        if (load_error) begin
          cu_err_q[load_cu_busy_q] <= 1'b1;
        end
      end

      if (flush_now) begin
        cu_valid_q[head_cu_q] <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  // Arm the checks at the first reset, since a random start state means nothing before it
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // Check masks at each swap (R1)
  property swap_on_complete_masks;
    @(posedge clk) disable iff (rst || !checks_armed) swap |-> &(next_ready | ~next_active_q);
  endproperty

  assert property (swap_on_complete_masks)
    else $error("gpm_sequencer: swap while an active lane has no complete next mask");
`endif

endmodule
