==================================================================
Run layout_r9: gap between stacked banks; layout_r7 extracted
==================================================================

1. layout_r7 on extracted parasitics
====================================

``layout_r7``'s routed database (``5_route.odb``, 4 open route
violations, no ECO) was extracted with the kit's rules (``extract_routed``
of ``flow/eco_common.tcl``, 281 s, 2.9 GB at 4 threads) and judged by the
own clock tree check (``scripts/check_clock_tree.tcl`` with the SPEF for
both corners) and by the flow's stage report. These are the first figures
of the clock regions and trunk after detailed routing.

.. code-block:: text

   clock     corner registers      min   median      max     skew  port regs port mean port offset
   clk       slow       14551    382.0    411.3    441.2     59.2       1811     403.8       30.6
   clk       fast       14551    204.3    217.5    237.8     33.6       1811     216.6       21.2
   ring_clk  slow         433    112.9    318.3    354.2    241.3         84     199.3       78.8
   ring_clk  fast         433     34.8    158.1    186.7    151.9         84     104.2       63.6

   u_bitmap_file.u_macro                        wclk        83.3       27.3
   u_slice[1].u_pair.u_bank_high.u_macro        clk         79.8       39.2
   u_state_file.u_macro                         wclk        77.6       22.5

   PASS clk slow register skew               59.2 ps (at most 100 ps)
   PASS clk slow port register offset        30.6 ps from their mean over 1811 registers (at most 50 ps)
   PASS clk fast register skew               33.6 ps (at most 50 ps)
   PASS clk fast port register offset        21.2 ps from their mean over 1811 registers (at most 25 ps)
   PASS clk slow insertion delay             441.2 ps (at most 600 ps)
   FAIL ring_clk slow register skew          241.3 ps (at most 100 ps)
   FAIL ring_clk fast register skew          151.9 ps (at most 50 ps)
   FAIL clk fast macro clock lead            22.5 ps least (at least 40 ps)
   PASS clk slow macro clock lead            108.7 ps most (at most 110 ps)

The ``clk`` tree holds on routed wires: skew 59.2 ps slow and 33.6 ps fast
(42.0 and 27.2 ps on global route parasitics), port registers within
30.6 and 21.2 ps of their mean, insertion 441.2 ps (455.6 ps). ``ring_clk``
had no tree in ``layout_r7``; the tree stage builds one since
``layout_r8``. The register files' leads moved with detailed routing, from
46.5 ps fast and 115.8 ps slow on global route parasitics to 22.5 to
27.3 ps fast and 77.6 to 83.3 ps slow, and one bank reads 39.2 ps fast.
Their ratio of slow to fast lead (3.4) is wider than a chain stage's
(about 2), so neither adding nor removing a whole stage meets both
bounds. The ECO's repair round now trims such a lead by swapping single
stages of the macro's clock path between threshold voltage flavours
(``macro_vt_trims``, ``flow/clock_balance.tcl``), which changes no wire.

Setup and hold, extracted, before any ECO (``r7_extracted.txt``):

============== ========== ============
Figure         Slow       Fast
============== ========== ============
Setup WNS      -97.1 ps   +171.8 ps
Setup TNS      -3,898 ps  0
Hold WNS       -15.3 ps   -69.9 ps
Hold TNS       -143 ps    -3,894 ps
============== ========== ============

Setup went from -3.6 ps after the global route repair to -97.1 ps. The
worst path is a bank's BIST compare (``u_slice[2].u_pair.u_bank_high``,
``test_expect`` to ``bist_fail``), with 259.6 ps and 230.8 ps slews at a
BUFx2 driving 23 loads (39.9 fF) and an AO22x1 (19.8 fF), and the capture
register 53 ps earlier than the launch. Over all nets above 2 fF the
extracted capacitance was 1.09 times the global route estimate at the
median and 1.27 times at the 90th percentile (total 194.7 against
187.4 pF). The global route repair therefore keeps margins from
``layout_r9`` on: 20% on slew and capacitance, 25 ps on setup.

2. layout_r9: stacked banks apart, macro lead trim, repair margins
==================================================================

