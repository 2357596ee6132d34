===================================================
Run layout_r5: clock balanced on global route wires
===================================================

1. Run
======

Run ``layout_r5`` is a complete rebuild from an empty build folder:
``make place`` and ``make global_route`` at 8 threads, then ``make route``
at 14 threads. Synthesis, floorplan, placement and the clock tree stage
are those of commit a1a5e2c, unchanged since ``layout_r4``, and gave the
same figures (placement +7.1 ps, 74,162 cells; clock tree stage -4.6 ps
setup, -21.0 ps hold at the fast corner, 83,884 cells). The global route
stages are those of commit 894579d.

========================= ========== ==========
Stage                     Time, s    Memory, GB
========================= ========== ==========
Synthesis                 316        --
Global placement          588        2.0
Scan stitching            77         1.1
Repair, detailed          324        1.6
Clock tree, repair        1,197      2.1
Global route              1,459      3.0
Global route clock        542        2.8
Global route repair       419        2.7
========================= ========== ==========

The global route clock stage was run twice on the same global route:
first as of commit 107d4a9 (the new target alone), then as of 3d1e8d4
(with the late-branch move), whose database went on. Its hold repair was
stopped once and taken out of the stage (section 4). The stage stamps
were then written for the stage scripts as committed, which are the
scripts that made the databases; the clock tree stage's inputs differ
from ``layout_r4``'s only in procedures of ``flow/clock_balance.tcl``
that the tree stage does not call.

2. Global route
===============

Twenty congestion iterations left 3 overflowing edges, the same as
``layout_r4``: one track each on M3, M5 and M7, in the gcell row at
y = 51.3 um, x = 113 to 120 um, where pair 2's slice channel (x = 90.5 to
120.5 um) opens to the south under the bank block. The nets through them
are pair 2's high bank read data and the slice's logic. Detailed routing
was started with ``FLOW_ALLOW_OVERFLOW=1``, so this run cannot be signed
off as it stands.

3. Clock on global route parasitics
===================================

The tree stage balanced the branches on placement estimates. On the
global route's parasitics the tree's own wires took far longer than
estimated, and the slowest of them were upper tree nets, not leaves
(lines of the stage's new clock wire report):

.. code-block:: text

   clock wire: delaynet_51_clk            210.5 ps to its latest load,    6 loads, driver BUFx12_ASAP7_75t_L
   clock wire: clknet_5_7_0_clk_regs      192.0 ps to its latest load,    2 loads, driver BUFx12_ASAP7_75t_L
   clock wire: delaynet_50_clk            183.7 ps to its latest load,    2 loads, driver BUFx12_ASAP7_75t_L
   clock wire: clknet_5_2_0_clk_regs      176.2 ps to its latest load,   19 loads, driver BUFx12_ASAP7_75t_L

Tracing the latest branch up to the clock pin showed why. The tree
builder's H-tree points fell on the column of low banks (x = 57.3 to
90.5 um, y = 51.8 to 192.2 um), and their buffers were legalized into
pair 2's channel at x = 92.664 um, so the upper tree crossed the column
three times between the root and one leaf:

.. code-block:: text

   buffer                        at (um)          input arrival, slow (ps)
   clkbuf_1_0_0_clk_regs         (92.7, 93.4)     297.0
   clkbuf_2_0_0_clk_regs         (44.4, 96.4)     494.3
   clkbuf_2_0_1_clk_regs         (24.1, 70.7)     583.2
   clkbuf_3_1_0_clk_regs         (54.3, 70.5)     627.3
   clkbuf_5_7_0_clk_regs         (53.0, 86.9)     664.2
   wire13494                     (92.7, 85.3)     894.7
   clkbuf_leaf_121_clk_regs      (99.0, 72.9)     944.2

``clknet_5_7_0_clk_regs`` has a half perimeter of 41 um, and its global
route guides add up to 350 um (108 um on M4, 202 on M5, 40 on M6). Each
crossing of the column cost about 200 ps. A trial of the tree builder
with ``-obstruction_aware`` (``build/flow_r6``, stopped) reported the
option obsolete, used the 5 macro blockages as before, and built the
same tree (the same branch medians), so the builder already keeps its
buffers off the macros and the crossings come from the topology.

The global route clock stage was changed in two steps, judged on this
route:

* Target. The branches are brought to the lowest target that delay
  chains alone reach for 95% of them, each branch's median arrival less
  its chain, read once and kept (``reach_target``). The median target of
  ``layout_r4`` left 237 of 552 branches late with no chain to remove;
  this one, 795.4 ps, left 16.
* Late branches. A branch still late without its chain moves to the
  latest upper tree net within 60 um that is early enough, with the chain
  that then brings it to the target. In the first round 16 branches
  moved, 179 to 409 ps earlier; in the second, 5 more. Six branches were
  left 15 to 22 ps late.

