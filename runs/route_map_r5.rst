==========================================
Run layout_r5: map of the routing markers
==========================================

1. What was run
===============

The detailed route of run ``layout_r5`` was bounded at six passes
(``FLOW_DRT_END_ITER=5``, 14 threads) and left 2,125 markers
(``layout_r5.rst``, section 5). Their places on the floorplan were mapped
with ``scripts/route_violation_map.py``, which was not changed. Its inputs
were the router's report of the last pass (``5_2_route_drc.rpt``, the same
as ``5_2_route_drc.rpt-5.rpt``) and of passes 1 to 4, a DEF written from
the routed database, the LEFs of the ``layout_r2`` map (the kit's
technology LEF, its L, R and SL cell LEFs, ``fakeram7_64x256`` and
``fakeregfile_64x64``), the global route database and its congestion
report. Every OpenROAD session ran on one thread. The script's own session,
which reads the global route grid, starts without ``-threads`` and so at
the tool's default of one.

.. code-block:: text

   # build/routemap_r5/write_def.tcl
   read_db build/flow/5_route.odb
   write_def build/routemap_r5/5_route.def

   openroad -threads 1 -exit -no_init build/routemap_r5/write_def.tcl

   K=$FLOW_HOME/platforms/asap7/lef
   LEFS="$K/asap7_tech_1x_201209.lef $K/asap7sc7p5t_28_L_1x_220121a.lef
         $K/asap7sc7p5t_28_R_1x_220121a.lef $K/asap7sc7p5t_28_SL_1x_220121a.lef
         $K/fakeram7_64x256.lef $K/fakeregfile_64x64.lef"
   scripts/route_violation_map.py build/flow/5_2_route_drc.rpt \
     --def build/routemap_r5/5_route.def --lef $LEFS \
     --global-route build/flow/5_1_global_route.odb \
     --congestion build/flow/5_1_congestion.rpt \
     --out build/routemap_r5/map --picture runs/route_violations_r5.png
   scripts/route_violation_map.py build/flow/5_2_route_drc.rpt \
     --def build/routemap_r5/5_route.def --lef $LEFS \
     --global-route build/flow/5_1_repair.odb \
     --congestion build/flow/5_1_congestion.rpt --out build/routemap_r5/repair
   for pass in 1 2 3 4; do
     scripts/route_violation_map.py build/flow/5_2_route_drc.rpt-$pass.rpt \
       --def build/routemap_r5/5_route.def --lef $LEFS --out build/routemap_r5/pass$pass
   done

Five short queries, kept with their output in ``build/routemap_r5`` and
not in the repository, gave the figures of sections 5 and 6.
``gcell_dump.tcl`` writes the capacity and usage of every global route cell
on M2 to M7. ``mouth.py`` places each marker against the channel mouth, the
overflowing edges and the load of the global route cell under it.
``sources.py`` counts the markers by the nets that they name and by pass.
``read_loads.tcl`` and ``slice2_cells.tcl`` locate the loads of the banks'
read data nets in the routed database.

.. code-block:: text

   MAP_ODB=build/flow/5_1_global_route.odb MAP_CSV=build/routemap_r5/gcells_5_1_global_route.csv \
     openroad -threads 1 -exit -no_init build/routemap_r5/gcell_dump.tcl
   MAP_ODB=build/flow/5_1_repair.odb MAP_CSV=build/routemap_r5/gcells_5_1_repair.csv \
     openroad -threads 1 -exit -no_init build/routemap_r5/gcell_dump.tcl
   python3 build/routemap_r5/mouth.py build/flow/5_2_route_drc.rpt 5_1_global_route 5_1_repair
   python3 build/routemap_r5/sources.py
   openroad -threads 1 -exit -no_init build/routemap_r5/read_loads.tcl
   openroad -threads 1 -exit -no_init build/routemap_r5/slice2_cells.tcl

No placement, global route, detailed route or sign-off was run. Nothing
under ``build/flow`` was written.

2. Areas
========

