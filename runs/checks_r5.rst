===================================================
Own checks and hand-off views of run layout_r5
===================================================

1. Run
======

The final database of run ``layout_r5`` was written with the ECO stages
passed through (``FLOW_ECO_SKIP=1``), so ``6_final.odb`` is the routed
database unchanged and ``6_final.spef`` is its extraction. The project's own
checks and the hand-off view checks were run on it, each OpenROAD session on
at most two threads and one command after another.

Run ``layout_r5`` is not signed off. Its database carries the router's
2,125 open violations and no ECO hold repair (hold -115.5 ps at the slow
corner and -85.4 ps at the fast), so the checks that rest on timing are
expected to show it.

The own checks were run as follows. Their targets read ``build/flow`` without
writing to it, and no flow stage is a prerequisite of them.

.. code-block:: text

   make -f Makefile own_checks FLOW_BUILD=$PWD/build/flow CHECKS_BUILD=$PWD/build/own_checks_r5 \
     CHECK_THREADS=2 CHECK_SPEF_SLOW=$PWD/build/flow/6_final.spef CHECK_SPEF_FAST=$PWD/build/flow/6_final.spef
   make -f Makefile own_checks_bad_cases FLOW_BUILD=$PWD/build/flow CHECKS_BUILD=$PWD/build/own_checks_r5 \
     CHECK_THREADS=2

The views were built in ``build/views_r5``, a folder of links to
``6_final.odb``, ``.v``, ``.spef``, ``.def``, ``.gds``, ``.sdc`` and
``5_3_eco.txt`` of ``build/flow``. The views stage wrote ``6_final.lef``,
``6_final_slow.lib`` and ``6_final_fast.lib`` into that folder, and the
checks read them from there.

.. code-block:: text

   for corner in slow fast; do
     FLOW_BUILD=build/views_r5 FLOW_VIEW_CORNER=$corner openroad -exit -no_init -threads 1 flow/views.tcl
   done
   make -k -f Makefile check_views FLOW_BUILD=$PWD/build/views_r5 VIEWS_BUILD=$PWD/build/views_r5/check
   make -k -f Makefile lef_view_bad_case liberty_view_bad_case netlist_view_bad_case \
     FLOW_BUILD=$PWD/build/views_r5 VIEWS_BUILD=$PWD/build/views_r5/check

The own checks took 10 minutes and their bad cases 5. The views sessions
took 183 s at 2.2 GB (slow) and 129 s at 1.9 GB (fast), the view checks
22 minutes and their bad cases 4.

2. Own checks
=============

The verdict of each own check is listed below. The release interval is
measured on the RTL testbench's workload run, and the floorplan utilization
on ``2_1_floorplan.odb``. The netlist checks read a netlist written from
``6_final.odb`` without taps, fillers and decaps.

========================= ======= ==================================================
Check                     Verdict Figure
========================= ======= ==================================================
Utilization, floorplan    pass    53.95% (53.5 to 54.5%)
Utilization, final        pass    60.42% (at most 70%)
SLVT share                pass    7.62%, 6,640 of 87,120 cells
Clock tree                fail    7 of 12 figures, every one of them on ``clk``
Release interval          pass    8.000 cycles per release (at most 128 / 16)
Scan shift                pass    8 chains, 256 bits compared on each, no mismatch
Four-state reset          pass    no control output or clock gate enable unknown
Memory BIST on netlist    pass    done and passed, no failing macro
========================= ======= ==================================================

The lines of the netlist simulations read as follows.

.. code-block:: text

   chain 0 on      clk length  2078  inverting 0  compared  256  mismatches    0
   chain 6 on      clk length  2079  inverting 1  compared  256  mismatches    0
   chain 7 on ring_clk length   429  inverting 1  compared  256  mismatches    0
   PASS scan shift
   in_ready rose 13 cycles after the core reset
   scan_out after reset: 1xxxxxxx, ring_out_data: 00000000
   PASS four-state reset
   64.3 ns: BIST started
   768.3 ns: BIST_STATUS 00000006 after 16 reads: running 0 done 1 passed 1 banks 00000000 bitmap file 0 state file 0
   PASS BIST

The four-state bench reports ``scan_out`` only, since the last flip-flop
of each chain holds data without a reset in functional mode. The SLVT
check counts 87,120 cells, 137 more than the flow's 86,983, because the
flow's figure counts only masters of class CORE and leaves out the 137
tie cells (``TIEHIx1_ASAP7_75t_L``).