``layout_r9`` starts from the unchanged synthesis and was built with
``scripts/flow_steps.sh`` at 8 threads in a build folder of its own
(commits 27f2caf to the global route repair's margins). Its changes:

* Floorplan: the banks of a column stand 0.096 um (two M4 pitches) apart
  instead of abutting, for ``layout_r7``'s four remaining route
  violations. The floorplan check gained the item ``stacked banks
  0.024 um apart`` and fails on its bad case (an older floorplan with
  abutting banks); on ``layout_r9`` it reads 0.096 um, and every item of
  the check passes on the floorplan and the placed database.
* Macro clock lead: the finer trim of ``macro_vt_trims``. In this run the
  tree stage swapped the bitmap file's clock buffer on parasitics that the
  swap itself had dropped, reading 108.6 ps fast where the lead was
  28.4 ps (fixed in 4034178 before the global route stages; the global
  route clock stage makes every macro clock buffer a BUFx12 again, so the
  wrong swap did not outlive the tree stage).
* Global route repair with 20% slew and capacitance margins and 25 ps
  setup margin (section 1).

============================ =========== ============ ========== ========= ========= ===========
Stage                        Setup WNS   Setup TNS    Hold slow  Hold fast Overflow  Cell area
============================ =========== ============ ========== ========= ========= ===========
Placed                       +5.0 ps     0            -6.3 ps    -10.4 ps  --        11,942 um2
Clock tree                   -20.5 ps    -70.5 ps     +14.3 ps   +2.1 ps   --        12,842 um2
Global route parasitics      -561.9 ps   -70,080 ps   -57.0 ps   -60.1 ps  3         12,842 um2
Clock balanced               -554.9 ps   -61,259 ps   -1.8 ps    -10.8 ps  3         12,856 um2
Global route repair          -1.4 ps     -1.4 ps      -1.8 ps    -10.7 ps  3         13,069 um2
============================ =========== ============ ========== ========= ========= ===========

Run times: floorplan, scan swap and grid 77 s, placement 599 s, scan
stitch 86 s, placement repair 328 s, clock tree 744 s, global route
1,124 s, clock balance 517 s, repair 459 s.

The clock tree stage's worst path after its repair is an input port
(``in_job[0]`` to a correction slot's ``key_equal``), -20.5 ps, which the
global route repair closed. On the balanced tree's global route
parasitics (``5_1_clock``) the own clock tree check passes every item for
both clocks:

.. code-block:: text

   clock     corner registers      min   median      max     skew  port regs port mean port offset
   clk       slow       14551    409.1    431.8    450.0     40.9       1811     431.8       15.8
   clk       fast       14551    216.1    230.5    255.9     39.8       1811     231.7       24.1
   ring_clk  slow         433    154.4    169.5    174.3     19.8         84     159.0        4.6
   ring_clk  fast         433     75.6     84.5     87.6     12.0         84      79.6        4.0

   PASS clk fast macro clock lead            41.3 ps least (at least 40 ps)
   PASS clk slow macro clock lead            108.1 ps most (at most 110 ps)
   check_clock_tree: all checks passed

The chains alone brought every macro inside its window in three rounds
(bitmap file 44.8 ps fast and 102.6 ps slow with five stages, state file
41.6 and 98.2 ps), so the trim swapped nothing. The fast port register
offset, 24.1 ps against 25, has the least room.

Global route ended with 3 overflowing M4 edges in one row of cells over
pair 1's low bank, x 88.35 to 90.06 um, y 107.73 to 108.30 um, and the
router asked for a 12% adjustment on M4 (GRT-0704). The guides of the
nets named at those edges (read from ``5_1_global_route.odb``) show why:
``wd_in`` nets of that bank from drivers in the west logic, read data nets
of it and nets from the west logic to the slice channel all cross the bank
in that row on M6, the only horizontal signal layer over a low bank, and
one net's guide runs on M4 for 2.2 um inside the bank's east edge, where
the bank obstructs M4.

A detailed route of ``layout_r9`` was started with
``FLOW_ALLOW_OVERFLOW=1`` as a fall-back and stopped in its pin access
step, about 8 minutes in, once the global route settings below were
chosen; it gave no figure.

3. layout_r9b: M4 derated 12%
=============================

``layout_r9``'s clock tree database, global route with 12% on M4 (15% on
M5 to M7), 7 threads: 2 overflowing edges, one again over pair 1's low
bank (x 84.93 to 85.50 um, same row) and one at the notch's inner corner
(x 152.76 to 153.33 um, y 94.05 to 94.62 um), and the router asked for
11% (GRT-0704). The run was stopped during its clock stage.

4. layout_r10: the make flow in the project's build folder
==========================================================

From here the run is the project's own ``make`` flow in ``build/flow``
(commit b2bdcca and later), so that a later ``make signoff`` starts from
its stamps. Synthesis, floorplan and placement are ``layout_r9``'s: their
inputs' content is unchanged since that run, and their stamps were written
by ``scripts/run_stage.sh`` over those inputs (``make`` then reported
both stages up to date). The tree stage ran again with the corrected
trim (``make cts``, 938 s), and global route with 10% on M4 and 8% on M6
(``make global_route``, 7 threads). A copy of the scripts with 8% on M4 to
M7 (``layout_r10b``) routed the same tree beside it and was stopped
after its global route.

============ ============== ============== ============== ==============
Layer        ``layout_r9``  ``layout_r9b`` ``layout_r10`` ``layout_r10b``
============ ============== ============== ============== ==============
M4 derate    15%            12%            10%            8%
M6 derate    15%            15%            8%             8%
M5, M7       15%            15%            15%            8%
Overflow     3              2              0              0
Wire length  1,213,425 um   --             1,154,050 um   1,145,272 um
Route time   16:55          --             12:06          9:00
============ ============== ============== ============== ==============

In ``layout_r10`` the final table reads 33.5% on M4 and 27.2% on M6, with
no overflow on any layer; the non-default rule stayed on all 24 trunk
nets. ``layout_r10b`` also ended without overflow. Both reached zero in
the router's extra iterations (17 and 14 of 20 had started).

5. layout_r10: clock balance and repair on global route parasitics
==================================================================

============================ =========== ============ ========== ========= ========= ===========
Stage                        Setup WNS   Setup TNS    Hold slow  Hold fast Overflow  Cell area
============================ =========== ============ ========== ========= ========= ===========
Clock tree                   -20.5 ps    -70.5 ps     +10.8 ps   +2.1 ps   --        12,843 um2
Global route parasitics      -422.5 ps   -45,799 ps   -38.2 ps   -43.2 ps  0         12,843 um2
Clock balanced               -417.2 ps   -37,039 ps   -6.0 ps    -28.3 ps  0         12,858 um2
Global route repair          +20.7 ps    0            -50.7 ps   -60.3 ps  0         12,990 um2
============================ =========== ============ ========== ========= ========= ===========

Run times: global route 861 s, clock balance 508 s, repair 381 s. The
repair's 25 ps setup margin was met to +20.7 ps (input ports to the
ingress and the correction slots lead the list). The worst hold after it
is scan shift: ``SI`` of pair 1's ``release_sums`` registers, -50.5 ps
slow and -60.0 ps fast, links between clock branches that the ECO's hold
repair buffers (design review, row 34).

