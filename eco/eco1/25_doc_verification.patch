--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -346,8 +346,7 @@
 Where the specification leaves a cycle open, stimulus is kept out of that
 window, or every result's count, bitmap and sums are matched to what was sent
 and the counters must account for every contribution exactly once. Its runs
-are listed below, with the simulated time of each in the sign-off tool's
-bench check (8.2 s of simulation for all twelve).
+are listed below, with the simulated time of each.
 
 ================ ================================================================ ==========
 Run              Covers                                                           Simulated
@@ -369,15 +368,23 @@
 ``ring``         Every register, hop counts, done and error bits, lone command    5 us
                  words, counters after traffic
 ``bist``         BIST through the ring, stopped engine, core reset, traffic after 5 us
-``reset_core``   Core reset of 4 cycles with slots in every state, first access   5 us
-                 after it
-``reset_ring``   Ring reset of 4 cycles mid-frame and mid-traffic, both resets,   3 us
-                 frame at the third edge
+``reset_core``,  Core reset of 4 cycles with slots in every state, first access   8 us
+``reset_ring``   after it, then a fresh start of both domains and a ring reset of
+                 4 cycles mid-frame and mid-traffic, both resets, frame at the
+                 third edge
 ``reset_sweep``  Resets in each cycle of a configuration transfer between the     20 us
                  clocks
 ``start``        Random start state, then reset and traffic                       3 us
+``config_range`` ``TIMEOUT`` and then ``GRACE`` written as 0, 1, 32,767, 32,768,  9 us
+                 40,000 and 65,535, read back, a slot opened for each, release
+                 and correction checked one time base step before and at the
+                 held value, with late, duplicate and dropped contributions
 ================ ================================================================ ==========
 
+From release 1.3 the two reset runs share one run, so that ``config_range``
+fits in the tool's twelve runs. Between them the testbench waits for every
+expected result and resets both domains as at power-up.
+
 7.2 Averages near a rounding step
 ---------------------------------
 
