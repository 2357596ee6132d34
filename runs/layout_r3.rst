=================================================
Run layout_r3: clock structure and routed closure
=================================================

1. Run
======

Run ``layout_r3`` takes the synthesized netlist of ``layout_r2`` (RTL of
commit f6cab22, unchanged) through the stage scripts of this commit with
``scripts/flow_steps.sh``, at 4 threads to the clock tree, 8 for global
routing and 12 for detailed routing. It carries the changes that the
records of ``layout_r2`` called for.

* Global placement runs without the scan enable pins
  (``runs/place_runtime.rst``).
* The register files have a grid of their own, and the top straps are
  wider (``runs/ir_grid.rst``).
* Clock gates are cloned at their register groups as ICGx4 gates, macro
  clock taps come from upper tree nets with a delay chain trim, and the
  trunk keeps its non-default rule through global routing
  (``runs/clock_tree_trials.rst``, plan section 8).
* Global routing derates M2 and M3 more (0.30 and 0.25), and the clock
  chains are set again and timing is repaired on global route parasitics,
  each in a session of its own (``runs/route_map_r2.rst``,
  ``runs/repair_runtime.rst``).

The stage times are listed below.

==================== ========== ==========
Stage                Time, s    Memory, GB
==================== ========== ==========
Floorplan, grid      87         0.9
Global placement     581        2.0
Scan stitching       79         1.1
Repair, detailed     293        1.6
Clock tree, repair   932        2.0
Global route         1,189      2.9
==================== ========== ==========

2. Placement and clock tree
===========================

Placement ended with +7.1 ps of setup slack at the slow corner on
placement parasitics, 74,162 cells and 11,897.7 um2 of cell area, the same
figures as the placement trial of ``runs/place_runtime.rst``. The
placement padding of four AND-OR cells that the routing map proposed was
set in the flow, but global placement does not read it, and the figures
show no effect. It is left in the flow for detailed placement.

The tree stage cloned 188 gates. Its target was the 75th percentile of the
branches' medians, the script's default, where the trials had used the
90th. With the x4 gates the medians before the balance lay between 345
and 535 ps (425 ps median), the balance left 143 branches outside its
15 ps window but none more than 28.3 ps from the target, and hold repair
inserted 1,364 buffers, the fewest of any run. The own clock tree check
on the tree stage's database (placement parasitics) read:

.. code-block:: text

   PASS clk slow register skew               98.0 ps (at most 100 ps)
   PASS clk slow port register offset        36.0 ps from their mean over 1811 registers (at most 50 ps)
   FAIL clk fast register skew               68.2 ps (at most 50 ps)
   FAIL clk fast port register offset        26.1 ps from their mean over 1811 registers (at most 25 ps)
   PASS clk slow insertion delay             505.1 ps (at most 600 ps)
   PASS clk fast macro clock lead            43.4 ps least (at least 40 ps)
   FAIL clk slow macro clock lead            112.7 ps most (at most 110 ps)

3. Global route
===============

The trunk's 11 root nets kept their non-default rule, and the router
dropped none (no GRT-0273). The gates' root nets (434) had lost it before
routing. Twenty congestion iterations left 32 overflowing edges:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             1083547        461227           42.57%             0 /  1 /  6
   M4              933841        329602           35.30%             1 /  0 /  3
   M5             1062247        308414           29.03%             0 /  2 / 13
   M6              818824        230759           28.18%             1 /  0 /  8
   M7              828993         81895            9.88%             0 /  1 /  6
   Total          5453290       1700165           31.18%             2 /  4 / 36

Most of them lie on one line at y = 51.3 to 52.4 um between x = 87 and
122 um, the south edge of the bank block, where the signals of pairs 0 to
2 cross to the south corridor, and three at the inner corner.

On the global route's parasitics, before its own balance and repair, the
timing read -881.6 ps of setup and -334.2 ps of hold at the slow corner.
The worst path shows two causes:

.. code-block:: text

     11   87.1   36.7   46.1  464.6 ^ clkbuf_5_13_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
              1099.7  366.3  830.9 ^ u_slice[1].u_pair.u_bank_low.test_data$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     ...
     27   85.9  227.6  123.0 1254.6 v place10138/Y (BUFx3_ASAP7_75t_L)
      1   38.1  832.0  757.6 2012.2 ^ _081505_/Y (AOI21x1_ASAP7_75t_R)

The tree builder had left a BIST register on a level 5 net that spans
100 um. The router takes a clock net with a register for a leaf, and
gives leaves the signal layers, so the net ran partly on M2 and M3 and
the register's clock came 366 ps after its driver. The global route
clock stage now moves such registers to the nearest leaf net (two in this
run). The second cause, a single AOI21x1 driving 38 fF into a bank's
write data pin, is what repair on the global route's parasitics is for.

4. Clock on global route parasitics
===================================

The clock stage set the chains again on the global route's parasitics.
The branches' median target had moved from 433.6 ps at the tree stage to
508.1 ps, and 49 branches were late with no chain to take out:

.. code-block:: text

   clock balance: target 508.1 ps, stage 30.2 ps, 88 of 552 branches to change, 49 late without a chain
   clock balance: target 508.1 ps, stage 29.7 ps, 12 of 552 branches to change, 49 late without a chain

After it the timing read -643.8 ps of setup and -233.9 ps of hold at the
slow corner, and -236.4 ps of hold at the fast corner, where the
``beat_register`` of pair 2 is clocked at 563.5 ps against 268.2 ps for
the ingress register that feeds it.

The cause is the layer of the leaf nets. The router holds a clock net to
the clock layers (M4 to M7) only when no register hangs on it, so every
leaf net takes the signal layers. Of the clock's global route guides,
27.5 mm lie on M2 and 28.4 mm on M3, against 15.9 mm on M4, 14.3 mm on M5
and 2.6 mm on M6 and M7. The late leaf net of pair 2's beat register runs
18 um on M2 and 15 um on M3. M2 has 46 ohm/um and M3 36 ohm/um, against
the 19 ohm/um of M5 on which the tree stage estimated every clock wire, so
a leaf that the tree stage saw as short came out 2 to 2.5 times slower,
and branches with long leaves came out late. This is the same mismatch
that made routed branches of ``layout_r2`` up to 400 ps late. Weighted by
these guides, the clock's wire has about 33 ohm/um and 0.173 fF/um.

5. Outcome
==========

The run was stopped during hold repair on the global route's parasitics,
which had found 3,654 endpoints at up to -236.4 ps, because the cause
lay in the tree stage's estimate and would only have been buried in hold
buffers. It decided three changes, which run ``layout_r4`` takes from the
same placement: clock wires estimated at 33 ohm/um and 0.173 fF/um, the
chains' stage taken as 30 ps, and chain lengths rounded to the nearest
stage, where the balance had rounded an early branch's chain down by a
whole stage (``runs/clock_tree_trials.rst``, section 4). Its register
files' grid, the GDS stream and the split global route stage stand as
they are.
