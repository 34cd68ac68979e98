// Lane against its clock-gate mutant

module lane_gate_miter (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic [111:0] row_a,
  input  logic [111:0] row_b,
  input  logic [79:0]  row_src,
  input  logic [31:0]  weights,
  input  logic         row_valid,
  input  logic         row_first,
  input  logic         row_last,
  input  logic [2:0]   row_in_block,
  input  logic [1:0]   row_pass,
  input  logic         active,
  input  logic [31:0]  rate,
  input  logic         et_enable,
  input  logic [19:0]  hyp_info_in,
  input  logic [31:0]  third_best,
  input  logic         third_valid
);

  // Every output of each copy, in port order
  logic [56:0] gold;
  logic [56:0] mutant;

  gpm_lane u_gold (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .row_a        (row_a),
    .row_b        (row_b),
    .row_src      (row_src),
    .weights      (weights),
    .row_valid    (row_valid),
    .row_first    (row_first),
    .row_last     (row_last),
    .row_in_block (row_in_block),
    .row_pass     (row_pass),
    .active       (active),
    .rate         (rate),
    .et_enable    (et_enable),
    .hyp_info_in  (hyp_info_in),
    .third_best   (third_best),
    .third_valid  (third_valid),
    .cost_valid   (gold[0]),
    .cost         (gold[32:1]),
    .hyp_info     (gold[52:33]),
    .stopped      (gold[53]),
    .stopped_pass (gold[55:54]),
    .busy         (gold[56])
  );

  gpm_lane_mutant u_mutant (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .row_a        (row_a),
    .row_b        (row_b),
    .row_src      (row_src),
    .weights      (weights),
    .row_valid    (row_valid),
    .row_first    (row_first),
    .row_last     (row_last),
    .row_in_block (row_in_block),
    .row_pass     (row_pass),
    .active       (active),
    .rate         (rate),
    .et_enable    (et_enable),
    .hyp_info_in  (hyp_info_in),
    .third_best   (third_best),
    .third_valid  (third_valid),
    .cost_valid   (mutant[0]),
    .cost         (mutant[32:1]),
    .hyp_info     (mutant[52:33]),
    .stopped      (mutant[53]),
    .stopped_pass (mutant[55:54]),
    .busy         (mutant[56])
  );

  // Keep the previous cycle
  logic       started = 1'b0;
  logic       past_rst;
  logic       past_row_valid;
  logic [2:0] past_row_in_block;
  logic [1:0] past_row_pass;
  logic       past_active;

  always_ff @(posedge clk) begin
    started           <= 1'b1;
    past_rst          <= rst;
    past_row_valid    <= row_valid;
    past_row_in_block <= row_in_block;
    past_row_pass     <= row_pass;
    past_active       <= active;
  end

  // Hold test_mode low, as in functional operation. The open gate of test mode lets a lane take rows
  // after a pass start that found it empty and inactive, which the survivor's lane does not.
