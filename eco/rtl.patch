--- a/rtl/top/kudu_slice_config.sv
+++ b/rtl/top/kudu_slice_config.sv
@@ -60,7 +60,7 @@
   always_ff @(posedge clk) begin
     if (reset) begin
       enabled <= 1'b0;
-      release_gap <= 12'd32;
+      release_gap <= 12'd101;
     end else if (write_strobe && cfg_addr == ADDR_CONTROL) begin
       enabled <= cfg_wdata[0];
     end else if (write_strobe && cfg_addr == ADDR_RELEASE_GAP) begin
