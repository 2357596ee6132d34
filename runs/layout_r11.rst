===========
layout_r11
===========

``layout_r11`` rebuilds the design from an empty build folder at commit
e87ff7e and runs the routed ECO rounds on it, now that the extraction runs
in a session of its own (``runs/layout_r9.rst``, section 11).

1. Rebuild from an empty build folder
=====================================

The build folder was empty at the start. The stages ran with ``make`` at
the thread counts of ``layout_r10`` (synthesis to the clock tree at 8,
global route at 7, detailed route at 14), one after the other, with the
CI dry run of e87ff7e beside the synthesis and placement at low priority:

.. code-block:: text

   make cts FLOW_THREADS=8
   make global_route FLOW_THREADS=7
   make route FLOW_THREADS=14

Every figure up to global route repair equals ``layout_r10``'s (the stage
reports ``3_place.txt``, ``4_cts.txt``, ``5_1_clock.txt`` and
``5_1_repair.txt``), so the flow repeats exactly at these thread counts:

==================== ============ ============ ============ ============
Stage                Setup WNS    Hold fast    Cell area    Run time
==================== ============ ============ ============ ============
Placed               +5.0 ps      -10.4 ps     11,942.0 um2 586 s
Clock tree           -20.5 ps     +2.1 ps      12,842.5 um2 539 s
Clock balanced (GR)  -417.2 ps    -28.3 ps     12,857.5 um2 389 s
Global route repair  +20.7 ps     -60.3 ps     12,990.2 um2 230 s
==================== ============ ============ ============ ============

The global route took 470 s and ended with no overflow and 1,154,050 um
of wire, as in ``layout_r10``. The run times are shorter than
``layout_r10``'s (861 s, 508 s and 381 s for the three global route
sessions), which ran beside other work.

2. Guards of the flavour swaps
==============================

``make eco_swap_apply_bad_case`` (part of ``make own_checks_bad_cases``)
runs ``flow/eco_swap_apply.tcl`` on the floorplan database, which stands
in for the routed one, with lists of every cell and its master that
``scripts/eco_swap_lists.py`` writes from the database's own list
(``scripts/write_cell_list.tcl``). On this rebuild's floorplan database
(79,330 cells), in 71 s:

.. code-block:: text

   good list, _067055_ INVx1_ASAP7_75t_R to _L:  eco swap apply: 1 cells changed flavour
   a cell the database lacks:                     eco swap apply: no cell eco_no_such_cell in the routed database
   a master of another layout:                    eco swap apply: _067055_ from INVx1_ASAP7_75t_R to BUFx2_ASAP7_75t_R
   the list without its last cell:                eco swap apply: the list has 79329 cells, the database 79330

The apply step's guards are thus seen to fail on bad inputs. The choosing
step's guard in ``flow/eco_swap.tcl`` (a cell added, removed or given
another layout by its own swaps) has no bad case and stays unproven.

3. Routed ECO: the clock round and its incremental route
========================================================

The detailed route (``make route FLOW_THREADS=14``) converged to zero
violations in 13 passes with the same count at every pass as
``layout_r10`` (45,048, 10,349, 8,246, 757, ... 4, 0), in 4,126 s at a
peak of 39.3 GB on an otherwise idle machine. Extracted, before the ECO
(``5_3_eco_before.txt``), it reads as ``layout_r10`` did: setup -30.8 ps,
hold -57.3 ps slow and -66.8 ps fast.

``make eco`` (commit e87ff7e, 12 threads) then ran the clock round. Its
extraction ran in a session of its own, and its edits were those of
``layout_r10`` (``runs/layout_r9.rst``, section 8): a target of 400.8 ps
slow and 212.3 ps fast, 140 of 509 branch chains changed, 13 far leaf
buffers moved to their registers (all eight of pair 1's release gate
clone 8, four of pair 2's sums gate clone 7, one of pair 2's read gate
clone 4), seven kept, 267 nets to route, all with guides (195 s).

Its incremental detailed route (``eco_route_clock``, 2,788 s, peak
39.3 GB):

* Attempt 1 stopped with ``DRT-1231`` on the ``SE`` pins of
  ``u_slot_tracker.g_correction[1].u_correction_slot.late_bitmap[36]`` and
  ``u_multiply_array.carry_save_sum[296]``, and attempt 2, with those two
  scan enable nets unrouted, on ``u_slice[1].u_pair.release_sums[136]/SE``.
  The first pin is the one of ``layout_r10``'s attempt, so the error does
  not come from the extraction. A diagnostic session compared the
  routed and the edited databases: none of the three nets had lost its
  wire or moved a pin, and no cell within 2 um of the three registers had
  moved. The router's pin access of the incremental route leaves these
  pins without an access point on its own.