`ifndef TEST_MODE_FREE
  always_comb begin
    assume (!test_mode);
  end
`endif

  // Start in reset, hold the inputs to the rules that row-control proves of the sequencer, then compare
  // every output in every cycle
  always_comb begin
    if (!started) begin
      assume (rst);
    end else begin
      if (past_rst) begin
        assume (!row_valid && !row_first && !active);
      end
      if (!past_rst && !row_first) begin
        assume (active == past_active);
      end
      if (row_first) begin
        assume (row_valid && row_in_block == 3'd0);
      end
      if (row_valid && !row_first) begin
        assume (past_row_valid && !past_rst && row_in_block == past_row_in_block + 3'd1 && row_pass == past_row_pass);
      end
      assert (gold == mutant);
    end
  end

  // Give the induction its invariants. The mutant's active flag follows the active input, the gold's may
  // be stale only while its lane is empty, and the stages agree wherever they hold a valid row. With
  // test_mode free only the outputs are compared, so that the search for a counterexample stays short.
`ifndef TEST_MODE_FREE
  always_comb begin
    if (started) begin
      for (int s = 1; s <= 6; s++) begin
        assert (u_gold.stage_valid[s] == u_mutant.stage_valid[s]);
      end
      for (int s = 7; s <= 9; s++) begin
        assert (u_gold.block_valid[s] == u_mutant.block_valid[s]);
      end
      assert (u_gold.cost_valid_q == u_mutant.cost_valid_q);
      assert (u_gold.stopped_q == u_mutant.stopped_q);
      assert (u_gold.halted == u_mutant.halted);
      for (int p = 0; p < 4; p++) begin
        assert (u_gold.context_rate[p] == u_mutant.context_rate[p]);
        assert (u_gold.context_et[p] == u_mutant.context_et[p]);
        assert (u_gold.context_info[p] == u_mutant.context_info[p]);
      end

      // Track the active flags
      if (past_rst) begin
        assert (!u_mutant.active_q);
      end else begin
        assert (u_mutant.active_q == past_active);
      end
      if (u_gold.active_q != u_mutant.active_q) begin
        assert (!past_active && !u_gold.pipe_busy);
      end

      // Follow consecutive rows down the pipeline
      assert (u_mutant.stage_valid[1] == (past_row_valid && past_active && !past_rst));
      if (u_mutant.stage_valid[1]) begin
        assert (u_mutant.stage_row[1] == past_row_in_block);
      end
      for (int s = 2; s <= 6; s++) begin
        if (u_mutant.stage_valid[s-1] && u_mutant.stage_row[s-1] != 3'd0) begin
          assert (u_mutant.stage_valid[s] && u_mutant.stage_row[s] == u_mutant.stage_row[s-1] - 3'd1);
        end
      end

      // Compare the data of valid stages
      for (int s = 1; s <= 6; s++) begin
        if (u_mutant.stage_valid[s]) begin
          assert (u_gold.stage_first[s] == u_mutant.stage_first[s]);
          assert (u_gold.stage_last[s] == u_mutant.stage_last[s]);
          assert (u_gold.stage_row[s] == u_mutant.stage_row[s]);
          assert (u_gold.stage_pass[s] == u_mutant.stage_pass[s]);
        end
      end
      if (u_mutant.stage_valid[1]) begin
        assert (u_gold.input_a == u_mutant.input_a);
        assert (u_gold.input_b == u_mutant.input_b);
        assert (u_gold.input_source == u_mutant.input_source);
        assert (u_gold.input_weights == u_mutant.input_weights);
      end
      if (u_mutant.stage_valid[2]) begin
        for (int i = 0; i < 8; i++) begin
          assert (u_gold.blend_sum[i] == u_mutant.blend_sum[i]);
          assert (u_gold.blend_carry[i] == u_mutant.blend_carry[i]);
          assert (u_gold.blend_round[i] == u_mutant.blend_round[i]);
        end
        assert (u_gold.source_2 == u_mutant.source_2);
      end
      if (u_mutant.stage_valid[3]) begin
        for (int i = 0; i < 8; i++) begin
          assert (u_gold.predicted[i] == u_mutant.predicted[i]);
        end
        assert (u_gold.source_3 == u_mutant.source_3);
      end
      if (u_mutant.stage_valid[4]) begin
        for (int i = 0; i < 8; i++) begin
          assert (u_gold.butterfly[i] == u_mutant.butterfly[i]);
        end
      end
      if (u_mutant.stage_valid[5]) begin
        assert (u_mutant.accumulator_restart == (u_mutant.stage_row[5] == 3'd0));
        for (int u = 0; u < 8; u++) begin
          assert (u_mutant.accumulator_negate[u] == ^(3'(u) & u_mutant.stage_row[5]));
        end
        for (int i = 0; i < 8; i++) begin
          assert (u_gold.row_coefficient[i] == u_mutant.row_coefficient[i]);
        end
        assert (u_gold.accumulator_restart == u_mutant.accumulator_restart);
        assert (u_gold.accumulator_negate == u_mutant.accumulator_negate);
      end
      if (u_mutant.stage_valid[6]) begin
        for (int i = 0; i < 64; i++) begin
          assert (u_gold.accumulator[i] == u_mutant.accumulator[i]);
        end
        assert (u_gold.accumulator_first == u_mutant.accumulator_first);
      end
      for (int s = 7; s <= 9; s++) begin
        if (u_mutant.block_valid[s]) begin
          assert (u_gold.block_first[s] == u_mutant.block_first[s]);
          assert (u_gold.block_last[s] == u_mutant.block_last[s]);
          assert (u_gold.block_pass[s] == u_mutant.block_pass[s]);
        end
      end
      if (u_mutant.block_valid[7]) begin
        for (int g = 0; g < 16; g++) begin
          assert (u_gold.quad_sum[g] == u_mutant.quad_sum[g]);
        end
      end
      if (u_mutant.block_valid[8]) begin
        for (int g = 0; g < 4; g++) begin
          assert (u_gold.group_sum[g] == u_mutant.group_sum[g]);
        end
      end
      if (u_mutant.block_valid[9]) begin
        assert (u_gold.block_satd == u_mutant.block_satd);
      end
    end
  end

`endif

endmodule
