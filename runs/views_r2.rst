===================================
Hand-off views of run layout_r2
===================================

1. Run
======

The hand-off views that the views stage and the final stage wrote for run
``layout_r2`` (``runs/layout_r2.rst``) were read as the switch top level
would read them, with the checks of ``scripts/views.mk``, and the IR
report was made from the power and IR rerun of its sign-off. The commands
were as follows, each OpenROAD session on one thread.

.. code-block:: text

   make -j2 -k -f scripts/views.mk check_views views_bad_cases ir_report FLOW_BUILD=build/flow_n \
     VIEWS_SIGNOFF=build/signoff/power VIEWS_RUN=layout_r2
   make -f scripts/views.mk ir_report_excerpt FLOW_BUILD=build/flow_n VIEWS_SIGNOFF=build/signoff/power \
     VIEWS_RUN=layout_r2 IR_EXCERPT=runs/ir_report_r2.txt

Both the abstract and the timing models failed. The views stage
(``flow/views.tcl``) was then changed, and its two sessions were run again
on the final database and SPEF of ``layout_r2`` in a folder of links to
``build/flow_n``, followed by the view checks there. The commands were as
follows.

.. code-block:: text

   for corner in slow fast; do
     FLOW_BUILD=build/views_fix FLOW_VIEW_CORNER=$corner openroad -exit -no_init -threads 1 flow/views.tcl
   done
   make -j2 -k -f Makefile check_views FLOW_BUILD=build/views_fix VIEWS_BUILD=$PWD/build/views_fix/check \
     VIEWS_SIGNOFF=build/signoff/power VIEWS_RUN=layout_r2
   make -j2 -f Makefile lef_view_bad_case liberty_view_bad_case FLOW_BUILD=build/views_fix \
     VIEWS_BUILD=$PWD/build/views_fix/check

``layout_r2`` is an estimate run. It is not signed off, its timing and
drop are open, and every timing figure rests on the macros' typical-only
views. The GDS was not read by these checks, since sign-off's DRC and LVS
read it. The block's port timing took about six minutes a corner, the
netlist timing about three, a views session about three, and each model
check and the abstract check under a minute.

2. Abstract
===========

The abstract (``6_final.lef``) was read with the kit's technology, cell
and macro LEFs into an empty top of 600 x 400 um, whose netlist holds the
block's ports wired to one instance, and the block was placed at
(100.008, 50.220) um. Pins and outline are compared with the block's own
DEF to the 1 nm grid.

The views stage wrote the abstract with ``write_abstract_lef
-bloat_occupied_layers``, which obstructs the whole bounding box on every
layer that the block uses, so the notch that the traffic manager needs was
blocked at the top level. The installed OpenROAD's other choice,
``-bloat_factor``, obstructs each shape of the block grown by some pitches,
which leaves the gaps between the block's wires open to the top level's
router. It was not tried. The views stage now cuts each layer's box into
two rectangles that cover the L exactly, taken from the die polygon of the
database, (0, 0) to (307.584, 96.120) um and (0, 96.120) to
(153.792, 192.240) um. It stops with an error if any obstruction is not
the bounding box, and the file's first line says that it was rewritten.
The pins are written by the tool and left untouched. The results before
and after the change are listed below.

=================== ================================= =================================
Check               Before (``build/flow_n``)         After (``build/views_fix``)
=================== ================================= =================================
Block master        pass, ``sussexite_agg``, BLOCK    pass
Size                pass, 307.584 x 192.240 um        pass
Placed              pass, at (100.008, 50.220) um     pass
Signal pins         pass, 735 pins                    pass, 735 pins
Supply pins         pass, ``VDD`` and ``VSS``         pass
Pin shapes          pass, every pin equal to the DEF  pass, every pin equal to the DEF
Pins on the outline pass, west 287, south 104,        pass, the same
                    notch floor 344
Obstructions        pass, M1 to M9 and Pad            pass, M1 to M9 and Pad
Notch free          fail, obstructed on M1 to M9, Pad pass, obstructed on no layer
=================== ================================= =================================

The check of the notch fails on the abstract of ``build/flow_n``, also when
that file is read against ``build/views_fix``, so it was seen to fail on a
bad input.

3. Timing models
================

Each model was read in a session with its own corner's libraries, as the
one cell of a top whose ports are the block's, and timed with the block's
functional constraints and propagated clocks. The block's own port timing
came from ``6_final.odb`` and ``6_final.spef`` in a session of its own at
the same corner. The budgets in the top count from the clock edge at the
top's ports and the block's from its reference register, so the top's
slacks are moved by that register's clock arrival (511.0 ps late and
446.9 ps early for ``clk`` at the slow corner) before they are compared.
The tolerance is 10 ps.

