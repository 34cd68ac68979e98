diff --git a/rtl/gpm_regs.sv b/rtl/gpm_regs.sv
index bc76d7f..e5245b5 100644
--- a/rtl/gpm_regs.sv
+++ b/rtl/gpm_regs.sv
@@ -197,6 +197,7 @@ module gpm_regs #(
   logic        rvalid_next;
   logic [31:0] rd_value;
   logic        rd_listed;
+  logic        err_pending;
 
   assign s_axi_arready = ar_ready_q & ~axi_rst;
   assign s_axi_rvalid  = rvalid_q & ~axi_rst;
@@ -205,14 +206,17 @@ module gpm_regs #(
   assign rd_take       = s_axi_arready & s_axi_arvalid;
   assign rvalid_next   = rd_take | (rvalid_q & ~s_axi_rready);
 
+  // Summarize the error bits for STATUS
+  assign err_pending = |err_status_q & ~rst;
+
   // Read core-domain values as zero in core reset
   always_comb begin
     rd_listed = 1'b1;
     case (s_axi_araddr)
-      ADDR_ID:              rd_value = 32'h47504D02;
+      ADDR_ID:              rd_value = 32'h47504D03;
       ADDR_CONFIG:          rd_value = 32'(LANES);
       ADDR_CTRL:            rd_value = '0;
-      ADDR_STATUS:          rd_value = {28'h0, rst, {st_result_waiting, st_evaluating, st_loading} & {3{~rst}}};
+      ADDR_STATUS:          rd_value = {27'h0, err_pending, rst, {st_result_waiting, st_evaluating, st_loading} & {3{~rst}}};
       ADDR_ERR_STATUS:      rd_value = rst ? '0 : {27'h0, err_status_q};
       ADDR_SCRATCH:         rd_value = scratch_q;
       ADDR_CNT_CU:          rd_value = rst ? '0 : cnt_cu_q;
