===========
layout_r12
===========

``layout_r12`` is ``layout_r11``'s routed and swapped ECO database with a
patch stage after it, which closes the four items that ``layout_r11``'s
sign-off left open without routing the design again. Every stage before
the patch is ``layout_r11``'s, unchanged in the same build folder (the
content stamps of synthesis to the ECO matched, and ``make`` reran none of
them).

1. The four items and their edits
=================================

Each item was traced on the ECO's database with its extracted parasitics
(``5_3_eco.spef``) before the stage was written.

====================== ============================================ ============================================
Item of ``layout_r11`` Cause                                        Edit
====================== ============================================ ============================================
Clock pin slew         The leaf ``clkbuf_3_7__f_...entry_clock_     The leaf takes its SLVT flavour (same
                       clone_4`` (BUFx12, LVT) stands at y = 47 um, layout, no wire change).
                       its 11 registers at y = 86 to 91 um. The
                       worst pin reads 60.097 ps at TT (at most
                       60) and 64.1 ps at the slow corner.
Data pin slew          Scan enable net ``net17340`` (BUFx16f) runs  The four loads over 290 ps take a BUFx4f at
                       from (179, 89) um to clock gates as far as   their centre, (143.7, 26.1) um.
                       (123, 25) um, with 35 fF of wire. Two test
                       enable pins read 330.1 and 326.0 ps at SS
                       (at most 320).
Macro lead             Pair 2's high bank has two SLVT chain stages The last chain stage
                       and its clock buffer, each stage 13.1 ps     (``clock_balance_delay_1081``) is removed,
                       fast and 23.2 ps slow. Its fast lead is 38.0 since the slow lead of 81.0 ps leaves room.
                       ps (at least 40).
Router fault           ``net17405``'s guide ran up the last global  The net is routed again, its M5 to M7
                       route column before the notch wall, and its  guides above the notch floor kept out of
                       M6 line end stood 61 nm from the die edge    that column.
                       at (153.76, 100.75) um.
====================== ============================================ ============================================

``eco_patch.tcl`` finds each item by query, with the thresholds in the
table (a clock pin over 63 ps at the slow corner stands for 59 ps at TT,
from the ratio 60.097 / 64.13 of the one failing pin):

.. code-block:: text

   clock slew: clkbuf_3_7__f_u_egress.entries\[2\].entry_clock_clone_4 BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL
   slow load u_multiply_array.u_carry_save_gate.u_cell/SE                  330.1 ps at the slow corner
   macro lead u_slice\[2\].u_pair.u_bank_high.u_macro      fast   38.0 slow   81.0, stage clock_balance_delay_1081 (13.1 / 23.2 ps) removed
   eco patch: 1 clock drivers faster, 1 nets split, 1 chain stages removed, 1 nets to route again
   slew split: 4 loads of net17340 to eco_patch_slew_buffer_0 at 143.721 26.055 um
   eco patch: 4 nets to route, 0 without guides

The other macros whose fast lead is under 42 ps keep their chains, since
one stage less would take their slow lead over 108 ps.

2. Routing four nets with every other wire held
===============================================

An incremental detailed route had not converged on this design in three
tries (``runs/layout_r11.rst``, sections 3 and 5), and a full route changes
every wire. ``held_route.tcl`` therefore holds every routed net: its wire
is detached and its segments, vias and the router's patches become the
net's special wiring, and its guides are set aside. The router then sees
only the four unrouted nets. The hold and release were first run on
``layout_r11``'s final database alone, and a DEF written after the release
was byte for byte the DEF written before the hold (83,875 nets, 1,994,760
shapes and 158,574 patches).

The attempts, each a run of the patch stage on the same ECO database:

======= ================================================ ==============================================
Attempt Change                                           Result
======= ================================================ ==============================================
1       Router on the held database itself               26 violations to 1 in 5 passes, the same M6
                                                         fault of ``net17405``, then signal 11 in
                                                         ``dbITerm::setAccessPoint`` while the router
                                                         wrote its pin access back. Nothing was saved.
2       Global route region adjustment of 1.0 on M5 to   The incremental global route gave
        M7 along the wall                                ``net17405`` the same guide, box for box.
3       Guides kept out of the wall column, route in a   26, 8, 3, 1, 1 and 0 violations in 6 passes
        scratch session on a DEF of the held database    (stage 429 s). Clean by the router's count, but
                                                         sign-off found four corner spacing faults
                                                         (section 4).
4       Held neighbours named by the faults routed again The neighbours left three new corner faults
                                                         beside their own held neighbours.
5       Each fault a blockage for the next round's       Round 2, with four blockages, left no fault
        scratch route                                    beside the rerouted nets.
======= ================================================ ==============================================

