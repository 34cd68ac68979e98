// Row control that the sequencer drives to the lanes

module row_control (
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

  logic       row_valid;
  logic       row_first;
  logic [2:0] row_in_block;
  logic [1:0] row_pass;
  logic [3:0] lane_active;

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
    .rd_en             (),
    .rd_row            (),
    .rd_cand_a         (),
    .rd_cand_b         (),
    .row_valid         (row_valid),
    .row_first         (row_first),
    .row_last          (),
    .row_in_block      (row_in_block),
    .row_pass          (row_pass),
    .lane_active       (lane_active),
    .rate              (),
    .et_enable         (),
    .hyp_info          (),
    .lane_stopped      (lane_stopped),
    .lane_stopped_pass (lane_stopped_pass),
    .lane_busy         (lane_busy),
    .build_start       (),
    .build_mode        (),
    .build_log2w       (),
    .build_log2h       (),
    .next_ready        (next_ready),
    .swap              (),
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

  // Keep the previous cycle
  logic       started = 1'b0;
  logic       past_rst;
  logic       past_row_valid;
  logic [2:0] past_row_in_block;
  logic [1:0] past_row_pass;
  logic [3:0] past_lane_active;

  always_ff @(posedge clk) begin
    started           <= 1'b1;
    past_rst          <= rst;
    past_row_valid    <= row_valid;
    past_row_in_block <= row_in_block;
    past_row_pass     <= row_pass;
    past_lane_active  <= lane_active;
  end

  // The rules that the lane proof assumes
  always_comb begin
    if (!started) begin
      assume (rst);
    end else begin
      if (past_rst) begin
        assert (!row_valid && !row_first && lane_active == 4'd0);
      end
      if (!past_rst && !row_first) begin
        assert (lane_active == past_lane_active);
      end
      if (row_first) begin
        assert (row_valid && row_in_block == 3'd0);
      end
      if (row_valid && !row_first) begin
        assert (past_row_valid && !past_rst && row_in_block == past_row_in_block + 3'd1 && row_pass == past_row_pass);
      end
    end
  end

endmodule
