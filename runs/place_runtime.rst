=================================
Global placement run time
=================================

1. Run
======

Global placement (``flow/place.tcl``) took 1,458 s of run ``layout_r2`` at
4 threads, and 1,579 to 1,650 s at 8 threads in CI. Its log has no times,
so the stage was repeated on the floorplan database of ``layout_r2`` with a
time stamp on every log line, at 4 threads, followed by scan stitching and
repair with the committed scripts. That repeat (``build/gp_trial0``) gave
the same figures after repair as ``layout_r2`` to the last digit. The
machine was shared, with a load of 9 to 16 on 15 cores, so every time
below is longer than on a quiet machine, and the two runs compared were
made side by side under the same load.

2. Where the time goes
======================

The phases of the repeat are listed below, from its time stamps.

================================================ ========== =========
Phase                                            Time, s    Share
================================================ ========== =========
Loading, buffer removal, port buffers            31         2%
Initial placement, 20 iterations                 9          1%
Nesterov iterations 0 to 228                     27         2%
Timing-driven iteration 1, repair_design         1,235      72%
Timing-driven iteration 1, rest                  126        7%
Nesterov iterations 228 to 679 with routability  94         5%
Timing-driven iteration 2                        165        10%
Nesterov iterations 679 to 727, writing          28         2%
Total                                            1,715      100%
================================================ ========== =========

The first timing-driven iteration, at an overflow of 0.632, runs
``repair_design`` on the whole netlist, which ``remove_buffers`` has just
left without buffers. It repaired 1,064 nets and took 1,235 s:

.. code-block:: text

     103.0         0 |     +0.0% |       0 |       0 |             0 |     71477
    1338.2     final |     +3.2% |     377 |    3250 |          1064 |         0

The second iteration, at an overflow of 0.194, repaired 276 nets in 29 s.
The four routability rounds are short (each congestion estimate takes at
most 5 s), and a Nesterov iteration takes about 0.12 s.

3. Cause
========

Stack samples of the first repair show it inside the parasitic estimate
(``estimateWireParasiticSteiner`` and the reduction to a pi model) called
from ``repairNet``, deep in the tree of one large net. The largest signal
net at that point is the one behind the ``scan_enable`` port buffer, with
15,007 load pins, because the scan swap after the floorplan connects every
scan enable pin to the port.

A trial that set that net dont-touch during global placement
(``build/gp_trial1``) was traced at the estimate's entry for 25 s. The
scan enable net was estimated 4 times among 44 estimates, as was the
354-pin gated clock net ``u_multiply_array.input_clock``, while the repair
worked on other nets. Dont-touch keeps the repair off the net but not the
estimate, so the first repair was still running after 7 minutes and the
trial was stopped. In the second iteration, with the net buffered by the
first, the same repair took 29 s.

4. Change
=========

``flow/place.tcl`` now takes the scan enable pins off their net for global
placement and puts them back after it. The net has a setup false path in
the flow, so it carries no timing weight. Electrical repair after scan
stitching buffers it, as it does every new load. With the pins off, the
first repair traced about ten times as many estimates a second, and the
largest net estimated again was ``clk`` (3,552 pins).

5. Before and after
===================

The trial with the change (``build/gp_trial3``) ran beside the repeat of
``layout_r2`` (``build/gp_trial0``), both at 4 threads, with the committed
scan stitching and repair scripts. The figures are listed below. Timing
is on placement parasitics with ideal clocks, as ``3_place.txt`` reports
it.

==================================== ============== ==============
Figure                               gp_trial0      gp_trial3
==================================== ============== ==============
Global placement, s                  1,715          637
First timing-driven repair, s        1,235          119
Nesterov iterations                  727            1,140
Routability rounds                   4              9
Final overflow                       0.0984         0.0992
Final HPWL, um                       653,373        644,059
Routability weighted congestion      1.0860         1.0799
Timing-driven added area             447.6 um2      410.9 um2
Scan stitching, s                    87             61
Placement stage in all, s            2,021          964
Repair and detailed placement, s     219            266
Cells after repair                   74,139         74,162
Cell area after repair               11,824.9 um2   11,897.7 um2
Setup WNS, slow                      +2.5 ps        +7.1 ps
Setup TNS, slow                      0              0
Hold WNS, slow                       -7.7 ps        -8.6 ps
Hold WNS, fast                       -10.4 ps       -10.2 ps
Hold TNS, fast                       -3,949 ps      -3,674 ps
Congestion estimate, overflow        228 edges      311 edges
Congestion estimate, wire, um        1,117,914      1,107,309
==================================== ============== ==============

The committed ``flow/place.tcl`` was run once more in the same way
(``build/gp_trial4``, global placement only, 552 s) and ended at the same
iteration, overflow and HPWL as ``build/gp_trial3``.

The change moves the first timing-driven point by one iteration (227 in
place of 228), so the two placements differ from there on. The routability
mode of the trial ran nine rounds and kept 0.91% of inflation, where the
repeat's four rounds ended with none.

The repair after scan stitching now builds the scan enable tree. Its
``repair_design`` inserted 694 buffers in 375 nets in 119 s, against 366
buffers in 325 nets in 57 s, which accounts for most of the 73 um2 of
extra cell area. Its ``repair_timing`` then found 5 endpoints at up to
-19.5 ps and met them with 3 threshold voltage swaps, where the repeat
found none. Hold before the clock tree is on ideal clocks and is left to
the clock tree stage.

The congestion estimate is ``scripts/place_congestion.tcl`` (global route
of ``3_place.odb`` with 15 congestion iterations). On the repeat it took
864 s and left 228 overflowing edges:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             1083547        470173           43.39%             0 /  3 / 61
   M5              938777        272805           29.06%             1 /  2 / 58
   M6              718468        208063           28.96%             2 /  0 / 56
   Total          5088477       1624595           31.93%             5 /  7 / 228

On the trial it took 853 s and left 311, with 0.9% less wire. The rise is
mostly on M4 and M6:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4              837810        284512           33.96%             2 /  0 / 46
   M5              938777        265943           28.33%             1 /  3 / 63
   M6              718468        207481           28.88%             2 /  0 / 101
   Total          5088170       1608137           31.61%             6 /  8 / 311

This is the one figure that got worse. Where the extra overflow lies, and
whether it comes from the scan enable tree that repair now builds or from
the different placement, was not analysed.

6. Continuous integration
=========================

CI runs synthesis, the floorplan, placement, scan stitching and repair
before the early sign-off run and the floorplan check. Global placement
took 1,579 s of the 38 min 40 s CI run of commit 78c4e72
(``place_ci_78c4e72.rst``) and 1,650 s in the last ``build/flow`` run, at
8 threads. The repair is single-threaded, so the saving measured here at
4 threads, about 1,050 s over placement, stitching and repair together,
should carry over. The last CI run on a quiet machine took 33 min 48 s
(README, section Use), so CI would come to about 16 minutes if placement
stays its longest branch. CI itself was not run with the change, so that figure is an
estimate.

7. Not checked
==============

The clock tree, global route and detailed route were not run on the new
placement, and the rise of the congestion estimate from 228 to 311
overflowing edges is not explained. Both timing-driven iterations of both runs scale their net
weights from a worst slack of -2 ns, which was not examined.