============================== ============ ============= ===============
Figure, global route           Before the   Reach target  Reach target
parasitics                     clock stage  alone         and moves
============================== ============ ============= ===============
Setup WNS, slow                -562.3 ps    -457.0 ps     -459.5 ps
Hold WNS, slow                 -358.8 ps    -203.8 ps     -71.0 ps
Hold WNS, fast                 -329.2 ps    -244.5 ps     -86.7 ps
Hold TNS, fast                 -349,436 ps  -140,716 ps   -36,525 ps
============================== ============ ============= ===============

The own clock tree check (``scripts/check_clock_tree.tcl``) on the
stage's database with its SPEF of global route parasitics
(``5_1_clock_slow.spef``, ``5_1_clock_fast.spef``):

.. code-block:: text

   PASS clk slow register skew               93.8 ps (at most 100 ps)
   PASS clk slow port register offset        24.9 ps from their mean over 1811 registers (at most 50 ps)
   FAIL clk fast register skew               100.5 ps (at most 50 ps)
   FAIL clk fast port register offset        50.5 ps from their mean over 1811 registers (at most 25 ps)
   FAIL clk slow insertion delay             826.7 ps (at most 600 ps)
   PASS clk fast macro clock lead            42.7 ps least (at least 40 ps)
   PASS clk slow macro clock lead            108.0 ps most (at most 110 ps)

So for the first time the slow corner's skew, port registers and macro
leads meet the plan on global route parasitics. Three figures do not:

* The fast corner is not balanced. The chains are set on slow arrivals;
  a chain stage takes 26.5 ps slow and about 11 ps fast, while a wire's
  delay hardly changes with the corner, so branches with long wires and
  short chains come out late at the fast corner.
* Insertion delay is 826.7 ps against 600 ps, since the target is set by
  the latest branches that the column crossings made. This costs setup
  on every port path: an input's external delay counts from the mean
  arrival at the late derate (782.4 ps), while its capture register's
  clock takes the early derate (657.1 ps for
  ``u_slot_tracker.g_correction[1].u_correction_slot.key_equal``), which
  is the -54.1 ps worst path after repair.
* The cause, the upper tree crossing the bank column, is still there.
  The fix is the tree's topology: separate subtrees west and east of the
  column, fed by one trunk crossing it once on M6 and M7.

4. Repair on global route parasitics
====================================

``repair_design`` inserted 510 buffers on 274 nets with slew violations
(several were data nets of 60 fF or more that cross the bank column, one
with a slew of 895 ps) and setup repair took the worst slack from
-459.5 ps to -54.1 ps. Hold repair was started on 4,161 endpoints at
-86.7 ps and had inserted no buffer after 8 minutes, as in
``layout_r4``. The process's stack showed where the time went: each hold
buffer makes the parasitics estimator route the new net at once, and
each such route runs the router's overflow count over the whole grid:

.. code-block:: text

   #1 grt::FastRouteCore::check2DEdgesUsage()
   #2 grt::FastRouteCore::getOverflow2D(int*)
   #3 grt::FastRouteCore::run()
   #4 grt::GlobalRouter::findRouting(...)
   #5 grt::GlobalRouter::updateDirtyRoutes(bool)
   #6 est::EstimateParasitics::updateParasitics()
   #7 rsz::RepairHold::makeHoldDelay(...)

Hold repair therefore moved to the ECO stage, on extracted parasitics read
from SPEF, where the estimator routes nothing and one incremental route
takes all new nets. After repair, on global route parasitics:

============================== ============
Figure                         Value
============================== ============
Setup WNS / TNS, slow          -54.1 ps / -2,549.7 ps
Hold WNS / TNS, slow           -122.7 ps / -20,625.4 ps
Hold WNS / TNS, fast           -84.5 ps / -45,238.3 ps
Cells                          86,983
Cell area                      13,419.9 um2
Overflow                       3
============================== ============

5. Detailed route
=================

Detailed routing (M2 to M7, 14 threads) was started on the 3 overflowing
edges with ``FLOW_ALLOW_OVERFLOW=1`` and bounded at six passes
(``FLOW_DRT_END_ITER=5``). It took 8,406 s at a peak of 40.6 GB and left
2,125 violations with 972,417 um of wire:

============ ============
Pass         Violations
============ ============
0            55,095
1            17,355
2            14,394
3            3,243
4            2,339
5            2,125
============ ============

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0     54      0     56      0     23      0     11      0
   EOL                  0     33      0     76      0     36      0     27      0     11      0      6
   Metal Spacing       11     38      0     91      0     34      0     27      0     15      0      7
   Short                0    172     22    259      7    129      3     90      1     44      0      9
   eolKeepOut           0    150      0    247      0    228      0    132      0     58      0     18

After six passes ``layout_r5`` has 2,125 violations. ``layout_r2`` had
7,098 after three, and at its third pass ``layout_r5`` had 3,243. The
route had not converged when it was stopped, and where the markers lie
has not been mapped.

6. Power and IR drop
====================

The routed database (``5_route.odb``, before the ECO) was judged for
power and IR drop alone, with the synthesized netlist beside it:

.. code-block:: text

   signoff run signoff/sussexite_agg.toml -D flow=build/ir_r5 --only power,ir -j 2

   PASS  power        4 of 4 items passed, 647 s
   drop/VDD pass 1.9254 % (at most 2.4), 13.5 mV at u_bitmap_file.u_macro (4.18, 126.048)
   drop/VSS pass 1.5411 % (at most 2.4), 10.8 mV at clkbuf_2_0__f_u_multiply_array.results[0].result_clock_clone_2 (181.332, 51.84)

The workload power is 95.13 mW (89.2 mW in ``layout_r2``), 20.2 mW of
it in the clock network. So the reworked grid (``ir_grid.rst``) passes on a routed
layout for the first time, with 0.47 points of margin on VDD. The ir
check failed on one item only: the pending row for IR drop had nothing
left to cover, and it was removed. The IR report at 1.25 times the power
(``runs/ir_report_r5.txt``, from this run's ``ir/`` files) gives 2.41% on
VDD at the bitmap register file, under the 3% of the specification. The
ECO adds hold buffers but leaves the grid unchanged. The IR check was
not run again on the ECO's database.

7. Extraction and ECO
=====================

The ECO stage extracted the routed layout (``5_3_eco_before.spef``) and
read it at both corners. Before any ECO edit:

============================ ============== ==============
Figure                       Global route   Extracted
============================ ============== ==============
Setup WNS, slow              -54.1 ps       -89.6 ps
Setup TNS, slow              -2,550 ps      -3,777 ps
Hold WNS, slow               -122.7 ps      -115.5 ps
Hold WNS, fast               -84.5 ps       -85.4 ps
============================ ============== ==============

The own clock tree check on the routed database with the extracted SPEF
shows the clock moved again between global and detailed routing, though
far less than in ``layout_r2`` (629.5 ps of slow skew there):

.. code-block:: text

   clock     corner registers      min   median      max     skew  port regs port mean port offset
   clk       slow       14551    667.7    775.7    820.9    153.2       1811     744.2       55.6
   clk       fast       14551    368.5    433.5    469.0    100.6       1811     427.2       57.1
   FAIL clk fast macro clock lead            34.7 ps least (at least 40 ps)
   FAIL clk slow macro clock lead            113.9 ps most (at most 110 ps)

The ECO's clock round read a target of 706.4 ps on the extracted
parasitics (795.4 ps on the global route's), with 362 of 552 chains to
change and 19 branches up to 33 ps late without a chain, and rerouted
1,753 nets. Its detailed route, at 12 threads, was killed by the kernel
for memory (49.0 GB resident, against 40.6 GB for the first detailed
route at 14 threads), since the ECO session also holds the extracted
parasitics of both corners and the incremental global route. No ECO
database exists, so hold was not repaired and the final stage, the GDS,
DRC, LVS and the full sign-off run were not run on ``layout_r5``. The
ECO's detailed route needs fewer threads, or the parasitics released
before it.

8. ECO route memory and sign-off without the ECO
================================================

The ECO was split so that each round's detailed route runs in a session
of its own, without the extracted parasitics (commit cf53285). Its clock
round wrote its database with the global route guides of all 1,753
rerouted nets (none missing), and its route session, at 8 threads, reached
43.5 GB during its first pass, about what the first detailed route took
at 14 threads. The router's memory on this design therefore does not
follow the thread count, and an ECO route needs the machine to itself
as much as a full route does. The session was stopped to make room for
the runs of ``layout_r6`` and ``layout_r7``.

The ECO stages were then run with ``FLOW_ECO_SKIP=1``, which passes the
routed database through with its extraction, and the final stage wrote
the GDS. The full sign-off run took 7,598 s at 3 cores:

.. code-block:: text

   signoff run signoff/sussexite_agg.toml -D flow=build/flow --record -j 3 --out build/signoff/full_r5
   SIGNOFF FAIL sussexite_agg (not signed off): 22 passed; failed: record; open: routing, drc, lvs, slack, clocks, electrical

Function, equivalence, crossings, gate-level simulation, placement, grid,
macros, power, IR, corners, parasitics, constraints, exceptions, mutants
and goals pass on this final netlist. The record item failed only because
the pending row that covered the old ``runs/signoff.csv`` had nothing left
under it, and the row was removed. The open items compare with
``layout_r2`` as follows.

================ ============================== ===============================
Item             ``layout_r2``                  ``layout_r5``, no ECO
================ ============================== ===============================
lvs              418 shorts, 11 wires missing   46 shorts, none missing
                 from the GDS
drc              M2.S.6 774, M3.S.6 3,973       M2.S.6 878, M3.S.6 4,077
slack            setup -396.4 ps, hold          setup -89.6 ps, hold -115.5 ps
                 -493.8 / -431.3 ps             slow and -85.4 ps fast
clocks           port registers 209.7 ps from   port registers 70.1 ps from
                 their mean, clock slew 282 ps  their mean, clock slew 160.7 ps
electrical       1,366 pins over the slew limit 295 pins over the slew limit,
                 (worst 1.281 ns)               worst 635.7 ps
================ ============================== ===============================

The LVS shorts and the DRC markers are the router's open violations, and
the worst slews are at two leaf buffers of the old tree whose wires crossed
the bank column. The project's own checks and the hand-off views on this
database are in ``runs/checks_r5.rst``.