* Attempt 3 ran to the router's limit of 64 passes: 1,133 violations
  after the first pass, 561, 536, then 455 at every pass from the fourth
  on. Its report (``5_3_eco_clock_drc.rpt``): 195 shorts, 112 end-of-line
  keep-outs, 89 metal spacings, 35 cut spacings, 15 end-of-line spacings,
  9 cut shorts, most on the moved leaves' clock nets (for example
  ``clknet_3_2__leaf_clock_trunk_net_2_regs``, 40), on the three scan
  enable nets (``net13800``, 30) and against ``VSS`` and ``VDD`` (41 and
  35), spread over the die.

The repair round (``eco_repair``, 263 s) ran on this database's
extraction, whose shorts make it approximate: before repair, setup
-25.0 ps, hold -6.4 ps slow and -25.1 ps fast, 29 slew and capacitance
violations. One register file clock stage went to regular Vt; repair
inserted 4 buffers on 11 slew-limited nets and 257 hold buffers (242
endpoints), and resized 6 cells for setup (its own figure +1.2 ps); 531
nets to route. Its incremental route was stopped in its first pass, since
it would start from the clock round's 455 violations.

4. Routed ECO: the repair round routed in full
==============================================

The signoff tool's notes on ECOs name destroying every wire and keeping
the guides as the route that served where an incremental one did not.
Every one of the 83,344 wired nets of the repair round's edited database
has guides (read by a diagnostic session), so ``eco_route.tcl`` now takes
a round named in ``ECO_FULL_ROUTE`` (the repair round by default) and
removes every signal wire before the detailed route. The repair round's
database holds both rounds' edits, so this one route carries the clock
round's moves and the repair round's buffers. The ECO went on from the
saved databases of the steps before it (commit b1f35f5):

.. code-block:: text

   make eco ECO_STEPS="eco_route_repair eco_swap eco_swap_apply"

The full route converged: 43,591 violations after the first pass
(45,048 in the detailed route of section 3), then 10,154, 8,305, 622,
227, 195, 147, 74, 74, 13, 13, 8, 8, 8, 8, 7, 17, 1, 1 and **0 after 20
passes**, in 51 minutes at 12 threads. The stage then failed on its own
placement check after fill (``DPL-0033``): ``place10816`` overlapped
``_107964_``. Setup repair had sized ``place10816`` up from BUFx3 to
BUFx4f at its place, and ``eco_edit`` locked every cell whose place was
unchanged before legalising, so the larger buffer was not moved off its
neighbour. The stage writes its database only after that check, so the
route was lost.

``eco_edit`` now locks only cells with their old master at their old
place, and checks the placement before it writes the edited database, so
such a fault stops the edit session rather than the route (commit
6f10b8a). The clock round changes no master in place (a comparison of
``5_route.odb`` and ``5_3_eco_clock_edit.odb``: 24 cells moved, 206 added,
334 removed, none with a new master at its old place), so its saved
databases stand, and the ECO went on from the repair round:

.. code-block:: text

   make eco ECO_STEPS="eco_repair eco_route_repair eco_swap eco_swap_apply"

5. Routed ECO: the full route, the last violation and the swaps
===============================================================

``eco_repair`` gave the same edits as in section 4 (4 slew buffers, 257
hold buffers, 6 cells resized, 531 nets), and now passed its placement
check. The full route of its database (``eco_route_repair``, 4,501 s at
12 threads, peak 40.2 GB) went 43,567, 10,129, 8,357, 649, 266, 150, 139,
107, 94, 66, 28, 20, 20, 14, 14, 14, 14, 18, 5, 5, 5 and then 1 violation
at every pass to its end:

.. code-block:: text

   violation type: Metal Spacing
     srcs: obstruction: (30 of them) net:net17405
     bbox = (153.7310, 100.7360) - (153.7920, 100.7680) on Layer M6

The fault lies at the notch's inner corner, between one net's M6 wire and
the routing obstruction over the notch. ``eco_fix.tcl`` (commit b145194)
takes the nets that such a report names, removes their wires, routes them
again incrementally and fails unless that route ends clean; the flavour
swaps are chosen on the repair round's extraction and applied to its
database. ``eco_fix`` reads only the repair round's database, so it ran
beside ``eco_swap``, whose output it does not use. It did not serve: its
incremental route of the one net counted 77 violations after its first
pass and 76 after its second, and then stopped with ``DRT-1231`` on
``u_config_ring.shadow[196]/SE``, a scan enable pin of a net it had not
touched, as in the clock round. It was stopped, and is not a default
step (``ECO_STEPS``). The final database is therefore the repair round's
full route with the swaps applied (``make eco ECO_STEPS=eco_swap_apply
ECO_INPUT=5_3_eco_repair``, then ``make final``), and carries that one
M6 spacing fault.

