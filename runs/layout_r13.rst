===========
layout_r13
===========

``layout_r13`` is the layout of release 1.3. It is built from an empty
build folder with the flow scripts of ``layout_r12`` from RTL and
constraints that differ from release 1.2's in three ways:

* The core holds ``TIMEOUT`` and ``GRACE`` to 1 to 32,767 (interface
  specification, section 8.2). This is ECO 1's change, made on release
  1.2's database at commit be0bc51 (``runs/eco1.rst``) and now part of the
  RTL, the specification, the reference model and the testbench.
* A bank pair's release read waits only for a bank write that takes place
  (plan, section 7.1). It waited for every edge three after a beat read,
  whether or not the beat's packet committed.
* Both macros' hold checks are derated by 10%, as their setup checks were
  (plan, section 4). The constraints set only ``-late 1.10 -cell_check``,
  which OpenSTA applies to setup checks alone.

1. A stream of dropped packets held every release back
======================================================

In ``accumulate_slice`` the release read of a pair was accepted only when
neither a beat read nor ``read_delay_3`` was high, so the pair stayed
reserved for a write three edges after every beat read. ``ingress``
processes beat 0 of a two-beat packet, whose framing error shows only on
beat 1, so a back-to-back stream of such packets reads pair 0 every second
cycle, and the reserved edges fill every other cycle. The release read of
pair 0 then never found a free edge until the stream ended.

``release_accept`` is now gated by ``beat_write``, the write that really
takes place. Pairs 1 to 3 take ``beat_write`` from a register of the slot
tracker and pair 0 from the commit, which is two gates behind port and
decision registers, so the change adds no long path. The assertion that a
write comes three edges after its read stays.

The bench's new test ``dropped_stream`` (run ``framing,dropped_stream``)
sends slot 10's two contributions with ``CONTRIBUTORS`` at 2 and then 150
two-beat badly framed packets back to back, and requires slot 10's first
result beat within 22 cycles of the first beat of the packet that filled
it. On the RTL before the change, built alone in a scratch folder, it
failed:

.. code-block:: text

   error: at clk cycle 3254 (3255.1 ns): slot 10's first result beat came 311 cycles after it was filled, bound 22
   BENCH FAIL

The other eleven runs passed there. On the changed RTL the first result
beat came 20 cycles after the filling packet's first beat with the stream
running, and 18 at an idle port. The function run of the changed RTL
(``build/signoff/function_r13``, commit 200a420) gave

.. code-block:: text

   PASS  design       14 of 14 items passed, 14 s
   PASS  bench        16 of 16 items passed, 83 s
   PASS  coverage     3 of 3 items passed, 85 s
   PASS  mutants      2 of 2 items passed, 402 s

with 98.97% of lines, 98.61% of branches, and 93.3% and 80% of mutants.

2. Macro hold checks
====================

``constraints/common.sdc`` now sets ``set_timing_derate -early 1.10
-cell_check`` on both macros beside the late one. Each bank and register
file input is then held to 55 ps of library hold and 8 ps of uncertainty
at both corners, where it was held to 50 ps. The flow's hold repair reads
the same constraints, so the new layout repairs hold against the derated
checks from placement on.

3. Flow from an empty build folder
==================================

A fresh clone of commit 39e7c77 was given an empty build folder and
``make views`` ran on it, at the thread counts that ``flow/flow.mk`` pins.
Synthesis gave 74,133 cells. The stages' figures are those of their
reports (``3_place.txt`` to ``5_3_eco.txt``). Setup is the functional view at the slow corner, hold
the worst of both corners, with ideal clocks before the tree and
extracted parasitics from the detailed route on.

======================= ========== ========== ============ ========= ===========
Stage                   Setup WNS  Hold WNS   Cell area    Time      Peak memory
======================= ========== ========== ============ ========= ===========
Synthesis               --         --         --           2.6 min   0.7 GB
Placed                  +2.2 ps    -15.2 ps   11,892.5 um2 9.3 min   1.9 GB
Clock tree              -12.5 ps   -1.3 ps    12,759.9 um2 11.0 min  2.1 GB
Clock balanced (GR)     -138.7 ps  -19.1 ps   12,776.9 um2 14.8 min  2.9 GB
Global route repair     +21.8 ps   -12.8 ps   12,887.9 um2 5.3 min   2.5 GB
Detailed route          -46.5 ps   -42.8 ps   12,887.9 um2 85.6 min  39.0 GB
ECO clock round         -67.6 ps   -21.6 ps   12,876.1 um2 42.2 min  39.5 GB
ECO repair round        +8.9 ps    +2.1 ps    12,896.9 um2 82.2 min  39.2 GB
Flavour swaps           --         --         --           5.7 min   3.0 GB
======================= ========== ========== ============ ========= ===========

