// Weight slice against its reset-write mutant

module weight_gen_miter (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        job_valid,
  input  logic [63:0] job_data,
  input  logic        load_done,
  input  logic        load_error,
  input  logic [3:0]  lane_stopped,
  input  logic [7:0]  lane_stopped_pass,
  input  logic [3:0]  lane_busy,
  input  logic [3:1]  other_next_ready,
  input  logic        rank_idle,
  input  logic        result_free,
  input  logic [7:0]  watch_address,
  input  logic [63:0] other_data,
  input  logic        free_swap,
  input  logic        free_rd_en,
  input  logic [8:0]  free_rd_row
);

  // Sequencer outputs that drive the slices
  logic [3:0]  build_start;
  logic [23:0] build_mode;
  logic [1:0]  build_log2w;
  logic [1:0]  build_log2h;
  logic        swap;
  logic        rd_en;
  logic [8:0]  rd_row;
  logic        row_valid;

  // Slice outputs of each copy
  logic        gold_next_ready;
  logic        mutant_next_ready;
  logic [31:0] gold_weights;
  logic [31:0] mutant_weights;

  // Run one sequencer on the gold slice's complete flag. The mutant's flag is compared wherever the sequencer
  // reads it, so a sequencer on the mutant's flag would give the same outputs.
  gpm_sequencer #(
    .LANES (4)
  ) u_sequencer (
    .clk               (clk),
    .rst               (rst),
    .test_mode         (test_mode),
    .job_valid         (job_valid),
    .job_ready         (),
    .job_data          (job_data),
    .load_start        (),
    .load_rows         (),
    .load_cands        (),
    .load_done         (load_done),
    .load_error        (load_error),
    .rd_en             (rd_en),
    .rd_row            (rd_row),
    .rd_cand_a         (),
    .rd_cand_b         (),
    .row_valid         (row_valid),
    .row_first         (),
    .row_last          (),
    .row_in_block      (),
    .row_pass          (),
    .lane_active       (),
    .rate              (),
    .et_enable         (),
    .hyp_info          (),
    .lane_stopped      (lane_stopped),
    .lane_stopped_pass (lane_stopped_pass),
    .lane_busy         (lane_busy),
    .build_start       (build_start),
    .build_mode        (build_mode),
    .build_log2w       (build_log2w),
    .build_log2h       (build_log2h),
    .next_ready        ({other_next_ready, gold_next_ready}),
    .swap              (swap),
    .cu_flush          (),
    .cu_tag            (),
    .cu_error          (),
    .rank_idle         (rank_idle),
    .result_free       (result_free),
    .err_header_type   (),
    .err_header_field  (),
    .err_group         (),
    .ev_job_error      (),
    .evaluating        ()
  );

  // Reads and swaps. FREE_READ cuts them from the sequencer, so that a row can come from any word of either
  // mask at any time.
  logic       slice_swap;
  logic       slice_rd_en;
  logic [8:0] slice_rd_row;
  logic       slice_row_valid;

`ifdef FREE_READ
  assign slice_swap   = free_swap;
  assign slice_rd_en  = free_rd_en;
  assign slice_rd_row = free_rd_row;

  always_ff @(posedge clk) begin
    slice_row_valid <= free_rd_en && !rst;
  end
`else
  assign slice_swap      = swap;
  assign slice_rd_en     = rd_en;
  assign slice_rd_row    = rd_row;
  assign slice_row_valid = row_valid;