While ``eco_fix`` ran, a ``make final`` queued behind the ECO found the
ECO's scripts changed (``eco_fix.tcl`` had been added) and started the
whole ECO again; it was stopped in its clock round's route, after its
``eco_clock`` had written ``5_3_eco_clock_edit.odb`` again from the same
inputs. No database that the final stage read was rewritten.

``eco_swap`` on the repair round's extraction (``5_3_eco.txt``):

.. code-block:: text

   branch trim u_slice[2].u_pair.u_sums_gate.u_cell_clone_7       429.3 ->   422.6 ps (median 397.8), 1 of 10 stages faster
   branch trim u_slice[1].u_pair.u_release_gate.u_cell_clone_8    439.8 ->   425.2 ps (median 397.8), 2 of 10 stages faster
   slew swaps: round 2, 1 drivers, 0 faster, 2 slew violations left
   setup swaps: round 0, 1 failing endpoints, worst 3.0 ps, 11 cells faster
   eco swap: 23 cells changed flavour, no cell added, removed or resized

============== ================== ================== ==================
Figure         Routed, before ECO After clock round  After the ECO
============== ================== ================== ==================
Setup WNS slow -30.8 ps           -25.0 ps           +3.0 ps
Hold WNS slow  -57.3 ps           -6.4 ps            +5.9 ps
Hold WNS fast  -66.8 ps           -25.1 ps           +2.3 ps
Hold TNS fast  -888 ps            -353 ps            0
Cells          82,340             --                 82,473
Cell area      12,990 um2         --                 12,996.2 um2
SLVT share     8.0%               --                 8.1%
============== ================== ================== ==================

The middle column is read on the clock round's database with its 455
routing faults, so it is approximate. Two slew violations stay on nets
whose drivers have no faster flavour.

6. Final stage and the full sign-off run
========================================

``make final`` wrote ``6_final.odb``, the GDS and the netlist from the
ECO's database (the scripts of commit f4cc140; no short path end to trim).
The full sign-off run, the command that ``make signoff`` runs, at 12
cores, took 1,229 s:

.. code-block:: text

   signoff run signoff/sussexite_agg.toml --record -j 12 --out build/signoff/full
   SIGNOFF FAIL sussexite_agg (not signed off): 24 passed; failed: routing, slack;
     open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   fail pending/*: nothing fails under the pending row sussexite_agg:slack: remove the row
   fail rules/Metal_Spacing/M6: 1 in .../routing/violations.txt: net17405 and obstruction: ... at 153.762 100.752 um
   fail slew/func/TT (clocks): 60.097 ps (at most 60), u_egress.entries[2].entry_data[244]$_DFF_P_/CLK; 1 of 14984 pins over
   fail slew/func/SS: 2 pins over; worst u_multiply_array.u_carry_save_gate.u_cell/SE 0.3301 ns (at most 0.32),
        u_multiply_array.u_carry_save_gate.u_cell_clone_1/SE 0.326 ns (at most 0.32)
   (TT and FF, and the shift and mbist modes: the same two pins, 324.0 to 329.8 ps)

**Setup and hold now pass in every mode and corner**: setup +3.0 ps
(``setup_slack_ns`` 0.003045) and hold +2.3 ps (``hold_slack_ns``
0.002333), so the pending slack row of ``layout_r10`` failed as stale.
DRC and LVS pass; the router rule check fails on the one M6 spacing
fault of section 5. The clock pin slew miss fell from 13 pins up to
150.7 ps to one pin 0.1 ps over; the data slew misses from 7 and 15 pins
up to 336.4 ps to the two scan enable pins of one clock gate and its
clone. Power is 87.05 mW; static drop 1.87% on VDD (13.1 mV at the bitmap
file) and 1.52% on VSS (10.6 mV at the state file), at most 2.4%.
Coverage (98.97% of lines, 98.58% of branches) and mutants (93.3%, 80%)
are as before.

The own checks on the final database with its extracted SPEF (``make
own_checks CHECK_THREADS=2 CHECK_SPEF_SLOW=build/flow/6_final.spef
CHECK_SPEF_FAST=build/flow/6_final.spef``, beside the sign-off run):
utilization (59.45%), SLVT share (8.13%), release interval, scan shift
through every chain, the four-state reset and the memory BIST on the
final netlist pass; ``make own_checks_bad_cases`` saw every bad case fail
for its reason, the ECO apply cases of section 2 included. The clock
tree check fails one item of twelve:

.. code-block:: text

   clock     corner registers      min   median      max     skew  port regs port mean port offset
   clk       slow       14551    371.6    397.8    431.0     59.5       1811     396.8       24.7
   clk       fast       14551    199.3    211.5    240.3     41.0       1811     212.3        8.7
   ring_clk  slow         433    142.0    158.5    163.1     21.1         84     147.9        5.9
   ring_clk  fast         433     70.0     79.4     82.9     12.9         84      75.0        5.0
   u_slice[2].u_pair.u_bank_high.u_macro        clk         81.0       38.0
   FAIL clk fast macro clock lead            38.0 ps least (at least 40 ps)

============================ ===================== =====================
Figure                       ``layout_r10``        ``layout_r11``
============================ ===================== =====================
Setup, every mode            +12.8 ps              +3.0 ps
Hold, every mode             -42.0 ps (28 at FF)   +2.3 ps
Clock pin slew at TT         150.7 ps, 13 pins     60.097 ps, 1 pin
Data pin slew at SS          336.4 ps, 7 pins      330.1 ps, 2 pins
Router rule faults           0                     1 (M6 spacing)
DRC, LVS                     pass                  pass
``clk`` skew slow / fast     92.3 / 88.3 ps        59.5 / 41.0 ps
Least fast macro lead        32.1 ps               38.0 ps
Insertion, slow              473.5 ps              431.0 ps
Power                        87.38 mW              87.05 mW
Static drop VDD / VSS        1.87% / 1.52%         1.87% / 1.52%
============================ ===================== =====================

``signoff/pending`` now lists exactly the four open items with these
figures (routing, clocks, electrical, and the own check's macro lead), and
the slack row is gone. A second sign-off run with that list followed
(section 7). Each open item needs a wire change at a few places; the
incremental ECO route of this router did not converge on this design in
three tries (``layout_r10``'s clock round, ``layout_r11``'s clock round
and ``eco_fix``), while full routes from guides converge in 70 to 75
minutes, so the next step is one more full-route round with the four
fixes: the net at the notch given a guide off the obstruction, a stronger
driver for the carry save gates' test enable, a leaf buffer nearer
``u_egress.entries[2]``, and one chain stage less before pair 2's high
bank.

7. Second sign-off run, views and their checks
==============================================

With ``signoff/pending`` brought to the four open items, the same
sign-off command ran again on the same database (1,310 s, beside the
views checks):

.. code-block:: text

   signoff run signoff/sussexite_agg.toml --record -j 12 --out build/signoff/full2
   SIGNOFF OPEN sussexite_agg (not signed off): 25 passed; open: routing, clocks, electrical;
     not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack passes (72 of 72 items), and every figure equals section 6's.

``make views`` wrote the abstract and a timing model per corner, each in
a session of its own, from this final database. The checks ran with
``make -k check_views_lef check_views_liberty_slow check_views_liberty_fast
check_views_netlist``: the abstract passes every item (735 pins on the
outline, the notch free on every layer); the netlist and SPEF read back
reproduce the flow's figures exactly (setup 3.0 ps, hold 5.9 / 2.3 ps,
0.0 ps apart); the timing models pass output setup and the port arcs and
fail input setup, input hold and output hold, as in every run before
(``runs/checks_r5.rst``, the model writer's limit):

.. code-block:: text

   slow: FAIL input setup   worst difference 39.5 ps (model less block) at in_job[8], 332 of 346 ports over 10 ps
         FAIL input hold    worst difference 32.1 ps at scan_in[1], 346 of 346 ports over 10 ps
         PASS output setup  worst difference -7.3 ps at out_bitmap[16], 0 of 385 ports over 10 ps
         FAIL output hold   worst difference 273.4 ps at out_bitmap[50], 385 of 385 ports over 10 ps
   fast: FAIL input setup   worst difference 23.7 ps at out_ready, 324 of 346 ports over 10 ps
         FAIL input hold    worst difference 18.5 ps at scan_in[1], 311 of 346 ports over 10 ps
         PASS output setup  worst difference -3.5 ps at out_bitmap[33], 0 of 385 ports over 10 ps
         FAIL output hold   worst difference 191.0 ps at out_bitmap[50], 352 of 385 ports over 10 ps

The top level therefore times the block flat from ``6_final.v`` and
``6_final.spef`` (``doc/integration.rst``).