The areas are those of the ``layout_r2`` map (``route_map_r2.rst``,
section 2), from the same script on the same floorplan, so their sizes
are the same. Each marker is counted in the first area that holds the
centre of its box. The pair 0 to 2 slice channel runs from x 90.5 to
120.5 um and from y 51.8 to 192.2 um. Its south mouth is the row
y = 51.84 um, the south edge of pair 2's banks, where the channel opens
into the south corridor.

3. Map
======

The table below gives the markers of each area after passes 1, 3, 4 and 5,
beside the third and last pass of ``layout_r2``, and the density of the
last pass.

=========================== ======= ========= ====== ====== ====== ====== ========
Area                        um2     layout_r2 Pass 1 Pass 3 Pass 4 Pass 5 Per
                                    pass 3                                1000 um2
=========================== ======= ========= ====== ====== ====== ====== ========
Bank pin edge               3,740   1,236     4,451  1,051  815    670    179
Register file pin edge      560     42        28     0      0      0      0
Slice channel centre        1,870   469       1,138  26     0      0      0
Inner corner                400     40        44     10     6      2      5
Macro halo                  758     0         609    353    368    368    485
Over a macro                12,912  24        185    68     66     62     5
Notch floor output pins     785     57        97     0      0      0      0
West edge input pins        190     24        26     0      0      0      0
South edge pins             905     28        29     0      0      0      0
Open core, west strip       9,458   945       1,330  47     1      0      0
Open core, south corridor   4,002   1,819     4,751  1,401  1,051  1,012  253
Open core, multiply array   8,724   2,414     4,667  287    32     11     1
Total                       44,304  7,098     17,355 3,243  2,339  2,125  48
=========================== ======= ========= ====== ====== ====== ====== ========

By type, the last pass reads as follows. Keep-out is ``Lef58EolKeepOut``,
spacing is ``Metal Spacing``, end of line is ``Lef58Spacing``, shorts
include 33 cut shorts, and cut is ``Lef58CutSpacingTable``. No recheck
marker is left (564 in ``layout_r2``). Areas without a marker are left out.

=========================== ======== ======= ======= ====== ===== =====
Area                        Keep-out Spacing End of  Shorts Cut   Total
                                             line
=========================== ======== ======= ======= ====== ===== =====
Bank pin edge               271      69      67      205    58    670
Inner corner                0        0       0       1      1     2
Macro halo                  140      37      29      144    18    368
Over a macro                18       12      5       20     7     62
Open core, south corridor   403      98      88      363    60    1,012
Open core, multiply array   1        7       0       3      0     11
Total                       833      223     189     736    144   2,125
=========================== ======== ======= ======= ====== ===== =====

By layer, the last pass reads as follows.

=========================== ====== ====== ====== ====== ====== ======
Area                        M1     M2     M3     M4     M5-M7  Vias
=========================== ====== ====== ====== ====== ====== ======
Bank pin edge               7      51     220    118    212    62
Inner corner                0      0      0      0      1      1
Macro halo                  0      65     98     111    66     28
Over a macro                0      2      3      4      46     7
Open core, south corridor   3      274    343    194    119    79
Open core, multiply array   1      1      9      0      0      0
Total                       11     393    673    427    444    177
=========================== ====== ====== ====== ====== ====== ======

These agree with the router's own table of the last pass
(``detail_route.log``):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2125.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0     54      0     56      0     23      0     11      0
   EOL                  0     33      0     76      0     36      0     27      0     11      0      6
   Metal Spacing       11     38      0     91      0     34      0     27      0     15      0      7
   Short                0    172     22    259      7    129      3     90      1     44      0      9
   eolKeepOut           0    150      0    247      0    228      0    132      0     58      0     18

The bank pin edges hold 670 markers, and pair 2 holds 638 of them (438 at
``u_bank_high``, 200 at ``u_bank_low``). Pair 1 holds 20, pair 0 holds 12,
and pair 3 and the register files hold none. In ``layout_r2`` pair 2 held
482 (260 and 222), pairs 0 and 1 held 308 and 283, and pair 3 held 163.
The pair 2 high bank's edge is the only one with more markers than in
``layout_r2``.

4. Hot squares
==============

The die was cut into 10 um squares. The ten with the most markers are
listed below, with the markers on M2 and M3, the utilization of the free
area, and the global route's usage over capacity on M2 and M3 in
``5_1_global_route.odb``. The area is the one at the square's centre.

