=================================
Sussexite-AGG integration notes
=================================

1. Block
========

Sussexite-AGG is delivered to the switch top level as one hard block,
``sussexite_agg``, an L-shaped ASAP7 layout with ten SRAM macros, clocked
at 1.0 GHz on ``clk`` and at 250 MHz on ``ring_clk``. Its ports and
behaviour are defined in the interface specification. The top level places
it with the egress traffic manager in the notch, feeds it from the bumps
above it, and connects its streams, time base, ring and test ports.

The block is flat. It holds no partition of its own, so flat timing across
a hierarchy has nothing to combine inside it, and the top level's flat
timing reads the block's netlist and parasitics as one more level.

The figures below come from the runs named at each. The clocks, views
and IR are those of ``layout_r13``, the design of release 1.3
(``runs/layout_r13.rst``, section 10, and ``runs/release_1_3.rst``). The
macros have typical-only timing and power views, so every timing and IR
figure that passes through a macro is an estimate.

2. Views
========

The views are written by ``make views`` and ``make final`` into the flow's
build folder and are listed below. ``make check_views`` reads them as the
top level would (``scripts/views.mk``). The views handed off now are
those of run ``layout_r13``'s final database, the design of release 1.3,
and every check on them passes (``runs/release_1_3.rst``): the abstract,
the timing models within 2.3 ps of the block's own port timing at both
corners (10 ps allowed), and the netlist and SPEF, which reproduce the
flow's timing exactly.

=========================== ==================================== ======================================
View                        File                                 Made by
=========================== ==================================== ======================================
Layout                      ``6_final.gds``                      ``flow/final.tcl``
Abstract                    ``6_final.lef``                      ``flow/views.tcl``, slow session
Timing model, slow corner   ``6_final_slow.lib``,                ``flow/views.tcl``, slow session
                            ``6_final_slow_min.lib``
Timing model, fast corner   ``6_final_fast.lib``,                ``flow/views.tcl``, fast session
                            ``6_final_fast_min.lib``
Netlist                     ``6_final.v``                        ``flow/final.tcl``
Parasitics                  ``6_final.spef``                     ECO stage extraction
Constraints                 ``constraints/func.sdc``,            hand-written, one per mode
                            ``shift.sdc``, ``mbist.sdc``
=========================== ==================================== ======================================

Each timing model is written in a session with one corner loaded, with
propagated clocks and the functional constraints less their driving cell
and output load, which the top level gives the pins itself. The arcs have
no input slew axis, so every input is given the slew that the constraints'
BUFx4 gives it (``6_final_CORNER_input_slews.txt``, written by a first
session). The clock pins' slews in the table below are therefore part of
the models. A top level whose clock pins see other slews must allow for
it or write its own models.

The following table lists the clock pins' slews of ``layout_r13``'s views
(late rise and fall, in ps).

============ ============= =============
Clock pin    Slow corner   Fast corner
============ ============= =============
``clk``       19.1 / 19.1   9.7 / 9.3
``ring_clk``  29.5 / 27.3   14.5 / 13.6
============ ============= =============

The models cover the functional mode only, and the top level
times ``shift`` and ``mbist`` on the netlist and parasitics. One set of
extraction rules serves both corners, so the one SPEF file is read for each
corner (``read_spef -corner``).

Each corner has two models of the same cell. ``6_final_CORNER.lib`` is read
for max analysis and ``6_final_CORNER_min.lib`` for min analysis
(``read_liberty -max`` and ``read_liberty -min``). They differ only in the
clock-to-output arcs, which follow the latest path in the first and the
earliest path in the second. ``write_timing_model`` builds every such arc
from the latest path alone, and the views stage writes the second model by
moving each arc to the earliest arrival of its output.

The clock-to-output arcs do not carry the block's derates, so the top level
applies its own derates to the block cell as to any other. The input setup
and hold arcs do carry them, because a derate on cell delays never reaches
a check arc. ``write_timing_model`` sets the derates aside, so the views
stage moves each input check arc by what the derates add to the worst path
behind it. A top level with other derates than the block's 5% must
therefore write its own models. Like all of the run's timing the models'
figures are estimates, since the macros' timing views are typical only.

The abstract has the die's bounding box as its size, and its obstructions
are cut to the L, so the notch stays free for the top level.

3. Outline and pins
===================

The die is an L, a bounding box of 307.584 x 192.240 um with the northeast
corner from x = 153.792 um and y = 96.120 um cut away (44,347.5 um2). The
notch is left to the egress traffic manager. Coordinates below count from
the block's southwest corner. The pins of ``layout_r2`` by edge and layer
are listed below. Every pin is a rectangle 192 nm deep from the edge, 24 nm
wide on M4 and M5 and 32 nm wide on M6 and M7.

=============== ================================================ ====== ============ ===============================
Edge            Ports                                            Pins   Layers       Position
=============== ================================================ ====== ============ ===============================
West            ``in_valid``, ``in_ready``, ``in_last``,         287    M4 144,      y 81.756 to 110.364 um
                ``in_job``, ``in_slot``, ``in_contributor``,            M6 143
                ``in_data``
