// GPM search array

module gpm_array #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axi_aclk,
  input  logic         s_axi_aresetn,

  input  logic         pred_valid,
  output logic         pred_ready,
  input  logic [127:0] pred_data,
  input  logic         src_valid,
  output logic         src_ready,
  input  logic [79:0]  src_data,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic [63:0]  job_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Clocks and resets
  logic axi_clk;
  logic rst;
  logic axi_rst;

  gpm_clock_mux u_axi_clock_mux (
    .clk_func    (s_axi_aclk),
    .clk_test    (clk),
    .select_test (test_mode),
    .clk_out     (axi_clk)
  );

  gpm_reset_sync u_rst_sync_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  gpm_reset_sync u_rst_sync_axi (
    .clk       (axi_clk),
    .rst_n     (s_axi_aresetn),
    .test_mode (test_mode),
    .rst       (axi_rst)
  );

  // Chains are stitched into the netlist after synthesis
  assign scan_out = '0;

  // Load and read
  logic         load_start;
  logic [9:0]   load_rows;
  logic [2:0]   load_cands;
  logic         load_done;
  logic         load_error;
  logic         err_tag;
  logic         err_count;
  logic         loading;
  logic         rd_en;
  logic [8:0]   rd_row;
  logic [2:0]   rd_cand_a;
  logic [2:0]   rd_cand_b;
  logic [111:0] row_a;
  logic [111:0] row_b;
  logic [79:0]  row_src;

  // Row control to the lanes
  logic                row_valid;
  logic                row_first;
  logic                row_last;
  logic [2:0]          row_in_block;
  logic [1:0]          row_pass;
  logic [LANES-1:0]    lane_active;
  logic [31:0]         rate;
  logic                et_enable;
  logic [LANES*20-1:0] hyp_info_to_lanes;

  // Lane results
  logic [LANES-1:0]    cost_valid;
  logic [LANES*32-1:0] cost;
  logic [LANES*20-1:0] hyp_info_from_lanes;
  logic [LANES-1:0]    lane_stopped;
  logic [LANES*2-1:0]  lane_stopped_pass;
  logic [LANES-1:0]    lane_busy;
  logic [31:0]         third_best;
  logic                third_valid;

  // Weight slices
  logic [LANES-1:0]    build_start;
  logic [LANES*6-1:0]  build_mode;
  logic [1:0]          build_log2w;
  logic [1:0]          build_log2h;
  logic [LANES-1:0]    next_ready;
  logic                swap;
  logic [LANES*32-1:0] weights;

  // CU boundary and events
  logic        cu_flush;
  logic [15:0] cu_tag;
  logic        cu_error;
  logic        rank_idle;
  logic        result_free;
  logic        err_header_type;
  logic        err_header_field;
  logic        err_group;
  logic        ev_job_error;
  logic        evaluating;
  logic        ev_cu;
  logic        ev_res_beat;
  logic        result_waiting;

  gpm_buffers u_buffers (
    .clk        (clk),
    .rst        (rst),
    .test_mode  (test_mode),
    .pred_valid (pred_valid),
    .pred_ready (pred_ready),
    .pred_data  (pred_data),
    .src_valid  (src_valid),
    .src_ready  (src_ready),
    .src_data   (src_data),
    .load_start (load_start),
    .load_rows  (load_rows),
    .load_cands (load_cands),
    .load_done  (load_done),
    .load_error (load_error),
    .err_tag    (err_tag),
    .err_count  (err_count),
    .loading    (loading),
    .rd_en      (rd_en),
    .rd_row     (rd_row),
    .rd_cand_a  (rd_cand_a),
    .rd_cand_b  (rd_cand_b),
    .row_a      (row_a),
    .row_b      (row_b),
    .row_src    (row_src)
  );

  gpm_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk               (clk),
    .rst               (rst),
    .test_mode         (test_mode),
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
    .hyp_info          (hyp_info_to_lanes),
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

  // Lanes and their weight slices
  for (genvar k = 0; k < LANES; k++) begin : g_lane

    gpm_weight_gen u_weight (
      .clk         (clk),
      .rst         (rst),
      .test_mode   (test_mode),
      .build_start (build_start[k]),
      .build_mode  (build_mode[6*k +: 6]),
      .build_log2w (build_log2w),
      .build_log2h (build_log2h),
      .next_ready  (next_ready[k]),
      .swap        (swap),
      .rd_en       (rd_en),
      .rd_row      (rd_row),
      .weights     (weights[32*k +: 32])
    );

    gpm_lane u_lane (
      .clk          (clk),
      .rst          (rst),
      .test_mode    (test_mode),
      .row_a        (row_a),
      .row_b        (row_b),
      .row_src      (row_src),
      .weights      (weights[32*k +: 32]),
      .row_valid    (row_valid),
      .row_first    (row_first),
      .row_last     (row_last),
      .row_in_block (row_in_block),
      .row_pass     (row_pass),
      .active       (lane_active[k]),
      .rate         (rate),
      .et_enable    (et_enable),
      .hyp_info_in  (hyp_info_to_lanes[20*k +: 20]),
      .third_best   (third_best),
      .third_valid  (third_valid),
      .cost_valid   (cost_valid[k]),
      .cost         (cost[32*k +: 32]),
      .hyp_info     (hyp_info_from_lanes[20*k +: 20]),
      .stopped      (lane_stopped[k]),
      .stopped_pass (lane_stopped_pass[2*k +: 2]),
      .busy         (lane_busy[k])
    );

  end

  gpm_rank #(
    .LANES (LANES)
  ) u_rank (
    .clk            (clk),
    .rst            (rst),
    .cost_valid     (cost_valid),
    .cost           (cost),
    .hyp_info       (hyp_info_from_lanes),
    .third_best     (third_best),
    .third_valid    (third_valid),
    .idle           (rank_idle),
    .cu_flush       (cu_flush),
    .cu_tag         (cu_tag),
    .cu_error       (cu_error),
    .result_free    (result_free),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .ev_cu          (ev_cu),
    .ev_res_beat    (ev_res_beat),
    .result_waiting (result_waiting)
  );

  gpm_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk               (clk),
    .rst               (rst),
    .axi_clk           (axi_clk),
    .axi_rst           (axi_rst),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .ev_cu             (ev_cu),
    .ev_hyp_done       (cost_valid),
    .ev_hyp_stopped    (lane_stopped),
    .ev_res_beat       (ev_res_beat),
    .ev_res_valid      (res_valid),
    .ev_busy           (rd_en),
    .ev_job_error      (ev_job_error),
    .err_set           ({err_count, err_tag, err_group, err_header_field, err_header_type}),
    .st_loading        (loading),
    .st_evaluating     (evaluating),
    .st_result_waiting (result_waiting)
  );

endmodule