Own clock tree check on the balanced tree's global route parasitics
(``5_1_clock``):

.. code-block:: text

   clock     corner registers      min   median      max     skew  port regs port mean port offset
   clk       slow       14551    400.8    431.9    477.1     76.3       1811     431.2       16.3
   clk       fast       14551    214.2    230.7    275.4     61.2       1811     231.5        9.0
   ring_clk  slow         433    153.7    169.5    175.6     21.9         84     160.0        6.3
   ring_clk  fast         433     75.3     84.4     88.7     13.4         84      80.8        5.5

   FAIL clk fast register skew               61.2 ps (at most 50 ps)
   PASS clk fast macro clock lead            41.5 ps least (at least 40 ps)
   PASS clk slow macro clock lead            107.5 ps most (at most 110 ps)
   check_clock_tree: 1 checks failed

Every other item passes. The fast skew comes from seven registers of pair
2's ``sums_register`` (bits 393 to 427) behind clock gate clone 7 of
``u_sums_gate``, at 477.1 ps slow and 275.4 ps fast, 23 and 29 ps after
the next latest registers. Their subtree runs from the gate at (167.0,
65.6) um to a buffer at (167.0, 50.8) um and a leaf buffer, with the tree
builder's dummy load beside it, at (150.2, 49.1) um, while the registers
stand at x 163 to 167 um, y 68 to 71 um. The balance works on a gate's
median: this gate clocks 76 registers, whose median arrives at 434.1 ps
slow and 239.0 ps fast (the target was 435.8 ps), so the seven registers
on one leaf of the gate's own tree are not seen (read by running
``clock_branches`` on ``5_1_clock`` with its SPEF). It is open: the
balance must judge a gate's leaves as well as its median, or the tree
stage must keep a leaf buffer at its registers.