3. Clock tree
=============

The clock tree check read ``6_final.spef`` at both corners and gave the
same figures as the routed database in *Run layout_r5: clock balanced on
global route wires*, section 7, as expected for an unchanged database. The failing lines are
as follows.

.. code-block:: text

   clock     corner registers      min   median      max     skew  port regs port mean port offset
   clk       slow       14551    667.7    775.7    820.9    153.2       1811     744.2       55.6
   clk       fast       14551    368.5    433.5    469.0    100.6       1811     427.2       57.1
   FAIL clk slow register skew               153.2 ps (at most 100 ps)
   FAIL clk slow port register offset        55.6 ps from their mean over 1811 registers (at most 50 ps)
   FAIL clk fast register skew               100.6 ps (at most 50 ps)
   FAIL clk fast port register offset        57.1 ps from their mean over 1811 registers (at most 25 ps)
   FAIL clk slow insertion delay             820.9 ps (at most 600 ps)
   FAIL clk fast macro clock lead            34.7 ps least (at least 40 ps)
   FAIL clk slow macro clock lead            113.9 ps most (at most 110 ps)

The least fast lead is at ``u_slice[0].u_pair.u_bank_high`` and the most
slow lead at ``u_slice[2].u_pair.u_bank_low``. Every ``ring_clk`` figure
passes (15.3 ps of slow skew, 160.7 ps of insertion delay). The causes are
those found there in sections 3 and 7. The upper
tree crosses the low bank column, the delay chains were set on slow
arrivals, and the clock moved between global and detailed routing. The
ECO clock round that balances on extracted parasitics made no database in
that run. The tree with separate regions and one trunk across the column,
which the clock tree stage now builds (*Sussexite-AGG plan*, section 8), is not in
``layout_r5``, so the failure stands for this database.

4. Abstract
===========

The abstract passed every check, as listed below. It was read into an
empty top of 600 x 400 um with the block placed at (100.008, 50.220) um.

=================== ================================================
Check               Result
=================== ================================================
Block master        pass, ``sussexite_agg``, BLOCK
Size                pass, 307.584 x 192.240 um
Signal pins         pass, 735 pins for 735 port bits
Supply pins         pass, ``VDD`` and ``VSS``
Pin shapes          pass, every pin equal to the DEF
Pins on the outline pass, west 287, south 104, notch floor 344
Obstructions        pass, M1 to M9 and Pad
Notch free          pass, obstructed on no layer
=================== ================================================

5. Timing models
================

The views sessions read -87.7 ps of setup and -113.6 ps of hold at the
slow corner, against the flow's -89.6 and -115.5 ps, and -83.9 ps of hold
at the fast corner against -85.4 ps. The views stage skips the inputs'
driving cells, so its figures differ a little from the flow's. Fast setup read
209.9 ps against the flow's 156.4 ps, and that difference was not traced.

Both models fail on input setup, input hold and output hold, and pass on
output setup and on the port arcs. The worst difference of each kind
(model less block) is compared below with the models of ``layout_r2``
after the views stage was changed (*Hand-off views of run layout_r2*,
section 3.2).

============== ====================== ====================== ====================== ======================
Check          Slow, layout_r2        Slow, layout_r5        Fast, layout_r2        Fast, layout_r5
============== ====================== ====================== ====================== ======================
Input setup    +43.9 ps, 337 of 346,  +49.6 ps, 335 of 346,  +36.3 ps, 326 of 346,  +36.3 ps, 324 of 346,
               fail                   fail                   fail                   fail
Input hold     +42.2 ps, 346 of 346,  +48.1 ps, 346 of 346,  +25.8 ps, 311 of 346,  +27.8 ps, 311 of 346,
               fail                   fail                   fail                   fail
Output setup   -5.4 ps, 0 of 385,     -6.3 ps, 0 of 385,     -9.4 ps, 0 of 385,     -6.9 ps, 0 of 385,
               pass                   pass                   pass                   pass
Output hold    +237.0 ps, 385 of 385, +261.4 ps, 385 of 385, +171.1 ps, 352 of 385, +172.6 ps, 352 of 385,
               fail                   fail                   fail                   fail
Port arcs      pass                   pass                   pass                   pass
============== ====================== ====================== ====================== ======================

The worst lines of the slow corner read as follows.

