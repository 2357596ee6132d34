===========================================
Run layout_r4: clock estimate and chain fix
===========================================

1. Run
======

Run ``layout_r4`` starts from the placed database of ``layout_r3`` (its
floorplan, grid and placement scripts are unchanged) and runs the clock
tree and global route stages of commit 532ffa8, at 6 threads for the
tree and 8 for global routing. It tests the two changes that
``layout_r3`` decided: clock wires estimated at 33 ohm/um and
0.173 fF/um, the mix of layers that the router gave them, in place of M5
alone, and delay chains of 30 ps stages rounded to the nearest stage.

==================== ========== ==========
Stage                Time, s    Memory, GB
==================== ========== ==========
Clock tree, repair   1,235      2.0
Global route         1,220      3.0
Global route clock   315        2.7
==================== ========== ==========

2. Clock tree
=============

With the corrected rounding, the balance converged where the earlier
runs had stalled:

.. code-block:: text

   branch medians before balance, 552 branches, 0/10/25/50/75/90/100%: 393 450 470 479 506 527 625 ps
   branch balance, round 1: 446 branches outside, 383 delayed, 19 moved, worst 119.2 ps, stage 28.0 ps
   branch balance, round 5: 70 branches outside, 34 delayed, 3 moved, worst 41.2 ps, stage 28.5 ps
   macro clocks, round 5: 0 macros outside the tap window

Hold repair inserted 27 buffers and left -21.0 ps at the fast corner. The
own clock tree check on the stage's database, with the new estimate, read
112.9 ps of skew at the slow corner and 66.8 ps at the fast corner, port
registers up to 73.1 and 43.3 ps from their mean, 574.3 ps of insertion
delay, and a macro lead between 44.7 ps fast and 103.1 ps slow, so the
macro lead passes for the first time and skew and port registers do not.
The figures are not comparable with ``layout_r3``'s, which were read with
clock wires on M5.

3. Global route
===============

Twenty congestion iterations left 3 overflowing edges (32 in
``layout_r3``, 25 in ``layout_r2``), and the trunk's 12 root nets kept
their rule:

.. code-block:: text

   M3             1083547        456871           42.16%             0 /  1 /  1
   M5             1062247        299956           28.24%             0 /  1 /  1
   M6              818824        241338           29.47%             1 /  0 /  4
   M7              828993         88670           10.70%             0 /  1 /  1

On the global route's parasitics the clock still came out later than the
tree stage had estimated it. The branches' median target rose from
506.2 ps to 649.9 ps, and 237 of 552 branches were late with no chain to
take out:

.. code-block:: text

   clock balance: target 649.9 ps, stage 30.1 ps, 416 of 552 branches to change, 237 late without a chain
   clock balance: target 652.7 ps, stage 27.6 ps, 133 of 552 branches to change, 235 late without a chain

The expanded clock path of one gated register shows where the time goes.
A buffer that the tree's wire repair inserted drives 58 fF over the
trunk, and the wire from it to a leaf buffer takes 190.7 ps on the global
route's parasitics:

.. code-block:: text

     4   58.0   16.4   24.0  201.5 ^ wire13495/Y (BUFx16f_ASAP7_75t_SL)
     2    3.5   29.1  190.7  392.2 ^ clkbuf_leaf_51_clk/Y (BUFx12_ASAP7_75t_L)

So the upper tree, not only the leaves, is slower as routed than as
estimated, and a single RC figure cannot describe both. The timing after
the clock stage read -439.1 ps of setup and -319.5 ps of hold at the slow
corner and -311.5 ps of hold at the fast corner. Repair on the global
route's parasitics then found 281 slew violations, 935 setup and 3,973
hold endpoints.

4. Open
=======

The clock does not yet meet the plan on global route parasitics, so by
the plan's own rule detailed routing does not start. Hold repair on the
global route's parasitics, facing 3,973 endpoints at up to -318.5 ps,
had inserted nothing after 20 minutes and was stopped, and the run ends
at the clock stage's database. The next change is to build the upper
tree on the clock layers with the trunk's own wire estimate (M5 to M7),
to balance the leaves, which alone take M2 and M3, against an estimate of
those layers, and to judge the result on global route parasitics before
any repair or routing.