3.1 Causes
----------

OpenSTA builds the model in ``MakeTimingModel``. Before it times the
block, it sets the port delays, the external loads, the derates and the
clock source latencies of the constraints aside. A setup or hold arc at an
input is one scalar per input edge, the largest margin over the paths from
that input. A clock-to-output arc is one table over the output load, built
from the latest arrival at the output (``findClkedOutputPaths`` reads the
arrivals with the analysis fixed to ``max``). The views session of
``layout_r2`` gave the following effects, each measured on the slow
model's ``out_valid`` arc at its smallest load or by the check.

1. The driving cell that ``common.sdc`` puts on every input was counted
   into every arc from the clock port, 66.0 ps at ``out_valid`` (986.0
   against 920.0 ps), and the top level adds its own driver in front of the
   block again. ``set_drive 0`` does not remove a driving cell, and
   ``set_clock_latency -source 0`` has no effect because source latency is
   set aside anyway. Models written with and without those two commands
   were identical but for their library name.
2. The clock-to-output arcs are taken from the arrivals of the last full
   timing update. Without one after ``read_spef`` they came out 12.3 ps
   shorter at ``out_valid``, and the worst output setup difference grew
   from 47.8 to 60.1 ps (check without the derate change below).
3. The model carries none of the block's derates. Models written with the
   constraints' derates and with every derate at 1.0 were identical but for
   their library name. The check, however, kept the top's derates off the
   block cell on the assumption that the model carried them, which was a
   fault of ``scripts/check_views_liberty.tcl``. With the model not derated in
   the top, the output setup arcs read up to 47.8 ps optimistic at the slow
   corner. With the top's derates on the block cell, as on every other cell,
   they agree with the block within 5.4 ps.
4. The input setup and hold arcs are scalars that merge the data delay
   and the clock latency, which the block derates in opposite directions.
   The top's derate on cell delays does not reach a check arc, and no one
   factor on the arc would give both parts their own. A difference of
   42.2 ps, as at ``scan_in[0]``, is 5% of about 850 ps of clock latency and
   data delay together. The split of each path was not analysed.
5. The early path to an output has no table of its own, so hold at the
   outputs reads as if the earliest path arrived with the latest. In the
   block the earliest path to ``out_valid`` starts at the egress output
   register and arrives at 688.5 ps at the slow corner, and the latest
   starts at the BIST controller's active register and arrives at
   1,049.8 ps.

The views stage now reads the functional constraints with
``set_driving_cell`` skipped, updates the timing once after the parasitics
(``report_worst_slack``), and writes the model without ``set_drive 0`` or a
source latency. The model session's hold WNS at the slow corner reads
-491.6 ps against the flow's -493.8 ps, since its inputs have no driver.
The liberty check now leaves the top's derates on the block cell. The
check's tolerance was not changed.

3.2 Results
-----------

The worst difference of each kind (model less block) before and after the
change is listed below. Before is the model of ``build/flow_n`` under the
check as it was, and after is the model of ``build/views_fix`` under the
corrected check.

============== ======================== ======================== ======================== ========================
Check          Slow, before             Slow, after              Fast, before             Fast, after
============== ======================== ======================== ======================== ========================
Input setup    +95.0 ps, 346 of 346     +43.9 ps, 337 of 346     +50.8 ps, 337 of 346     +36.3 ps, 326 of 346
               over 10 ps, fail         over, fail               over, fail               over, fail
Input hold     -27.5 ps, 284 of 346,    +42.2 ps, 346 of 346,    +13.4 ps, 1 of 346,      +25.8 ps, 311 of 346,
               fail                     fail                     fail                     fail
Output setup   -23.4 ps, 350 of 385,    -5.4 ps, 0 of 385,       +6.0 ps, 0 of 385,       -9.4 ps, 0 of 385,
               fail                     pass                     pass                     pass
Output hold    +335.3 ps, 385 of 385,   +237.0 ps, 385 of 385,   +210.3 ps, 385 of 385,   +171.1 ps, 352 of 385,
               fail                     fail                     fail                     fail
Port arcs      pass                     pass                     pass                     pass
============== ======================== ======================== ======================== ========================

The figures before the change mixed causes of opposite sign. The clock
port's driver counted twice made the outputs read about 66 ps late, and
the missing derates made them read about 50 ps early, so output setup came
out near zero and the input arcs showed the sum of both. The worst lines of
the slow corner after the change read as follows.

