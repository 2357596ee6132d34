=====================================================
Runs layout_r6 and layout_r7: clock regions and mouth
=====================================================

1. Runs
=======

Both runs start from the floorplan of ``layout_r5`` (synthesis and
floorplan unchanged) and were built to global route at 6 threads, beside
the sign-off run of ``layout_r5`` (``runs/checks_r5.rst``). They test two
changes that follow from ``layout_r5``:

* Clock regions and trunk (commit 7b91ebd, plan section 8). The ``clk``
  sinks are split into three regions by the column of low banks, a
  BUFx12 trunk runs from a root at the pin to a driver at each region's
  sink centroid, and the tree builder grows one tree per region driver
  and per clock gate. Branches, macro buffers and registers hang only on
  nets of their own region, and the chains are chosen against both
  corners on global route parasitics.
* Channel mouth (commit eb2d20b). A soft placement blockage below the
  south mouth of the bank block's slice channel, 10 um deep in
  ``layout_r6`` and 20 um in ``layout_r7``, and a third of the global
  route capacity held back in the box x 85.5 to 130.5 um, y 39.8 to
  59.8 um, where 94% of ``layout_r5``'s routing markers lay
  (``runs/route_map_r5.rst``).

The global route of ``layout_r6`` was run twice. The first run read the
global route script as it was being edited for the region adjustment.
OpenROAD reads a stage's main script as it goes, so after the 20 minute
route it went on in the middle of a line of the new text and stopped
("extra characters after close-quote") before writing its database. Its
log kept the router's final table, which is the figure without the region
adjustment. The second run used the committed script. A stage script is
now never edited while a stage runs it.

2. Placement
============

The pair 2 bank read data loads were counted by where they sit. The
blockage moves them out from under the mouth, mostly to below the banks
and to the strips west and east of the bank block.

=============================== ============= ============= =============
Pair 2 read data                ``layout_r5`` ``layout_r6`` ``layout_r7``
=============================== ============= ============= =============
Blockage below the mouth        none          10 um         20 um
Nets with a load south of it    363           301           274
Loads under the mouth           466           218           47
Loads under the two banks       853           892           880
Setup WNS after placement       +7.1 ps       +0.6 ps       +11.2 ps
Cell area after placement       11,898 um2    11,912 um2    11,942 um2
=============================== ============= ============= =============

3. Clock tree
=============

The trunk was built as planned. Lines of the tree stage of ``layout_r7``:

.. code-block:: text

   clock gates: 29 gates, 188 clones added
   clock trunk: region S, 1087 sinks, driver at (164.4, 63.5) um, 98.5 um from the root in 2 stages
   clock trunk: region C, 114 sinks, driver at (100.6, 120.7) um, 147.0 um from the root in 2 stages
   clock trunk: region W, 2523 sinks, driver at (27.7, 89.2) um, 188.5 um from the root in 3 stages
   clock trunk: 5 trunk nets, rule CTS_NDR_0
   branch medians before balance, 513 branches, 0/10/25/50/75/90/100%: 288 349 366 406 416 419 425 ps

With one H-tree over the whole L (``layout_r4`` and ``layout_r5``) the
branch medians spread from 393 to 625 ps on placement estimates. With the
regions they spread from 288 to 425 ps, and the register median arrival
fell from 520.7 to 426.3 ps slow and from 287.3 to 230.0 ps fast. The tree
builder reports ``-balance_levels`` obsolete (CTS-0132), so the flag was
taken out. The tree stage's figures on placement estimates are listed
below.

=============================== ============= ============= =============
Tree stage                      ``layout_r5`` ``layout_r6`` ``layout_r7``
=============================== ============= ============= =============
Setup WNS, slow                 -4.6 ps       +0.1 ps       +0.2 ps
Hold WNS, slow                  +10.9 ps      +13.1 ps      +10.6 ps
Hold WNS, fast                  -21.0 ps      +9.7 ps       +4.0 ps
Cells                           83,884        80,875        81,630
Cell area                       13,040 um2    12,774 um2    12,860 um2
Register median, slow           520.7 ps      406.4 ps      426.3 ps
=============================== ============= ============= =============

4. Global route
===============

The router's final table (GRT-0096) gave the overflow of each attempt.
The capacity held back at the mouth made things worse: the router could
not clear the mouth, took the non-default rule off two trunk nets there
(GRT-0273, ``clock_trunk_net_3`` of the C leg and the root net), and
started its 20 extra iterations again each time.