==== ========== ========== ============================== ======= ==== ==== ===== ====== ======
Rank x, um      y, um      Area at the centre             Markers M2   M3   Util. GR M2  GR M3
==== ========== ========== ============================== ======= ==== ==== ===== ====== ======
1    110 to 120 50 to 60   Bank pin edge, pair 2 high     781     148  300  0.58  0.80   0.95
2    120 to 130 40 to 50   Open core, south corridor      402     109  111  0.56  0.89   0.78
3    120 to 130 50 to 60   Over a macro, pair 2 high      301     41   72   none  0.98   0.94
4    110 to 120 40 to 50   Open core, south corridor      251     77   84   0.65  0.87   0.90
5    90 to 100  50 to 60   Bank pin edge, pair 2 low      250     14   72   0.69  0.78   0.94
6    90 to 100  70 to 80   Bank pin edge, pair 2 low      36      0    0    0.59  0.71   0.92
7    110 to 120 90 to 100  Bank pin edge, pair 2 high     27      0    14   0.67  0.72   0.92
8    110 to 120 100 to 110 Bank pin edge, pair 1 high     19      1    10   0.63  0.70   0.90
9    90 to 100  140 to 150 Bank pin edge, pair 1 low      17      0    0    0.80  0.74   0.84
10   150 to 160 50 to 60   Macro halo, pair 2 high        9       0    8    0.62  0.79   0.89
==== ========== ========== ============================== ======= ==== ==== ===== ====== ======

The first five squares hold 1,985 markers (93%), and each of them lies at
the mouth row or just below it. The square from x 150 to 160 um and y 90 to
100 um, at the inner corner, also has 9. Square 3 has no free area, since
the high bank and its halo cover it. Of its 301 markers, 197 lie in the
halo strip below the bank, 69 at its pins and 35 within 1 um inside its
west edge.

5. Channel mouth
================

The markers lie at the south mouth of the pair 0 to 2 channel and along
the south edges of pair 2's banks. The box from x 85 to 130 um and y 40
to 60 um holds 1,999 of the 2,125 (94%). The table gives each marker's
distance above or below the mouth row (y = 51.84 um), by where it lies
across the row.

=================================== ========= ========= ========== =======
Place                               0 to 2 um 2 to 5 um 5 to 10 um Further
=================================== ========= ========= ========== =======
Channel, above the mouth            516       61        0          93
Under the mouth, x 90.5 to 120.5 um 606       305       77         0
Under pair 2 high bank              140       230       5          0
Under pair 2 low bank               10        7         0          0
=================================== ========= ========= ========== =======

So 1,875 markers (88%) lie within 5 um of the mouth row. Inside the
channel, every marker is on a pin edge and none is in its centre strip
(469 in ``layout_r2``). Of the 93 further up, 61 are in pair 2's row,
20 in pair 1's and 12 in pair 0's. The 368 halo markers are all on the
south side of pair 2's banks (284 at the high bank, 84 at the low one). Of
the 62 markers over a macro, 42 are over pair 2's high bank, 35 of them
within 5 um of its south edge and 26 of them on M6. The inner corner has 2
markers, a short on M5 and a cut spacing on V4 at x 154 um, y 95.8 um
(40 in ``layout_r2``). The 11 markers of the multiply array lie at x 157
to 158.5 um, y 49.7 to 54.5 um, just past the high bank's southeast
corner.

The congestion report lists the three overflowing edges of the global
route in the mouth row, for example:

.. code-block:: text

   violation type: Vertical congestion
           comment: capacity:28 usage:29 overflow:1
           bbox = (113.4300, 51.3000) - (114.0000, 51.8700) on Layer -

The stored grid of ``5_1_global_route.odb`` puts them on M3 (x 113.4 to
114.0 um), M7 (x 115.1 to 115.7 um) and M5 (x 119.1 to 119.7 um).
Within 2 um of these three edges lie 1,106 markers (52%), and within 5 um
1,674 (79%). The global router's final table also has four overflowing
edges on M6, which the congestion report does not list:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             1083547        456871           42.16%             0 /  1 /  1
   M5             1062247        299956           28.24%             0 /  1 /  1
   M6              818824        241338           29.47%             1 /  0 /  4
   M7              828993         88670           10.70%             0 /  1 /  1
   Total          5453291       1699383           31.16%             1 /  3 /  7

