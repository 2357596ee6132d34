=====================
Sussexite-AGG plan
=====================

1. Design
=========

Sussexite-AGG is the partial-aggregation engine of one pipeline of a training
Ethernet switch. It absorbs the contribution packets of one 400GbE port, sums
them per slot and releases each slot as a packet of averages. Its ports,
registers and behaviour are defined in the interface specification
(``doc/interface.rst``). This document gives the implementation: units,
pipelines, clocks, floorplan, power grid and test.

The block is one flat level, ``sussexite_agg``, in ASAP7 at 1.0 GHz. It holds
ten macros: eight ``fakeram7_64x256`` banks for the sums and two
``fakeregfile_64x64`` register files for slot state.

2. Rates
========

At 400GbE the smallest contribution frame arrives at 240 Mpps, one packet per
4.17 ns, so the core runs at 1.0 GHz and takes one packet per four cycles. The
peak workload releases a slot every second contribution, one release per eight
cycles. A release streams 128 averages through ``MULTIPLY_LANES`` lanes in
128 / ``MULTIPLY_LANES`` cycles, and the result port carries 16 averages a
beat, so 16 lanes are the only count that meets both rates. With 8 lanes a
release takes 16 cycles and ready slots build up until the contribution rate
falls. With more than 16 the result port still needs eight cycles. The RTL
accepts 8 and 16 lanes, and the block is built with 16.

3. Units
========

The units and their jobs are listed below. SRAMs, clock gates and
synchronizers are instantiated only through the wrappers in the last rows.

======================== ======================================================
Unit                     Job
======================== ======================================================
``ingress``              Port register, beat count, framing check, packet
                         buffer for gapped packets, ``in_ready``
``slot_tracker``         Register file access, decision, slot and correction
                         state, ready flags, in-flight marks, release headers
``timer_scan``           Walks the deadlines of the aggregation slots
``release_arbiter``      Round robin over 64 ready flags
``accumulate_slice``     One bank pair, 32 accumulate lanes, release register
``release_reader``       Reads granted slots into the release registers
``reciprocal_table``     R(n) for n = 1 to 56
``multiply_array``       ``MULTIPLY_LANES`` lanes of sum times R(n)
``egress``               Result beat buffer, header, ``out_valid``
``event_counters``       Nine 32-bit event counters
``config_ring``          Ring node, registers, crossings to the core
``mbist_controller``     March C- on all ten macros
``sram_bank``            ``fakeram7_64x256`` wrapper with BIST multiplexers
``register_file``        ``fakeregfile_64x64`` wrapper with BIST multiplexers
``clock_gate``           ``ICGx1_ASAP7_75t_R`` wrapper
``synchronizer``         Two-stage synchronizer
``reset_synchronizer``   Reset assertion at once, release through two stages
======================== ======================================================

4. Memories
===========

The macros and their contents are listed below.

=============================================== ================== ==========================================
Instance                                        Macro              Row r holds
=============================================== ================== ==========================================
``u_slice[b].u_pair.u_bank_low`` (b = 0 to 3)   fakeram7_64x256    sums of elements 32b to 32b+15 of slot r
``u_slice[b].u_pair.u_bank_high``               fakeram7_64x256    sums of elements 32b+16 to 32b+31 of slot r
``u_bitmap_file``                               fakeregfile_64x64  bitmap [55:0] and count [61:56] of slot r
``u_state_file``                                fakeregfile_64x64  job value [15:0] and deadline [31:16] of slot r
=============================================== ================== ==========================================

Sum element e of a bank word is in bits [16e+15:16e]. Unused register file
bits are written as 0. The slot states, the ready flags and the correction
slots (link, grace end, late bitmap, late count, released bitmap) are
flip-flops, so a core reset clears them and a slot whose state is idle is idle
whatever its rows hold. The macros are never cleared.