`endif

  // Lane 0's slice and its mutant
  gpm_weight_gen u_gold (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .build_start (build_start[0]),
    .build_mode  (build_mode[5:0]),
    .build_log2w (build_log2w),
    .build_log2h (build_log2h),
    .next_ready  (gold_next_ready),
    .swap        (slice_swap),
    .rd_en       (slice_rd_en),
    .rd_row      (slice_rd_row),
    .weights     (gold_weights)
  );

  gpm_weight_gen_mutant u_mutant (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .build_start (build_start[0]),
    .build_mode  (build_mode[5:0]),
    .build_log2w (build_log2w),
    .build_log2h (build_log2h),
    .next_ready  (mutant_next_ready),
    .swap        (slice_swap),
    .rd_en       (slice_rd_en),
    .rd_row      (slice_rd_row),
    .weights     (mutant_weights)
  );

  // Hold test_mode low, as in functional operation
  always_comb begin
    assume (!test_mode);
  end

  // Keep the previous cycle and the watched address
  logic       started = 1'b0;
  logic       past_rst = 1'b1;
  logic [7:0] watch_address_q;

  always_ff @(posedge clk) begin
    started         <= 1'b1;
    past_rst        <= rst;
    watch_address_q <= watch_address;
  end

  // Start in reset and keep one watched address
  always_comb begin
    if (!started) begin
      assume (rst);
    end else begin
      assume (watch_address == watch_address_q);
    end
  end

  // Start both copies in one state, memory words included, for the searches, so that any difference that they
  // find comes from the mutation alone. The proof itself lets each copy start anywhere.
`ifdef SAME_START
  always_comb begin
    if (!started) begin
      assume (u_gold.mode_q == u_mutant.mode_q);
      assume (u_gold.log2w_q == u_mutant.log2w_q);
      assume (u_gold.log2h_q == u_mutant.log2h_q);
      assume (u_gold.displacement_x_zero == u_mutant.displacement_x_zero);
      assume (u_gold.displacement_x_negative == u_mutant.displacement_x_negative);
      assume (u_gold.displacement_x_log == u_mutant.displacement_x_log);
      assume (u_gold.displacement_y_zero == u_mutant.displacement_y_zero);
      assume (u_gold.displacement_y_negative == u_mutant.displacement_y_negative);
      assume (u_gold.displacement_y_log == u_mutant.displacement_y_log);
      assume (u_gold.flip == u_mutant.flip);
      assume (u_gold.offset_x_q == u_mutant.offset_x_q);
      assume (u_gold.offset_y_q == u_mutant.offset_y_q);
      assume (u_gold.last_block == u_mutant.last_block);
      assume (u_gold.origin_even == u_mutant.origin_even);
      assume (u_gold.origin_odd == u_mutant.origin_odd);
      assume (u_gold.step_x_zero == u_mutant.step_x_zero);
      assume (u_gold.step_x_negative == u_mutant.step_x_negative);
      assume (u_gold.step_x_log == u_mutant.step_x_log);
      assume (u_gold.step_y_zero == u_mutant.step_y_zero);
      assume (u_gold.step_y_negative == u_mutant.step_y_negative);
      assume (u_gold.step_y_log == u_mutant.step_y_log);
      assume (u_gold.config_valid == u_mutant.config_valid);
      assume (u_gold.setup_valid == u_mutant.setup_valid);
      assume (u_gold.run == u_mutant.run);
      assume (u_gold.word == u_mutant.word);
      assume (u_gold.step_valid == u_mutant.step_valid);
      assume (u_gold.step_last == u_mutant.step_last);
      assume (u_gold.step_word == u_mutant.step_word);
      assume (u_gold.write_valid == u_mutant.write_valid);
      assume (u_gold.write_last == u_mutant.write_last);
      assume (u_gold.write_address == u_mutant.write_address);
      assume (u_gold.value_even == u_mutant.value_even);
      assume (u_gold.value_odd == u_mutant.value_odd);
      assume (u_gold.write_data == u_mutant.write_data);
      assume (u_gold.current == u_mutant.current);
      assume (u_gold.next_ready == u_mutant.next_ready);
      assume (u_gold.read_select == u_mutant.read_select);
      assume (u_gold.read_half == u_mutant.read_half);
      assume (u_gold.u_mask_0.u_macro.read_q == u_mutant.u_mask_0.u_macro.read_q);
      assume (u_gold.u_mask_0.u_macro.read_address_q == u_mutant.u_mask_0.u_macro.read_address_q);
      assume (u_gold.u_mask_0.u_macro.rd_out == u_mutant.u_mask_0.u_macro.rd_out);
      assume (u_gold.u_mask_1.u_macro.read_q == u_mutant.u_mask_1.u_macro.read_q);
      assume (u_gold.u_mask_1.u_macro.read_address_q == u_mutant.u_mask_1.u_macro.read_address_q);
      assume (u_gold.u_mask_1.u_macro.rd_out == u_mutant.u_mask_1.u_macro.rd_out);
      assume (u_gold.u_mask_0.u_macro.watch_word == u_mutant.u_mask_0.u_macro.watch_word);
      assume (u_gold.u_mask_1.u_macro.watch_word == u_mutant.u_mask_1.u_macro.watch_word);
    end
  end
