=============
Release 1.3
=============

Release 1.3 is made from commit 81d46bb, and the design is **signed off**
at that commit: the release run of ``signoff`` passed with nothing open.
Its database is ``layout_r13``'s (``runs/layout_r13.rst``), the layout of
the current sources: the core's ``TIMEOUT`` and ``GRACE`` clamp, the
release read that waits only for a bank write that takes place, and the
macros' hold derate. Release 1.2 (commit 393f04d, ``runs/release_1_2.rst``)
is signed off too, of the older sources.

1. Build
========

``layout_r13``'s build folder was started empty, from a fresh clone of
commit 39e7c77, and every stage from synthesis to the ECO was built once
(``runs/layout_r13.rst``, section 3). The patch stage then ran three
times, since its scripts changed after the first two runs, and its third
run, at commit a82b3e5, and ``final`` made the final database
(``runs/layout_r13.rst``, sections 4 to 7). Every stage's content stamp
(``scripts/run_stage.sh``) matches the committed sources: each stage's
inputs are those of the commit of this release. Not run: ``make signoff``
from an empty build folder at one commit, which would take about seven
hours on this machine by the stage times below.

The following table lists the stages' times from the build's own log
(``times.log``), the patch stage's from its third run.

=============================== ========== ============
Stage                           Time       Peak memory
=============================== ========== ============
Synthesis                       2.6 min    0.7 GB
Floorplan, scan swap, grid      0.9 min    0.9 GB
Placement, stitch, repair       9.3 min    1.9 GB
Clock tree                      11.0 min   2.1 GB
Global route, clock, repair     20.1 min   2.9 GB
Detailed route (14 threads)     85.6 min   39.0 GB
ECO clock round and route       42.2 min   39.5 GB
ECO repair round and route      82.2 min   39.2 GB
ECO threshold voltage swap      5.7 min    3.0 GB
Patch and held route            77.4 min   13.2 GB
Final                           1.3 min    2.5 GB
Views                           38 min     --
=============================== ========== ============

2. Runs
=======

``make signoff`` ran on a fresh clone of commit 39cfc2e with the build
folder above linked as ``build/``. Every stage up to ``final`` was up to
date by its content stamp, and the views stage ran, since its earlier
run had been stopped before it wrote its stamp. The sign-off run wrote
``runs/signoff.csv`` (``--record``), which commit 81d46bb holds. The
release run followed on 81d46bb in the same build folder.

.. code-block:: text

   make signoff SIGNOFF_FLAGS="--record -j 14"
   signoff run signoff/sussexite_agg.toml --release -j 12 --out build/signoff/release13

The following table gives their verdicts and times.

============================ ============ ===================================================
Run                          Time         Verdict
============================ ============ ===================================================
``make signoff`` (39cfc2e)   1 h 39 min   views 38 min; sign-off run ``full`` (1,582 s):
                                          SIGNOFF PASS sussexite_agg: 29 passed; not
                                          applicable: antenna, rebuilt, levels, faults,
                                          record. Own checks: all eight PASS; view checks
                                          PASS; every bad case failed for its reason; clamp
                                          mutants: 9 of 9 caught; exit 0
Release run (81d46bb)        1,501 s      SIGNOFF PASS sussexite_agg: 30 passed; not
                                          applicable: antenna, rebuilt, levels, faults
============================ ============ ===================================================

The release run started beside ``make signoff``'s own checks, at 12
threads. Its ``record`` check found ``runs/signoff.csv`` equal to the
run's figures (19 of 19 items), and its ``frozen`` check found the grid,
ports, pins, pin order and outline as in the floorplan database.

3. Figures
==========

The README's figures are those of these runs:

- setup +9.1 ps at SS in ``func`` and ``mbist`` (0.009129 ns), +3,925 ps
  in ``shift``;
- hold +0.5 ps at FF, +9.3 ps at SS and +6.6 ps at TT, in every mode, with
  the macros' hold checks derated by 10%;
- clock pin slew at most 58.4 ps at TT (at most 60), slew and capacitance
  within their limits, no router rule fault, DRC and LVS clean;
- power 86.225 mW, static drop 1.86% on VDD and 1.51% on VSS at the
  workload power, 2.33% and 1.89% at 1.25 times it
  (``runs/ir_report_r13.txt``, every row in ``runs/ir_rows_r13.txt``);
- cell area 12,904 um2, 74,123 cells at sign-off's synthesis, 82,010
  cells with a function in the final design, SLVT share 8.41%,
  utilization 53.91% at the floorplan and 59.23% in the final design;
- coverage 98.97% of lines and 98.61% of branches, mutants 93.3% and 80%;
- own clock tree check: ``clk`` skew 50.4 ps slow and 29.6 ps fast, port
  registers within 28.9 / 12.4 ps of their mean, insertion 423.9 ps, macro
  lead 41.4 ps fast to 105.2 ps slow; ``ring_clk`` skew 18.2 / 10.2 ps;
- view checks: the timing models within 2.3 ps of the block's own port
  timing at both corners (10 ps allowed), the netlist and SPEF reproduce
  the flow's timing (setup 9.1 ps, hold 10.9 ps slow and 0.5 ps fast, 0.0
  ps apart);
- scan shift through all eight chains (2,077 or 2,078 flip-flops on
  ``clk``, 429 on ``ring_clk``), four-state reset and memory BIST on the
  final netlist pass.

All timing rests on the macros' typical-only views and is an estimate.

4. Weaknesses
=============

- Hold at the fast corner is +0.5 ps, the thinnest margin of any release
  (release 1.2: +2.3 ps). The patch stage repairs hold to 2 ps on its own
  timing, which read +0.5 ps too after the repair.
- The ECO stage's rounds read the constraints before the parasitics, so
  their port budgets count from a reference register chosen on
  unextracted timing (``runs/layout_r13.rst``, section 5). The patch
  stage reads them in sign-off's order and repaired what this left. A
  change to the ECO stage reruns it (about two hours), and was not made.
- The patch route's round limit was seen to stop on a bad input
  (``runs/layout_r13.rst``, section 9); the case is outside ``make
  signoff`` and CI.
- The release rests on one build on this machine, not on a rebuild from
  an empty build folder at the release commit.