The kit's Liberty of both macros is typical only. Its clock-to-output is
218 ps, and input setup and hold are 50 ps. Sign-off derates it by 10%. The
kit ships no model for the bank and a model with the wrong ports for the
register file, so both models in ``macros/`` are the project's. A bank reads
the addressed word at a rising edge with ``ce_in`` high and writes
``wd_in`` there when ``we_in`` is also high. A register file reads at a rising
edge of ``rclk`` with ``ren_in`` high and writes the masked bits at a rising
edge of ``wclk`` with ``wen_in`` high. A read and a write of one word at the
same edge return the old word.

5. Contribution pipeline
========================

5.1 Schedule
------------

Edges are counted from the edge at which beat 0 of a packet is registered at
the port (edge 1). For a packet whose beats arrive in consecutive cycles,
beat b is registered at edge 1+b and takes pair b, as follows.

===== ===========================================================================
Edge  Action
===== ===========================================================================
1+b   Beat b registered at the port. At edge 1 the header too, with each
      correction slot's compare of its slot and job against it.
2     Bitmap and state file rows of the named slot read. Correction match
      registered.
2+b   Pair b read at the row of the target slot (named or correction).
3     Decision registered, from the file rows, the slot state and the
      correction slots. The target of a summed contribution enters flight.
3+b   Pair b read data registered.
4     Framing verdict registered (beat 3 with ``in_last``).
4+b   Pair b sums registered: element plus sum, or element alone for the first
      contribution.
5     Commit: bitmap and count written, state file written on opening, slot
      and correction state updated, event counted.
5+b   Pair b written, if committed.
8     Last write. The slot leaves flight.
===== ===========================================================================

A beat reaches its bank four cycles after it is registered at the port, five
cycles after it is presented there, one cycle within the six allowed. Every pair is read at edge 2+b and written at
edge 5+b, and the next packet reads it at edge 6+b at the earliest, so each
packet reads the sums that the packet before it wrote and no forwarding sits
on the bank paths. If the write and the next read of a pair were ever four or
more cycles apart, forwarding would be needed.

5.2 Gaps and framing
--------------------

If a beat of a packet does not follow the one before it in the next cycle,
the packet is cancelled in the pipeline before its commit (the gap is seen by
edge 4 at the latest, the commit is at edge 5). The ingress keeps every beat
of the current packet in its packet buffer, so once the fourth beat arrives
with ``in_last`` the packet is replayed from the buffer in four consecutive
cycles while ``in_ready`` is low. A framing error cancels the packet in the
same way and drops it, leaving only the ``FRAMING`` count.

5.3 Register file ports
-----------------------

Each register file has one read and one write port. The read ports serve the
contribution path, the release headers and the timer scan, with priority in
that order. The contribution path reads once per packet, so the other two get
at least three cycles in four. Only the commit writes. The timer scan drops a
deadline read when the row was written at the same edge.

5.4 Slot rules
--------------

Three rules keep every sum whole.

1. No contribution decided while a row is ready or draining writes that row.
   Late contributions go to correction slots in rows 56 to 63. A row made
   ready by a full count still takes the last three writes of the packet that
   filled it, which rule 2 covers.
2. The target slot of a summed contribution is in flight from the decision
   until its packet's last write, and the arbiter never grants a slot in
   flight. Marking from the first beat is not needed, because a grant before
   the decision makes the contribution late (rule 3), and it would let a
   stream of dropped packets hold off a release.
3. The decision reads the slot state at edge 3, and an expiry registered at
   the same edge comes after it (interface specification, section 7.1).

6. Release pipeline
===================

The arbiter grants one ready slot per cycle at most, with the grant and the
flag clear registered at one edge. The slot tracker reads the granted slot's
bitmap and state rows (an aggregation slot) or takes its flip-flops (a
correction slot), copies the released bitmap into a linked correction slot,
and passes a release descriptor to the reader. The reader reads pair b of the
granted row into the pair's 512-bit release register at an edge at which the
contribution path does not use the pair, once the lanes have taken both halves
of the pair's previous contents. Pair b of the next release is read as soon as
pair b of the current one has been taken, so releases overlap and stream eight
beats in eight cycles. When all four pairs of a row have been read the slot is
closed (aggregation) or free (correction).