================================ ============== ============ ==============
Attempt                          Mouth capacity Overflow     Route time
================================ ============== ============ ==============
``layout_r6``, 10 um blockage    full           1 (M6)       21 min
``layout_r6``, 10 um blockage    two thirds     stopped      over 60 min
``layout_r7``, 20 um blockage    two thirds     stopped      over 80 min
``layout_r7``, 20 um blockage    full           0            16 min
================================ ============== ============ ==============

The one overflowing edge of ``layout_r6`` lay over pair 1's low bank, 4 um
from its pin edge (x = 86.1 um, y = 107.7 um), on M6, with pair 1's read
data running west over the bank. The held-back capacity was taken out of
the flow again (commit e7376c5), and ``layout_r7`` went on with the last
attempt, in which the router kept the non-default rule on all 19 trunk and
root nets. The global route stages of ``layout_r7`` ran from a copy of the
flow scripts in a folder of its own, identical to commit e7376c5 except
for comments.

5. Clock on global route parasitics
===================================

The slowest clock wires on global route parasitics now take tens of
picoseconds, where the column crossings of ``layout_r5`` took about
200 ps:

.. code-block:: text

   clock wire: clknet_leaf_21_clock_trunk_net_2_regs      74.0 ps to its latest load,   13 loads
   clock wire: macro_clock_root_net                       41.0 ps to its latest load,    1 loads
   clock wire: net14029                                   31.8 ps to its latest load,    2 loads
   global route clock: target 438.2 ps reached by delay for 95% of branches
   clock balance: target 438.2 ps slow, 233.8 ps fast, stage 28.4 / 14.4 ps, 114 of 513 branches to change, 1 late without a chain
   global route clock round 4: 5 chains changed, 0 branches moved

The project's clock tree check on the stage's database and SPEF
(``5_1_clock``) gave the figures below.

.. code-block:: text

   PASS clk slow register skew               42.0 ps (at most 100 ps)
   PASS clk slow port register offset        20.6 ps from their mean over 1811 registers (at most 50 ps)
   PASS clk fast register skew               27.2 ps (at most 50 ps)
   PASS clk fast port register offset        12.4 ps from their mean over 1811 registers (at most 25 ps)
   PASS clk slow insertion delay             455.6 ps (at most 600 ps)
   FAIL ring_clk slow register skew          244.7 ps (at most 100 ps)
   FAIL ring_clk slow port register offset   77.6 ps from their mean over 84 registers (at most 50 ps)
   FAIL ring_clk fast register skew          154.0 ps (at most 50 ps)
   FAIL ring_clk fast port register offset   62.7 ps from their mean over 84 registers (at most 25 ps)
   PASS clk fast macro clock lead            41.5 ps least (at least 40 ps)
   FAIL clk slow macro clock lead            117.8 ps most (at most 110 ps)

Every ``clk`` figure of the plan's table now passes on global route
parasitics except the slow macro lead, for the first time. The two
register files lead by 117.8 ps (bitmap) and 114.8 ps (state) at the slow
corner and by 45.8 and 43.4 ps at the fast one, so one more chain stage
(14.3 ps fast) would take either under 40 ps, which is the case of the
review's row 29. Pair 0's low bank leads by 110.4 ps slow and 54.7 ps
fast, where one more stage would have fitted, so the stage's last chain
round and the check did not read the same arrivals there. That was not
traced. ``ring_clk`` got no tree at all: the tree
builder grows trees only on the nets it is given, and its net was not
among them, so its 133 direct sinks hung on the pin's net. The tree stage
now gives it ring_clk's net as well (run ``layout_r8``).

============================== ============= =============
Figure, global route           ``layout_r5`` ``layout_r7``
parasitics, ``clk``
============================== ============= =============
Hold WNS before the clock      -358.8 ps     -18.1 ps
stage, slow
Hold WNS before the clock      -329.2 ps     -78.3 ps
stage, fast
Branch target, slow            795.4 ps      438.2 ps
Register skew, slow / fast     93.8 / 100.5  42.0 / 27.2
Port registers, slow / fast    24.9 / 50.5   20.6 / 12.4
Insertion delay, slow          826.7 ps      455.6 ps
Macro lead, fast least         42.7 ps       41.5 ps
Macro lead, slow most          108.0 ps      117.8 ps
============================== ============= =============