South           ``ring_clk``, ``ring_rst_n``, ``ring_in_*``,     68     M5, M7       x 59.292 to 86.096 um
                ``ring_out_*``
South           ``scan_enable``, ``test_mode``, ``scan_in``,     18     M5, M7       x 88.476 to 95.312 um
                ``scan_out``
South           ``clk``, ``rst_n``, ``time_base``                18     M5, M7       x 128.172 to 140.176 um
Notch floor     ``out_valid``, ``out_ready``, ``out_last``,      344    M5 172,      x 196.284 to 264.912 um,
                ``out_correction``, ``out_job``, ``out_slot``,          M7 172       y 96.120 um
                ``out_count``, ``out_bitmap``, ``out_data``
=============== ================================================ ====== ============ ===============================

No pin sits on the north edge, the east edge or the notch wall. Signals
inside the block use M1 to M7, and M8 and M9 carry only the block's supply
straps, which are its ``VDD`` and ``VSS`` pins. The top level routes no
signal over the block.

4. Power
========

The block is fed from a 50 um bump array with 20 um pads, centred on the
bounding box, VDD and VSS alternating in both directions. Each bump lands
on the M9 straps of its own net under its pad. The block uses the 18 bumps
over the L, 9 of each net. The bumps over the notch belong to the
neighbour and the block leaves them unconnected. The bump centres are
listed below (``bumps.csv`` of the power grid stage).

===== ================================================================================
Net   Bumps used by the block (x, y in um)
===== ================================================================================
VDD   (28.792, 71.120), (28.792, 171.120), (78.792, 21.120), (78.792, 121.120),
      (128.792, 71.120), (128.792, 171.120), (178.792, 21.120), (228.792, 71.120),
      (278.792, 21.120)
VSS   (28.792, 21.120), (28.792, 121.120), (78.792, 71.120), (78.792, 171.120),
      (128.792, 21.120), (128.792, 121.120), (178.792, 71.120), (228.792, 21.120),
      (278.792, 71.120)
===== ================================================================================

The six bumps over the notch, left to the neighbour, are listed below.

===== ================================================================================
Net   Bumps over the notch (x, y in um)
===== ================================================================================
VDD   (178.792, 121.120), (228.792, 171.120), (278.792, 121.120)
VSS   (178.792, 171.120), (228.792, 121.120), (278.792, 171.120)
===== ================================================================================

Sign-off takes each used bump as six supply points on its net's two M9
straps under the pad, at the pad's centre and 8 um either side
(``scripts/power_sources.py``, ``signoff/sussexite_agg.power.toml``).

The specification's static IR limit is 3% at 1.25 times the peak workload
power. The block's share of it is the whole 3%, measured from its bumps to
its cell rails, and the switch top level must add its own drop ahead of
the bumps. In the sign-off run of ``layout_r13``'s final database (86.23
mW), scaled to 1.25 times the workload power, the block alone drops at
most 2.33% on VDD, at the bitmap register file on the west edge, and
1.89% on VSS, at the state register file (``runs/ir_report_r13.txt``, every
row in ``runs/ir_rows_r13.txt``). These figures are an estimate, since the
macros' power comes from their typical-only views.

5. Clocks
=========

``clk`` enters on the south edge at x = 128.172 um (M5) and ``ring_clk`` at
x = 59.292 um (M5). The two clocks are asynchronous. The insertion delay
from each clock pin to the block's registers is listed below, from the own
clock tree check (``scripts/check_clock_tree.tcl``) on run ``layout_r13``'s
final database (``6_final.odb``, after its routed ECO, flavour swaps and
patch) with its extracted parasitics, in the ``make signoff`` run of
``runs/release_1_3.rst``.

============ ======= =========== ========== ========== ========= ================
Clock        Corner  Registers   Least, ps  Median, ps Most, ps  Port mean, ps
============ ======= =========== ========== ========== ========= ================
``clk``      slow    14,546      373.5      395.5      423.9     392.4
``clk``      fast    14,546      199.9      210.6      229.5     210.4
``ring_clk`` slow    433         144.4      158.2      162.6     146.8
``ring_clk`` fast    433         71.8       79.4       82.0      73.7
============ ======= =========== ========== ========== ========= ================

The port budgets count from the mean clock arrival of the registers on the
block's ports (the last column), so the top level's tree must clock the
block's clock pins earlier than the top's own registers on those ports by
that mean at each corner, within the top's own skew budget. In
``layout_r13`` the port registers of ``clk`` sat within 28.9 ps (slow) and
12.4 ps (fast) of their mean, against the 50 and 25 ps that the plan
allows, and those of ``ring_clk`` within 2.7 and 2.3 ps.

6. Port budgets
===============

The budgets outside the block are set by the constraints of each mode,
with every input driven by ``BUFx4_ASAP7_75t_R`` and every output loading
4 fF. Each budget is the delay outside the block after the mean register
arrival of its clock, and the minimum is 0 on every port. The maximum
budgets are listed below.

