--- a/rtl/config_core.sv
+++ b/rtl/config_core.sv
@@ -57,10 +57,26 @@
     end
   end
 
+  // From release 1.3 the core takes a TIMEOUT or GRACE of 0 as 1 and one
+  // above 32,767 as 32,767 (interface specification, section 8.2), since
+  // deadlines are compared as signed 16-bit differences. The ring register
+  // keeps the value written.
+  logic [15:0]   grace_written;
+  logic [15:0]   timeout_written;
+  logic [15:0]   grace_clamped;
+  logic [15:0]   timeout_clamped;
+
+  assign grace_written   = config_word[37:22];
+  assign timeout_written = config_word[21:6];
+  assign grace_clamped   = grace_written[15]       ? 16'd32767 :
+                           grace_written == 16'd0  ? 16'd1     : grace_written;
+  assign timeout_clamped = timeout_written[15]     ? 16'd32767 :
+                           timeout_written == 16'd0 ? 16'd1    : timeout_written;
+
   always_ff @(posedge clk) begin
     if (config_capture) begin
-      grace        <= config_word[37:22];
-      timeout      <= config_word[21:6];
+      grace        <= grace_clamped;
+      timeout      <= timeout_clamped;
       contributors <= config_word[5:0];
     end
   end