In the stored grid three of these are at the pair 2 low bank's pin edge,
just above the mouth (x 90.6 to 91.8 um, y 51.9 to 54.2 um), and one is in
the corridor under that bank (x 65.0 um, y 46.7 um). Within 2 um of them
lie 252 markers. Across the mouth row (y 51.3 to 51.9 um, x 90.5 to
121 um) the global route left the vertical layers full, as listed below.

======== ===================== ============================
Layer    Usage over capacity   Global route cells full,
                               of 54
======== ===================== ============================
M2       0.90                  20
M3       0.99                  46
M4       0.88                  19
M5       0.99                  48
M6       0.80                  11
M7       0.97                  46
======== ===================== ============================

Of the markers, 1,146 (54%) name a net of a bank pin. Pair 2's high bank
read data appear in 870 markers and its low bank read data in 163, pair
1's in 76 and 32, and clock nets in 155. The loads of the read data nets
were located in the routed database, four on each of the 256 nets of a
bank. The table gives where they lie for pairs 0 to 2. Pair 3's channel
lies in the southeast corner, below the mouth row.

============== ============ ================ ============= ============== ==========
Bank           In the       South of the     West strip    East of the    Nets with a
               channel      mouth row                      bank block     load south
============== ============ ================ ============= ============== ==========
Pair 0 low     657          0                367           0              0
Pair 0 high    1,024        0                0             0              0
Pair 1 low     842          43               139           0              43
Pair 1 high    934          39               0             51             39
Pair 2 low     307          643              74            0              177
Pair 2 high    207          687              0             130            186
============== ============ ================ ============= ============== ==========

Of the pair 2 high bank's 687 loads south of the mouth row, 293 lie under
the mouth and 391 under the bank itself. The low bank's 643 are 173 under
the mouth and 462 under the low bank. The 1,408 cells that pair 2's read
data drive are mostly scan flip-flops (1,019 of them ``SDFHx1``) and
four-input AND and OR gates, and 905 of them (262 um2) lie south of the
mouth row. The pair 2 row of the channel holds 788 um2 of logic cells in
its 1,404 um2.

6. Global route load at the markers
===================================

The load of the global route cell under each marker, from the stored grid
of ``5_1_global_route.odb``, is compared below with the load of all global
route cells outside the macros and their halos.

================= ============ =========== ============ ===========
Load              Markers, M2  All cells,  Markers, M3  All cells,
                               M2                       M3
================= ============ =========== ============ ===========
Under 0.5         196 (9%)     23%         16 (1%)      35%
0.5 to 0.7        180 (8%)     23%         25 (1%)      30%
0.7 to 0.85       441 (21%)    21%         124 (6%)     16%
0.85 to 1         1,308 (62%)  34%         1,960 (92%)  19%
================= ============ =========== ============ ===========

The 10 um squares are compared with ``layout_r2`` below, on the squares with
at least 50 um2 outside the macros and their halos (309 in both runs). The
global route of ``layout_r5`` derates M2 by 0.30 against 0.25 in
``layout_r2``, so the same M2 usage reads about 7% higher in ``layout_r5``.
Shares are of all the markers of each run.

============================================ ============ ============
Figure                                       layout_r2    layout_r5
============================================ ============ ============
Overflowing edges in the congestion report   25           3
Squares at M2 load 0.7 and over              180          195
Markers in them                              6,236 (88%)  1,793 (84%)
Squares at M2 load 0.85 and over             31           47
Markers in them                              2,539 (36%)  662 (31%)
Squares at M3 load 0.85 and over             not given    27
Markers in them                              not given    1,371 (65%)
Markers against M2 load, Pearson             +0.52        +0.09
Markers against M2 load, Spearman            +0.77        +0.10
Markers against M3 load, Pearson             +0.50        +0.17
Markers against M3 load, Spearman            +0.65        +0.29
Square x 110 to 120, y 40 to 50 um, markers  288          251
Same square, load on M2, M3, M4, M5          0.90, 0.91,  0.87, 0.90,
                                             0.85, 0.91   0.87, 0.91
