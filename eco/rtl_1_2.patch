diff --git a/rtl/gpm_array.sv b/rtl/gpm_array.sv
index 36632db..0ab7f0a 100644
--- a/rtl/gpm_array.sv
+++ b/rtl/gpm_array.sv
@@ -310,6 +310,7 @@ module gpm_array #(
     .ev_hyp_done       (cost_valid),
     .ev_hyp_stopped    (lane_stopped),
     .ev_res_beat       (ev_res_beat),
+    .ev_res_valid      (res_valid),
     .ev_busy           (rd_en),
     .ev_job_error      (ev_job_error),
     .err_set           ({err_count, err_tag, err_group, err_header_field, err_header_type}),
diff --git a/rtl/gpm_regs.sv b/rtl/gpm_regs.sv
index b8b2ba7..bc76d7f 100644
--- a/rtl/gpm_regs.sv
+++ b/rtl/gpm_regs.sv
@@ -28,6 +28,7 @@ module gpm_regs #(
   input  logic [LANES-1:0] ev_hyp_done,
   input  logic [LANES-1:0] ev_hyp_stopped,
   input  logic             ev_res_beat,
+  input  logic             ev_res_valid,
   input  logic             ev_busy,
   input  logic             ev_job_error,
   input  logic [4:0]       err_set,
@@ -49,6 +50,7 @@ module gpm_regs #(
   localparam logic [11:0] ADDR_CNT_RES_BEATS   = 12'h02C;
   localparam logic [11:0] ADDR_CNT_BUSY        = 12'h030;
   localparam logic [11:0] ADDR_CNT_JOB_ERRORS  = 12'h034;
+  localparam logic [11:0] ADDR_CNT_RES_STALL   = 12'h038;
 
   localparam logic [1:0] RESP_OKAY   = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -60,6 +62,7 @@ module gpm_regs #(
   logic [31:0] cnt_res_beats_q;
   logic [31:0] cnt_busy_q;
   logic [31:0] cnt_job_errors_q;
+  logic [31:0] cnt_res_valid_q;
   logic [4:0]  err_status_q;
   logic        clear_q;
   logic [4:0]  err_clear_q;
@@ -73,6 +76,7 @@ module gpm_regs #(
       cnt_res_beats_q   <= '0;
       cnt_busy_q        <= '0;
       cnt_job_errors_q  <= '0;
+      cnt_res_valid_q   <= '0;
     end else begin
       cnt_hyp_done_q    <= cnt_hyp_done_q + 32'($countones(ev_hyp_done));
       cnt_hyp_stopped_q <= cnt_hyp_stopped_q + 32'($countones(ev_hyp_stopped));
@@ -82,6 +86,10 @@ module gpm_regs #(
       cnt_res_beats_q  <= ev_res_beat ? cnt_res_beats_q + 32'd1 : cnt_res_beats_q;
       cnt_busy_q       <= ev_busy ? cnt_busy_q + 32'd1 : cnt_busy_q;
       cnt_job_errors_q <= ev_job_error ? cnt_job_errors_q + 32'd1 : cnt_job_errors_q;
+
+      // Count the cycles with a result beat offered. Each is a beat taken or a stall, so the stalls are this
+      // count less the beats taken, read without a register between res_ready and the count.
+      cnt_res_valid_q  <= ev_res_valid ? cnt_res_valid_q + 32'd1 : cnt_res_valid_q;
     end
   end
 
@@ -132,8 +140,8 @@ module gpm_regs #(
     case (wr_addr)
       ADDR_ID, ADDR_CONFIG, ADDR_CTRL, ADDR_STATUS, ADDR_ERR_STATUS, ADDR_SCRATCH,
       ADDR_CNT_CU, ADDR_CNT_HYP_DONE, ADDR_CNT_HYP_STOPPED, ADDR_CNT_RES_BEATS,
-      ADDR_CNT_BUSY, ADDR_CNT_JOB_ERRORS: wr_listed = 1'b1;
-      default:                            wr_listed = 1'b0;
+      ADDR_CNT_BUSY, ADDR_CNT_JOB_ERRORS, ADDR_CNT_RES_STALL: wr_listed = 1'b1;
+      default:                                                wr_listed = 1'b0;
     endcase
   end
 
@@ -201,7 +209,7 @@ module gpm_regs #(
   always_comb begin
     rd_listed = 1'b1;
     case (s_axi_araddr)
-      ADDR_ID:              rd_value = 32'h47504D01;
+      ADDR_ID:              rd_value = 32'h47504D02;
       ADDR_CONFIG:          rd_value = 32'(LANES);
       ADDR_CTRL:            rd_value = '0;
       ADDR_STATUS:          rd_value = {28'h0, rst, {st_result_waiting, st_evaluating, st_loading} & {3{~rst}}};
@@ -213,6 +221,7 @@ module gpm_regs #(
       ADDR_CNT_RES_BEATS:   rd_value = rst ? '0 : cnt_res_beats_q;
       ADDR_CNT_BUSY:        rd_value = rst ? '0 : cnt_busy_q;
       ADDR_CNT_JOB_ERRORS:  rd_value = rst ? '0 : cnt_job_errors_q;
+      ADDR_CNT_RES_STALL:   rd_value = rst ? '0 : cnt_res_valid_q - cnt_res_beats_q;
       default: begin
         rd_value  = '0;
         rd_listed = 1'b0;