.. code-block:: text

   Reference register of clk: 701.9 ps late, 620.5 ps early
   Port                       Check               Model      Block Difference
   out_bitmap[42]             output hold         412.7      151.3      261.4
   FAIL input setup     worst difference 49.6 ps (model less block) at out_ready, 335 of 346 ports over 10 ps
   FAIL input hold      worst difference 48.1 ps (model less block) at in_data[33], 346 of 346 ports over 10 ps
   PASS output setup    worst difference -6.3 ps (model less block) at out_data[30], 0 of 385 ports over 10 ps
   FAIL output hold     worst difference 261.4 ps (model less block) at out_bitmap[42], 385 of 385 ports over 10 ps

The misses have the two causes found for ``layout_r2`` (*Hand-off views of
run layout_r2*, section 3.1, causes 4 and 5). A clock-to-output arc has one
table, built from the latest path, so the model reads hold at an output as
if the earliest path arrived with the latest. A session on the block at the
slow corner showed this at ``out_bitmap[42]``. Its latest path starts at
``u_egress.header_read_pointer`` and reaches the port at 1,150.5 ps through
an inverter, a buffer and the output AOI, while its earliest starts at
``u_egress.held_bitmap[98]`` and reaches it at 779.8 ps, 370.7 ps earlier.
The input setup and hold arcs are scalars that merge data delay and clock
latency, which the block derates in opposite directions. At ``in_data[33]``
the block has 49.9 ps of hold slack and the model reads 48.1 ps more. Both
are limits of ``write_timing_model``, so the top level must time the
block's ports on the netlist and SPEF.

6. Netlist and SPEF
===================

``6_final.v`` with ``6_final.spef`` read at both corners reproduced the
flow's figures of ``5_3_eco.txt`` exactly, as listed below. The check
compares with the flow and not with the specification's limits, so it
passes on a database whose setup and hold are open.

==================== ============== ============== ==========
Figure               Views          Flow           Result
==================== ============== ============== ==========
Setup WNS, slow      -89.6 ps       -89.6 ps       pass
Setup TNS, slow      -3,776.6 ps    -3,776.6 ps    pass
Hold WNS, slow       -115.5 ps      -115.5 ps      pass
Hold TNS, slow       -23,747.5 ps   -23,747.5 ps   pass
Hold WNS, fast       -85.4 ps       -85.4 ps       pass
Hold TNS, fast       -46,505.3 ps   -46,505.3 ps   pass
==================== ============== ============== ==========

7. Bad cases
============

Every bad case failed for its reason, as listed below.

======================== ============================================== ==============================================
Check                    Bad input                                      Failure
======================== ============================================== ==============================================
Utilization              overfull outline, and a missing database       71.80% at both stages, ``no layout``
SLVT share               overfull outline, and a missing database       29.00% above 28%, ``no layout``
Clock tree               skewed tree, and a missing database            6 checks failed (slow skew 690.9 ps),
                                                                        ``no layout``
Release interval         logs of 9 cycles, of 32 lanes, of a failed     9.000 above 8.000, 8.000 above 4.000,
                         run and without the figure                     run did not pass, no single figure
Scan shift               chain 3 one flip-flop short                    chain 3 with 133 mismatches, 7 chains with 0
Four-state reset         core reset synchronizer's resets tied high     ``18.0 ns: in_ready is x``, 36,456 unknown
                                                                        clock gate enables
Memory BIST              ``u_slice[1].u_pair.u_bank_high`` with a       ``BIST_STATUS 00000082``, passed 0,
                         stuck bit                                      banks ``00001000``
Abstract                 ``6_final.lef`` without the pin ``out_valid``  ``734 pins, 734 names, 735 port bits``
Timing model, slow       the fast model in the slow session             output setup 447.9 ps off (slow model -6.3 ps)
Netlist and SPEF         every SLVT cell swapped for its RVT twin       setup WNS -548.2 ps, the flow's -89.6 ps
======================== ============================================== ==============================================

8. Open
=======

The own clock tree check fails on seven ``clk`` figures, and both timing
models still miss the block's port timing on input setup, input hold and
output hold. Both failures stand and are listed. The netlist and SPEF carry
the open setup and hold of the database, which the view checks do not
judge.

The IR report and its bad case were not run. The report reads the power
and IR results of a full sign-off run on this database, which had not
finished. The GDS was not read by these checks, and the ``shift`` and
``mbist`` modes were not timed against any view. The views were built in a
folder of links and not through the flow's views target, so ``build/flow``
holds no abstract or timing model of ``layout_r5``. DRC, LVS and the ECO's
hold repair were not run on this database.
