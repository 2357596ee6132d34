--- a/rtl/config_core.sv
+++ b/rtl/config_core.sv
@@ -71,7 +71,7 @@
   assign grace_clamped   = grace_written[15]       ? 16'd32767 :
                            grace_written == 16'd0  ? 16'd1     : grace_written;
   assign timeout_clamped = timeout_written[15]     ? 16'd32767 :
-                           timeout_written == 16'd0 ? 16'd1    : timeout_written;
+                           timeout_written == 16'd0 ? 16'd0    : timeout_written;
 
   always_ff @(posedge clk) begin
     if (config_capture) begin