`endif

  // Mark each macro's watched word as fresh once the gold slice has written it after the last reset, and
  // the complete flag as cleared once a build start or a swap has come after the last reset
  logic [1:0] fresh = 2'b00;
  logic       cleared = 1'b0;
  logic [1:0] gold_write_watched;

  assign gold_write_watched[0] = u_gold.u_mask_0.ce && u_gold.u_mask_0.we && u_gold.u_mask_0.addr == watch_address;
  assign gold_write_watched[1] = u_gold.u_mask_1.ce && u_gold.u_mask_1.we && u_gold.u_mask_1.addr == watch_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh   <= 2'b00;
      cleared <= 1'b0;
    end else begin
      fresh   <= fresh | gold_write_watched;
      cleared <= cleared | build_start[0] | slice_swap;
    end
  end

  // Note the gold slice's read of the macro that holds its current mask, for the row of the next cycle
  logic read_plain;
  logic read_watched;
  logic read_plain_q;
  logic read_watched_q;

  always_comb begin
    if (u_gold.current) begin
      read_plain   = u_gold.u_mask_1.ce && !u_gold.u_mask_1.we;
      read_watched = u_gold.u_mask_1.addr == watch_address;
    end else begin
      read_plain   = u_gold.u_mask_0.ce && !u_gold.u_mask_0.we;
      read_watched = u_gold.u_mask_0.addr == watch_address;
    end
  end

  always_ff @(posedge clk) begin
    read_plain_q   <= read_plain;
    read_watched_q <= read_watched;
  end

  // Compare the complete flag wherever the sequencer reads it, and the weights of every row of the watched
  // word, which covers every row that lane 0 takes
  always_comb begin
    if (started) begin
`ifdef UNGUARDED
      assert (gold_next_ready == mutant_next_ready);
`else
      if (!rst && u_sequencer.next_valid_q && u_sequencer.next_built_q) begin
        assert (gold_next_ready == mutant_next_ready);
      end
`endif
      if (slice_row_valid) begin
        assert (read_plain_q);
        if (read_watched_q) begin
          assert (gold_weights == mutant_weights);
        end
      end
    end
  end

  // Show rows of the watched word after a reset write of the mutant on it, after a reset during a build and
  // after a reset during a pass
  logic [1:0] mutant_reset_write;
  logic       reset_in_build;
  logic       reset_in_pass;

  always_ff @(posedge clk) begin
    if (!started) begin
      mutant_reset_write <= 2'b00;
      reset_in_build     <= 1'b0;
      reset_in_pass      <= 1'b0;
    end else begin
      if (rst || past_rst) begin
        mutant_reset_write[0] <= mutant_reset_write[0] || (u_mutant.u_mask_0.ce && u_mutant.u_mask_0.we && u_mutant.u_mask_0.addr == watch_address);
        mutant_reset_write[1] <= mutant_reset_write[1] || (u_mutant.u_mask_1.ce && u_mutant.u_mask_1.we && u_mutant.u_mask_1.addr == watch_address);
      end
      if (rst) begin
        reset_in_build <= reset_in_build || u_gold.run;
        reset_in_pass  <= reset_in_pass || u_sequencer.rd_en_q;
      end
    end
  end

  always_comb begin
    if (started) begin
      cover (row_valid && read_watched_q && mutant_reset_write[u_gold.read_select]);
      cover (row_valid && read_watched_q && reset_in_build);
      cover (row_valid && read_watched_q && reset_in_pass);
    end
  end

