// Control and status registers

module gpm_regs #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             axi_clk,
  input  logic             axi_rst,
  input  logic [11:0]      s_axi_awaddr,
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  output logic [1:0]       s_axi_bresp,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  input  logic [11:0]      s_axi_araddr,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  input  logic             ev_cu,
  input  logic [LANES-1:0] ev_hyp_done,
  input  logic [LANES-1:0] ev_hyp_stopped,
  input  logic             ev_res_beat,
  input  logic             ev_res_valid,
  input  logic             ev_busy,
  input  logic             ev_job_error,
  input  logic [4:0]       err_set,
  input  logic             st_loading,
  input  logic             st_evaluating,
  input  logic             st_result_waiting
);

  // Map the registers
  localparam logic [11:0] ADDR_ID              = 12'h000;
  localparam logic [11:0] ADDR_CONFIG          = 12'h004;
  localparam logic [11:0] ADDR_CTRL            = 12'h008;
  localparam logic [11:0] ADDR_STATUS          = 12'h00C;
  localparam logic [11:0] ADDR_ERR_STATUS      = 12'h010;
  localparam logic [11:0] ADDR_SCRATCH         = 12'h014;
  localparam logic [11:0] ADDR_CNT_CU          = 12'h020;
  localparam logic [11:0] ADDR_CNT_HYP_DONE    = 12'h024;
  localparam logic [11:0] ADDR_CNT_HYP_STOPPED = 12'h028;
  localparam logic [11:0] ADDR_CNT_RES_BEATS   = 12'h02C;
  localparam logic [11:0] ADDR_CNT_BUSY        = 12'h030;
  localparam logic [11:0] ADDR_CNT_JOB_ERRORS  = 12'h034;
  localparam logic [11:0] ADDR_CNT_RES_STALL   = 12'h038;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Count core events
  logic [31:0] cnt_cu_q;
  logic [31:0] cnt_hyp_done_q;
  logic [31:0] cnt_hyp_stopped_q;
  logic [31:0] cnt_res_beats_q;
  logic [31:0] cnt_busy_q;
  logic [31:0] cnt_job_errors_q;
  logic [31:0] cnt_res_valid_q;
  logic [4:0]  err_status_q;
  logic        clear_q;
  logic [4:0]  err_clear_q;
  logic        err_clear_seen_q;

  // Clear in both core cycles of the AXI cycle that holds clear_q
  always_ff @(posedge clk) begin
    if (rst | clear_q) begin
      cnt_cu_q          <= '0;
      cnt_hyp_done_q    <= '0;
      cnt_hyp_stopped_q <= '0;
      cnt_res_beats_q   <= '0;
      cnt_busy_q        <= '0;
      cnt_job_errors_q  <= '0;
      cnt_res_valid_q   <= '0;
    end else begin
      cnt_hyp_done_q    <= cnt_hyp_done_q + 32'($countones(ev_hyp_done));
      cnt_hyp_stopped_q <= cnt_hyp_stopped_q + 32'($countones(ev_hyp_stopped));

      // Let single events steer only the last mux
      cnt_cu_q         <= ev_cu ? cnt_cu_q + 32'd1 : cnt_cu_q;
      cnt_res_beats_q  <= ev_res_beat ? cnt_res_beats_q + 32'd1 : cnt_res_beats_q;
      cnt_busy_q       <= ev_busy ? cnt_busy_q + 32'd1 : cnt_busy_q;
      cnt_job_errors_q <= ev_job_error ? cnt_job_errors_q + 32'd1 : cnt_job_errors_q;

      // Count the cycles with a result beat offered. Each is a beat taken or a stall, so the stalls are this
      // count less the beats taken, read without a register between res_ready and the count.
      cnt_res_valid_q  <= ev_res_valid ? cnt_res_valid_q + 32'd1 : cnt_res_valid_q;
    end
  end

  // Mark the second core edge of a clear's AXI cycle. No two error clears come in consecutive AXI cycles, and
  // the mark has no reset, so that a core reset that ends between the two edges cannot move the clear onto the
  // second.
  always_ff @(posedge clk) begin
    err_clear_seen_q <= |err_clear_q;
  end

  // Set error bits, a new error winning over its clear, which acts at the first core edge only
  always_ff @(posedge clk) begin
    if (rst) begin
      err_status_q <= '0;
    end else begin
      err_status_q <= (err_status_q & ~(err_clear_q & {5{~err_clear_seen_q}})) | err_set;
    end
  end

  // Take writes. Both ready outputs are high while no response waits, so an address and data offered together
  // are taken at one edge. One that comes alone is held until the other arrives.
  logic        aw_ready_q;
  logic        w_ready_q;
  logic        aw_held_q;
  logic        w_held_q;
  logic [11:0] aw_addr_q;
  logic [31:0] w_data_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic [31:0] scratch_q;
  logic        aw_take;
  logic        w_take;
  logic        wr_take;
  logic        aw_wait;
  logic        w_wait;
  logic        bvalid_next;
  logic [11:0] wr_addr;
  logic [31:0] wr_data;
  logic        wr_listed;

  assign s_axi_awready = aw_ready_q & ~axi_rst;
  assign s_axi_wready  = w_ready_q & ~axi_rst;
  assign s_axi_bvalid  = bvalid_q & ~axi_rst;
  assign s_axi_bresp   = bresp_q;
  assign aw_take       = s_axi_awvalid & s_axi_awready;
  assign w_take        = s_axi_wvalid & s_axi_wready;
  assign wr_take       = (aw_take | aw_held_q) & (w_take | w_held_q);
  assign aw_wait       = (aw_take | aw_held_q) & ~wr_take;
  assign w_wait        = (w_take | w_held_q) & ~wr_take;
  assign bvalid_next   = wr_take | (bvalid_q & ~s_axi_bready);
  assign wr_addr       = aw_held_q ? aw_addr_q : s_axi_awaddr;
  assign wr_data       = w_held_q ? w_data_q : s_axi_wdata;

  always_comb begin
    case (wr_addr)
      ADDR_ID, ADDR_CONFIG, ADDR_CTRL, ADDR_STATUS, ADDR_ERR_STATUS, ADDR_SCRATCH,
      ADDR_CNT_CU, ADDR_CNT_HYP_DONE, ADDR_CNT_HYP_STOPPED, ADDR_CNT_RES_BEATS,
      ADDR_CNT_BUSY, ADDR_CNT_JOB_ERRORS, ADDR_CNT_RES_STALL: wr_listed = 1'b1;
      default:                                                wr_listed = 1'b0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      aw_ready_q <= 1'b0;
      w_ready_q  <= 1'b0;
      aw_held_q  <= 1'b0;
      w_held_q   <= 1'b0;
      aw_addr_q  <= '0;
      w_data_q   <= '0;
      bvalid_q   <= 1'b0;
      bresp_q    <= RESP_OKAY;
      scratch_q  <= '0;
    end else begin
      aw_ready_q <= ~bvalid_next & ~aw_wait;
      w_ready_q  <= ~bvalid_next & ~w_wait;
      aw_held_q  <= aw_wait;
      w_held_q   <= w_wait;
      bvalid_q   <= bvalid_next;
      if (aw_take) begin
        aw_addr_q <= s_axi_awaddr;
      end
      if (w_take) begin
        w_data_q <= s_axi_wdata;
      end
      if (wr_take) begin
        bresp_q <= wr_listed ? RESP_OKAY : RESP_SLVERR;
      end
      if (wr_take & (wr_addr == ADDR_SCRATCH)) begin
        scratch_q <= wr_data;
      end
    end
  end

  // Hold clear pulses for one AXI cycle
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      clear_q     <= 1'b0;
      err_clear_q <= '0;
    end else begin
      clear_q     <= wr_take & (wr_addr == ADDR_CTRL) & wr_data[0];
      err_clear_q <= (wr_take & (wr_addr == ADDR_ERR_STATUS)) ? wr_data[4:0] : 5'b0;
    end
  end

  // Answer reads
  logic        ar_ready_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;
  logic        rd_take;
  logic        rvalid_next;
  logic [31:0] rd_value;
  logic        rd_listed;
  logic        err_pending;

  assign s_axi_arready = ar_ready_q & ~axi_rst;
  assign s_axi_rvalid  = rvalid_q & ~axi_rst;
  assign s_axi_rdata   = rdata_q;
  assign s_axi_rresp   = rresp_q;
  assign rd_take       = s_axi_arready & s_axi_arvalid;
  assign rvalid_next   = rd_take | (rvalid_q & ~s_axi_rready);

  // Summarize the error bits for STATUS
  assign err_pending = |err_status_q & ~rst;

  // Read core-domain values as zero in core reset
  always_comb begin
    rd_listed = 1'b1;
    case (s_axi_araddr)
      ADDR_ID:              rd_value = 32'h47504D04;
      ADDR_CONFIG:          rd_value = 32'(LANES);
      ADDR_CTRL:            rd_value = '0;
      ADDR_STATUS:          rd_value = {27'h0, err_pending, rst, {st_result_waiting, st_evaluating, st_loading} & {3{~rst}}};
      ADDR_ERR_STATUS:      rd_value = rst ? '0 : {27'h0, err_status_q};
      ADDR_SCRATCH:         rd_value = scratch_q;
      ADDR_CNT_CU:          rd_value = rst ? '0 : cnt_cu_q;
      ADDR_CNT_HYP_DONE:    rd_value = rst ? '0 : cnt_hyp_done_q;
      ADDR_CNT_HYP_STOPPED: rd_value = rst ? '0 : cnt_hyp_stopped_q;
      ADDR_CNT_RES_BEATS:   rd_value = rst ? '0 : cnt_res_beats_q;
      ADDR_CNT_BUSY:        rd_value = rst ? '0 : cnt_busy_q;
      ADDR_CNT_JOB_ERRORS:  rd_value = rst ? '0 : cnt_job_errors_q;
      ADDR_CNT_RES_STALL:   rd_value = rst ? '0 : cnt_res_valid_q - cnt_res_beats_q;
      default: begin
        rd_value  = '0;
        rd_listed = 1'b0;
      end
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      ar_ready_q <= 1'b0;
      rvalid_q   <= 1'b0;
      rdata_q    <= '0;
      rresp_q    <= RESP_OKAY;
    end else begin
      ar_ready_q <= ~rvalid_next;
      rvalid_q   <= rvalid_next;
      if (rd_take) begin
        rdata_q <= rd_value;
        rresp_q <= rd_listed ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

endmodule
