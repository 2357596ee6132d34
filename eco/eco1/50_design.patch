--- a/design.json
+++ b/design.json
@@ -44,10 +44,10 @@
       "+test=races",
       "+test=ring",
       "+test=bist",
-      "+test=reset_core",
-      "+test=reset_ring",
+      "+test=reset_core,reset_ring",
       "+test=reset_sweep",
-      "+test=start +verilator+rand+reset+2 +verilator+seed+5"
+      "+test=start +verilator+rand+reset+2 +verilator+seed+5",
+      "+test=config_range"
     ]
   },
   "spec": "doc/interface.rst",