6. layout_r10: detailed route
=============================

``make route`` started the detailed route on ``layout_r10``'s repaired
global route (no overflow, so no escape variable was given) at 14 threads,
with nothing large beside it except the CI dry run of 268395d at low
priority for its first hour. It converged to **zero violations** in 13
passes (0 to 12), in 9,367 s at a peak of 39.3 GB, and the antenna check
found nothing. Fill went in and ``5_route.odb`` was written.

====== ======================= =======================
Pass   ``layout_r7``           ``layout_r10``
====== ======================= =======================
0      46,599                  45,048
1      10,628                  10,349
2      9,483                   8,246
3      871                     757
4      448                     206
5      361                     166
6      334                     147
7      333                     99
8      302                     60
9      ...                     60
10     ...                     4
11     ...                     4
12     ...                     0
end    4 after 61 passes       0 after 13 passes
time   11,372 s, 12 threads    9,367 s, 14 threads
====== ======================= =======================

After pass 7, 77 of the 99 markers lay at the slice channel's south mouth
(x 90 to 130 um, y 50 to 60 um) and 17 at the notch's inner corner
(x 150 to 160 um, y 90 to 100 um), read from the pass's report
(``5_2_route_drc.rpt-7.rpt``); the router cleared both. None lay where
the banks of a column meet, where ``layout_r7`` kept its last four.

7. layout_r10 on extracted parasitics, before its ECO
=====================================================

``5_route.odb`` was extracted as in section 1 (230 s, 2.6 GB at 6
threads) and judged by the stage report and the own clock tree check. No
ECO, final stage or sign-off run was made on it in this record.

============== ========== ============ ================ ================
Figure         Slow       Fast         ``layout_r7``    ``layout_r10`` GR
============== ========== ============ ================ ================
Setup WNS      -30.8 ps   +196.5 ps    -97.1 ps         +20.7 ps
Setup TNS      -121 ps    0            -3,898 ps        0
Hold WNS       -57.3 ps   -66.8 ps     -15.3 / -69.9 ps -50.7 / -60.3 ps
Hold TNS       -229 ps    -888 ps      -143 / -3,894 ps --
============== ========== ============ ================ ================

The repair margins of section 2 held most of the way: setup fell by
51.5 ps from global route to extraction (93.5 ps in ``layout_r7``), and
the worst paths are now the release reader's ``issue_beat`` to the
multiply array's ``input_sums`` (-30.8 and -24.7 ps).

.. code-block:: text

   clock     corner registers      min   median      max     skew  port regs port mean port offset
   clk       slow       14551    334.5    410.5    473.5    139.0       1811     401.4       31.4
   clk       fast       14551    173.4    217.5    275.4    102.1       1811     214.8       16.6
   ring_clk  slow         433    142.5    158.6    162.8     20.3         84     148.4        5.9
   ring_clk  fast         433     70.2     79.3     82.6     12.4         84      75.2        5.0

   FAIL clk slow register skew               139.0 ps (at most 100 ps)
   FAIL clk fast register skew               102.1 ps (at most 50 ps)
   FAIL clk fast macro clock lead            23.5 ps least (at least 40 ps)
   check_clock_tree: 3 checks failed

Port register offsets (31.4 / 16.6 ps), insertion (473.5 ps) and every
``ring_clk`` item pass. The earliest registers are pair 1's
``release_sums``, at 334.5 ps slow and 173.4 ps fast, about 76 ps before
the median: on global route parasitics this gate's clone 7 had been the
late branch that the balance moved onto the trunk net
``clock_trunk_net_2_regs`` with a chain of three, and after detailed
routing it arrives early. The latest are the seven registers of section 5
(473.5 ps). The register files lead by 23.5 to 28.3 ps fast and 67.2 to
73.0 ps slow, as in ``layout_r7``. These are the inputs of the ECO's clock
round (chains on early branches, then the lead trim of its repair round)
and its hold repair; the late leaf needs a change that chains cannot give.