6. Run layout_r8: ring_clk tree and file lead reference
=======================================================

``layout_r8`` starts from ``layout_r7``'s placement with two changes: the
tree stage gives the tree builder ``ring_clk``'s net too (commit 3d2ca66),
and a register file's clock lead is measured against the slot tracker's
registers, which read and write it, instead of all ``clk`` registers, in
the flow's chain steps and in the own clock check (review rows 5 and 29).
The tree builder then reported ``Clock net "ring_clk_regs" for registers
has 132 sinks`` and built its H-tree. The own clock check on the clock
stage's global route parasitics:

.. code-block:: text

   clock     corner registers      min   median      max     skew  port regs port mean port offset
   clk       slow       14551    416.0    435.8    456.2     40.2       1811     434.8       16.0
   clk       fast       14551    217.5    232.9    243.8     26.3       1811     233.8       10.0
   ring_clk  slow         433    154.7    170.5    175.1     20.4         84     157.9        3.1
   ring_clk  fast         433     76.4     85.1     88.0     11.6         84      78.7        2.3
   u_bitmap_file.u_macro                        wclk       115.0       46.1
   u_state_file.u_macro                         wclk       111.5       43.3
   PASS clk fast macro clock lead            41.1 ps least (at least 40 ps)
   FAIL clk slow macro clock lead            115.0 ps most (at most 110 ps)

Every figure of the plan's table passes for both clocks except the slow
lead of the two register files, 115.0 and 111.9 ps. Against the slot
tracker the files lead by 2 to 3 ps less than against all registers, and
a chain stage (28 ps slow, 14 ps fast) is still too coarse to bring the
slow lead under 110 ps while the fast lead stays over 40 ps. A finer trim
(a smaller delay cell, or a tap chosen for both corners) is the next step
there.

The global route of ``layout_r8`` ended with 6 overflowing edges (1 on
M3, 1 on M4, 4 on M5), against none for ``layout_r7`` on the same
placement: one at each corner of the channel mouth (x 89.5 and 120.3 um,
y 51.3 um), three at the inner corner of the L next to pair 0's high bank
(x 153.3 um, y 95.8 um), and one over the edge of pair 1's low bank. The
two runs differ only in ``ring_clk``'s tree and the chain lengths, so the
router's result at the mouth is close to its capacity on this placement.

7. Detailed route of layout_r7
==============================

``layout_r7``'s global route had no overflow, so its detailed route was
started without either escape variable, at 12 threads, once the sign-off
run of ``layout_r5`` had ended. It peaked at about 36 GB during its first
passes. The passes finished by the time of this record compare with
``layout_r5`` as follows (markers in the box x 85 to 130 um, y 40 to
60 um at the channel mouth in brackets).

====== ======================= =======================
Pass   ``layout_r5``           ``layout_r7``
====== ======================= =======================
0      55,095                  46,599
1      17,355 (4,830)          10,628 (1,416)
2      14,394                  9,483 (1,033)
3      3,243                   871 (444)
4      2,339                   448
5      2,125 (1,999)           361
6      stopped                 334
7                              333 (328)
8                              302
====== ======================= =======================

Passes 0 to 2 took about 110 minutes and passes 3 to 8 about 25. After
pass 2 the south band below the bank block still held 4,614 of the 9,483
markers, but the router cleared them in the next passes. After pass 7,
328 of the 333 markers lay in the mouth box and 296 in one 10 um square,
x 90 to 100 um, y 50 to 60 um, at the foot of pair 2's low bank pin edge.
The router cleared that square too, and ran all 61 passes (0 to 60). It
took 11,372 s at a peak of 39.1 GB, and left 4 violations:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_slice\[2\].u_pair.u_bank_low.u_macro net:u_slice\[1\].u_pair.u_bank_low.read_data\[0\]
     bbox = (90.5060, 98.6400) - (90.5420, 98.6880) on Layer M4

All four are of this kind, one for each bank above another in the bank
block (pairs 0 and 1, low and high). The banks of one column abut, and the
wire on the lowest read data pin of the upper bank (``read_data[0]``, at
the bank's bottom edge) comes closer to the M4 obstruction of the bank
below than M4 spacing allows. No placement or routing setting can move
that wire, so the fix is in the floorplan: a gap of at least one M4
spacing between stacked banks. The antenna check found nothing, and
fill went in. The extraction, the ECO and a sign-off run of this layout
were not run.