Global routing ended with no overflow. Detailed routing ended with no
violation after its stubborn tiles passes, 21 minutes longer than
``layout_r12``'s. The ECO's clock round set a target of 397.1 ps slow and
210.3 ps fast and changed 169 of 495 branch chains. The repair round
inserted 272 hold buffers and repaired 43 setup endpoints on the clock
round's extraction, and its full route from the guides left one M6
spacing fault at the notch wall (net10949). The flavour swaps changed 35
cells and no wire.

Against ``layout_r12`` at the same stages, setup after global route repair
is about equal (+21.8 against +20.7 ps), while hold is better after the
tree and global route (-12.8 against -60.3 ps), since the flow now repairs
hold to the derated macro checks from placement on. The ECO's routed
database has setup +8.9 ps and hold +10.8 ps slow and +2.1 ps fast on the
flow's own timing.

4. Patch stage
==============

The patch stage's query on the ECO's extraction found three kinds of
item:

.. code-block:: text

   clock slew: clkbuf_2_3__f_u_egress.entries\[1\].entry_clock_clone_1 BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL
   clock slew: clkbuf_2_3__f_u_egress.entries\[2\].entry_clock_clone_1 BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL
   clock slew: clkbuf_2_3__f_u_egress.entries\[3\].entry_clock_clone_1 BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL
   eco patch: 1 violations in 5_3_eco_repair_drc.rpt, 1 signal nets named
   eco patch: 3 clock drivers faster, 5 nets split, 0 chain stages removed, 1 nets to route again
   slew split: 1 loads of net10469 to eco_patch_slew_buffer_0 at 116.802 56.43 um
   slew split: 6 loads of net17243 to eco_patch_slew_buffer_1 at 144.576 46.71 um
   slew split: 40 loads of net8678 to eco_patch_slew_buffer_2 at 273.276 92.407 um
   slew split: 4 loads of net17330 to eco_patch_slew_buffer_3 at 254.866 45.832 um
   slew split: 1 loads of lane_sums\[132\] to eco_patch_slew_buffer_4 at 164.376 56.16 um

29 clock pins of three egress leaves read 63.4 to 87.2 ps of slew at the
slow corner. The clock round had found the leaves far from their
registers (55.9 and 57.3 um for entries 2 and 3) but kept them, because
their branches' chains changed in the same round. A faster flavour took
one pin of ``layout_r11`` from 64.1 ps under the limit, but cannot mend
a pin 24 ps over it.

The held route then failed in its second round after 30 minutes:

.. code-block:: text

   eco patch route: fault Corner Spacing on M2 at 269.5100 92.7360, net:net8678 net:_041671_
   eco patch route: 881 checker markers around the rerouted nets, 9 beside them
   eco patch route: round 2 routes 11 nets with 9 blockages
   Error: eco_route_patch.tcl, 178 eco patch route: 2 violations left in round 2, see 5_3_eco_patch_drc.rpt

Both violations are the scratch router's own, against an obstruction:
net8678 on M2 at (269.48, 92.70) um, beside the first round's fault and
so against its blockage, and the new net ``eco_patch_slew_net_0`` on M2
at (117.16, 56.57) um, at the pin of the new buffer, which stands where
fill stood. The stage's route loop was the one of ``layout_r12``, older
than ECO 1's (``runs/eco1.rst``), which met the same two cases: it drops
a blockage that the router hits, routes again a held net over a new pin,
routes only the faulted nets after the first round, and checks in tiles.
The one check box of the old loop, around nets at both ends of the die,
took 33 GB.

5. Sign-off run of the ECO's routed database
============================================

To see every item that the patch stage must close, the ECO's routed and
swapped database (``5_3_eco.odb``) was copied, as it stands, to a folder
of its own as the patch stage's output, written out by ``flow/final.tcl``
and signed off there (run ``r13_eco_diag``, scripts of commit 39e7c77,
whose testbench does not yet hold ``dropped_stream``):

.. code-block:: text

   signoff run signoff/sussexite_agg.toml -j 14 -D flow=build/diag_eco --out build/signoff/r13_eco_diag
   SIGNOFF FAIL sussexite_agg (not signed off): 22 passed; failed: bench, coverage, mutants, routing, slack, clocks, electrical, record; not applicable: antenna, rebuilt, levels, faults

The bench, coverage and mutant checks failed only because that commit's
testbench lacks the new test (``unknown test dropped_stream``), and
``record`` because the excepted endpoints are 2,097 against release 1.2's
2,109. The layout's own misses are these:

