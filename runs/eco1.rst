=======
ECO 1
=======

ECO 1 holds ``TIMEOUT`` and ``GRACE`` to 1 to 32,767 in the core's copy,
on release 1.2's signed-off database, while the frozen design stays as it
is and ``make`` still rebuilds release 1.2. Every change to the RTL, the
specification, the reference model, the testbench and the design
description is a patch in ``eco/eco1/``, which ``make eco1_src`` applies
to a copy in ``build/eco1/src``. The database stages are ``make eco1``
(``eco/eco1.mk``), and the sign-off configuration is
``signoff/sussexite_agg_eco1.toml``.

1. Failing case
===============

The interface specification (section 8.2) asked for ``TIMEOUT`` and
``GRACE`` from 1 to 32,767 and left other values open. The core compares
deadlines as signed 16-bit differences, so a deadline more than 32,768
cycles ahead reads as already passed. A ``TIMEOUT`` of 40,000 or 0 made
every slot that opened expire at the timer scan's next visit, and a
``GRACE`` of 0 or above 32,768 closed each correction window at once.

The patched testbench's new run ``config_range`` writes 0, 1, 32,767,
32,768, 40,000 and 65,535 to each register in turn, opens a slot for each,
and checks the release and the correction one time base step before and
at the held value. On the frozen RTL it fails, and every other run passes
(``make eco1_frozen_rtl_bench``, sign-off's bench check):

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 35 s
           fail run/test=config_range: BENCH FAIL, after: error: at clk cycle 331 (331.4 ns):
           unexpected result: slot 0 job 0780 correction 0 count 2 bitmap 00000000000003

With ``+max_errors=60`` the run fails for 0, 32,768, 40,000 and 65,535 on
both registers, and passes for 1 and 32,767.

2. Changed registers and their cones
====================================

The patched RTL was synthesised with the frozen design's settings
(``make eco1_synth``, 2 min). ``eco/netlist_cones.py`` then simulated
every register, clock gate and macro input of both synthesised netlists on
the same random leaf values, at three densities of ones, 4,096 vectors
each (``make eco1_cones``, 16 s):

.. code-block:: text

   netlist_cones: 15023 old and 15021 new registers, macros and clock gates
   removed u_config_core.grace[15]
   removed u_config_core.timeout[15]
   netlist_cones: removed registers at (0, 0): 30 sinks differ
   netlist_cones: removed registers at (0, 1): 31 sinks differ
   netlist_cones: removed registers at (1, 0): 37 sinks differ
   netlist_cones: removed registers at (1, 1): 38 sinks differ
   netlist_cones: 30 changed sinks, 2 removed registers, 80 cone cells, 144 nets

The clamp holds bit 15 of both copies at 0, so synthesis removed those two
registers and propagated the constant. With them at 0 in the old netlist,
only the D inputs of ``grace[0]`` to ``grace[14]`` and ``timeout[0]`` to
``timeout[14]`` differ, so the ECO touches the core's two copies alone.
Synthesis also renamed the 30 registers (``$_DFFE_PP_`` to
``$_SDFFCE_PP1P_``), since the clamp to 32,767 is a synchronous set. The
new cones hold 80 cells: the zero and sign tests of both written values,
the set and the enable multiplexer of each register, and a copy of the
capture enable. Their leaves are the 32 ring words, the request
synchronizer, the acknowledge and the registers' own outputs. With only
``GRACE`` expected, the search stops on the 16 ``TIMEOUT`` changes
(``make eco1_cones_bad_case``).

3. Database edit
================

``eco/flow/eco1_edit.tcl`` reads release 1.2's final database with its
SPEF. It creates the 80 cone cells under new names and connects them to the
registers' output nets, which it finds by register name without the type
suffix, gives each changed register's D pin its new cone, and sweeps back
from each old D net every gate that then drives nothing (an AND2 and an
AOI21 per register). Each removed register's functional loads read a
TIEHIx1, its scan successor takes its scan input (through the hold buffer
that stood between them on ``grace[15]``), and the register goes. Every
net that lost or gained a pin loses its wire. The new cells start at the
mean of their placed neighbours and are legalised with every other cell
locked (largest move 1.8 um). ``filler_placement`` then fills the gaps, and
since release 1.2's fill came from the same command, every gap that the
ECO left alone gets the same cells under the same names:

.. code-block:: text

   eco eco1: 153 nets to route, 0 without guides
   eco1 edit: 122694 fill cells before, 122479 in place, 215 removed, 160 added
   eco1 edit: 82 cells added, 66 removed

Scan chain 2 holds both removed registers and has 2,077 flip-flops after
the edit (2,079 before), with the same inversion. The edit writes the
ECO's ``scan_chains.tsv``.

4. Route with every other wire held
===================================

The changed nets are routed as in the patch stage of release 1.2: every
other routed net is held as fixed special wiring in a scratch session, and
the router's own check then runs over the rerouted nets, since the router
keeps corner spacing to the nets that it routes but not to held ones. Five
attempts led to the route of record. The first four were stopped or
failed, and each decided the next.

=========== ========================================== =====================================================
Attempt     Nets routed                                Outcome
=========== ========================================== =====================================================
1           153, the edit's nets                       8 M2 shorts at new pins through 15 router iterations
                                                       under held M2 wires; stopped
2           153 and 66 held nets over new pins         router clean in 3 iterations; the check over one box
                                                       around all of them was killed for memory at 36 GB
3           153 and 61 (clock nets left held),         round 1 clean, 53 faults beside the rerouted nets;
            check in 40 um tiles                       round 2 left 2 faults against its own blockages
4           as 3, a blockage that a route meets is     rounds 2 to 4 left 9 check faults, 3 router faults and
            dropped and its held neighbour rerouted    15 check faults, every round routing all 214 nets
                                                       again; stopped
5           as 4, after round 1 only the nets in a     see below
            fault are routed again
=========== ========================================== =====================================================

Attempt 5 is the route of record (``make eco1_route``, 14 threads,
87.6 min, 13.2 GB peak). The 61 held signal nets over new pins are routed
with the edit's 153 nets in round 1, and the router's own check then runs
over the rerouted nets in 40 um tiles (11 tiles):

.. code-block:: text

   eco1 route: 739 checker markers around the rerouted nets, 53 beside them
   eco1 route: round 2 routes 26 nets with 53 blockages
   eco1 route: 2 faults against blockages in round 2, 51 blockages kept
   eco1 route: 694 checker markers around the rerouted nets, 8 beside them
   eco1 route: held neighbours clknet_2_2__leaf_u_slice\[2\].u_pair.sums_clock_clone_8 routed again
   eco1 route: round 3 routes 14 nets with 58 blockages
   eco1 route: 5 faults against blockages in round 3, 55 blockages kept
   eco1 route: 694 checker markers around the rerouted nets, 8 beside them
   eco1 route: round 4 routes 10 nets with 63 blockages
   eco1 route: 687 checker markers around the rerouted nets, 1 beside them
   eco1 route: round 5 routes 1 nets with 64 blockages
   eco1 route: 1 violations in round 5, held nets net13450 routed again
   eco1 route: 730 checker markers around the rerouted nets, 0 beside them
   eco1 route: 216 nets routed again in all
   eco1 route: 6 rounds

Most faults were M3 corner spacing between a rerouted wire end and a held
neighbour. The route used all six rounds that the stage allows. One clock
leaf net, that of ``u_slice[2]``'s sums gate clone 8, was routed again as a
held neighbour in a fault. The clock tree's cells, places and remaining
sinks are unchanged.

The round limit was seen to stop the route once: with a router check that
adds one fault on the first rerouted net after every route
(``tests/cases/held_route_check_fault.tcl``), the ECO's routed database
with one new net unrouted was routed again, and the route stopped after
round 6 (``make eco1_route_rounds_bad_case``, result in section 8).

5. Final database and views
===========================

``make eco1_final`` runs the block's ``flow/final.tcl`` on the ECO's build
folder (0.8 min): final database, DEF, netlist, SDC, SPEF and GDS.
``make eco1_views`` writes the abstract and a timing model per corner
with the block's ``flow/views.tcl`` (16 min beside the sign-off run).
``make eco1_check_views`` (``check_views`` on the ECO's build folder)
passed every check: the abstract, the timing models within 2.0 ps of the block's port timing at
the slow corner and 1.6 ps at the fast one (10 ps allowed), and the
netlist and SPEF, which reproduce the flow's timing.

6. Frozen figures
=================

The ECO's sign-off run (``build/signoff/eco1``) compared the final
database with release 1.2's:

.. code-block:: text

   PASS  frozen       11 of 11 items passed
   figures: cells_added=82 cells_removed=66 cells_resized=0 cells_moved=0 nets_rerouted=281

Ports, pins, pin order, outline, placement (the 66 removed cells
excepted), the clock tree (its two lost sinks excepted) and the M8, M9, V7
and V8 wiring are unchanged. The own supply wire check found the 99,841
VDD and VSS boxes on M1 to M7 as drawn at the floorplan.

The targets were set from counts made before each stage: 82 cells added,
66 removed and none moved were met exactly. The first estimate of rerouted
nets, 160, was set before the edit. The second, 225, was set from the
route's list before the route of record (153 nets of the edit, 61 held nets
over new pins and a margin). The sign-off count is 281, because it also
takes the nets that the edit deleted with the old cones and the removed
registers (66 in the DEF). The goal stays at 225 and the miss stands in
``signoff/pending``.

7. Timing and figures before and after
======================================

The table compares release 1.2's sign-off run with the ECO's, both on
extracted parasitics. The own clock tree check ran on each final database
with its final SPEF.

================================= ======================== ========================
Figure                            Release 1.2              ECO 1
================================= ======================== ========================
Setup, func and mbist at SS       +3.0 ps                  +2.5 ps
Setup, shift at SS                +3,964 ps                +3,963 ps
Hold at FF, SS, TT                +2.3, +6.0, +9.7 ps      +2.3, +6.0, +9.7 ps
Clock pin slew at TT              59.101 ps                59.101 ps
``clk`` skew slow, fast           59.4, 41.0 ps            59.4, 41.0 ps
Port registers slow, fast         24.7, 8.7 ps             24.6, 8.6 ps
Insertion delay                   431.0 ps                 431.0 ps
Macro lead                        40.4 to 105.8 ps         40.4 to 105.8 ps
Power                             87.045 mW                87.042 mW
Static drop VDD, VSS              1.87%, 1.52%             1.87%, 1.52%
Placed cells                      82,610                   82,626
Cell area                         13,002.2 um2             13,003.1 um2
Wire length                       964,160 um               964,516 um
Utilization (own check)           59.45%                   59.46%
SLVT share                        8.13%                    8.14%
Router faults, DRC                0, 0                     0, 0
================================= ======================== ========================

The new worst setup path runs from ``u_slice[3].u_pair.beat_register[89]``
to ``sums_register[191]``, away from the new cells; which rerouted net
moved it was not traced. The drop tables are ``runs/ir_report_eco1.txt``
and ``runs/ir_rows_eco1.txt``.

8. Sign-off and own checks
==========================

.. code-block:: text

   signoff run signoff/sussexite_agg_eco1.toml --record -j 10 --out build/signoff/eco1
   FAIL  goals        6 of 7 items passed
           fail nets_rerouted: 281 (at most 225)
   SIGNOFF FAIL sussexite_agg_eco1 (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

With the miss listed in ``signoff/pending``, the run again
(``build/signoff/eco1_open``) gave ``SIGNOFF OPEN sussexite_agg_eco1 (not
signed off): 29 passed; open: goals``, the record check passing against
the first run's figures.

Every other check passed, among them equiv (the ECO's final netlist
against the patched RTL's synthesised netlist), rtl, gatesim, crossings,
frozen, slack in every mode and corner, routing, DRC, LVS, IR, coverage
(98.97% of lines, 98.61% of branches) and mutants (93.3% and 80%).

``make eco1_own_checks`` passed every own check on the ECO's final
database and netlist: utilization, SLVT share, the clock tree of the plan,
the supply wiring, the release interval of the ECO's workload run, scan
shift through every chain (chain 2 at 2,077 flip-flops), the four-state
reset and the memory BIST. ``make eco1_clamp_mutants`` caught all 9 hand
mutants of the clamp (the sign-off draw holds none there),
``make eco1_frozen_rtl_bench`` saw ``config_range`` fail alone on the
frozen RTL, and ``make eco1_cones_bad_case`` saw the search stop.

The held route's round limit was seen to stop on a bad input
(``make eco1_route_rounds_bad_case``, 4 threads, 35 min beside the
sign-off run). The ECO's routed database with ``eco1_net_n1`` unrouted was
routed again, with a router check that adds one short on the first
rerouted net after every route (``tests/cases/held_route_check_fault.tcl``).
Each round met that fault, and the route stopped after the sixth:

.. code-block:: text

   eco1 route: 1 nets to route: eco1_net_n1
   eco1 route: 6 held nets over new pins routed again: _002927_, net9762, net13683, eco1_net_n12, eco1_net_n32, eco1_net_n33
   eco1 route: round 2 routes 1 nets with 1 blockages
   ...
   eco1 route: round 6 routes 1 nets with 4 blockages
   eco1 route: 156 checker markers around the rerouted nets, 1 beside them
   Error: eco1_route.tcl, 291 eco1 route: faults left after round 6, see 5_3_eco1_check_6.rpt

9. Time
=======

The ECO took about 1 h 50 min from release 1.2's database, against
4 h 32 min for release 1.2's rebuild from an empty build folder:

=============================== ==========
Stage                           Time
=============================== ==========
Patched copy and synthesis      2 min
Cone search                     0.3 min
Database edit                   1.8 min
Held route, six rounds          87.6 min
Final and GDS                   0.8 min
Views                           16 min
=============================== ==========

The held route took most of it: its first round routes 214 nets, and each
round writes and reads the whole design's DEF.

10. Open
========

- The ECO's sign-off verdict is FAIL on its own goal ``nets_rerouted``
  alone, listed in ``signoff/pending``.
- Release 1.3 (``make signoff`` on a fresh clone with an empty build
  folder, then the release runs) was not run.
- The edit stage ran twice on the same inputs. The second run listed the
  new nets in another order (``eco1_tie_net_2`` second), which was not
  traced, and the route of record used the second.
