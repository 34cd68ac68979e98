// Sequencer against its load-started mutant

module load_started_miter (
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
  input  logic [3:0]  next_ready,
  input  logic        rank_idle,
  input  logic        result_free
);

  // Every output of each copy, in port order
  logic [211:0] gold;
  logic [211:0] mutant;

  gpm_sequencer #(
    .LANES (4)
  ) u_gold (
    .clk               (clk),
    .rst               (rst),
    .test_mode         (test_mode),
    .job_valid         (job_valid),
    .job_ready         (gold[0]),
    .job_data          (job_data),
    .load_start        (gold[1]),
    .load_rows         (gold[11:2]),
    .load_cands        (gold[14:12]),
    .load_done         (load_done),
    .load_error        (load_error),
    .rd_en             (gold[15]),
    .rd_row            (gold[24:16]),
    .rd_cand_a         (gold[27:25]),
    .rd_cand_b         (gold[30:28]),
    .row_valid         (gold[31]),
    .row_first         (gold[32]),
    .row_last          (gold[33]),
    .row_in_block      (gold[36:34]),
    .row_pass          (gold[38:37]),
    .lane_active       (gold[42:39]),
    .rate              (gold[74:43]),
    .et_enable         (gold[75]),
    .hyp_info          (gold[155:76]),
    .lane_stopped      (lane_stopped),
    .lane_stopped_pass (lane_stopped_pass),
    .lane_busy         (lane_busy),
    .build_start       (gold[159:156]),
    .build_mode        (gold[183:160]),
    .build_log2w       (gold[185:184]),
    .build_log2h       (gold[187:186]),
    .next_ready        (next_ready),
    .swap              (gold[188]),
    .cu_flush          (gold[189]),
    .cu_tag            (gold[205:190]),
    .cu_error          (gold[206]),
    .rank_idle         (rank_idle),
    .result_free       (result_free),
    .err_header_type   (gold[207]),
    .err_header_field  (gold[208]),
    .err_group         (gold[209]),
    .ev_job_error      (gold[210]),
    .evaluating        (gold[211])
  );

  gpm_sequencer_mutant #(
    .LANES (4)
  ) u_mutant (
    .clk               (clk),
    .rst               (rst),
    .test_mode         (test_mode),
    .job_valid         (job_valid),
    .job_ready         (mutant[0]),
    .job_data          (job_data),
    .load_start        (mutant[1]),
    .load_rows         (mutant[11:2]),
    .load_cands        (mutant[14:12]),
    .load_done         (load_done),
    .load_error        (load_error),
    .rd_en             (mutant[15]),
    .rd_row            (mutant[24:16]),
    .rd_cand_a         (mutant[27:25]),
    .rd_cand_b         (mutant[30:28]),
    .row_valid         (mutant[31]),
    .row_first         (mutant[32]),
    .row_last          (mutant[33]),
    .row_in_block      (mutant[36:34]),
    .row_pass          (mutant[38:37]),
    .lane_active       (mutant[42:39]),
    .rate              (mutant[74:43]),
    .et_enable         (mutant[75]),
    .hyp_info          (mutant[155:76]),
    .lane_stopped      (lane_stopped),
    .lane_stopped_pass (lane_stopped_pass),
    .lane_busy         (lane_busy),
    .build_start       (mutant[159:156]),
    .build_mode        (mutant[183:160]),
    .build_log2w       (mutant[185:184]),
    .build_log2h       (mutant[187:186]),
    .next_ready        (next_ready),
    .swap              (mutant[188]),
    .cu_flush          (mutant[189]),
    .cu_tag            (mutant[205:190]),
    .cu_error          (mutant[206]),
    .rank_idle         (rank_idle),
    .result_free       (result_free),
    .err_header_type   (mutant[207]),
    .err_header_field  (mutant[208]),
    .err_group         (mutant[209]),
    .ev_job_error      (mutant[210]),
    .evaluating        (mutant[211])
  );

  // Start in reset, then compare every output in every cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end else begin
      assert (gold == mutant);
    end
  end

endmodule