.. code-block:: text

   FAIL  routing      rules/Metal_Spacing/M6: 1 ... net10949 and obstruction
   FAIL  slack        hold/func/SS: -0.003782 ns (at least 0), time_base[4] to time_base_registered[4]$_DFF_P_/D; 2 of 32430 endpoints miss
                      (the same two endpoints in every mode; -1.4 ps at TT, -2.3 ps at FF)
   FAIL  clocks       slew/func/TT: 83.636 ps (at most 60), u_egress.entries[3].entry_data[102]$_DFF_P_/CLK; 28 of 14979 pins over
   FAIL  electrical   slew/func/SS: 7 pins over; worst _070620_/A1 0.354 ns (at most 0.32)
                      slew/func/FF: 22 pins over; worst u_slice[2].u_pair.u_sums_gate.u_cell_clone_5/SE 0.3373 ns

Setup passed at +8.9 ps in every mode, and DRC, LVS, equivalence, IR
drop, power (86.227 mW), frozen, macros, crossings, port budgets and the
clock tree's skew and port register items passed.

The routing, clock slew and data slew items are the patch stage's. The
hold miss is not: ``time_base_registered[2]`` and ``[4]`` hang on a leaf
behind two balance chain stages, 51.6 ps after the mean clock arrival at
the slow corner, to which the port budgets count, while their input path
takes 55.6 ps. The flow's own timing of the same database read +10.8 ps
of hold at the slow corner. Two sessions on the written-out database
(``6_final.odb`` and ``.spef`` of the folder above, both corners loaded)
found the cause. The SDC's ``at_mean_arrival`` picks the register nearest
the mean clock arrival when the SDC is read, and the flow's sessions read
the SDC before the parasitics:

.. code-block:: text

   SDC, then SPEF:  reference u_multiply_array.multiple[10]$_DFF_P_/CLK
                    time_base_registered[4]$_DFF_P_/D  405.7  418.7   12.9 (MET)    slow
                    time_base_registered[4]$_DFF_P_/D  246.3  253.4    7.0 (MET)    fast
   SPEF, then SDC:  reference u_slice[2].u_pair.sums_register[432]$_DFF_P_/CLK
                    time_base_registered[4]$_DFF_P_/D  405.7  401.9   -3.8 (VIOLATED) slow
                    time_base_registered[4]$_DFF_P_/D  246.3  245.4   -1.0 (VIOLATED) fast

So the ECO's repair round, which reads the SDC first too, could not see
the two port paths' misses. The patch stage now reads the parasitics
first and repairs hold to 2 ps (commit a82b3e5). The ECO rounds keep the
old order, since a change there reruns them (two hours).

6. Second patch run
===================

With the changes of section 4 (commits ad28189 and f8d4dbc), ``make
views`` started again from the ECO's database. The edit found:

.. code-block:: text

   clock leaf: clkbuf_2_3__f_u_egress.entries\[2\].entry_clock_clone_1 moves 57.3 um to its 11 registers with 0 dummy loads
   clock leaf: clkbuf_2_3__f_u_egress.entries\[3\].entry_clock_clone_1 moves 55.9 um to its 11 registers with 0 dummy loads
   eco patch: 3 clock drivers faster, 2 clock cells moved, 5 nets split, 0 chain stages removed, 1 nets to route again
   slew split: 1 loads of net10469 to eco_patch_slew_buffer_0 at 172.449 55.89 um
   slew split: 1 loads of lane_sums\[132\] to eco_patch_slew_buffer_4 at 134.19 56.16 um
   eco patch: 15 nets to route, 0 without guides
   eco patch route: 16 held nets over new pins routed again: ...
   eco patch route: 1032 checker markers around the rerouted nets, 40 beside them
   eco patch route: round 2 routes 16 nets with 40 blockages

Its second round was stopped after 20 minutes, once the hold cause of
section 5 was found, since a change to the patch edits reruns the stage.

7. Third patch run
==================

``make views`` started again at commit a82b3e5 at 23:55, with the hold
repair of section 5 added to the patch edits. Reading the parasitics
first, the patch session saw sign-off's hold miss and repaired it:

.. code-block:: text

   eco patch: hold -3.8 ps before the edits
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   eco patch: 19 nets to route, 0 without guides
   eco patch route: 16 held nets over new pins routed again: ...
   eco patch route: 1032 checker markers around the rerouted nets, 40 beside them
   eco patch route: round 2 routes 16 nets with 40 blockages
   eco patch route: 2 faults against blockages in round 2, 38 blockages kept
   eco patch route: 995 checker markers around the rerouted nets, 3 beside them
   eco patch route: round 3 routes 3 nets with 41 blockages
   eco patch route: 994 checker markers around the rerouted nets, 2 beside them
   eco patch route: held neighbours _041671_ routed again
   eco patch route: round 4 routes 3 nets with 42 blockages
   eco patch route: 992 checker markers around the rerouted nets, 0 beside them
   eco patch route: 36 nets routed again in 4 rounds

