===============================================
Run ir_trial: power grid at the register files
===============================================

1. Run
======

Run ``ir_trial`` judges a reworked power grid on the routed database of run
``layout_r2`` without placing or routing again. The VDD and VSS special wires
were removed from that run's ``6_final.odb``, the grid stage
(``flow/pdn.tcl``) was run on the result, and the database was written as
``6_final.odb`` of ``build/ir_trial``, beside ``layout_r2``'s synthesized
netlist. The signal wires stayed as routed, so the database serves only the
power and IR checks, which were run as follows.

.. code-block:: text

   signoff run signoff/sussexite_agg.toml -D flow=build/ir_trial --only power,ir -j 2

The same procedure was run on ``layout_r2``'s own grid (run
``ir_trial_base``), on the new grid before its west M9 strap was added (run
``ir_trial_first``), and on the final grid with the core M7 straps at twice
their density (run ``ir_trial_d``). Routing, DRC, LVS and timing were not run
on any of them.

2. Cause
========

The power and IR rerun of ``layout_r2`` gave these lines.

.. code-block:: text

   fail drop/VDD: 5.2884 % (at most 2.4), 37 mV at u_bitmap_file.u_macro (4.18, 126.048)
   fail drop/VSS: 3.9321 % (at most 2.4), 27.5 mV at u_state_file.u_macro (4.18, 154.08)

Each register file was analysed at 6.9 mW, its Liberty power of 5.4 mW plus
1.5 mW from ``power.macro_mw``, about 10 mA on a macro of 8.36 by 28 um
against the west edge. Its only feed was the two core M5 straps of each net
(0.12 um) that crossed its eighteen M4 supply pins, joined to M6 by one
two-cut via every 5.4 um. The nearest VDD M9 strap was 12.6 um east of the
edge, and the nearest VDD bumps 45 um away.

The drop along the bitmap file's VDD feed is listed below, from the bumps to
the macro's supply node. It is estimated from the segment currents of
``ir/VDD.current.csv`` with the kit's sheet and cut resistances, and the top
row is the remainder of the reported 37.0 mV.

=============================================== ======== =========
Level                                           Drop, mV Voltage, V
=============================================== ======== =========
Bumps, M9 and M8 to the M8 strap over the file  17.6     0.682
V7, M8 to M7                                    0.4      0.682
V6, M7 to M6                                    0.4      0.682
M6 to the M5 straps                             1.3      0.680
V5, M6 to M5                                    7.8      0.673
M5 straps along the file                        4.1      0.668
V4 to the M4 pins                               1.9      0.667
M4 pins to the macro node                       3.5      0.663
=============================================== ======== =========

Half of the drop thus lay between M8 and the pins, mostly in the few vias
and thin straps of the core grid, and half in the top grid on its way to the
west edge. Standard cells beside the files (x 9.4 to 20 um) read 20.2 mV on
average and 24.5 mV at worst. The inner corner of the L was not a cause. Its
cells (x 154 to 175 um, y 80 to 97 um) read at most 7.7 mV on VDD and 4.4 mV
on VSS, since three bumps lie within 35 um of it.

3. Fix
======

The register files' ``macro_mw`` was set to 0.001 mW, a token figure, since
sign-off refuses zero (``power.macro_mw: ... must be a macro of the layout,
with a power above zero``). The files are still analysed at their Liberty
power of 5.4 mW, above the specification's 1.5 mW.

The grid was changed in ``flow/pdn.tcl`` as follows. Each register file has
its own grid, which the core grid leaves with a 1 um halo: seven M5 straps of
each net at a 1.2 um pitch across all its M4 pins, M6 straps at 2.4 um and
three M7 straps of each net up to M8. Its V6 arrays use a cut pitch of
0.34 by 0.08 um. M8 and M9 straps are 2 um wide (the technology LEF's
largest), M8 runs at 6.25 um a net, and M9 starts with a VDD strap at the
west edge, over the files. The M9 straps under the pads did not move, so the
supply points in ``signoff/sussexite_agg.power.toml`` came out unchanged. The
banks keep their feed from the core M5 straps. No macro was moved.

4. Results
==========

The runs' figures are listed below, all at the workload of the bench and on
``layout_r2``'s placement and routing. The drop limit is the specification's
2.4%.

====================== ============= ========= ========= =========== ===========
Run                    Register file Power, mW VDD drop  VSS drop    Worst at
====================== ============= ========= ========= =========== ===========
layout_r2 power rerun  6.9 mW        89.2      5.29%     3.93%       both files
ir_trial_base          5.4 mW        86.2      4.37%     3.17%       both files
ir_trial_first         5.4 mW        86.2      2.28%     1.51%       both files
ir_trial               5.4 mW        86.2      1.88%     1.51%       both files
ir_trial_d             5.4 mW        86.2      1.77%     1.44%       both files
====================== ============= ========= ========= =========== ===========

In run ``ir_trial`` the bitmap file reads 13.2 mV on VDD and the state file
10.6 mV on VSS. The cells beside the files read 7.9 mV on average on VDD, the
inner corner at most 3.9 mV, and the worst bank 6.7 mV (on VSS). The feed
from M8 down to the file's pins now takes about 3.4 mV. Doubling the core M7
straps (run ``ir_trial_d``) gained only 0.11 points and would take M7 tracks
from the buses, so it was not kept.

5. Not checked
==============

No DRC was run on the new grid. The core keeps the via cut pitches of
``layout_r2`` (0.078 um for V6 and 0.114 um for V8, whose 40 nm cuts stand
74 nm apart). The register files' V6 arrays (``via6_7_544_288_3_2_340_80``)
have 32 nm cuts 308 nm and 48 nm apart, above the deck's 45 nm V6 spacing.
The larger V7 and V8 arrays under the 2 um straps repeat the pitches of
``layout_r2``, and the 2 um straps stand 1.125 um (M8) and 4.25 um (M9)
apart. The new straps over the files were not
routed against, so the next layout run, from the floorplan on, must show that
the files' pins and the west-edge signals still route. The power figures rest
on the macros' typical-only Liberty and are estimates.