8. layout_r10: the routed ECO rounds, stopped
=============================================

The ECO's clock round (``eco_clock.tcl``) was run on ``5_route.odb``
(commit 232dd33 and f254e9c, 8 threads). On the extracted parasitics it
set a target of 400.8 ps slow and 212.3 ps fast, changed the chains of
140 of 509 branches and found six late branches with no chain to remove
(pair 1's release gate clone 8 36.7 ps over, pair 2's sums gate clone 7
28.8 ps over, four more 19 to 28 ps over). Its far leaf rule
(``far_leaf_moves``, 20 ps after the median and 12 um) moved 13 leaf
buffers to their registers' centre: all eight of the release gate clone
8, four of the sums gate clone 7 and one of pair 2's read gate clone 4,
35.3 um for the late leaf of section 7. Seven more far leaves were kept,
since their branches' chains changed in the same round. 267 nets lost
their wires, all with global route guides.

Its detailed route did not serve:

* First attempt (1,335 s, 41.7 GB peak): the router stopped with
  ``DRT-1231`` on ``u_slot_tracker.g_correction[1].u_correction_slot.late_bitmap[36]``'s
  ``SE`` pin, a scan enable net of 45 pins that the edits had not touched
  and whose cell had no new neighbour within 1.5 um.
* Second attempt, with that net's wire removed first (``eco_route.tcl``
  now does this for a named pin, and retries): the first pass counted no
  violations at 10% and 20% of the die, then 1,776,870 at 30% and
  2,851,327 at 60% after 24 minutes, at 43.6 GB of the machine's 47. The
  run was stopped, since a pass of that size could neither converge nor
  fit the memory.

With no time left in this session for a routed ECO that converges, the
ECO became a threshold voltage swap on the routed database
(``eco_swap.tcl``, section 9): cells change flavour within the same
layout, so no wire changes and the extraction stays valid. The routed
rounds stay in ``flow/`` and run with ``ECO_STEPS`` named on make's
command line; the leaf moves and hold buffers they would give are not in
the signed database.

9. layout_r10: threshold voltage ECO
====================================

``make eco`` with ``ECO_STEPS = eco_swap eco_swap_apply`` (commit
bcb678f, 8 threads): ``eco_swap.tcl`` extracts ``5_route.odb``, chooses
flavour swaps on those parasitics and writes the list of masters;
``eco_swap_apply.tcl`` applies the list to ``5_route.odb`` as the router
wrote it. A first version wrote the extracted database itself: extraction
reorders every net's wires, and KLayout joined four short path ends of
that DEF on scan enable nets, which ``final.tcl`` refuses. From the log:

.. code-block:: text

   branch trim u_slice[1].u_pair.u_release_gate.u_cell_clone_7  335.6 -> 383.6 ps (median 410.5), 5 of 7 stages slower
   macro fast trim u_bitmap_file.u_macro     fast 36.1 slow 104.0, 6 of 6 stages faster
   macro fast trim u_state_file.u_macro      fast 32.1 slow  99.4, 6 of 6 stages faster
   slew swaps: round 0, 5 drivers, 4 faster, 23 slew violations left
   slew swaps: round 2, 2 drivers, 0 faster, 22 slew violations left
   setup swaps: round 0, 10 failing endpoints, worst 8.9 ps, 66 cells faster
   hold swaps: round 0, 93 failing endpoints, 96 cells slower, 0 undone, hold -42.0 ps, setup 8.9 ps
   hold swaps: round 2, 28 failing endpoints, 0 cells slower, 0 undone, hold -42.0 ps, setup 8.9 ps
   eco swap: 185 cells changed flavour, no cell added, removed or resized

``repair_timing -sequence vt_swap`` was tried first and crashed on its
first swap (signal 11 in the global router's database callback), so the
swaps are the stage's own. The stage report (``5_3_eco.txt``, extracted
parasitics, scan enable free):

