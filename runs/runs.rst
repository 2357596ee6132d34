==========
Run table
==========

Each run that decided something is listed below, with the stage it
reached and its figures there (DRC is the detailed router's violation
count after its last finished pass). Setup is the functional view at the slow
corner, and hold the worst of both corners, with ideal clocks before the
clock tree. All timing rests on the macros' typical-only views and is an
estimate.

========================== ========= ========== =========== ========== ========== ===== ============ ==============================
Run                        Stage     WNS        TNS         Hold WNS   Overflow   DRC   Cell area    Record
========================== ========= ========== =========== ========== ========== ===== ============ ==============================
Complete RTL               placed    +36.6 ps   0           -10.7 ps   not run    --    11,696 um2   ``place_first_rtl.rst``
CI, commit 78c4e72         placed    +36.6 ps   0           -10.7 ps   not run    --    11,696 um2   ``place_ci_78c4e72.rst``
Same, timing-only placer   placed    +23.2 ps   0           -11.0 ps   not run    --    11,704 um2   ``place_first_rtl.rst``
First placement, old SDC   placed    +66.2 ps   0           -10.4 ps   not run    --    11,710 um2   ``place_first_rtl.rst``
Complete RTL, tree trial 2 CTS       -249.7 ps  -34,926 ps  -134.3 ps  191        --    13,329 um2   ``cts_macro_clock_lead.rst``
Earlier RTL snapshot       CTS       -210.7 ps  -8,248 ps   -201.3 ps  not run    --    13,334 um2   ``cts_macro_clock_lead.rst``
layout_r1 (f6cab22)        placed    +2.5 ps    0           -10.4 ps   --         --    11,746 um2   ``layout_r1.rst``
layout_r1                  CTS       -0.3 ps    -0.4 ps     -99.7 ps   --         --    13,254 um2   ``layout_r1.rst``
layout_r1                  routing   --         --          --         410        9851  --           ``layout_r1.rst``
layout_r2, tree trial 1    CTS       -8.6 ps    -17.3 ps    -2.6 ps    --         --    13,268 um2   ``layout_r2.rst``
layout_r2                  placed    +2.5 ps    0           -10.4 ps   --         --    11,825 um2   ``layout_r2.rst``
layout_r2                  CTS       +2.6 ps    0           +9.8 ps    --         --    12,724 um2   ``layout_r2.rst``
layout_r2, GR parasitics   GR        -346.2 ps  -46,283 ps  -451.8 ps  25         --    12,724 um2   ``layout_r2.rst``
layout_r2, extracted       routed    -396.4 ps  -88,088 ps  -493.8 ps  25         7098  12,724 um2   ``layout_r2.rst``
Tree trial a (r2 place)    CTS       +0.2 ps    0           +9.9 ps    --         --    --           ``clock_tree_trials.rst``
Tree trial b (r2 place)    CTS       +0.3 ps    0           +9.5 ps    --         --    --           ``clock_tree_trials.rst``
Tree trial c (r2 place)    CTS       +0.3 ps    0           +8.9 ps    --         --    --           ``clock_tree_trials.rst``
Tree trial d (r2 place)    CTS       +0.3 ps    0           +9.8 ps    --         --    --           ``clock_tree_trials.rst``
layout_r3                  placed    +7.1 ps    0           -10.2 ps   --         --    11,898 um2   ``layout_r3.rst``
layout_r3                  CTS       +0.9 ps    0           +3.8 ps    --         --    12,859 um2   ``layout_r3.rst``
layout_r3, GR parasitics   GR        -881.6 ps  -125,363 ps -334.2 ps  32         --    12,859 um2   ``layout_r3.rst``
layout_r3, chains reset    GR        -643.8 ps  -27,601 ps  -236.4 ps  32         --    12,866 um2   ``layout_r3.rst``
layout_r4                  CTS       -4.6 ps    -7.3 ps     -21.0 ps   --         --    13,040 um2   ``layout_r4.rst``
layout_r4, GR parasitics   GR        -562.3 ps  -255,258 ps -358.8 ps  3          --    13,040 um2   ``layout_r4.rst``
layout_r4, chains reset    GR        -439.1 ps  -132,966 ps -319.5 ps  3          --    13,084 um2   ``layout_r4.rst``
layout_r5 (a1a5e2c)        placed    +7.1 ps    0           -10.2 ps   --         --    11,898 um2   ``layout_r5.rst``
layout_r5                  CTS       -4.6 ps    -7.3 ps     -21.0 ps   --         --    13,040 um2   ``layout_r5.rst``
layout_r5, GR parasitics   GR        -562.3 ps  -255,258 ps -358.8 ps  3          --    13,040 um2   ``layout_r5.rst``
layout_r5, reach target    GR        -457.0 ps  --          -244.5 ps  3          --    --           ``layout_r5.rst``
layout_r5, branch moves    GR        -459.5 ps  -33,841 ps  -86.7 ps   3          --    13,301 um2   ``layout_r5.rst``
layout_r5, GR repair       GR        -54.1 ps   -2,550 ps   -122.7 ps  3          --    13,420 um2   ``layout_r5.rst``
layout_r5, extracted       routed    -89.6 ps   -3,777 ps   -115.5 ps  3          2125  13,420 um2   ``layout_r5.rst``
layout_r5, sign-off no ECO routed    -89.6 ps   -2,671 ps   -115.5 ps  7          2125  13,426 um2   ``layout_r5.rst``
layout_r6 (10 um blockage) placed    +0.6 ps    0           -10.3 ps   --         --    11,912 um2   ``layout_r6.rst``
layout_r6                  CTS       +0.1 ps    0           +9.7 ps    --         --    12,774 um2   ``layout_r6.rst``
layout_r6, GR              GR        -371.7 ps  -51,122 ps  -117.3 ps  1          --    12,774 um2   ``layout_r6.rst``
layout_r7 (20 um blockage) placed    +11.2 ps   0           -5.3 ps    --         --    11,942 um2   ``layout_r6.rst``
layout_r7                  CTS       +0.2 ps    0           +4.0 ps    --         --    12,860 um2   ``layout_r6.rst``
layout_r7, GR parasitics   GR        -1003.9 ps -36,791 ps  -78.3 ps   0          --    12,860 um2   ``layout_r6.rst``
layout_r7, clock balanced  GR        -1008.3 ps -44,188 ps  -78.3 ps   0          --    12,878 um2   ``layout_r6.rst``
layout_r7, GR repair       GR        -3.6 ps    -19 ps      -78.3 ps   0          --    13,000 um2   ``layout_r6.rst``
layout_r7, routed          routed    --         --          --         0          4     13,000 um2   ``layout_r6.rst``
layout_r8 (ring_clk tree)  CTS       +0.2 ps    0           +4.0 ps    --         --    12,842 um2   ``layout_r6.rst``
layout_r8, clock balanced  GR        -726.3 ps  -76,396 ps  -9.7 ps    6          --    12,860 um2   ``layout_r6.rst``
layout_r8, GR repair       GR        -140.1 ps  -217 ps     -9.6 ps    6          --    13,005 um2   ``layout_r6.rst``
layout_r7, extracted       routed    -97.1 ps   -3,898 ps   -69.9 ps   0          4     13,000 um2   ``layout_r9.rst``
layout_r9 (bank gap)       placed    +5.0 ps    0           -10.4 ps   --         --    11,942 um2   ``layout_r9.rst``
layout_r9                  CTS       -20.5 ps   -71 ps      +2.1 ps    --         --    12,842 um2   ``layout_r9.rst``
layout_r9, GR parasitics   GR        -561.9 ps  -70,080 ps  -60.1 ps   3          --    12,842 um2   ``layout_r9.rst``
layout_r9, clock balanced  GR        -554.9 ps  -61,259 ps  -10.8 ps   3          --    12,856 um2   ``layout_r9.rst``
layout_r9, GR repair       GR        -1.4 ps    -1 ps       -10.7 ps   3          --    13,069 um2   ``layout_r9.rst``
layout_r9b (M4 12%)        GR        --         --          --         2          --    12,842 um2   ``layout_r9.rst``
layout_r10 (make flow)     CTS       -20.5 ps   -71 ps      +2.1 ps    --         --    12,843 um2   ``layout_r9.rst``
layout_r10, GR parasitics  GR        -422.5 ps  -45,799 ps  -43.2 ps   0          --    12,843 um2   ``layout_r9.rst``
layout_r10, clock balanced GR        -417.2 ps  -37,039 ps  -28.3 ps   0          --    12,858 um2   ``layout_r9.rst``
layout_r10, GR repair      GR        +20.7 ps   0           -60.3 ps   0          --    12,990 um2   ``layout_r9.rst``
layout_r10, routed         routed    -30.8 ps   -121 ps     -66.8 ps   0          0     12,990 um2   ``layout_r9.rst``
layout_r10, routed ECO     ECO route --         --          --         0          2.85M 12,990 um2   ``layout_r9.rst``
layout_r10, flavour ECO    ECO       +8.9 ps    0           -42.0 ps   0          0     12,990 um2   ``layout_r9.rst``
layout_r10, sign-off       sign-off  +12.8 ps   0           -42.0 ps   0          0     12,996 um2   ``layout_r9.rst``
layout_r11 (rebuild)       GR        +20.7 ps   0           -60.3 ps   0          --    12,990 um2   ``layout_r11.rst``
layout_r11, routed         routed    -30.8 ps   -121 ps     -66.8 ps   0          0     12,990 um2   ``layout_r11.rst``
layout_r11, clock round    ECO route -25.0 ps   -183 ps     -25.1 ps   0          455   --           ``layout_r11.rst``
layout_r11, full reroute   ECO route --         --          --         0          1     --           ``layout_r11.rst``
layout_r11, eco_fix        ECO route --         --          --         0          76    --           ``layout_r11.rst``
layout_r11, after swaps    ECO       +3.0 ps    0           +2.3 ps    0          1     12,996 um2   ``layout_r11.rst``
layout_r11, sign-off       sign-off  +3.0 ps    0           +2.3 ps    0          1     13,002 um2   ``layout_r11.rst``
layout_r12, held route 1   patch     --         --          --         0          1     --           ``layout_r12.rst``
layout_r12, first patch    sign-off  +3.0 ps    0           +2.3 ps    0          4     13,002 um2   ``layout_r12.rst``
layout_r12, patch          patch     +3.0 ps    0           +2.3 ps    0          0     12,996 um2   ``layout_r12.rst``
layout_r12, sign-off       sign-off  +3.0 ps    0           +2.3 ps    0          0     13,002 um2   ``layout_r12.rst``
layout_r12, rebuilt        sign-off  +3.0 ps    0           +2.3 ps    0          0     13,002 um2   ``release_1_2.rst``
eco1, route attempt 1      ECO route --         --          --         0          8     --           ``eco1.rst``
eco1, route attempt 3      ECO route --         --          --         0          2     --           ``eco1.rst``
eco1, route attempt 4      ECO route --         --          --         0          15    --           ``eco1.rst``
eco1, route                ECO route +2.5 ps    0           +2.3 ps    0          0     12,997 um2   ``eco1.rst``
layout_r13                 placed    +2.2 ps    0           -15.2 ps   --         --    11,893 um2   ``layout_r13.rst``
layout_r13                 CTS       -12.5 ps   -33.0 ps    -1.3 ps    --         --    12,760 um2   ``layout_r13.rst``
layout_r13, clock balanced GR        -138.7 ps  -1,206 ps   -19.1 ps   0          --    12,777 um2   ``layout_r13.rst``
layout_r13, GR repair      GR        +21.8 ps   0           -12.8 ps   0          --    12,888 um2   ``layout_r13.rst``
layout_r13, extracted      routed    -46.5 ps   -151.8 ps   -42.8 ps   0          0     12,888 um2   ``layout_r13.rst``
layout_r13, ECO clock      ECO route -67.6 ps   -1,013 ps   -21.6 ps   0          152   12,876 um2   ``layout_r13.rst``
layout_r13, ECO repair     ECO route +8.9 ps    0           +2.1 ps    0          1     12,897 um2   ``layout_r13.rst``
layout_r13, ECO diag       sign-off  +8.9 ps    0           -3.8 ps    0          1     12,903 um2   ``layout_r13.rst``
layout_r13, patch 1        patch     --         --          --         0          2     --           ``layout_r13.rst``
layout_r13, patch 3        patch     +9.1 ps    0           +0.5 ps    0          0     12,898 um2   ``layout_r13.rst``
layout_r13, sign-off       sign-off  +9.1 ps    0           +0.5 ps    0          0     12,904 um2   ``layout_r13.rst``
layout_r13, rounds case    patch     --         --          --         0          1     --           ``layout_r13.rst``
layout_r13, make signoff   sign-off  +9.1 ps    0           +0.5 ps    0          0     12,904 um2   ``release_1_3.rst``
layout_r13, release run    sign-off  +9.1 ps    0           +0.5 ps    0          0     12,904 um2   ``release_1_3.rst``
========================== ========= ========== =========== ========== ========== ===== ============ ==============================

In the ECO 1 rows, the DRC column of attempt 4 counts the router check's
faults beside the rerouted nets after its fourth round, since its router
left none, and that of attempt 1 the router's faults when it was stopped.
In the ``layout_r13`` rows, the ECO clock round's DRC column counts the
faults of its incremental route, which the repair round's full route
replaced, and the ECO diag row's hold is sign-off's, of the ECO's routed
database before the patch stage. The rounds case row is the patch route's round
limit case (``make patch_route_rounds_bad_case``), whose DRC column counts
the fault that its router check adds after every round.

The first placement ran with ``test_mode`` free in the flow, so its repair
spent effort on paths that exist only in test mode. The overflow of 191 is a
15-iteration global route of the +36.6 ps placement, which clock tree trial 2
started from. ``cts_trial2_paths.rst`` groups trial 2's failing paths, which
decided the RTL and flow changes of ``layout_r1``.