The lanes take one half-pair (16 sums) per cycle in beat order, multiply each
sum by R(n) from the reciprocal table, round, and pass the beat to the egress
buffer. The lanes issue a beat only when the egress buffer has room for every
beat in flight, so ``out_ready`` drives only the buffer's read side.

A beat takes four cycles from the lane issue to the egress buffer (lane input
register, carry-save register, average register, buffer write). The egress
buffer therefore holds four beats beside the output register, and the lanes
hold five credits. When ``out_ready`` falls every beat in flight still finds a
place, and while it is high a credit returns every cycle, so the lanes issue
one beat a cycle.

``out_ready`` arrives 450 ps into the cycle, so it drives only a few
registers. A result is written into the buffer entry at the write pointer
whether or not it also goes straight to the output register, which keeps
``out_ready`` off the entries' clock gates. The output register takes it as a
flip-flop enable rather than a clock gate enable, because a gate checks its
enable at its own, earlier clock. The header sits in two registers written
alternately, and the ``out_*`` header ports select the one at the read
pointer, which a packet's last transfer advances.

7. Unit interfaces
==================

7.1 Accumulate slice
--------------------

The slice of pair b holds the two banks, the 32 accumulate lanes and the
release register. Its ports are listed below. A cycle is the time between two
rising edges.

=================== === ===== =================================================
Port                Dir Width Use
=================== === ===== =================================================
``beat_read``       in  1     Read the pair at the next edge for a beat
``beat_read_row``   in  6     Row to read
``beat_data``       in  256   The beat's 32 elements, with ``beat_read``
``beat_first``      in  1     Two cycles after ``beat_read``: overwrite
``beat_write``      in  1     Three cycles after ``beat_read``: write the
                              sums at the next edge
``beat_write_row``  in  6     Row to write, with ``beat_write``
``release_request`` in  1     Read the pair for a release at the next edge
``release_row``     in  6     Row to read for the release
``release_accept``  out 1     The release read takes place at the next edge
``release_sums``    out 512   Release register, low bank in [255:0]
=================== === ===== =================================================

The pair counts as used at the edge after ``beat_read`` and at the edge
after ``beat_write``, and ``release_accept`` is low for those edges. A beat
whose write does not take place (its packet commits nothing) leaves the
pair free three edges later. The release register loads at the edge after
the accepted read.

7.2 Release path
----------------

The slot tracker passes each release to the reader as a descriptor, with a
valid and ready handshake. The descriptor and the reader's answer are listed
below.

========================= === ===== ===========================================
Port                      Dir Width Use
========================= === ===== ===========================================
``descriptor_valid``      in  1     Descriptor offered
``descriptor_ready``      out 1     Descriptor taken
``descriptor_row``        in  6     Row of the sums, 0 to 63
``descriptor_slot``       in  6     ``out_slot``
``descriptor_job``        in  16    ``out_job``
``descriptor_count``      in  6     ``out_count``, and n of R(n)
``descriptor_bitmap``     in  56    ``out_bitmap``
``descriptor_correction`` in  1     ``out_correction``
``drain_done``            out 1     All four pairs of ``drain_row`` read
``drain_row``             out 6     Row whose drain has ended
========================= === ===== ===========================================

7.3 Macro wrappers and BIST
---------------------------

The BIST controller drives one bus to all ten wrappers, which compare their
own read data, so no read data travels to the controller. The bus is listed
below.

================= === ===== ===================================================
Port              Dir Width Use
================= === ===== ===================================================
``bist_active``   in  1     The wrapper's macro is driven by the bus
``bist_enable``   in  1     Access at the next edge
``bist_write``    in  1     The access is a write
``bist_address``  in  6     Row
``bist_data``     in  1     Written to every bit
``bist_check``    in  1     Compare the data read at the last edge
``bist_expect``   in  1     Expected value of every bit
``bist_fail``     out 1     Sticky mismatch, cleared by the core reset
================= === ===== ===================================================