============== ================ ================
Figure         Before the ECO   After the ECO
============== ================ ================
Setup WNS slow -30.8 ps         +8.9 ps
Setup TNS slow -121 ps          0
Hold WNS slow  -57.3 ps         +9.4 ps
Hold WNS fast  -66.8 ps         -42.0 ps
Hold TNS fast  -888 ps          -239 ps
SLVT share     8.0%             8.2%
============== ================ ================

The 28 hold endpoints left at the fast corner are scan links from a
register's QN straight to the next one's SI, with no cell between but
the launching register, which already took RVT: pair 1's
``release_sums`` between the early release gate clone 7 (383.6 ps after
its trim) and its later clones (worst -42.0 ps), pair 2's
``sums_register``, and a few more under 16 ps. They need hold buffers,
and so a routed ECO. Before the ECO, ``report_check_types -max_slew``
on section 7's extraction listed 29 input pins over the slow corner's
320 ps limit (worst 336.4 ps); the 22 left after the slew swaps lie on
nets whose drivers are already SLVT. The stage's guards (a cell added, removed or given another
layout stops it; the apply step stops on a cell or master it cannot
match) were not seen to fail on a bad input, so they are listed here as
unproven. (Later, ``make eco_swap_apply_bad_case`` saw the apply step's
three guards fail on bad lists; the choosing step's guard is still
unproven, ``runs/layout_r11.rst``.) The register files' fast lead rose from 27.5 and 23.5 ps to
36.1 and 32.1 ps, still under the plan's 40 ps floor; their paths have no
faster flavour left.

10. layout_r10: final stage and the full sign-off run
=====================================================

``make final`` wrote ``6_final.odb`` and the GDS from the flavour ECO's
database (no short path ends to trim). The full sign-off run, the same
command as ``make signoff`` runs, at 12 cores, took 2,659 s:

.. code-block:: text

   signoff run signoff/sussexite_agg.toml --record -j 12 --out build/signoff/full
   SIGNOFF OPEN sussexite_agg (not signed off): 25 passed; open: slack, clocks, electrical;
     not applicable: frozen, antenna, rebuilt, levels, faults, record

Routing (the router rules), DRC and LVS pass for the first time: the
routed database of section 6 carries no violation into the GDS. (A run
of ``--only routing,drc,lvs`` on ``5_route.odb`` before the ECO, in a
folder of links, gave the same three passes; the ECO changes no wire.)
The open items, with the tool's lines:

.. code-block:: text

   fail hold/func/TT:  -0.019031 ns, release_sums[406]/QN to release_sums[499]/SI; 4 of 32449 endpoints miss
   fail hold/func/FF:  -0.041985 ns, the same link; 28 of 32449 endpoints miss, by 0.239 ns in all
   (shift and mbist: the same figures)
   fail slew/func/SS:  7 pins over; worst _078303_/B 0.3364 ns (at most 0.32)
   fail slew/func/FF:  15 pins over; worst _070950_/B1 0.3264 ns (at most 0.32)
   fail slew/func/TT (clocks): 150.72 ps (at most 60), u_slice[2].u_pair.sums_register[427]/CLK; 13 of 14984 pins over