.. code-block:: text

   Port                       Check               Model      Block Difference
   in_ready                   output hold         330.7       93.7      237.0
   out_valid                  output hold         466.9      233.6      233.3
   FAIL input setup     worst difference 43.9 ps (model less block) at out_ready, 337 of 346 ports over 10 ps
   FAIL input hold      worst difference 42.2 ps (model less block) at scan_in[0], 346 of 346 ports over 10 ps
   PASS output setup    worst difference -5.4 ps (model less block) at scan_out[5], 0 of 385 ports over 10 ps
   FAIL output hold     worst difference 237.0 ps (model less block) at in_ready, 385 of 385 ports over 10 ps

The remaining misses are limits of ``write_timing_model`` (causes 4 and
5). It has one table for the early and the late path of a clock-to-output
arc, and it sets the derates aside while it builds the input check arcs.
Neither can be changed from the views stage's commands. The timing models
therefore do not represent the block's port timing, and the top level must
judge the block's ports with the netlist and SPEF.

4. Netlist and SPEF
===================

``6_final.v`` was read with the libraries of ``flow/setup.tcl`` and
``6_final.spef`` once for each corner (``read_spef -corner``), and timed
with the functional constraints. The final stage writes the database of
the ECO stage unchanged and copies its SPEF, so the flow's last timing
figures are the ECO stage's (``5_3_eco.txt``, functional view). The
tolerance is 1 ps on WNS, and 0.1% or 1 ps on TNS. The results are listed
below.

==================== ============== ============== ==========
Figure               Views          Flow           Result
==================== ============== ============== ==========
Setup WNS, slow      -396.4 ps      -396.4 ps      pass
Setup TNS, slow      -88,087.6 ps   -88,087.6 ps   pass
Hold WNS, slow       -493.8 ps      -493.8 ps      pass
Hold TNS, slow       -410,492.2 ps  -410,492.2 ps  pass
Hold WNS, fast       -431.3 ps      -431.3 ps      pass
Hold TNS, fast       -405,355.4 ps  -405,355.4 ps  pass
==================== ============== ============== ==========

The netlist and SPEF reproduce the flow's figures exactly, so the top
level's flat timing of the block can rest on them. The check run in
``build/views_fix`` read the same files and gave the same six figures.

5. IR report
============

``scripts/ir_report.py`` read the instance voltages of the power and IR
rerun (``build/signoff/power/ir``) and the macros and rows of
``6_final.def``, and scaled every drop by 1.25, since static drop is
linear in the load current. Every one of the ten macros and 1,583 rows had
points. The worst figures at 1.25 times the workload power are listed
below, and the excerpt with every macro and the ten worst rows of each
rail is ``runs/ir_report_r2.txt``.

===== ================================== ================================
Rail  Worst macro                        Worst row
===== ================================== ================================
VDD   ``u_bitmap_file``, 46.27 mV, 6.61% ``ROW_508_2``, 30.68 mV, 4.38%
VSS   ``u_state_file``, 34.41 mV, 4.92%  ``ROW_629_1``, 21.20 mV, 3.03%
===== ================================== ================================

The report passes no verdict. The specification's limit of 3% is missed at
both register files on both rails and in the rows beside them on the west
edge. The banks stay under 1.9%.

6. Bad cases
============

Each check was run once on a bad input and failed for its reason, as listed
below. The rows of the abstract and the timing model were run again in
``build/views_fix``, where the model of the wrong corner read 385.3 ps
optimistic on output setup under the corrected check.

======================== ============================================== ==============================================
Check                    Bad input                                      Failure
======================== ============================================== ==============================================
IR report                small case, one row's only point removed       ``1 macros or rows have no point: ROW_3``
IR report                small case, one voltage split by a space       ``VSS.voltage.csv line 5 does not parse``
Abstract                 ``6_final.lef`` without the pin ``out_valid``  ``734 pins, 734 names, 735 port bits``
Abstract                 ``6_final.lef`` of ``build/flow_n``            notch obstructed on M1 to M9 and Pad
Timing model, slow       the fast model in the slow session             output setup 399.8 ps off (slow model 23.4 ps)
Netlist and SPEF         every SLVT cell swapped for its RVT twin       setup WNS -586.6 ps, the flow's -396.4 ps
======================== ============================================== ==============================================

7. Open
=======

The abstract written by the changed views stage passes its check. Both
timing models still miss the block's port timing beyond 10 ps on input
setup, input hold and output hold, which are limits of
``write_timing_model`` (section 3.1), so the top level times the block's
ports on the netlist and SPEF. The views of ``build/flow_n`` were not
replaced, and the views stage was not run through ``make views``, so the
views must be written again for the signed-off run. The checks did not
time the ``shift`` and ``mbist`` modes, for which no model is written. The block's static drop misses the
specification's limit, as the sign-off rerun found.