The scratch session reads the held database's DEF and the four nets'
guides from a file, routes, and writes a DEF, from which the four nets'
wiring is read back into the database once the held nets are released.
Reading that DEF back recomputed the database's core polygon from the rows
(29,382.4 um2 against 43,850.1 um2), which the own utilization check caught
at 88.73%. The stage now puts the old polygon back and fails if it changes.

A DEF of the patched final database against ``layout_r11``'s differs only
where the edits meant it to: the nets ``clock_balance_net_1080``,
``net17340`` and ``net17405`` changed, ``clock_balance_net_1081`` is gone
and ``eco_patch_slew_net_0`` is new; among the cells other than fillers,
``clock_balance_delay_1081`` is gone, ``eco_patch_slew_buffer_0`` is new
and the one leaf changed flavour. The die, rows, tracks, pins, vias,
non-default rules, blockages and supply wiring are identical.

3. Timing of the patched database
=================================

On its own extraction (``5_4_patch.txt``, written by the patch stage of
commit c8586f9):

==================== ================= =================
Figure               ``layout_r11``    ``layout_r12``
==================== ================= =================
Setup WNS, slow      +3.0 ps           +3.0 ps
Hold WNS, slow       +5.9 ps           +6.0 ps
Hold WNS, fast       +2.3 ps           +2.3 ps
Cells                82,473            82,473
Cell area            12,996.2 um2      12,996.2 um2
Max slew violations  2                 0
Pair 2 high lead     38.0 / 81.0 ps    51.0 / 103.7 ps
==================== ================= =================

4. Corner spacing beside held nets
==================================

The first clean patch route (attempt 3) gave a database on which setup,
hold, slew and the clocks passed, but sign-off's router check and DRC each
found four corner faults, all beside the new nets:

.. code-block:: text

   fail rules/Corner_Spacing/M2: 2 ... eco_patch_slew_net_0 and net11725 at 144.132 26.559 um,
        eco_patch_slew_net_0 and net11995 at 144.209 26.793 um
   fail rules/Corner_Spacing/M3: 2 ... _045165_ and net17340 at 184.167 66.750 um,
        eco_patch_slew_net_0 and net11995 at 144.207 26.796 um
   fail rule/M2.S.6: 2 of 'Min. corner-to-corner spacing between two M2 : 20nm'
   fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm'

The router keeps the layers' corner spacing (the technology LEF's
``LEF58_CORNERSPACING``) between nets that it routes, but it did not keep it
to the held nets, which it sees as fixed special wiring. Routing the named
neighbours again in the next round (attempt 4) left three new corner
faults, now between those neighbours and their own held neighbours, in a
database that sign-off's DRC checked (three M3.S.6 markers at (180.71,
53.31), (184.13, 69.88) and (149.39, 27.82) um). While this was traced, the
router's checker called a second time in one session reported the first
call's faults again: it keeps the design that it read first. The check
now runs in a session of its own after every round.

The stage that stands (attempt 5) keeps the held nets as they are and
makes every fault beside a rerouted net a routing blockage, 30 nm larger
than the fault on its layer, in the next round's scratch session only. The
second round left no fault beside the rerouted nets. ``make
held_route_bad_case`` shows the hold and release guards stopping a wired
held net and extra special wiring; the round loop's own stop (faults left
after six rounds) was not exercised on a bad input.

5. Sign-off run and own checks
==============================

``make final`` wrote the final database, GDS and netlist from
``5_4_patch.odb``, and ``signoff/pending`` was emptied. The full sign-off
run (the command that ``make signoff`` runs, at 12 cores, 988 s):

.. code-block:: text

   signoff run signoff/sussexite_agg.toml --record -j 12 --out build/signoff/full6
   SIGNOFF PASS sussexite_agg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================ ===================== =====================
Figure                       ``layout_r11``        ``layout_r12``
============================ ===================== =====================
Setup, every mode            +3.0 ps               +3.0 ps
Hold, every mode             +2.3 ps               +2.3 ps
Clock pin slew at TT         60.097 ps, 1 pin over 59.1 ps, none over
Data pin slew at SS          330.1 ps, 2 pins over none over 320 ps
Router rule faults           1 (M6 spacing)        0
DRC, LVS                     pass                  pass
Least fast macro lead        38.0 ps               40.4 ps
Power                        87.05 mW              87.04 mW
Static drop VDD / VSS        1.87% / 1.52%         1.87% / 1.52%
============================ ===================== =====================

The own checks (``make own_checks CHECK_THREADS=2
CHECK_SPEF_SLOW=build/flow/6_final.spef
CHECK_SPEF_FAST=build/flow/6_final.spef``) pass on the final database:
utilization 59.45%, SLVT share 8.13%, the clock tree (``clk`` skew 59.4 /
41.0 ps, port registers 24.7 / 8.7 ps, insertion 431.0 ps, macro lead at
least 40.4 ps fast and at most 105.8 ps slow), the release interval, scan
shift through every chain, the four-state reset and the memory BIST on the
final netlist. ``make own_checks_bad_cases`` saw every bad case fail for its
reason, the held route's included. The IR report at 1.25 times the
workload power is ``runs/ir_report_r12.txt`` (2.33% VDD at the bitmap
file, 1.89% VSS at the state file).

