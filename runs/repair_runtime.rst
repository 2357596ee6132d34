==========================================
Repair run time on global route parasitics
==========================================

1. Runs
=======

Run ``layout_r1`` left ``repair_design`` out of the global route stage,
because on the global route's parasitics it had not finished its first
thousand of 92,912 nets after 25 minutes. Its sign-off then found
1,366 pins over the slew limit at the slow corner on ``layout_r2``. The
trials below ran ``repair_design -verbose`` at 4 threads or fewer on copies
of the global route databases of ``layout_r1`` and ``layout_r2``, with the
flow's settings and propagated clocks. Each trial either loaded the global
route database in a new OpenROAD session or ran the global route itself in
the same session, as the global route stage did.

2. Cause
========

The resizer reroutes every net that it changes with the incremental global
router. In the session that has just run ``global_route
-allow_congestion``, each such call spends its time in the router's
congestion bookkeeping over the whole grid. A sample of the running
process at 3 threads showed this:

.. code-block:: text

   59.46%  std::_Rb_tree_increment      (under FastRouteCore::getOverflow2Dmaze, ::run)
    6.05%  grt::FastRouteCore::check2DEdgesUsage
    6.05%  grt::FastRouteCore::getOverflow2Dmaze
    5.17%  grt::Graph2D::updateCongestionHistory

The same command on the same netlist, in a session that reads the global
route database, spent 7.5% of its samples in the router. The repair itself
is cheap. The times are listed below.

======================================= ============ ========= ===========
Trial                                   Database     Threads   Time, s
======================================= ============ ========= ===========
``estimate_parasitics -global_routing`` layout_r2    4         23
``repair_design``, new session          layout_r2    4         94
``repair_design``, new session          layout_r2    1         120
``repair_design``, new session          layout_r1    1         468
``global_route``, same settings         layout_r2    3         761
``repair_design``, same session         layout_r2    3         925
``global_route -end_incremental``       layout_r2    3         over 3,000
======================================= ============ ========= ===========

The last trial was stopped after 50 minutes, while the router was still in
maze routing. The repaired nets were the same in both sessions (312 nets,
about 550 buffers), and 14 pins stayed over the slew limit in the new
session against 42 in the old one.

3. Violations
=============

On the global route parasitics of ``layout_r2``, 1,041 pins on 316 nets
were over the slew limit. Traced back through their buffers to the driving
cell, they fall under 307 drivers. The scan enable tree holds 154 of them,
on seven leaf nets of 44 to 87 pins spanning 47 to 139 um. The BIST select
copies of the macro wrappers hold 70, the slot tracker's ``tail_first`` 50,
and the reset nets 6. The rest are single long nets, most of them
``BUFx2`` repeaters and scan flip-flop outputs driving 80 to 100 um of
wire. Global placement had built the scan enable tree (15,007 loads) from
329 buffers, 25 deep.

4. Buffer trees
===============

A stage script that replaces the scan enable and reset trees with trees of
location clusters (at most 32 loads within 50 um at the leaves, 8 within
120 um above) was tried on the placed database of ``layout_r2``. It built
567 buffers in four levels for scan enable, and left 12 slew and one
capacitance violation on placement parasitics. Inserting the buffers with
``insert_buffer`` into the 15,007-pin net took 973 s, so the script was not kept, and no global route was run on
its result. Since global placement now runs without the scan enable pins
(``runs/place_runtime.rst``), the repair after scan stitching builds that
tree.