8. Clocks and resets
====================

``clk`` clocks all datapath and control logic. ``ring_clk`` clocks only the
ring node, the configuration registers and the ring side of the crossings.
Configuration crosses to the core, and counter values and BIST status cross
to the ring, through request and acknowledge handshakes with two-stage
synchronizers. Each side offers a new word only when its request equals the
synchronized acknowledge, and the other side takes the held word when the
synchronized request differs from its acknowledge, so each crossing is a
qualified one and recovers by itself from a reset of either side.

Each reset is asserted at once and released through its own
``reset_synchronizer``. The ring side of both crossings and the BIST start
token run on a third one, the core reset released on ``ring_clk``, so a ring
reset alone neither loses the token nor reads as a start, and the core can
take the reset configuration while the ring is still in reset. All other flip-flops have synchronous resets, because
no ASAP7 scan flip-flop has an asynchronous one. With ``test_mode`` high the
synchronizers pass the reset pin straight through.

Clock gates use ``ICGx1_ASAP7_75t_R`` behind ``clock_gate``, with the test
enable on ``scan_enable``. The accumulate slices, the release registers, the
packet buffer and the multiply lanes are gated, since each works one cycle in
four or only during a release.

The ``clk`` tree is laid out as follows. Each figure is at the slow corner
unless a corner is named.

