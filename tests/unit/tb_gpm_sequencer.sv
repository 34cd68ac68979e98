// Sequencer unit test

`timescale 1ns / 1ps

module tb_gpm_sequencer;

  parameter int LANES = 4;
  localparam int LANE_LATENCY = 11;

  // Clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Ports
  logic                job_valid;
  logic                job_ready;
  logic [63:0]         job_data;
  logic                load_start;
  logic [9:0]          load_rows;
  logic [2:0]          load_cands;
  logic                load_done;
  logic                load_error;
  logic                rd_en;
  logic [8:0]          rd_row;
  logic [2:0]          rd_cand_a;
  logic [2:0]          rd_cand_b;
  logic                row_valid;
  logic                row_first;
  logic                row_last;
  logic [2:0]          row_in_block;
  logic [1:0]          row_pass;
  logic [LANES-1:0]    lane_active;
  logic [31:0]         rate;
  logic                et_enable;
  logic [LANES*20-1:0] hyp_info;
  logic [LANES-1:0]    lane_stopped;
  logic [LANES*2-1:0]  lane_stopped_pass;
  logic [LANES-1:0]    lane_busy;
  logic [LANES-1:0]    build_start;
  logic [LANES*6-1:0]  build_mode;
  logic [1:0]          build_log2w;
  logic [1:0]          build_log2h;
  logic [LANES-1:0]    next_ready;
  logic                swap;
  logic                cu_flush;
  logic [15:0]         cu_tag;
  logic                cu_error;
  logic                rank_idle;
  logic                result_free;
  logic                err_header_type;
  logic                err_header_field;
  logic                err_group;
  logic                ev_job_error;
  logic                evaluating;

  gpm_sequencer #(
    .LANES (LANES)
  ) dut (
    .clk               (clk),
    .rst               (rst),
    .test_mode         (1'b0),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .job_data          (job_data),
    .load_start        (load_start),
    .load_rows         (load_rows),
    .load_cands        (load_cands),
    .load_done         (load_done),
    .load_error        (load_error),
    .rd_en             (rd_en),
    .rd_row            (rd_row),
    .rd_cand_a         (rd_cand_a),
    .rd_cand_b         (rd_cand_b),
    .row_valid         (row_valid),
    .row_first         (row_first),
    .row_last          (row_last),
    .row_in_block      (row_in_block),
    .row_pass          (row_pass),
    .lane_active       (lane_active),
    .rate              (rate),
    .et_enable         (et_enable),
    .hyp_info          (hyp_info),
    .lane_stopped      (lane_stopped),
    .lane_stopped_pass (lane_stopped_pass),
    .lane_busy         (lane_busy),
    .build_start       (build_start),
    .build_mode        (build_mode),
    .build_log2w       (build_log2w),
    .build_log2h       (build_log2h),
    .next_ready        (next_ready),
    .swap              (swap),
    .cu_flush          (cu_flush),
    .cu_tag            (cu_tag),
    .cu_error          (cu_error),
    .rank_idle         (rank_idle),
    .result_free       (result_free),
    .err_header_type   (err_header_type),
    .err_header_field  (err_header_field),
    .err_group         (err_group),
    .ev_job_error      (ev_job_error),
    .evaluating        (evaluating)
  );

  // Expected behaviour, built from the job descriptions
  typedef struct {
    int cu;
    int cand_a;
    int cand_b;
    int active;
    int mode [LANES];
    int order [LANES];
    int rate;
    bit et;
    int rows;
    int stop_block;
  } pass_t;

  typedef struct {
    int tag;
    bit error;
    int rows;
    int cands;
    int passes;
    bit load_error;
  } cu_t;

  typedef struct {
    int          kind;
    int          cand_a;
    int          cand_b;
    int          count;
    logic [47:0] modes;
    int          stop_block;
  } group_t;

  pass_t       expected_passes [$];
  cu_t         cu_list [$];
  logic [63:0] beats [$];
  int          expected_type_errors = 0;
  int          expected_field_errors = 0;
  int          expected_group_errors = 0;
  int          errors = 0;
  bit          last_idle;
  bit          last_free;
  bit          last_quiet;

  function automatic int truncated_bins(int value, int limit);
    return (value < limit) ? value + 1 : limit;
  endfunction

  // Queue a job and append the passes and the CU that it must produce
  task automatic add_job(int log2w, int log2h, int cands, bit et, int lambda, int tag,
                         group_t groups [$], bit load_err, int stop_block);
    logic [63:0] header;
    bit          header_ok;
    bit          job_error;
    int          order;
    int          passes;
    cu_t         cu;

    header        = '0;
    header[1:0]   = 2'(log2w);
    header[3:2]   = 2'(log2h);
    header[6:4]   = 3'(cands);
    header[7]     = et;
    header[12:8]  = 5'(groups.size() - 1);
    header[31:16] = 16'(lambda);
    header[47:32] = 16'(tag);
    header[63:62] = 2'b01;
    beats.push_back(header);

    header_ok = (cands >= 2) && (cands <= 6) && !((log2w == 0 && log2h == 3) || (log2w == 3 && log2h == 0));
    job_error = !header_ok || load_err;
    if (!header_ok) begin
      expected_field_errors++;
    end

    order  = 0;
    passes = 0;
    foreach (groups[g]) begin
      logic [63:0] beat;
      bit          group_ok;

      beat          = '0;
      beat[47:0]    = groups[g].modes;
      beat[50:48]   = 3'(groups[g].cand_a);
      beat[53:51]   = 3'(groups[g].cand_b);
      beat[56:54]   = 3'(groups[g].count - 1);
      beat[63:62]   = 2'(groups[g].kind);
      beats.push_back(beat);

      group_ok = (groups[g].kind == 2) && (groups[g].cand_a != groups[g].cand_b)
               && (groups[g].cand_a < cands) && (groups[g].cand_b < cands);
      if (header_ok && !group_ok) begin
        expected_group_errors++;
        job_error = 1'b1;
      end

      if (header_ok && group_ok) begin
        int b;
        int bin_count;

        b    = (groups[g].cand_b > groups[g].cand_a) ? groups[g].cand_b - 1 : groups[g].cand_b;
        bin_count = 6 + truncated_bins(groups[g].cand_a, cands - 1) + truncated_bins(b, cands - 2);
        for (int first = 0; first < groups[g].count; first += LANES) begin
          pass_t p;

          p.cu         = cu_list.size();
          p.cand_a     = groups[g].cand_a;
          p.cand_b     = groups[g].cand_b;
          p.rate       = (lambda * bin_count + 8) >> 4;
          p.et         = et;
          p.rows       = 8 << (log2w + log2h);
          p.stop_block = (groups[g].stop_block >= 0) ? groups[g].stop_block : stop_block;
          p.active     = 0;
          for (int k = 0; k < LANES; k++) begin
            p.mode[k]  = 0;
            p.order[k] = 0;
            if (first + k < groups[g].count) begin
              p.active   = p.active | (1 << k);
              p.mode[k]  = int'(groups[g].modes[6 * (first + k) +: 6]);
              p.order[k] = (order + first + k) % 256;
            end
          end
          expected_passes.push_back(p);
          passes++;
        end
      end
      order += groups[g].count;
    end

    cu.tag        = tag;
    cu.error      = job_error;
    cu.rows       = 8 << (log2w + log2h);
    cu.cands      = (cands > 6) ? 6 : cands;
    cu.passes     = passes;
    cu.load_error = load_err;
    cu_list.push_back(cu);
  endtask

  function automatic group_t make_group(int cand_a, int cand_b, int count, int kind);
    group_t g;
    g.kind   = kind;
    g.cand_a = cand_a;
    g.cand_b = cand_b;
    g.count  = count;
    g.stop_block = -1;
    for (int m = 0; m < 8; m++) begin
      g.modes[6 * m +: 6] = 6'($urandom_range(0, 63));
    end
    return g;
  endfunction

  // Job port driver with random gaps
  int   beat_index = 0;
  int   job_gap_percent = 20;
  logic job_ready_taken;

  always @(negedge clk) begin
    if (rst) begin
      job_valid <= 1'b0;
    end else if (!job_valid || job_ready_taken) begin
      if (beat_index < beats.size() && $urandom_range(0, 99) >= job_gap_percent) begin
        job_valid <= 1'b1;
        job_data  <= beats[beat_index];
        beat_index++;
      end else begin
        job_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    job_ready_taken <= job_valid & job_ready;
    if (rst && job_ready) begin
      $error("job_ready high during reset");
      errors++;
    end
  end

  // Buffers model: answers a load after a random delay
  int loads_started = 0;
  int load_countdown = -1;
  int load_cu = -1;
  int loaded_cu = -1;
  int passes_begun = 0;

  always @(posedge clk) begin
    load_done  <= 1'b0;
    load_error <= 1'b0;
    if (rst) begin
      load_countdown <= -1;
      loads_started  <= 0;
      loaded_cu      <= -1;
    end else begin
      if (load_start) begin
        if (load_countdown >= 0) begin
          $error("load_start during a load");
          errors++;
        end
        if (loads_started >= cu_list.size()) begin
          $error("load_start with no CU left");
          errors++;
        end else begin
          cu_t cu;
          cu = cu_list[loads_started];
          if (int'(load_rows) != cu.rows || int'(load_cands) != cu.cands) begin
            $error("load %0d: rows %0d cands %0d, expected %0d and %0d", loads_started, load_rows, load_cands, cu.rows, cu.cands);
            errors++;
          end
          // Every pass of the CUs before must have issued its last read
          if (passes_left_before(loads_started) != 0 || rd_en) begin
            $error("load %0d started while passes of an earlier CU remain", loads_started);
            errors++;
          end
        end
        load_cu        <= loads_started;
        loads_started  <= loads_started + 1;
        load_countdown <= $urandom_range(3, 40);
      end else if (load_countdown == 0) begin
        load_done      <= 1'b1;
        load_error     <= cu_list[load_cu].load_error;
        loaded_cu      <= load_cu;
        load_countdown <= -1;
      end else if (load_countdown > 0) begin
        load_countdown <= load_countdown - 1;
      end
    end
  end

  function automatic int passes_left_before(int cu);
    int count;
    count = 0;
    for (int i = 0; i < expected_passes.size(); i++) begin
      if (expected_passes[i].cu < cu) begin
        count++;
      end
    end
    return count;
  endfunction

  // Weight slice model: one next memory and one current memory a lane
  int  build_left [LANES];
  bit  next_full [LANES];
  bit  next_done [LANES];
  int  next_mode [LANES];
  int  current_mode [LANES];
  bit  current_ok [LANES];

  for (genvar k = 0; k < LANES; k++) begin : g_ready
    assign next_ready[k] = next_done[k];
  end

  always @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (rst) begin
        next_full[k]  <= 1'b0;
        next_done[k]  <= 1'b0;
        build_left[k] <= 0;
        current_ok[k] <= 1'b0;
      end else if (swap) begin
        current_mode[k] <= next_mode[k];
        current_ok[k]   <= next_done[k];
        next_full[k]    <= 1'b0;
        next_done[k]    <= 1'b0;
        if (build_start[k]) begin
          $error("build_start in a swap cycle");
          errors++;
        end
      end else if (build_start[k]) begin
        if (next_full[k]) begin
          $error("lane %0d: build_start while its next memory holds an unswapped mask", k);
          errors++;
        end
        next_full[k]  <= 1'b1;
        next_done[k]  <= 1'b0;
        next_mode[k]  <= int'(build_mode[6 * k +: 6]);
        build_left[k] <= (4 << (build_log2w + build_log2h)) + 3;
      end else if (next_full[k] && !next_done[k]) begin
        if (build_left[k] == 0) begin
          next_done[k] <= 1'b1;
        end else begin
          build_left[k] <= build_left[k] - 1;
        end
      end
    end
  end

  // Read checks
  pass_t reading;
  pass_t broadcast [$];
  int    stop_policy [$];
  int    early_rows [$];
  int    last_pass_cu = -1;
  int    reading_rows = 0;
  bit    reading_on = 1'b0;
  int    flushed_cus = 0;
  int    last_read_cycle = -1;
  int    gaps_in_full_passes = 0;
  int    throughput_cu = -1;
  int    throughput_first = -1;
  int    throughput_last = -1;
  int    throughput_flush = -1;

  always @(posedge clk) begin
    if (rst) begin
      reading_on   = 1'b0;
      last_pass_cu = -1;
    end else if (rd_en) begin
      if (rd_row == 9'd0) begin
        if (reading_on && reading_rows != reading.rows && reading.stop_block < 0) begin
          $error("pass of CU %0d ended after %0d of %0d rows", reading.cu, reading_rows, reading.rows);
          errors++;
        end
        if (reading_on && reading.stop_block >= 0 && (reading.stop_block + 1) * 8 + LANE_LATENCY + 4 < reading.rows && reading_rows >= reading.rows) begin
          $error("pass of CU %0d ran all %0d rows although every lane stopped", reading.cu, reading.rows);
          errors++;
        end
        if (reading_on && reading.stop_block >= 0 && reading.rows > 16) begin
          early_rows.push_back(reading_rows);
        end
        if (expected_passes.size() == 0) begin
          $error("unexpected pass");
          errors++;
        end else begin
          bit follows;

          follows = reading_on && (reading_rows == reading.rows) && (last_read_cycle == cycle - 1);
          if (reading_on && reading_rows == reading.rows && !follows && reading.rows == 512 && expected_passes[0].cu == reading.cu) begin
            gaps_in_full_passes++;
          end
          reading = expected_passes.pop_front();
          broadcast.push_back(reading);
          stop_policy.push_back(reading.stop_block);
          passes_begun++;
          reading_rows = 0;
          reading_on   = 1'b1;
          if (int'(rd_cand_a) != reading.cand_a || int'(rd_cand_b) != reading.cand_b) begin
            $error("pass of CU %0d reads pair %0d,%0d, expected %0d,%0d", reading.cu, rd_cand_a, rd_cand_b, reading.cand_a, reading.cand_b);
            errors++;
          end
          if (loaded_cu != reading.cu) begin
            $error("pass of CU %0d reads while CU %0d is loaded", reading.cu, loaded_cu);
            errors++;
          end
          if (flushed_cus != reading.cu) begin
            $error("pass of CU %0d starts before CU %0d is flushed", reading.cu, flushed_cus);
            errors++;
          end
          if (reading.cu != last_pass_cu && !last_free) begin
            $error("first pass of CU %0d starts while the beats of the CU before wait", reading.cu);
            errors++;
          end
          last_pass_cu = reading.cu;
          if (reading.rows == 512 && throughput_cu < 0) begin
            throughput_cu    = reading.cu;
            throughput_first = cycle;
          end
        end
      end else if (int'(rd_row) != reading_rows) begin
        $error("row %0d read where %0d was due", rd_row, reading_rows);
        errors++;
      end

      // Every active lane reads the mask of its own mode
      for (int k = 0; k < LANES; k++) begin
        if (reading.active[k] && (!current_ok[k] || current_mode[k] != reading.mode[k])) begin
          $error("lane %0d reads mask %0d (complete %0d) for mode %0d", k, current_mode[k], current_ok[k], reading.mode[k]);
          errors++;
        end
      end

      if (reading.cu == throughput_cu) begin
        throughput_last = cycle;
      end
      reading_rows++;
      last_read_cycle = cycle;
    end
  end

  // Row control checks, one cycle after the read
  pass_t on_air;
  int    air_rows = 0;

  always @(posedge clk) begin
    if (!rst && !row_valid && (row_first || row_last)) begin
      $error("row_first or row_last without row_valid");
      errors++;
    end
    if (!rst && row_valid) begin
      if (row_first) begin
        if (broadcast.size() == 0) begin
          $error("row_first without a pass");
          errors++;
        end else begin
          on_air   = broadcast.pop_front();
          air_rows = 0;
          if (int'(lane_active) != on_air.active || int'(rate) != on_air.rate || et_enable != on_air.et) begin
            $error("pass of CU %0d: active %b rate %0d et %0d, expected %b %0d %0d", on_air.cu, lane_active, rate, et_enable,
                   on_air.active, on_air.rate, on_air.et);
            errors++;
          end
          for (int k = 0; k < LANES; k++) begin
            if (on_air.active[k]) begin
              logic [19:0] info;
              info = hyp_info[20 * k +: 20];
              if (int'(info[5:0]) != on_air.mode[k] || int'(info[8:6]) != on_air.cand_a
                  || int'(info[11:9]) != on_air.cand_b || int'(info[19:12]) != on_air.order[k]) begin
                $error("lane %0d hyp_info %h, expected mode %0d order %0d", k, info, on_air.mode[k], on_air.order[k]);
                errors++;
              end
            end
          end
        end
      end
      if (int'(row_in_block) != air_rows % 8) begin
        $error("row_in_block %0d at row %0d", row_in_block, air_rows);
        errors++;
      end
      if (row_last != (air_rows == on_air.rows - 1)) begin
        $error("row_last %0d at row %0d of %0d", row_last, air_rows, on_air.rows);
        errors++;
      end
      air_rows++;
    end
  end

  // Lane model: a hypothesis stops after its configured block, or ends with a cost. Delay lines carry the
  // events, bit 0 firing in the next cycle.
  bit          lane_on [LANES];
  int          lane_rows [LANES];
  int          lane_stop_block [LANES];
  int          lane_pass [LANES];
  logic [15:0] stop_line [LANES];
  logic [15:0] cost_line [LANES];
  logic [1:0]  stop_pass_line [LANES][16];
  int          stops_seen = 0;
  int          costs_seen = 0;
  int          rank_busy_until = 0;
  int          policy;

  always @(posedge clk) begin
    if (!rst && row_valid && row_first) begin
      policy = stop_policy.pop_front();
    end
    for (int k = 0; k < LANES; k++) begin
      if (rst) begin
        lane_on[k]           = 1'b0;
        stop_line[k]         = '0;
        cost_line[k]         = '0;
        lane_stopped[k]      <= 1'b0;
        lane_busy[k]         <= 1'b0;
      end else begin
        bit on;

        // Fire the events due now
        lane_stopped[k]               <= stop_line[k][0];
        lane_stopped_pass[2 * k +: 2] <= stop_pass_line[k][0];
        if (stop_line[k][0]) begin
          stops_seen++;
        end
        if (cost_line[k][0]) begin
          costs_seen++;
          rank_busy_until = cycle + 2 + LANES;
        end
        stop_line[k] = stop_line[k] >> 1;
        cost_line[k] = cost_line[k] >> 1;
        for (int i = 0; i < 15; i++) begin
          stop_pass_line[k][i] = stop_pass_line[k][i + 1];
        end

        // Follow the rows of the hypothesis
        on = lane_on[k];
        if (row_valid && row_first) begin
          on                 = lane_active[k];
          lane_rows[k]       = 0;
          lane_pass[k]       = int'(row_pass);
          lane_stop_block[k] = policy;
        end
        if (row_valid && on) begin
          if (row_last) begin
            cost_line[k][LANE_LATENCY - 1] = 1'b1;
            on = 1'b0;
          end else if (row_in_block == 3'd7 && et_enable && lane_stop_block[k] == lane_rows[k] / 8) begin
            stop_line[k][LANE_LATENCY - 1]      = 1'b1;
            stop_pass_line[k][LANE_LATENCY - 1] = 2'(lane_pass[k]);
            on = 1'b0;
          end
          lane_rows[k]++;
        end
        lane_on[k]   = on;
        lane_busy[k] <= on || stop_line[k] != '0 || cost_line[k] != '0;
      end
    end
  end

  // Rank model: idle a few cycles after the last cost, result port stalls at random
  int result_hold = 0;
  bit long_stall = 1'b0;

  assign rank_idle   = (cycle > rank_busy_until);
  assign result_free = (result_hold == 0);

  always @(posedge clk) begin
    last_idle  <= rank_idle;
    last_free  <= result_free;
    last_quiet <= (lane_busy == '0);
    if (rst) begin
      result_hold <= 0;
    end else if (cu_flush) begin
      result_hold <= long_stall ? $urandom_range(500, 2000) : $urandom_range(3, 30);
    end else if (result_hold > 0) begin
      result_hold <= result_hold - 1;
    end
  end

  // Flush checks
  always @(posedge clk) begin
    if (rst) begin
      flushed_cus <= 0;
    end else if (cu_flush) begin
      if (flushed_cus >= cu_list.size()) begin
        $error("flush with no CU left");
        errors++;
      end else begin
        cu_t cu;
        cu = cu_list[flushed_cus];
        if (int'(cu_tag) != cu.tag || cu_error != cu.error || ev_job_error != cu.error) begin
          $error("flush %0d: tag %h error %0d event %0d, expected %h %0d", flushed_cus, cu_tag, cu_error, ev_job_error, cu.tag, cu.error);
          errors++;
        end
        if (passes_left_before(flushed_cus + 1) != 0) begin
          $error("flush %0d before all its passes", flushed_cus);
          errors++;
        end
        if (!last_idle || !last_free || !last_quiet) begin
          $error("flush %0d while the rank, result buffer or a lane was busy", flushed_cus);
          errors++;
        end
        if (cu.rows == 512 && flushed_cus == throughput_cu) begin
          throughput_flush = cycle;
        end
      end
      flushed_cus <= flushed_cus + 1;
    end
  end

  // Error event counts
  int type_errors = 0;
  int field_errors = 0;
  int group_errors = 0;

  always @(posedge clk) begin
    if (rst) begin
      type_errors  <= 0;
      field_errors <= 0;
      group_errors <= 0;
    end else begin
      type_errors  <= type_errors + int'(err_header_type);
      field_errors <= field_errors + int'(err_header_field);
      group_errors <= group_errors + int'(err_group);
    end
  end

  task automatic wait_idle(int limit);
    int start;
    start = cycle;
    while ((flushed_cus < cu_list.size() || beat_index < beats.size()) && cycle - start < limit) begin
      @(posedge clk);
    end
    if (flushed_cus < cu_list.size()) begin
      $error("timeout: %0d of %0d CUs flushed, %0d passes left", flushed_cus, cu_list.size(), expected_passes.size());
      errors++;
    end
  endtask

  task automatic check_error_counts();
    $display("[tb_gpm_sequencer] error events %0d/%0d/%0d, expected %0d/%0d/%0d", type_errors, field_errors, group_errors,
             expected_type_errors, expected_field_errors, expected_group_errors);
    if (type_errors != expected_type_errors || field_errors != expected_field_errors || group_errors != expected_group_errors) begin
      $error("error event counts differ");
      errors++;
    end
  endtask

  // Stimulus
  initial begin
    group_t groups [$];
    logic [63:0] stray;

    job_valid = 1'b0;
    job_data  = '0;
    load_done = 1'b0;
    load_error = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // Full-size CU: 64 hypotheses in 16 groups of LANES modes
    $display("[tb_gpm_sequencer] 64x64 CU, 16 full passes");
    groups.delete();
    for (int g = 0; g < 16; g++) begin
      int a;
      int b;
      a = g % 6;
      b = (g + 1 + g / 6) % 6;
      groups.push_back(make_group(a, b, LANES, 2));
    end
    add_job(3, 3, 6, 1'b0, 16'h0123, 16'hA001, groups, 1'b0, -1);
    wait_idle(20000);
    $display("[tb_gpm_sequencer] first read to flush: %0d cycles, reads span %0d cycles, gaps %0d",
             throughput_flush - throughput_first, throughput_last - throughput_first + 1, gaps_in_full_passes);
    if (throughput_last - throughput_first + 1 != 16 * 512 || gaps_in_full_passes != 0) begin
      $error("full passes do not follow each other without a gap");
      errors++;
    end
    if (throughput_flush - throughput_first > 16 * 512 + 40) begin
      $error("drain after the last read is too long");
      errors++;
    end

    // Small CUs back to back, with a stray beat before a header
    $display("[tb_gpm_sequencer] small CUs, stray beat, bad groups and headers");
    stray = 64'h8000_0000_0000_0005;
    beats.push_back(stray);
    expected_type_errors++;
    groups.delete();
    groups.push_back(make_group(0, 2, 8, 2));
    groups.push_back(make_group(1, 0, 3, 2));
    add_job(0, 0, 3, 1'b0, 16'h0040, 16'hB001, groups, 1'b0, -1);

    groups.delete();
    groups.push_back(make_group(1, 1, 4, 2));
    groups.push_back(make_group(0, 1, 5, 2));
    groups.push_back(make_group(0, 4, 2, 2));
    groups.push_back(make_group(2, 3, 2, 1));
    groups.push_back(make_group(3, 2, 1, 2));
    add_job(1, 0, 4, 1'b0, 16'hFFFF, 16'hB002, groups, 1'b0, -1);

    groups.delete();
    groups.push_back(make_group(0, 1, 4, 2));
    groups.push_back(make_group(1, 2, 4, 2));
    add_job(0, 1, 7, 1'b0, 16'h0100, 16'hB003, groups, 1'b0, -1);

    groups.delete();
    groups.push_back(make_group(0, 1, 4, 2));
    add_job(0, 3, 2, 1'b0, 16'h0100, 16'hB004, groups, 1'b0, -1);

    groups.delete();
    groups.push_back(make_group(4, 5, 6, 2));
    add_job(1, 1, 6, 1'b1, 16'h0020, 16'hB005, groups, 1'b1, -1);

    groups.delete();
    groups.push_back(make_group(2, 1, 7, 2));
    add_job(2, 2, 3, 1'b0, 16'h0300, 16'hB006, groups, 1'b0, -1);
    wait_idle(20000);

    // Early termination: every lane stops after its first block
    $display("[tb_gpm_sequencer] early termination ends passes early");
    groups.delete();
    for (int g = 0; g < 4; g++) begin
      groups.push_back(make_group(g, g + 1, 8, 2));
    end
    add_job(3, 1, 5, 1'b1, 16'h0077, 16'hC001, groups, 1'b0, 0);
    wait_idle(20000);
    $display("[tb_gpm_sequencer] rows read by the stopped passes: %p", early_rows);
    if (early_rows.size() < 7) begin
      $error("only %0d passes ended early", early_rows.size());
      errors++;
    end

    // Stops that trail their pass must not end the pass behind it
    $display("[tb_gpm_sequencer] late stop events of a finished pass");
    groups.delete();
    groups.push_back(make_group(0, 1, 8, 2));
    groups[0].stop_block = 0;
    groups.push_back(make_group(1, 2, 8, 2));
    groups.push_back(make_group(2, 0, 4, 2));
    groups[2].stop_block = 0;
    groups.push_back(make_group(2, 1, 4, 2));
    add_job(1, 0, 3, 1'b1, 16'h0050, 16'hC002, groups, 1'b0, -1);

    // Groups of a job with a bad header are taken unchecked
    groups.delete();
    groups.push_back(make_group(1, 1, 4, 2));
    groups.push_back(make_group(0, 1, 4, 3));
    add_job(1, 1, 0, 1'b0, 16'h0050, 16'hC003, groups, 1'b0, -1);
    wait_idle(20000);

    // Random jobs with long result stalls
    $display("[tb_gpm_sequencer] random jobs, result port stalls");
    long_stall = 1'b1;
    for (int j = 0; j < 12; j++) begin
      int cands;
      int count;
      cands = $urandom_range(2, 6);
      groups.delete();
      count = $urandom_range(1, 4);
      for (int g = 0; g < count; g++) begin
        int a;
        int b;
        a = $urandom_range(0, cands - 1);
        b = (a + $urandom_range(1, cands - 1)) % cands;
        groups.push_back(make_group(a, b, $urandom_range(1, 8), 2));
      end
      add_job($urandom_range(0, 2), $urandom_range(0, 2), cands, 1'($urandom_range(0, 1)), $urandom_range(0, 65535),
              16'hD000 + j, groups, 1'($urandom_range(0, 4) == 0), -1);
    end
    wait_idle(200000);
    long_stall = 1'b0;

    check_error_counts();

    // Reset while a CU is evaluated, then a fresh job
    $display("[tb_gpm_sequencer] reset in mid-evaluation");
    groups.delete();
    groups.push_back(make_group(0, 1, 8, 2));
    groups.push_back(make_group(1, 0, 8, 2));
    add_job(2, 2, 2, 1'b0, 16'h0010, 16'hE001, groups, 1'b0, -1);
    for (int i = 0; i < 20000 && !(rd_en && rd_row == 9'd40); i++) begin
      @(posedge clk);
    end
    if (!(rd_en && rd_row == 9'd40)) begin
      $error("no pass reached row 40 before the reset");
      errors++;
    end
    @(negedge clk);
    rst = 1'b1;
    #0.1;
    if (job_ready !== 1'b0) begin
      $error("job_ready not low in the reset cycle");
      errors++;
    end
    repeat (3) @(negedge clk);
    if (rd_en || load_start || cu_flush || build_start != '0 || swap) begin
      $error("control outputs active in reset");
      errors++;
    end
    beats.delete();
    beat_index = 0;
    expected_passes.delete();
    broadcast.delete();
    stop_policy.delete();
    cu_list.delete();
    expected_type_errors  = 0;
    expected_field_errors = 0;
    expected_group_errors = 0;
    rst = 1'b0;
    groups.delete();
    groups.push_back(make_group(3, 0, 5, 2));
    add_job(1, 2, 4, 1'b0, 16'h0210, 16'hE002, groups, 1'b0, -1);
    wait_idle(20000);

    repeat (20) @(posedge clk);
    check_error_counts();
    if (expected_passes.size() != 0) begin
      $error("%0d passes never ran", expected_passes.size());
      errors++;
    end
    $display("[tb_gpm_sequencer] %0d passes, %0d stops, %0d costs", passes_begun, stops_seen, costs_seen);
    if (errors == 0) begin
      $display("[tb_gpm_sequencer] PASS");
    end else begin
      $display("[tb_gpm_sequencer] FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