Setup passes in every mode (+12.8 ps, the run's ``setup_slack_ns``).
The hold misses are the scan links of section 9; the clock pin slew is
the far leaf of section 7 (seven registers) and six more pins, which
the routed ECO's leaf move was to mend; the data slews are those of
section 9. Power is 87.38 mW, and static drop 1.87% on VDD and 1.52% on
VSS (at most 2.4%), 2.34% and 1.90% at 1.25 times the workload power
(``runs/ir_report_r10.txt``, ``make ir_report_excerpt VIEWS_RUN=layout_r10
IR_EXCERPT=runs/ir_report_r10.txt``).

Own checks on the final database with its extracted SPEF (``make
own_checks CHECK_SPEF_SLOW=build/flow/6_final.spef
CHECK_SPEF_FAST=build/flow/6_final.spef``): utilization, SLVT share
(8.18%), release interval, scan shift through every chain, the
four-state reset and the memory BIST on the final netlist pass, and
``make own_checks_bad_cases`` saw every bad case fail. The clock tree
check fails two items:

.. code-block:: text

   clock     corner registers      min   median      max     skew  port regs port mean port offset
   clk       slow       14551    381.3    410.5    473.5     92.3       1811     401.4       31.4
   clk       fast       14551    187.1    217.5    275.4     88.3       1811     214.8       16.6
   ring_clk  slow         433    142.5    158.6    162.8     20.3         84     148.4        5.9
   ring_clk  fast         433     70.2     79.3     82.6     12.4         84      75.2        5.0
   FAIL clk fast register skew               88.3 ps (at most 50 ps)
   FAIL clk fast macro clock lead            32.1 ps least (at least 40 ps)

``make views`` wrote the abstract and a timing model per corner, each in
a session of its own. ``make check_views``: the abstract passes every
item; the slow timing model fails input setup (39.7 ps), input hold
(29.7 ps) and output hold (278.4 ps) against the block's own port
timing and passes output setup and the port arcs, the model writer's
limit already met in ``runs/checks_r5.rst``. ``make check_views``
stops at that failure, so the fast model and the netlist were checked
apart (``make check_views_liberty_fast``, ``make
check_views_netlist``):

.. code-block:: text

   fast model: FAIL input setup   worst difference 23.3 ps (model less block) at out_ready, 324 of 346 ports over 10 ps
               FAIL input hold    worst difference 16.9 ps at in_job[2], 311 of 346 ports over 10 ps
               PASS output setup  worst difference -3.5 ps at out_bitmap[33], 0 of 385 ports over 10 ps
               FAIL output hold   worst difference 194.8 ps at out_bitmap[50], 352 of 385 ports over 10 ps
               PASS port arcs
   netlist and SPEF read back: setup 8.9 ps, hold 9.4 / -42.0 ps, TNS -239.0 ps, each 0.0 ps from the flow's

The netlist and SPEF reproduce the flow's timing exactly; the timing
models do not, as before, and the top level times the block flat.

11. Why the routed ECO did not converge: extraction rewrites the wires
======================================================================

Both routed ECO rounds of section 8 and the first flavour ECO of section
9 read ``5_route.odb``, ran ``extract_parasitics`` on it, and then edited,
routed or wrote the same database in the same session. A diagnostic
session loaded ``5_route.odb`` of ``layout_r10``, wrote its DEF, ran
``extract_parasitics`` with the flow's rules (``rcx_patterns.rules``) and
wrote the DEF again; a short Python comparison of the two DEFs, net by
net over their routed segments, read:

=============================== ==================== ====================
Figure                          Before extraction    After extraction
=============================== ==================== ====================
DEF size                        121.2 MB             61.8 MB
Nets whose segments differ      --                   83,742 of 83,743
=============================== ==================== ====================

After extraction the wires are no longer those the router wrote: most
segments reappear on M1 and the DEF holds half the text. The ECO router
then met a database whose every net disagreed with its guides and
access points, which explains the ``DRT-1231`` on a net that the edits
had not touched and the 1.8 to 2.9 million first-pass violations of
section 8, and also the four short path ends that KLayout joined in the
first flavour ECO's DEF. (The diagnostic scripts were not kept in the
repository; the sessions' logs are gone with the build folder.)

The fix is in the flow, not in the router's settings: no session that
edits, routes or writes a database runs an extraction. ``flow/extract.tcl``
extracts a named database into a named SPEF in an ``openroad`` session of
its own and writes no database; ``extract_routed`` in
``flow/eco_common.tcl`` runs it as a subprocess, stops on a failure or a
missing SPEF, and reads the SPEF at each corner. The clock round extracts
``5_route.odb``, the repair round ``5_3_eco_clock.odb``, and the flavour
swaps the database that they start from (``5_3_eco_repair.odb`` after the
routed rounds), and ``eco_swap_apply.tcl`` applies the swaps to that
database as the router wrote it. The retry on ``DRT-1231`` stays in
``eco_route.tcl`` with no pin listed in advance. ``make eco`` now runs the
two routed rounds and then the flavour swaps (``ECO_STEPS``).

With this change, the clock round on ``layout_r10``'s routed database ran
its extraction as a subprocess and moved the same 13 far leaf buffers as
in section 8 (230 cells legalised, at most 2.1 um displacement, 267 nets
to route, none without guides); its detailed route was cut short when the
machine was replaced, and with it the build folder, so the routed rounds
are judged on a rebuild of the design (``layout_r11``).
