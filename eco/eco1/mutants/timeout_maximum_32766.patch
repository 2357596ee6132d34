--- a/rtl/config_core.sv
+++ b/rtl/config_core.sv
@@ -70,7 +70,7 @@
   assign timeout_written = config_word[21:6];
   assign grace_clamped   = grace_written[15]       ? 16'd32767 :
                            grace_written == 16'd0  ? 16'd1     : grace_written;
-  assign timeout_clamped = timeout_written[15]     ? 16'd32767 :
+  assign timeout_clamped = timeout_written[15]     ? 16'd32766 :
                            timeout_written == 16'd0 ? 16'd1    : timeout_written;
 
   always_ff @(posedge clk) begin
