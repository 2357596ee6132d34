--- a/rtl/config_core.sv
+++ b/rtl/config_core.sv
@@ -69,7 +69,7 @@
   assign grace_written   = config_word[37:22];
   assign timeout_written = config_word[21:6];
   assign grace_clamped   = grace_written[15]       ? 16'd32767 :
-                           grace_written == 16'd0  ? 16'd1     : grace_written;
+                           grace_written == 16'd0  ? 16'd0     : grace_written;
   assign timeout_clamped = timeout_written[15]     ? 16'd32767 :
                            timeout_written == 16'd0 ? 16'd1    : timeout_written;
 
