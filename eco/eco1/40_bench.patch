--- a/tb/sussexite_agg_tb.sv
+++ b/tb/sussexite_agg_tb.sv
@@ -328,6 +328,15 @@
     return (value == 0 || value > 56) ? 56 : value;
   endfunction
 
+  // TIMEOUT or GRACE as the core takes it: 0 as 1, above 32,767 as 32,767
+  function automatic bit [15:0] core_time(bit [15:0] value);
+    if (value == 16'd0)
+      return 16'd1;
+    if (value > 16'd32767)
+      return 16'd32767;
+    return value;
+  endfunction
+
   function automatic void model_clear();
     for (int s = 0; s < AGGREGATION_SLOTS; s++) begin
       slot_state[s]    = IDLE;
@@ -1280,8 +1289,8 @@
 
   function automatic void configuration_changed();
     config_contributors = effective_contributors(int'(register_contributors));
-    config_timeout      = register_timeout;
-    config_grace        = register_grace;
+    config_timeout      = core_time(register_timeout);
+    config_grace        = core_time(register_grace);
     config_settle       = cycle + 72;
   endfunction
 
@@ -3377,6 +3386,87 @@
   endtask
 
   // ==========================================================================
+  // Run: config_range (TIMEOUT and GRACE written outside 1 to 32,767)
+  // ==========================================================================
+  // Each value is checked one time base step before the deadline or grace
+  // end that the core's copy gives, and at it. A core that took the value as
+  // written would find the deadline of 0, 40,000 or 65,535 already passed,
+  // and that of 32,768 one step after the check.
+  task automatic run_config_range();
+    int        written[6];
+    bit [15:0] taken  [6];
+    bit [15:0] base;
+    bit [15:0] link;
+    bit [15:0] job;
+    int        s;
+
+    written = '{0, 1, 32767, 32768, 40000, 65535};
+    taken   = '{16'd1, 16'd1, 16'd32767, 16'd32767, 16'd32767, 16'd32767};
+    configure(4, 100, 100);
+    base = 16'd1000;
+    s    = 0;
+
+    // TIMEOUT in turn, GRACE at 100
+    foreach (written[i]) begin
+      ring_write(ADDRESS_TIMEOUT, 32'(written[i]));
+      ring_expect_read(ADDRESS_TIMEOUT, 32'(written[i]), "TIMEOUT outside 1 to 32,767");
+      job = job_value(120, i);
+      set_time(base);
+      send(s, job, 0, ACCEPTED);
+      flush();
+      set_time(base + taken[i] - 16'd1);
+      send(s, job, 1, ACCEPTED);
+      flush();
+      wait_cycles(300);
+      set_time(base + taken[i]);
+      wait_cycles(300);
+      wait_results();
+      send(s, job, 2, LATE_SUMMED);
+      send(s, job, 1, DUPLICATE);
+      flush();
+      set_time(base + taken[i] + 16'd100);
+      wait_cycles(20);
+      wait_results();
+      send(s, job, 3, LATE_DROPPED);
+      flush();
+      base = base + taken[i] + 16'd1000;
+      s++;
+    end
+    check_counters("TIMEOUT outside 1 to 32,767");
+
+    // GRACE in turn, TIMEOUT at 100
+    ring_write(ADDRESS_TIMEOUT, 100);
+    foreach (written[i]) begin
+      ring_write(ADDRESS_GRACE, 32'(written[i]));
+      ring_expect_read(ADDRESS_GRACE, 32'(written[i]), "GRACE outside 1 to 32,767");
+      job  = job_value(121, i);
+      link = base + 16'd100;
+      set_time(base);
+      send(s, job, 0, ACCEPTED);
+      flush();
+      set_time(link);
+      wait_cycles(300);
+      wait_results();
+      send(s, job, 1, LATE_SUMMED);
+      flush();
+      set_time(link + taken[i] - 16'd1);
+      wait_cycles(20);
+      send(s, job, 2, LATE_SUMMED);
+      send(s, job, 1, DUPLICATE);
+      flush();
+      set_time(link + taken[i]);
+      wait_cycles(20);
+      wait_results();
+      send(s, job, 3, LATE_DROPPED);
+      flush();
+      base = link + taken[i] + 16'd1000;
+      s++;
+    end
+    ring_expect_read(ADDRESS_TIMEOUT, 100, "TIMEOUT after the GRACE values");
+    check_counters("GRACE outside 1 to 32,767");
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
   // Clocks start once the plusargs are read
@@ -3399,9 +3489,10 @@
   end
 
   // Each run is its own process, which keeps the simulator's functions small
-  string run_names [12] = '{"workload", "duplicates", "framing", "deadline", "backpressure",
+  string run_names [13] = '{"workload", "duplicates", "framing", "deadline", "backpressure",
                             "races", "ring", "bist", "reset_core", "reset_ring", "reset_sweep",
-                            "start"};
+                            "start", "config_range"};
+  string run_list [$];
   int    run_selected   = -1;
   bit    run_finished   = 1'b0;
 
@@ -3417,6 +3508,38 @@
   initial begin wait (run_selected == 9);  run_reset_ring();   run_finished = 1'b1; end
   initial begin wait (run_selected == 10); run_reset_sweep();  run_finished = 1'b1; end
   initial begin wait (run_selected == 11); run_start();        run_finished = 1'b1; end
+  initial begin wait (run_selected == 12); run_config_range(); run_finished = 1'b1; end
+
+  // A test name may list runs separated by commas, done in that order
+  function automatic void split_runs(string names);
+    int first;
+    run_list.delete();
+    first = 0;
+    for (int i = 0; i <= names.len(); i++)
+      if (i == names.len() || names.getc(i) == ",") begin
+        run_list.push_back(names.substr(first, i - 1));
+        first = i + 1;
+      end
+  endfunction
+
+  // Each run after the first starts from both resets, with the stimulus
+  // settings of a fresh start, once the results of the run before are in
+  task automatic restart_between_runs();
+    flush();
+    wait_results();
+    if (expected.size() != 0)
+      error($sformatf("%0d expected results never came out", expected.size()));
+    out_ready_percent = 100;
+    idle_noise        = 1'b1;
+    ring_idle_noise   = 1'b1;
+    time_running      = 1'b0;
+    config_window_ok  = 1'b0;
+    grant_index       = -1;
+    both_resets(4, 4);
+    wait_core_ready();
+    wait_ring_settled();
+    wait_cycles(10);
+  endtask
 
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -3437,7 +3560,10 @@
     clocks_on  = 1'b1;
 
     // Power-up reset of both domains
-    watchdog = (test_name == "races") ? 200000 : 120000;
+    split_runs(test_name);
+    watchdog = 0;
+    foreach (run_list[r])
+      watchdog += (run_list[r] == "races") ? 200000 : 120000;
     core_reset_hold = 24;
     ring_reset_hold = 8;
     wait_cycles(1);
@@ -3446,13 +3572,19 @@
     wait_cycles(10);
     reset_checks = 1'b1;
 
-    foreach (run_names[i])
-      if (test_name == run_names[i])
-        run_selected = i;
-    if (run_selected < 0)
-      error({"unknown test ", test_name});
-    while (!run_finished)
-      @(negedge clk);
+    foreach (run_list[r]) begin
+      if (r > 0)
+        restart_between_runs();
+      run_selected = -1;
+      run_finished = 1'b0;
+      foreach (run_names[i])
+        if (run_list[r] == run_names[i])
+          run_selected = i;
+      if (run_selected < 0)
+        error({"unknown test ", run_list[r]});
+      while (!run_finished)
+        @(negedge clk);
+    end
 
     flush();
     wait_results();