The held route closed in four rounds and 73 minutes at a peak of 13.2 GB,
against 33 GB for one round of the old loop. Each round's scratch route
took about 20 minutes. On the flow's own timing of the patched
database (``5_4_patch.txt``) setup is +9.1 ps and hold +10.9 ps slow and
+0.5 ps fast, and every macro's lead lies from 41.4 ps fast to 104.2 ps
slow. ``final`` then wrote the GDS (78 s), and a sign-off run of the final
database started at commit ba58585 (run ``r13_patch3``).

8. Sign-off run of the final database
=====================================

.. code-block:: text

   signoff run signoff/sussexite_agg.toml -j 14 --out build/signoff/r13_patch3
   FAIL  electrical   19 of 20 items passed: pending/slew/*: nothing fails under the pending row ...: remove the row
   FAIL  slack        72 of 73 items passed: pending/hold/*: nothing fails under the pending row ...: remove the row
   FAIL  clocks       24 of 25 items passed: pending/slew/*: nothing fails under the pending row ...: remove the row
   FAIL  routing      6 of 7 items passed: pending/rules/*: nothing fails under the pending row ...: remove the row
   FAIL  record       18 of 19 items passed: excepted_endpoints: 2097, recorded as 2109 (within 0.02)
   SIGNOFF FAIL sussexite_agg (not signed off): 25 passed; failed: routing, slack, clocks, electrical, record; not applicable: antenna, rebuilt, levels, faults

All four layout misses of ``r13_eco_diag`` are closed, and the only
failed items are the four pending rows, now removed, and ``record``,
whose figures in ``runs/signoff.csv`` are release 1.2's. The run's
figures: setup +9.1 ps and hold +0.5 ps (0.009129 and 0.0005 ns), power
86.225 mW, cell area 12,904 um2, wire 947,060 um, 74,123 cells at
sign-off's synthesis count. The bench, coverage and mutant checks passed
with the new test.

============== ================ ================
Figure         ``r13_eco_diag`` ``r13_patch3``
============== ================ ================
Setup          +8.9 ps          +9.1 ps
Hold           -3.8 ps          +0.5 ps
Clock pin slew 83.6 ps at TT    within 60 ps
Data slew      354 ps at SS     within 320 ps
Router faults  1                0
Power          86.227 mW        86.225 mW
============== ================ ================

The hold margin of +0.5 ps is thin. The runs of section 10 follow.

9. Round limit of the patch route
=================================

The patch stage's route loop stops with an error when faults remain after
its sixth round. ``make patch_route_rounds_bad_case`` (``flow/flow.mk``,
4 threads, commit 347f800) showed it stop once: the patch stage's
routed database with ``eco_patch_slew_net_4`` unrouted
(``flow/patch_rounds_case.tcl``) was routed again by
``flow/eco_route_patch.tcl`` with a router check that adds one short on
the first rerouted net after every route
(``tests/cases/held_route_check_fault.tcl``). Each round met that fault,
and the route stopped after the sixth:

.. code-block:: text

   eco patch route: 1 nets to route: eco_patch_slew_net_4
   eco patch route: 3 held nets over new pins routed again: _064085_, lane_sums\[132\], net17002
   eco patch route: 336 checker markers around the rerouted nets, 4 beside them
   eco patch route: round 2 routes 2 nets with 4 blockages
   eco patch route: 333 checker markers around the rerouted nets, 1 beside them
   eco patch route: round 3 routes 1 nets with 5 blockages
   ...
   eco patch route: round 6 routes 1 nets with 8 blockages
   eco patch route: 333 checker markers around the rerouted nets, 1 beside them
   Error: eco_route_patch.tcl, 366 eco patch route: faults left after round 6, see 5_3_eco_patch_check_6.rpt

The case took 41.6 minutes at a peak of 11.1 GB. It stays outside
``make signoff`` and CI for its time.

10. Sign-off, own checks and release
====================================

``make signoff SIGNOFF_FLAGS="--record -j 14"`` ran on a fresh clone of
commit 39cfc2e with this build folder: every stage up to ``final`` was up
to date, the views stage ran (38 min), and the sign-off run (``full``)
gave

.. code-block:: text

   SIGNOFF PASS sussexite_agg: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with the figures of run ``r13_patch3`` (section 8). The eight own checks,
the view checks, every bad case and the clamp mutants passed in the same
command. The release run at commit 81d46bb, which holds the recorded
``runs/signoff.csv``, gave ``SIGNOFF PASS sussexite_agg: 30 passed``
(``runs/release_1_3.rst``).
