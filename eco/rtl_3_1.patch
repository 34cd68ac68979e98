diff --git a/rtl/gpm_regs.sv b/rtl/gpm_regs.sv
index e5245b5..c1c9174 100644
--- a/rtl/gpm_regs.sv
+++ b/rtl/gpm_regs.sv
@@ -66,6 +66,7 @@ module gpm_regs #(
   logic [4:0]  err_status_q;
   logic        clear_q;
   logic [4:0]  err_clear_q;
+  logic        err_clear_seen_q;
 
   // Clear in both core cycles of the AXI cycle that holds clear_q
   always_ff @(posedge clk) begin
@@ -93,12 +94,19 @@ module gpm_regs #(
     end
   end
 
-  // Set error bits, a new error winning over its clear
+  // Mark the second core edge of a clear's AXI cycle. No two error clears come in consecutive AXI cycles, and
+  // the mark has no reset, so that a core reset that ends between the two edges cannot move the clear onto the
+  // second.
+  always_ff @(posedge clk) begin
+    err_clear_seen_q <= |err_clear_q;
+  end
+
+  // Set error bits, a new error winning over its clear, which acts at the first core edge only
   always_ff @(posedge clk) begin
     if (rst) begin
       err_status_q <= '0;
     end else begin
-      err_status_q <= (err_status_q & ~err_clear_q) | err_set;
+      err_status_q <= (err_status_q & ~(err_clear_q & {5{~err_clear_seen_q}})) | err_set;
     end
   end
 
@@ -213,7 +221,7 @@ module gpm_regs #(
   always_comb begin
     rd_listed = 1'b1;
     case (s_axi_araddr)
-      ADDR_ID:              rd_value = 32'h47504D03;
+      ADDR_ID:              rd_value = 32'h47504D04;
       ADDR_CONFIG:          rd_value = 32'(LANES);
       ADDR_CTRL:            rd_value = '0;
       ADDR_STATUS:          rd_value = {27'h0, err_pending, rst, {st_result_waiting, st_evaluating, st_loading} & {3{~rst}}};
