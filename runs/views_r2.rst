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

``layout_r2`` is an estimate run. It is not signed off, its timing and
drop are open, and every timing figure rests on the macros' typical-only
views. The views were not written again (``make views`` was not run), so
the abstract and both timing models are those of the run. The GDS was
not read by these checks, since sign-off's DRC and LVS read it. The block's
port timing took about ten minutes a corner, the netlist timing about five,
and each model session and the abstract check under a minute.

2. Abstract
===========

The abstract (``6_final.lef``) was read with the kit's technology, cell
and macro LEFs into an empty top of 600 x 400 um, whose netlist holds the
block's ports wired to one instance, and the block was placed at
(100.008, 50.220) um. Pins and outline are compared with the block's own
DEF to the 1 nm grid. The results are listed below.

=================== ====== ===================================================
Check               Result Figure
=================== ====== ===================================================
Block master        pass   ``sussexite_agg``, class BLOCK
Size                pass   307.584 x 192.240 um, the die's bounding box
Placed              pass   at (100.008, 50.220) um, FIRM
Signal pins         pass   735 pins, one for each port bit of ``6_final.v``
Supply pins         pass   ``VDD`` and ``VSS``
Pin shapes          pass   every pin equal to the block's DEF
Pins on the outline pass   west 287 (M4, M6), south 104 (M5, M7), notch floor
                           344 (M5, M7)
Obstructions        pass   M1 to M9 and Pad
Notch free          fail   obstructed on M1 to M9 and Pad
=================== ====== ===================================================

The views stage writes the abstract with ``write_abstract_lef
-bloat_occupied_layers``, which obstructs the whole bounding box on every
layer, so the notch that the traffic manager needs is blocked at the top
level. The abstract must obstruct the L only. The views stage was not
changed here.

3. Timing models
================

Each model was read in a session with its own corner's libraries, as the
one cell of a top whose ports are the block's, and timed with the block's
functional constraints and propagated clocks. The same session's derates
were kept off the block cell, since the models already carry the block's
derates. In one run of the check with the block cell derated as well, the
worst output setup difference at the slow corner grew from -23.4 to
-57.7 ps, and at the fast corner from +6.0 to -25.1 ps. The block's own port timing came from
``6_final.odb`` and ``6_final.spef`` in a session of its own at the same
corner. The budgets in the top count from the clock edge at the top's
ports and the block's from its reference register, so the top's slacks are
moved by that register's clock arrival (511.0 ps late and 446.9 ps early
for ``clk`` at the slow corner) before they are compared. The tolerance is
10 ps. The worst difference of each kind (model less block) is listed
below.

============== =================================== ===================================
Check          Slow corner                         Fast corner
============== =================================== ===================================
Input setup    +95.0 ps at ``scan_in[0]``,         +50.8 ps at ``scan_in[0]``,
               346 of 346 over 10 ps               337 of 346 over
Input hold     -27.5 ps at ``time_base[1]``,       +13.4 ps at ``out_ready``,
               284 of 346 over                     1 of 346 over
Output setup   -23.4 ps at ``out_data[99]``,       +6.0 ps at ``out_valid``,
               350 of 385 over                     0 of 385 over
Output hold    +335.3 ps at ``out_valid``,         +210.3 ps at ``in_ready``,
               385 of 385 over                     385 of 385 over
Port arcs      every port with a path has an arc   same
============== =================================== ===================================

Both models fail. The worst lines of the slow corner read as follows.

.. code-block:: text

   Port                       Check               Model      Block Difference
   out_valid                  output hold         568.9      233.6      335.3
   in_ready                   output hold         425.4       93.7      331.6
   out_bitmap[55]             output hold         505.6      223.3      282.2
   FAIL input setup     worst difference 95.0 ps (model less block) at scan_in[0], 346 of 346 ports over 10 ps
   FAIL output hold     worst difference 335.3 ps (model less block) at out_valid, 385 of 385 ports over 10 ps

The output hold differences have one cause. Each clock-to-output arc of
the model holds a single table, 973.7 ps at the smallest load for
``out_valid`` at the slow corner, and it serves the early path as well as
the late one. In the block the earliest path to ``out_valid`` starts at
the egress output register and arrives at 688.5 ps, and the latest starts
at the BIST controller's active register and arrives at 1,049.8 ps. Hold at the block's outputs therefore reads better through
the models than in the block, by up to 335.3 ps at the slow corner and
210.3 ps at the fast corner. The setup arcs at the inputs are optimistic
at nearly every input, by up to 95.0 ps. Their cause was not analysed.
Until the views stage writes models that pass, the top level must judge
the block's ports with the netlist and SPEF rather than the models.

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
level's flat timing of the block can rest on them.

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
below.

======================== ============================================== ==============================================
Check                    Bad input                                      Failure
======================== ============================================== ==============================================
IR report                small case, one row's only point removed       ``1 macros or rows have no point: ROW_3``
IR report                small case, one voltage split by a space       ``VSS.voltage.csv line 5 does not parse``
Abstract                 ``6_final.lef`` without the pin ``out_valid``  ``734 pins, 734 names, 735 port bits``
Timing model, slow       the fast model in the slow session             output setup 399.8 ps off (slow model 23.4 ps)
Netlist and SPEF         every SLVT cell swapped for its RVT twin       setup WNS -586.6 ps, the flow's -396.4 ps
======================== ============================================== ==============================================

7. Open
=======

The abstract obstructs the notch, and both timing models miss the block's
port timing beyond 10 ps, most on hold at the outputs. Both belong to the
views stage, which was not changed here, and must be written again for the
signed-off run. The checks did not time the ``shift`` and ``mbist`` modes,
for which no model is written. The block's static drop misses the
specification's limit, as the sign-off rerun found.