* Regions. The low banks of pairs 0 to 2 form one column (x 57.3 to
  90.5 um, from y = 51.6 um to the north edge) that separates the logic
  west of it from the slice channel east of it. The ``clk`` sinks are
  therefore split into three clock regions: W, west of the column, C, the
  slice channel (x 90.5 to 120.5 um above the column's floor), and S, the
  rest (the south band, the east part and pair 3's channel). A branch, a
  macro clock buffer or a register is only ever hung on a tree net of its
  own region.
* Trunk. The ``clk`` pin stands on the south edge at x = 128.2 um, with a
  BUFx12 root beside it. From the root a trunk of BUFx12 repeaters runs
  along the south band and then north to each region's sink centroid,
  where the region's driver stands. Repeaters stand at most 75 um apart.
  At 33 ohm/um and 0.173 fF/um a 75 um segment has a wire delay of about
  0.5 x 2.5 kohm x 13 fF = 16 ps, and a wire's delay hardly changes with
  the corner, while a buffer's does, so short segments keep the trunk's
  delay mostly in its buffers. The W leg runs below the column, so the
  clock never crosses it above the bank block's floor. The trunk nets
  carry the tree builder's non-default rule (double spacing).
* Levels and buffers. Every tree buffer is a BUFx12 in LVT. The tree
  builder grows one tree from each region driver, one from ``ring_clk``'s
  pin and one from each clock gate, and no other net. On the placement of run layout_r5 the trunk
  had 2 stages to S (98 um), 2 to C (137 um) and 3 to W (186 um), and the
  branches' median arrivals spread from 288 to 425 ps on placement
  estimates in run layout_r7 (393 to 625 ps with the tree builder's
  single H-tree), and on global route parasitics the slowest clock wire
  took 74 ps (about 200 ps for each column crossing before). The
  router holds only nets without registers to the clock layers (M4 to M7),
  so leaf nets run on M2 and M3, and clock wires are estimated with the mix
  that the global route of run layout_r3 gave them, 33 ohm/um and
  0.173 fF/um. The gates' root nets, under 30 um long, lose the tree
  builder's rule before global routing, because the router drops a rule
  wherever overflow stays and then repeats all its congestion iterations
  (GRT-0273).
* Repeaters. In the regions' trees a clock wire gets a repeater every
  150 um, the spacing under which repair reports that BUFx12 repeaters on
  M5 add delay (RSZ-0065, 151 um).
* Clock gates. Each gate's registers are split into groups of at most 128
  within 60 um (half perimeter), by halving the longer side of their box.
  Every group beyond the first gets a clone of the gate, with the same
  enable and test enable, and each gate stands at its group's centre. The
  gates are ICGx4 in LVT, since an ICGx1 took 90 ps from its clock to 32
  registers in a trial. A gate stands within about 30 um of its registers,
  except in groups of eight or fewer, which are not split further, so no
  leaf net of the upper tree has to reach a distant gate.
* Branch balance. Every leaf buffer and every clock gate is a branch. After
  the tree, on placement estimates, each is brought within 15 ps of the
  75th percentile of the branches' median arrivals, by a chain of BUFx4
  delay buffers at its input (about 27 ps a stage at the slow corner and
  11 ps at the fast one), or, when it is late, by hanging it on an earlier
  upper tree net of its region within 150 um. On global route parasitics
  the balance is done again, towards the lowest target that delay chains
  alone reach for 95% of the branches (each branch's median less its
  chain), read once and kept. A chain stage scales with the corner and a
  wire does not, so each branch takes the chain length that minimises the
  larger of its two errors, the slow one over 50 ps and the fast one over
  25 ps (half of each corner's skew bound), against the slow target and a
  fast target that is the branches' median fast arrival. A branch that is
  still late without its chain moves to an earlier upper tree net of its
  region within 60 um. On extracted parasitics, the ECO's routed clock
  round changes the chains towards the same kind of target and moves leaf
  buffers that stand far from their registers. The repair round then
  repairs slew, hold and setup on the clock round's extraction, and one
  detailed route in full from the guides carries both rounds' edits (the
  clock round's incremental route did not converge on runs layout_r10
  and layout_r11). The flavour swaps (``eco_swap.tcl``) then change no
  wire: slower chain stages, gate and tree cells on an early branch,
  faster ones on a late branch. A last patch stage (``eco_patch.tcl``)
  makes the few edits that the remaining misses call for, each found by
  query on the extracted parasitics: a clock leaf whose latest register
  pin reads over 63 ps of slew at the slow corner (59 ps at TT) takes its
  next faster flavour, a net's loads over 290 ps of slew take a buffer at
  their centre, a macro whose fast lead is under 42 ps loses the last
  chain stage before its clock buffer where its slow lead stays at most
  108 ps, and the nets that the ECO route left with a violation are routed
  again, their guides kept out of the last global route column before the
  notch wall. The nets that these edits unroute are routed with every
  other routed net held as fixed wiring (``held_route.tcl``), so no other
  wire moves.
* Macro clocks. Each macro has a BUFx12 at its clock pins, fed from an
  upper tree net, never from a leaf net or a delay chain, chosen by its
  slow arrival. Its lead over the registers it exchanges data with (its own
  pair's registers for a bank, the slot tracker's registers for a register
  file, which read and write it) must be at least 40 ps at the fast corner
  and at most 110 ps at the slow corner, aiming at 95 ps. Measured against
  all ``clk`` registers, as before run layout_r8, a file could not meet
  both bounds with any chain length (review rows 5 and 29). A delay chain at the macro buffer's input trims
  the lead in each of the three balance steps. Where one chain stage
  (about 28 ps slow, 14 ps fast) is coarser than the window, single
  stages of the macro's clock path swap to the next slower or faster
  threshold voltage flavour of the same cell (``macro_vt_trims``), which
  changes no wire; the ECO applies this on extracted parasitics, and in
  layout_r10's ECO a register file's fast lead under its floor takes
  faster stages along its whole clock path.

The tree must give the figures below on global route parasitics before
detailed routing starts, and on extracted parasitics at sign-off.

================================ ===================== =====================
Figure                           Slow corner           Fast corner
================================ ===================== =====================
Insertion delay, ``clk``         at most 600 ps        no bound
Register skew, ``clk``           at most 100 ps        at most 50 ps
Port registers from their mean   at most 50 ps         at most 25 ps
Macro clock lead                 at most 110 ps        at least 40 ps
================================ ===================== =====================

The macros' clock pins must lead because the typical-only macro view asks
55 ps of hold with the 10% derate and 8 ps of uncertainty, while a
launching flip-flop gives about 30 ps at the fast corner. The macros' clock
to output (218 ps, 196 ps with the early derate) does not change with the
corner, while the lead grows with the tree at the slow corner, so a larger
lead would need a hold buffer on every output bit. In the first clock tree
trial of run layout_r2, with the lead between 72 ps fast and 200 ps slow,
3,766 of the 11,990 hold buffers sat behind the banks' outputs. Hold
buffers at the macro inputs are the fallback, with room for them in the
30 um channels.

9. Test
=======

Every flip-flop except the reset synchronizers' is swapped to ``SDFHx*``
after the floorplan and stitched after global placement into eight chains,
seven on ``clk`` and one on ``ring_clk``, balanced within a clock. Within a
clock the flip-flops are taken one clock gate's branch at a time, in
location order, so that only about thirty links cross from one branch to
another and meet the skew between them. No chain ends on a synchronizer's first stage. ``SDFHx*`` has only an
inverted output, so a chain with an odd number of flip-flops inverts and
one with an even number does not. The scan ports stand in the RTL with
``scan_out`` tied low.

The BIST controller runs March C- on the eight banks and the two register
files in parallel at 1.0 GHz. It is started by a ring write, and its running,
done, pass and fail bits are read through the ring.

10. Size
========

The first synthesis at 16 lanes (OpenROAD-flow-scripts, slow corner, LVT,
RVT and SLVT, run ``place_first_rtl`` in ``runs/``) counts 73,632 cells: 10
macros, 67,720 logic cells with 14,862 flip-flops and 30 clock gates, and
5,902 buffers and ties. The standard cells take 10,194 um2 and the macros
12,917 um2. The plan's first estimate of about 47,000 cells, and the 52,000
instances of the requirements, are below this, mainly because the multiply
lanes and the accumulate slices are larger than estimated. The planned size of
the block is therefore 73,600 cells at 16 lanes, and the outline is set from
the measured area. The locked cells ceiling of 104,000 and its 1.5 times
synthesis allowance hold this count. The RTL of release 1.3 synthesizes to 74,133 cells
in the same flow (run ``layout_r13``), within 1% of the planned size.

Each unit synthesized alone (Yosys ``synth -flatten``, then mapping to the
RVT slow-corner library with no buffering) is listed below. The sum is larger
than the flat count without buffers (61,116 cells), because flat synthesis
merges logic across units.

======================== ======== ===========
Unit                     Copies   Cells each
======================== ======== ===========
``multiply_array``       1        16,215
``accumulate_slice``     4        6,372
``slot_tracker``         1        8,780
``egress``               1        4,113
``ingress``              1        2,851
``release_reader``       1        2,659
``config_ring``          1        1,247
``event_counters``       1        1,018
``release_arbiter``      1        965
``config_core``          1        480
``timer_scan``           1        261
``register_file``        2        239
``mbist_controller``     1        130
======================== ======== ===========

Each accumulate slice holds its two ``sram_bank`` wrappers (769 cells each).

11. Floorplan
=============

The die is the L itself, drawn as a six-point polygon. Its bounding box is
1.6 times as wide as it is high, and the notch is the northeast quarter. The
outline follows from the synthesized area at 54% utilization over the L core,
standard cells and macros together. The height is rounded to a multiple of
2.16 um and the width to a multiple of 0.864 um, so the notch floor and wall
fall on the row and site grids. The resulting figures are listed below.

================== =======================
Figure             Value
================== =======================
Bounding box       307.584 x 192.240 um
Notch              153.792 x 96.120 um
L core area        43,850.1 um2
Utilization        53.95 %
================== =======================

The data enters on the west edge and leaves at the notch floor. Bank pairs 0
to 2 form a block of three rows against the notch wall and the north edge,
each row a flipped low bank, a 30 um slice channel and a high bank, so both
banks' pins face the channel and the slice's lanes sit between them. The
banks of a column stand 0.096 um (two M4 pitches) apart: a bank's lowest M4
pin lies 0.048 um above its edge, and the technology LEF's M4 spacing table
asks 0.072 um between it and the wide M4 obstruction of the bank below. Pair 3
sits in the southeast corner with its own channel. The register files are
flipped against the west edge above the contribution pins, next to the slot
tracker. Banks are placed in N or FN orientation only, because their pins are
on M4 along one side. The pins are placed by interface: ``in_*`` in the middle
of the west edge on M4 and M6, ``out_*`` on the notch floor on M5 and M7, and
the time base, ring, clocks, resets and test pins on the south edge on M5 and
M7.

12. Power grid
==============

The supply enters from bumps on a 50 um pitch, centred on the bounding box,
with VDD and VSS alternating in both directions. Bumps over the notch belong
to the neighbour and are not used, which leaves 18 bumps, 9 of each net. Each
bump feeds its net's M9 straps under its 20 um pad, and sign-off takes these
points as the supply sources.

The straps of the core grid are listed below, with the pitch at which each
net repeats. M8 and M9 carry power only. The kit gives them 0.4 ohm a square,
so their straps take the technology LEF's largest width of 2 um. The M9
pitch puts two straps of each net under every pad, and M8 runs at twice that
density. M9 starts with the strap nearest the west edge, which is a VDD strap
over the register files.

======== ========== ========== =============================================
Layer    Width, um  Pitch, um  Joins
======== ========== ========== =============================================
M1, M2   0.018      0.54       the cell rails, to M5
M5       0.12       5.4        M6, and the banks' M4 supply pins
M6       0.288      5.4        M7
M7       0.544      10.8       M8
M8       2.0        6.25       M9
M9       2.0        12.5       the bumps
======== ========== ========== =============================================

The banks join the core M5 straps that cross their M4 supply pins. The
register files sit on the west edge, up to 28 um from the nearest bump
column, and in run ``layout_r2`` the two core M5 straps over each file were
its only feed. The files then had the worst drop of the block, and most of
it lay between their pins and M7. Each register file therefore has a grid of
its own, which the core grid leaves with a 1 um halo. It has seven M5 straps
of each net at a 1.2 um pitch across all its M4 supply pins, M6 straps at a
2.4 um pitch and three M7 straps of each net, which join the M8 straps above.
Its M5 straps end 0.6 um short of the signal pins on the file's east side. The
vias between M6 and M7 are spread to a 0.34 um by 0.08 um cut pitch, and
those between M8 and M9 to 0.114 um, because the default arrays break the
deck's via spacing. On the routed database of run ``layout_r2``, with only
the grid rebuilt (run ``ir_trial``), the static drop at the workload's
power was 1.88% on VDD and 1.51% on VSS, still worst at the register
files. These figures rest on the macros' Liberty power and are estimates.

The limit is 3% per rail at 1.25 times the peak workload's power. The 3% is
a linear bound, so it is checked as 3% / 1.25 = 2.4% at the workload's
power. The bumps sit directly over the block, so the block's budget is the
whole drop from the bump to the cell rails, and the drop ahead of the bumps
belongs to the package and the switch top level.

Each bank is analysed at the specification's 4 mW, its Liberty power of
about 2.8 mW plus 1.2 mW. A register file's Liberty power alone is 5.4 mW,
above the specification's 1.5 mW. Sign-off refuses a zero there, so each
file gets 0.001 mW on top and is analysed at about 5.4 mW, which is
pessimistic.

The grid is drawn in full at the floorplan (``2_floorplan.odb``), and no
later stage may change it. Two checks hold it from that database. M8, M9
and the cuts V7 and V8 carry only supply, so the sign-off command's
``[frozen]`` table compares those layers whole, with the ports, pins, pin
order and outline. M1 to M7 also carry signal wiring, which that layer
comparison cannot tell from the grid, so the project's own check
(``make check_supply_wires``) compares every VDD and VSS box of the special
wiring on M1 to M7 and on the cuts V0 to V6, by layer, rectangle, via and
shape type. A start before routing also shows that routing, the ECO rounds,
the patch stage and any later ECO left the grid as it was drawn.