`ifndef OUTPUTS_ONLY
  // Give the induction its invariants, first for the two slices. The stages agree, and so does every datapath
  // register that the next write of a build depends on. The mutant's write_valid alone differs, in reset and
  // the cycle after it.
  logic settled = 1'b0;
  logic building;

  always_ff @(posedge clk) begin
    settled <= started;
  end

  assign building = u_gold.config_valid || u_gold.setup_valid || u_gold.run || u_gold.step_valid || u_gold.write_valid;

  always_comb begin
    if (started) begin
      assert (u_gold.config_valid == u_mutant.config_valid);
      assert (u_gold.setup_valid == u_mutant.setup_valid);
      assert (u_gold.run == u_mutant.run);
      assert (u_gold.step_valid == u_mutant.step_valid);
      if (past_rst) begin
        assert (!u_gold.write_valid && u_mutant.write_valid);
      end else begin
        assert (u_gold.write_valid == u_mutant.write_valid);
      end
      assert (u_gold.current == u_mutant.current);
      if (!cleared) begin
        assert (!u_gold.config_valid && !u_gold.setup_valid && !u_gold.run && !u_gold.step_valid && !u_gold.write_valid);
        assert (!u_gold.next_ready);
      end
      if (settled) begin
        assert (u_gold.read_select == u_mutant.read_select && u_gold.read_half == u_mutant.read_half);
      end

      // Compare the datapath by stage
      if (building) begin
        assert (u_gold.mode_q == u_mutant.mode_q);
        assert (u_gold.log2w_q == u_mutant.log2w_q && u_gold.log2h_q == u_mutant.log2h_q);
      end
      if (u_gold.setup_valid || u_gold.run || u_gold.step_valid || u_gold.write_valid) begin
        assert (u_gold.displacement_x_zero == u_mutant.displacement_x_zero);
        assert (u_gold.displacement_x_negative == u_mutant.displacement_x_negative);
        assert (u_gold.displacement_x_log == u_mutant.displacement_x_log);
        assert (u_gold.displacement_y_zero == u_mutant.displacement_y_zero);
        assert (u_gold.displacement_y_negative == u_mutant.displacement_y_negative);
        assert (u_gold.displacement_y_log == u_mutant.displacement_y_log);
        assert (u_gold.flip == u_mutant.flip);
        assert (u_gold.offset_x_q == u_mutant.offset_x_q && u_gold.offset_y_q == u_mutant.offset_y_q);
        assert (u_gold.last_block == u_mutant.last_block);
      end
      if (u_gold.run || u_gold.step_valid || u_gold.write_valid) begin
        assert (u_gold.origin_even == u_mutant.origin_even && u_gold.origin_odd == u_mutant.origin_odd);
        assert (u_gold.step_x_zero == u_mutant.step_x_zero);
        assert (u_gold.step_x_negative == u_mutant.step_x_negative);
        assert (u_gold.step_x_log == u_mutant.step_x_log);
        assert (u_gold.step_y_zero == u_mutant.step_y_zero);
        assert (u_gold.step_y_negative == u_mutant.step_y_negative);
        assert (u_gold.step_y_log == u_mutant.step_y_log);
      end
      if (u_gold.run) begin
        assert (u_gold.word == u_mutant.word);
      end
      if (u_gold.step_valid) begin
        assert (u_gold.step_word == u_mutant.step_word && u_gold.step_last == u_mutant.step_last);
        assert (u_gold.value_even == u_mutant.value_even && u_gold.value_odd == u_mutant.value_odd);
      end
      if (u_gold.write_valid) begin
        assert (u_gold.write_address == u_mutant.write_address && u_gold.write_last == u_mutant.write_last);
        assert (u_gold.write_data == u_mutant.write_data);
      end

      // Match the watched words once fresh
      if (fresh[0]) begin
        assert (u_gold.u_mask_0.u_macro.watch_word == u_mutant.u_mask_0.u_macro.watch_word);
      end
      if (fresh[1]) begin
        assert (u_gold.u_mask_1.u_macro.watch_word == u_mutant.u_mask_1.u_macro.watch_word);
      end
    end
  end

  // Then the macro pins, which agree outside reset and the cycle after it, the complete flag, which agrees once
  // cleared, and the rows of the watched word, which find it fresh
  always_comb begin
    if (started) begin
      if (!rst && !past_rst) begin
        assert (u_gold.u_mask_0.ce == u_mutant.u_mask_0.ce);
        assert (u_gold.u_mask_1.ce == u_mutant.u_mask_1.ce);
        if (u_gold.u_mask_0.ce) begin
          assert (u_gold.u_mask_0.we == u_mutant.u_mask_0.we && u_gold.u_mask_0.addr == u_mutant.u_mask_0.addr);
          if (u_gold.u_mask_0.we) begin
            assert (u_gold.u_mask_0.wdata == u_mutant.u_mask_0.wdata);
          end
        end
        if (u_gold.u_mask_1.ce) begin
          assert (u_gold.u_mask_1.we == u_mutant.u_mask_1.we && u_gold.u_mask_1.addr == u_mutant.u_mask_1.addr);
          if (u_gold.u_mask_1.we) begin
            assert (u_gold.u_mask_1.wdata == u_mutant.u_mask_1.wdata);
          end
        end
      end
      if (cleared) begin
        assert (gold_next_ready == mutant_next_ready);
      end
      if (row_valid) begin
        assert (!read_watched_q || fresh[u_gold.read_select]);
      end
    end
  end

  // Then for the sequencer and the gold slice. A build writes its words in order from 0 to its last, the
  // complete flag stands for a finished build of the next mask, and a pass reads no further than the build
  // for it.
  logic [7:0] last_word;
  logic [5:0] last_block_expected;

  assign last_word           = {u_gold.last_block, 2'b11};
  assign last_block_expected = (6'd1 << (3'(u_gold.log2w_q) + 3'(u_gold.log2h_q))) - 6'd1;

  always_comb begin
    if (started) begin
      // Sequencer
      if (u_sequencer.group_valid_q) begin
        assert (u_sequencer.group_left_q != 4'd0);
      end
      if (u_sequencer.group_valid_q || u_sequencer.in_job) begin
        assert (u_sequencer.plan_last_row_q == 9'((10'd8 << (3'(u_sequencer.plan_log2w_q) + 3'(u_sequencer.plan_log2h_q))) - 10'd1));
      end
      if (u_sequencer.build_start != 4'd0) begin
        assert (u_sequencer.build_start[0] && u_sequencer.next_valid_q && !u_sequencer.next_built_q);
      end
      if (u_sequencer.next_valid_q) begin
        assert (u_sequencer.next_active_q[0]);
        assert (u_sequencer.next_last_row_q == 9'((10'd8 << (3'(u_sequencer.build_log2w) + 3'(u_sequencer.build_log2h))) - 10'd1));
        if (u_sequencer.next_built_q) begin
          assert (u_gold.log2w_q == u_sequencer.build_log2w && u_gold.log2h_q == u_sequencer.build_log2h);
        end else begin
          assert (u_sequencer.build_start[0]);
        end
      end
      if (u_sequencer.masks_ok_q) begin
        assert (u_sequencer.next_valid_q && u_sequencer.next_built_q && gold_next_ready);
      end
      if (u_sequencer.next_built_q) begin
        assert (cleared);
      end
      if (u_sequencer.rd_en_q) begin
        assert (u_sequencer.cur_last_m1_q[2:0] == 3'b110);
        assert (u_sequencer.rd_row_q <= u_sequencer.cur_last_m1_q + 9'd1);
        assert (u_sequencer.rd_at_last_q == (u_sequencer.rd_row_q == u_sequencer.cur_last_m1_q + 9'd1));
        assert (fresh[u_gold.current] || 9'(watch_address) > ((u_sequencer.cur_last_m1_q + 9'd1) >> 1));
      end

      // Slice stages
      if (u_gold.config_valid) begin
        assert (!u_gold.setup_valid && !u_gold.run && !u_gold.step_valid && !u_gold.write_valid);
      end
      if (u_gold.setup_valid) begin
        assert (!u_gold.run && !u_gold.step_valid && !u_gold.write_valid);
      end
      if (building) begin
        assert (u_sequencer.next_valid_q && u_sequencer.next_built_q);
      end
      if (u_gold.setup_valid || u_gold.run || u_gold.step_valid || u_gold.write_valid || gold_next_ready) begin
        assert (u_gold.last_block == last_block_expected);
      end

      // Word pipeline
      if (u_gold.run) begin
        assert (u_gold.word <= last_word);
        if (u_gold.step_valid) begin
          assert (u_gold.step_word + 8'd1 == u_gold.word);
        end else begin
          assert (u_gold.word == 8'd0);
        end
      end
      if (u_gold.step_valid) begin
        assert (u_gold.step_word <= last_word);
        assert (u_gold.step_last == (u_gold.step_word == last_word));
        if (!u_gold.run) begin
          assert (u_gold.step_word == last_word);
        end
        if (u_gold.write_valid) begin
          assert (u_gold.write_address + 8'd1 == u_gold.step_word);
        end else begin
          assert (u_gold.step_word == 8'd0);
        end
      end
      if (u_gold.write_valid) begin
        assert (u_gold.write_address <= last_word);
        assert (u_gold.write_last == (u_gold.write_address == last_word));
        if (!u_gold.step_valid) begin
          assert (u_gold.write_address == last_word);
        end
        assert (fresh[!u_gold.current] || watch_address >= u_gold.write_address);
      end

      // Complete flag
      if (gold_next_ready) begin
        assert (!building);
        assert (fresh[!u_gold.current] || watch_address > last_word);
      end
    end
  end

`endif

endmodule