=========================================== ========= ========== ========== ===========
Ports                                       Clock     ``func``   ``mbist``  ``shift``
=========================================== ========= ========== ========== ===========
``in_*`` inputs, ``out_ready``              clk       450 ps     450 ps     5 ns
``in_ready``, ``out_*`` outputs             clk       400 ps     400 ps     5 ns
``time_base``                               clk       500 ps     500 ps     5 ns
``ring_in_*``, ``ring_out_*``               ring_clk  2 ns       2 ns       5 ns
``rst_n``, ``scan_in``, ``scan_out`` 0 to 6 clk       500 ps     500 ps     5 ns
``ring_rst_n``, ``scan_in``, ``scan_out`` 7 ring_clk  2 ns       2 ns       5 ns
=========================================== ========= ========== ========== ===========

``scan_enable`` and ``test_mode`` have half a ``clk`` period as well, and
are held by case analysis in every mode.

``clk`` runs at 1.0 ns and ``ring_clk`` at 4.0 ns in ``func`` and
``mbist``, and both at 10 ns in ``shift``. ``scan_enable`` and
``test_mode`` are 0 in ``func`` and ``mbist`` and 1 in ``shift``. Paths
between the clocks are bounded at one ``clk`` period without hold, and
``rst_n`` to ``ring_clk`` logic at half a ``ring_clk`` period. The
uncertainty is 30 ps for setup and 8 ps for hold.

7. Resets
=========

Both resets are active low, asserted asynchronously and released inside
the block through their own synchronizers. The minimum lengths are 4
``clk`` cycles for ``rst_n`` and 4 ``ring_clk`` cycles for
``ring_rst_n``, each with its clock running (interface specification,
section 10). At power-up the top level starts both clocks, asserts both
resets, holds each for its length and releases them in either order.
``in_ready`` rises within 64 ``clk`` cycles after ``rst_n`` rises, once
the core holds its configuration, and a ring frame must start no earlier
than the third rising edge of ``ring_clk`` after ``ring_rst_n`` rises.

A core reset cuts a result packet, which is not resumed, so the traffic
manager drops a partial result packet when it asserts the block's core
reset. A contribution cut by the reset is lost and must be sent again
whole.

8. Memory BIST and scan
=======================

Memory BIST is run through the ring with both resets released, at least
64 ``clk`` cycles after the core reset, since an earlier start may be
lost. The top level writes 1 to ``BIST_CONTROL`` (address 0x03) and reads
``BIST_STATUS`` (0x04) until its done bit (bit 1) is set, each by a ring
frame addressed to the block's node (interface specification, sections 8
and 9). The passed bit (bit 2) gives the result and bits 4 to 13 name a
failing macro. The March C- test of the ten macros takes about 650
``clk`` cycles. In the simulation of ``layout_r13``'s final netlist (own
BIST check, ``runs/release_1_3.rst``) the done bit was read 704 ns after
the start frame, with ``BIST_STATUS`` at 0x006. From the start the block takes no contribution and sends no
result, so a core reset must follow before traffic.

Scan has eight chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to
6 are on ``clk`` and hold 2,077 or 2,078 flip-flops each, and chain 7 is
on ``ring_clk`` and holds 429 (``layout_r13``, ``scan_chains.tsv`` of the
scan stitch). Every scan flip-flop's output inverts, so a chain with an
odd number of flip-flops (chains 0, 3 and 7) inverts and the others do not
(own scan shift check on the final netlist, ``runs/release_1_3.rst``). For
shift the top level holds
``test_mode`` and ``scan_enable`` at 1 and runs both clocks at 10 ns, for
2,078 cycles to load or unload every chain.
``test_mode`` bypasses the reset synchronizers, so the reset pins act
directly and must be held inactive during shift. For capture,
``scan_enable`` falls to 0 with ``test_mode`` still at 1. No capture mode
is timed by the block's constraints, so the capture pulse is given at the
shift period.

9. Changes from release 1.2
===========================

Release 1.3 is a new layout (``layout_r13``) of RTL and constraints with
three changes. The core takes a ``TIMEOUT`` or ``GRACE`` of 0 as 1 and one
above 32,767 as 32,767, while the ring registers read back the value
written (interface specification, section 8.2). A stream of badly framed
packets no longer holds a release back (interface specification, section
5.2). The macros' hold checks carry the 10% derate of their typical-only
views (plan, section 4), as their setup checks did. Outline, pins, pin order and
the power grid's drawing are those of release 1.2, while every cell, the
clock tree and the wires are new, so a top level must take every view of
this release afresh.

The clamp holds bit 15 of both copies at 0, so synthesis drops the two
registers of that bit, and the clock domain ``clk`` has two flip-flops
fewer than in release 1.2.

The block holds no spare cells. A change after the masks are made can
only rewire the cells that exist, so a change of function needs new base
layers, as ECO 1 did when it was made on release 1.2's layout
(``runs/eco1.rst``).