Not run on this database: a rebuild from an empty build folder through the
patch stage. A clean checkout of c162bbc (whose flow inputs up to the ECO
are those of c8586f9 by content) was rebuilt from an empty build folder
through global route repair, and every stage figure equalled
``layout_r11``'s (``3_place.txt``, ``4_cts.txt``, ``5_1_clock.txt``,
``5_1_repair.txt``, 43 minutes at 8 and 7 threads). Its detailed route was
stopped after a few minutes, since the patch stage's rounds and the
sign-off runs needed the memory; the detailed route, the ECO and the patch
were not rebuilt.

6. Views and their checks
=========================

``make views`` wrote the abstract and the timing models of the final
database, each corner in a session of its own, now with the block's
derates on the input check arcs and a second model per corner for min
analysis. ``make -k check_views_lef check_views_liberty_slow
check_views_liberty_fast check_views_netlist`` passed every item:

.. code-block:: text

   slow: PASS input setup   worst difference 5.2 ps (model less block) at in_data[248], 0 of 346 ports over 10 ps
         PASS input hold    worst difference 5.0 ps at ring_in_data[29]
         PASS output setup  worst difference -7.3 ps at out_bitmap[16]
         PASS output hold   worst difference 7.5 ps at scan_out[5]
   fast: PASS input setup   worst difference 2.0 ps at in_data[246]
         PASS input hold    worst difference 1.4 ps at ring_in_data[28]
         PASS output setup  worst difference -3.5 ps at out_bitmap[33]
         PASS output hold   worst difference 3.9 ps at out_data[35]
   check_views_netlist: every check passed (setup 3.0 ps, hold 6.0 / 2.3 ps, 0.0 ps apart)

The abstract passes too (735 pins on the outline, the notch free on every
layer). Against ``layout_r11``'s views, the input check arcs now carry the
block's 5% derates, which the model writer sets aside, and the early
model's clock-to-output arcs follow each output's earliest path; before,
input setup differed by up to 39.5 ps and output hold by up to 273.4 ps.
The remaining output differences (up to 7.5 ps) were then traced at the
slow corner, by timing the block's path and the model's arc to each
output from the clock pin with the derates removed. The following table
splits the model's later arrival at each port into
its parts, each derated as the path is (5% late, 5% early).

=============================== ==================== ====================
Model's arrival less block's    out_bitmap[16] setup scan_out[5] hold
=============================== ==================== ====================
Output load counted twice       +13.0 ps             +11.0 ps
Clock pin at 0 ps slew          -5.6 ps              -4.5 ps
Clock port driver               -0.1 ps              +1.1 ps
Sum                             +7.3 ps              +7.5 ps
Check's figure                  -7.3 ps              +7.5 ps
=============================== ==================== ====================

The writer takes each output's arrival at the block's 4 fF ``set_load`` as
if it were at the pin's own capacitance, and the top level's load is then
added again through the output buffer's table. The ``set_load 0`` that
the views stage gave the outputs after reading the SPEF changed neither
the arrival (720.042 ps) nor the load (4.182 fF). With ``set_driving_cell``
skipped, the clock pin was timed at 0 ps slew, and the clock trunk's
first stage ran 5.3 ps faster than in the block (26.997 ps against
32.287 ps), which the load-indexed arcs cannot recover at the top. The
views stage now skips ``set_load`` as it does ``set_driving_cell``, and
gives each input the slew of the constraints' BUFx4 from a first session
per corner (``clk`` 19.1 ps at slow, 9.7 ps at fast). Rewritten on the same
database with the changed views stage, the models agree to within
2.0 ps:

.. code-block:: text

   slow: PASS input setup   worst difference 2.0 ps (model less block) at scan_in[7], 0 of 346 ports over 10 ps
         PASS input hold    worst difference 1.4 ps at in_data[51]
         PASS output setup  worst difference 1.5 ps at out_bitmap[14]
         PASS output hold   worst difference 1.9 ps at ring_out_valid
   fast: PASS input setup   worst difference 1.2 ps at scan_in[7]
         PASS input hold    worst difference 1.0 ps at in_data[51]
         PASS output setup  worst difference 1.6 ps at out_bitmap[14]
         PASS output hold   worst difference 1.0 ps at ring_out_data[14]
   check_views_lef, check_views_netlist: every check passed (as above)
   views_bad_cases: every bad case failed for its reason

What remains is within the model format: one capacitance for the clock
pin, and arcs that do not follow the top level's own clock slew. The
fast corner's differences were not split into their parts, only measured
after the change. The views stage's new guard, which stops when the slew
file does not hold every input, was seen to stop on a file with one line
removed (349 of 350 inputs).