============================================ ============ ============

Only 12 of the 195 squares at an M2 load of 0.7 and over have any marker
in ``layout_r5``, and 8 of the 27 at an M3 load of 0.85 and over. The M2
load, which sorted the squares of ``layout_r2``, no longer predicts where
the markers are. The square under the mouth has about the same load and
the same number of markers as in ``layout_r2``.

7. Picture
==========

The picture shows the marker count of every 2 um square (yellow for one,
dark red for the peak of 336) over the die, with the macros in blue and
their M4 pin sides in green. It was drawn by
``scripts/route_violation_map.py`` from the last pass of ``layout_r5``.

.. image:: route_violations_r5.png
   :alt: Router markers of run layout_r5 over the macro outlines

The markers gather at the south mouth of the pair 0 to 2 channel, with a
few spots up its pin edges. The open core, the multiply array and the
notch floor are clear.

8. Diagnosis
============

Since ``layout_r2`` the markers have left the open core. The west strip,
the south corridor and the multiply array held 5,178 markers after that
run's third pass. They hold 1,023 now, and all but 11 of them lie in the
corridor under pair 2's banks and its channel mouth. Away from the mouth
the count fell at every pass (12,525, 10,162, 910, 250 and 126 after
passes 1 to 5), while the box around the mouth went from 4,830 to 4,232,
2,333, 2,089 and 1,999. The last pass took only 4% off the box, and the
368 halo markers did not change in the last two passes. More passes alone
are therefore not expected to clear the mouth (inferred from this trend).

The markers follow one place, not a layer load across the die. The global
route left M3, M5 and M7 full across the 30 um mouth, and the markers name
pair 2's read data most. Two thirds of pair 2's read data loads (1,330 of
2,048) were placed south of the mouth row, under the mouth and under both
banks, so 363 of its 512 read data nets have a load there. Pairs 0 and 1
have 82 of their 4,096 loads south of the row. The plan's floorplan
section (plan, section 11) puts each slice's lanes between its banks.

The cause is inferred to be that placement. It sends 363 nets out of the
channel through a mouth whose vertical tracks the global route had already
filled with other wires. The high bank's pins line the channel's east
side, so those wires leave at the mouth's east end and turn east under
the bank, which is where squares 1 to 4 lie (also inferred). The channel's
pair 2 row is at 56% cell area already (788 of 1,404 um2), which leaves
the placer little room there.

9. Proposed change
==================

The fix belongs in placement, not in the router's pass count. None of the
following was run. The loads of pair 2's read data nets, found by net
query, are to be held in the pair 2 row of the channel by a placement
region. Adding their 262 um2 to that row would take it to about 75% cell
area, above the placer's target density of 0.60, so logic that is not on
the read-modify-write loop has to leave the row at the same time (inferred
from the areas in section 5). A placement keep-out of the strip under the
mouth alone would cover the place of 988 markers but not that of the 375
under the high bank's south edge, and it would push the loads further from
the banks instead of into the channel (inferred).

The change is to be judged first at global route, by the count of pair 2
read data loads south of the mouth row (1,330 now), the load of M3, M5 and
M7 across the mouth (0.99, 0.99 and 0.97 now) and the overflowing edges in
the router's final table (7 now), and then by the detailed route's markers
in the box from x 85 to 130 um and y 40 to 60 um (1,999 now).

10. Not run or not checked
==========================

No placement, global route, detailed route or sign-off was run, and the
change above is unmeasured. The map bins a marker by the centre of its
box. The stored grid of ``5_1_repair.odb``, from which detailed routing
started, reads far lower than that of ``5_1_global_route.odb`` (M2 0.74
against 0.83 of capacity over the die, and 0.59 against 0.99 on M3 across
the mouth) and shows no overflow, although the repair stage changed only
some nets. The reason was not traced, so the loads here are those of
``5_1_global_route.odb``, as in the ``layout_r2`` map. Why the congestion
report leaves out the four M6 edges was not traced either. The flow's
overflow figure of 3 is read from that report, while the global router's
own total is 7. The module of the cells under the markers was not traced,
since most instance names are flat. Pass 0's report was not kept.
