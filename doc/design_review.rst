===========================
Sussexite-AGG design review
===========================

1. Findings
===========

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it, and a second time by reading the plan alone.
Each finding below gives the failing case, its severity, the fix now in the
specification or the reason for none, and the test or run that covers it.
Bench runs are named by their ``+test`` value in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 1
     - Three bank pairs on the south edge with 16 um channels. Each channel of
       749 um2 had to hold a slice of about 760 um2 and 1,042 macro pins.
     - serious
     - Bank block of three pair rows with 30 um channels around the inner
       corner, pair 3 in the southeast corner with its own channel.
     - Placement and global route of the trial netlist (congestion map and
       layout picture in ``runs/``), floorplan check script (channel widths,
       orientations).
   * - 2
     - A macro clock lead of 40 to 60 ps set at the slow corner shrinks to 20
       to 30 ps at the fast corner, below the 55 ps hold of the typical-only
       macro view plus 8 ps uncertainty.
     - serious
     - Lead bounded at both corners, at least 40 ps fast and at most 110 ps
       slow, with hold buffers in the channels as the fallback (plan,
       section 8). A first bound of 70 ps fast let the slow lead reach
       200 ps, which broke hold behind every macro output bit.
     - Clock tree stage report of macro clock arrival against the register
       median at both corners, and fast-corner hold at the macro pins in the
       sign-off timing check.
   * - 3
     - Locked macro power added to the Liberty power of the fake views counts
       the macros twice, about 68 mW against 35 mW.
     - serious
     - ``power.macro_mw`` is the requirements' figure less the Liberty power
       that the workload gives each macro, and stands alone where the Liberty
       power is larger (pessimistic).
     - Power report of the first full sign-off run and the IR report.
   * - 4
     - Bumps at 25 + 50i um put the top row's 20 um pads across a 177 um die
       edge.
     - minor
     - Bump array centred on the bounding box.
     - Floorplan check script and the IR run's source list.
   * - 5
     - Under result back pressure a late contribution, first of its grace
       epoch, writes its raw elements into a granted but unread slot.
     - serious
     - Late contributions go to correction slots 56 to 63. No contribution
       writes a ready or draining row (plan, section 5.4, rule 1).
     - ``backpressure`` run, pipeline model.
   * - 6
     - A core reset leaves a slot in drain inside a register file, and after
       power-up the files hold random data.
     - serious
     - Slot states in flip-flops, cleared by the core reset. A slot whose
       state is idle is idle whatever its rows hold. A core reset follows
       every BIST run.
     - ``reset_core`` run (slots in every state), gate simulation from random
       starts, four-state reset simulation.
   * - 7
     - A slot released on its deadline enters grace in its own row, so the
       next round is dropped or summed into the old round.
     - serious
     - Separate correction slots, every decision compares the job value, and
       the original slot closes at its release.
     - ``deadline`` run (next round during grace), message model.
   * - 8
     - Below 16 lanes a release takes more than eight cycles, so releases every
       second contribution back up and the contribution rate falls.
     - serious
     - ``MULTIPLY_LANES`` is 16. The RTL accepts 8 and 16 only.
     - ``workload`` run figures ``contribution_cycles_per_packet`` and
       ``release_cycles_per_release``.
   * - 9
     - A first beat registered at the edge of its slot's grant reads the old
       state, is accepted, and tears the release.
     - serious
     - Slot states are flip-flops read at the decision, so a first beat in the
       grant cycle sees the slot in drain and is late. An expiry at the
       decision's edge comes after it, and the arbiter never grants a slot in
       flight (interface specification, section 7.1).
     - ``races`` run (first beat swept across the grant and the expiry
       cycle), pipeline model, arbiter assertions.
   * - 10
     - The locked cells ceiling is twice the planned size.
     - minor
     - No change. The ceiling guards against a runaway synthesis, and the
       measured count is reported against the planned size.
     - Cell count of each synthesis in ``runs/``.
   * - 11
     - A one-bit round lets round 2 match round 0's correction slot, so a late
       round 0 packet is summed into round 2 or round 2 packets are dropped.
     - serious
     - Four round bits in ``in_job``, compared modulo 16. A slot reopens only
       for a newer round or another job (interface specification, sections
       3.2 and 5.1).
     - ``deadline`` run (rounds r, r+1 and r+2 with a late round r packet),
       reference model test.
   * - 12
     - A badly framed packet has its first beats written before the error is
       seen, and the writes cannot be undone.
     - serious
     - Nothing is committed before the framing verdict at edge 4. A gapped
       packet is cancelled and replayed from the ingress buffer, and a badly
       framed one is dropped whole (plan, section 5.2).
     - ``framing`` run (later sums and all counters checked), reference model
       test.
   * - 13
     - Contributor numbers 56 to 63 have no bitmap bit, so a resend passes the
       duplicate check or corrupts the count.
     - serious
     - Contributors at or above the effective ``CONTRIBUTORS`` are dropped
       and counted as ``INVALID`` before the bitmap is used (row 1).
     - ``duplicates`` run, reference model test.
   * - 14
     - A correction packet's bitmap was left undefined. Sent from a merged row
       it would name the released contributors with the late count.
     - serious
     - ``out_bitmap`` of a correction packet names the late contributors
       alone. The released bitmap is copied into flip-flops at the grant and
       used only for the duplicate check.
     - ``deadline`` run (correction headers), reference model test.
   * - 15
     - A ``TIMEOUT`` or ``GRACE`` outside 1 to 32,767 was left open. Deadlines
       are compared as signed 16-bit differences, so 0 or 40,000 expired
       every slot at the next scan visit, and a ``GRACE`` of 0 or above
       32,768 closed each correction window at once.
     - serious
     - From release 1.3 the core takes 0 as 1 and a value above 32,767 as
       32,767, and the register reads back the value written (ECO 1).
     - ``config_range`` run, which fails on release 1.2's RTL, reference
       model test.


2. Clock structure
==================

The clock structure of section 8 of the plan was reviewed from the
requirements and the plan alone, independently of its design, by working
concrete cases at the slow, typical and fast corners. The
figures below are the review's own estimates, worked from the kit's LVT
Liberty and its M4 to M7 wire RC, with an 80 um trunk, arms of 100, 60, 40,
25 and 15 um, and leaves of 30 sinks. With these, an ungated register sits
373 ps from the ``clk`` pin at the slow corner and 231 ps at the fast
corner, 52 ps of it wire. Cell delay scales by about 0.5 from slow to fast,
while wire delay stays the same, since the kit has one RC corner, so the
fast skew of two sinks balanced at the slow corner is about 0.55 times the
slow skew plus 0.45 times the difference in their wire delay.

Run ``layout_r3`` was built before these findings. Of the fixes, only the
BUFx12 at each macro's clock pins (row 11) is in it, at the global route
stage. Every other row stays open, and the run's clock figures (global
route and extracted, ``runs/layout_r3.rst``) are the test of each.

.. list-table::
   :header-rows: 1
   :widths: 4 42 8 30 16

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 1
     - The 600 ps insertion-delay bound does not fit the result ports. With
       400 ps of output delay and 30 ps of uncertainty, 570 ps is available
       from the ``clk`` pin to an ``out_*`` pin at slow. A tree at 600 ps
       leaves -30 ps before the output register's clock-to-Q (76 ps for
       SDFHx1 at slow) and the header multiplexer. The estimated 373 ps
       (392 ps with the late derate) leaves about 100 ps, so the tree would
       pass, but the bound itself is wrong.
     - serious
     - Derive the bound from the port budget: 570 - 85 (clock-to-Q into
       the port load) - 45 (multiplexer and wire to the pin), divided by
       1.05, gives 420 ps slow at the result-port registers. Put this
       figure in the tree table.
     - Sign-off port budget on ``out_*`` at slow; latency report of the
       ``out_*`` registers after CTS and at global route.
   * - 2
     - The fast skew is not controlled, because chains are sized at slow
       only. A leaf hung from a net two levels up through a 150 um M5
       stub (38 ps of extra wire, two BUFx12 removed) is +1 ps at slow but
       +23 ps at fast. A chain on a branch makes up for wire with cell
       delay, so it adds 0.45 x (wire difference) at fast. The fast-to-slow
       ratio is about 0.55 for cell skew. For wire made up by cells it has
       no bound (0 ps slow, 23 ps fast). A tree at the table's 100 ps slow
       skew whose late sinks are the wire-heavy ones reaches
       55 + 17 = 72 ps at fast, against 50. The 50 ps fast figure holds
       only if the slow skew stays under about 60 ps.
     - serious
     - Pick each chain length against both corners: minimise the larger of
       (slow error / 100) and (fast error / 50). Where branches differ by
       more than 20 ps of wire, make up the difference with wire (matched
       arm lengths), not with cells. Tighten the slow register-skew limit
       to 60 ps.
     - Skew report at SS and FF after each of the three balance steps;
       sign-off skew at both corners.
   * - 3
     - The delay-chain step is wrong and too coarse. A BUFx4 driving the
       next BUFx4 takes 34 ps at slow (27 ps typical, 17 ps fast), so the
       plan's "about 18 ps" is the fast figure. A chain sized with 18 ps
       overshoots by a factor of two. A 34 ps step cannot put every branch
       inside the 30 ps window (+-15 ps). A branch 16 to 19 ps early is
       still outside with 0 stages and again outside with 1 stage. The p90
       target also gives nearly every branch a chain, which lengthens
       insertion delay and the part of the path that OCV applies to.
     - serious
     - Size chains with the slow Liberty delay. Add finer steps: BUFx2
       stages (25 ps slow) mixed with BUFx4 give 9 ps resolution, and
       resizing the branch's own buffer (BUFx12 to BUFx8, +5 ps slow)
       trims the rest. Balance to the median of the branches plus a
       margin rather than to p90.
     - Balance log with each branch's remaining error at SS and FF; CTS
       skew report.
   * - 4
     - One slow trim cannot hold a bank's clock lead inside its bounds.
       For a bank of pair 3 (southeast corner), fed 40 um from the
       level-1 net while its slice registers sit two levels lower behind
       ICGx4 and two BUFx12, the untrimmed lead is 115 ps slow / 69 ps
       fast. One BUFx4 stage gives 80 / 51 ps. The aim of 95 ps cannot be
       set, and with OCV the fast lead of 80 / 51 is 40 ps, with no margin.
       A bank whose suitable net is 120 um from its clock pin (wire
       difference -8 ps) gets 90 / 42.5 ps, or 30 ps with OCV, and no
       number of stages meets both bounds. Fast lead is about 0.5 x slow
       lead + 0.5 x (register wire - macro feed wire).
     - serious
     - The real slow bound is set by macro-output hold: 196 ps early
       clock-to-output must cover lead + about 5 ps register hold + 8 ps
       uncertainty + OCV, which allows about 160 ps. Raise the slow bound
       to 150 ps and aim at 120 ps. That gives fast lead of about
       60 + 0.5 x (wire difference), which is 50 ps or more for wire
       differences down to -20 ps. This costs 25 ps of setup on the paths
       into the banks. Feed each macro buffer from the net with the
       shortest wire to its pin, trim with the steps of finding 3, and
       check both corners with OCV at each trim.
     - Lead report for each macro at SS and FF with OCV after each balance
       step; sign-off hold at macro inputs at FF and at macro outputs at
       SS.
   * - 5
     - The register-file lead is defined over all ``clk`` registers, whose
       spread the plan allows up to 100 ps at slow. Take a file on the
       west edge fed 80 um from the west level-1 net (wire difference
       +22 ps). To keep 40 ps fast after OCV it needs about 78 ps slow
       over the earliest register. It can then lead the latest register
       by 110 ps or less only if the block's register skew is 32 ps or
       less at slow. The steps available are 106 / 72 ps (one stage) and
       73 / 55 ps (two stages, 39 ps fast with OCV).
     - serious
     - Define the lead against the registers that exchange data with the
       files (the slot tracker's read and commit stages, the BIST
       compare). Place those registers with the files under one upper net,
       and check the lead only against them.
     - Lead report for each macro against its named register set;
       sign-off hold at FF and SS.
   * - 6
     - Port-register skew is left to chance. The ``in_*`` registers (west
       edge, y near 95 um) and the ``out_*`` registers (notch floor, up to
       x near 300 um) share only the trunk. Balancing brings branch medians
       within +-15 ps of p90 at slow only. Late branches are fixed by
       rehanging them, and any late branch with no earlier net within
       150 um is left as it is. The east end of the notch floor is 186 um
       from the centre against 143 um for the inputs, so the outputs are
       the branches that get rehung. With outputs at +15 ps slow on a
       rehung stub and inputs at -15 ps with no stub, 350 outputs and 300
       inputs, the inputs sit 21 ps from the port mean at fast. A leaf net
       with 8 ps from its nearest to its farthest sink takes them to
       29 ps, against 25. The common p90 target is the only thing that
       holds them together. Nothing bounds the fast corner, the late 10%
       of branches, or where a register sits on its leaf net.
     - serious
     - Balance the port-register branches as one group: a target at their
       own mean, +-8 ps at slow, chains only (no rehanging, no cloned gate
       between them), and a check at fast in every balance step.
     - Sign-off port-register skew at both corners; report of port
       registers against their mean after CTS and at global route.
   * - 7
     - The cloning rule fails for small scattered groups. Eight or fewer
       registers are never split, so eight registers spread over 200 um
       (for example flip-flops pulled toward loads in two places) stay one
       group. The ICGx4 at the centre of their box, which may fall over a
       macro or channel, drives two 100 um arms. The slew is 84 ps typical
       (122 ps slow) against 60 ps, and 20 ps of near-to-far skew inside
       the branch stays, because balancing works on the branch median.
       "Within about 30 um" holds only for groups that kept splitting.
       Halving the box, not the count, can also leave a clone for a single
       register.
     - serious
     - Apply the 60 um half-perimeter bound to every group. If eight or
       fewer registers are spread over more than 60 um, give them a
       flip-flop enable instead of a gate (as the plan already does for
       the output register), or put a BUFx12 below the gate at each
       sub-cluster. Do not clone for fewer than four registers.
     - Check script on the clone groups after CTS (count, half perimeter,
       distance from gate to register); sign-off slew at typical.
   * - 8
     - Clock-gate enables lose time to the gate's earlier clock. A gate at
       level 4 is clocked 152 ps before the ungated launching registers at
       slow (87 ps fast), and ICGx4 needs 50 to 57 ps of enable setup at
       slow (25 ps for an SDFH D pin). An enable path therefore has about
       1000 - 30 - 152 - 55 - 76 = 687 ps at slow, against about 870 ps
       for a register-to-register path. A clone at its group centre in the
       pair 3 channel is about 300 um of wire from logic on the west edge
       (about 180 ps buffered at slow), which leaves about 500 ps. A late
       gate that is rehung one level up loses another 45 ps.
     - minor
     - Register each slice's gate enables inside the slice, one cycle
       early, so that the enable net only spans the clones. Balance a late
       gate by delaying the others rather than by rehanging it.
     - Setup at slow on every ICG enable pin, for each clone, at global
       route and sign-off.
   * - 9
     - Scan links between branches are not limited to "about thirty".
       Chains are stitched after global placement by the 30 original
       gates, in location order. CTS then makes about 500 leaves (14,862
       flip-flops at about 30 a leaf) and the clones, so several hundred
       links cross from one branch to another. A direct QN-to-SI link
       holds at fast only if the capturing clock is no more than about
       25 ps later than the launching one (40 ps clock-to-Q - 6.6 ps SI
       hold - 8 ps uncertainty), or about 18 ps with OCV. A rehung branch
       balanced at slow is 23 ps late at fast, and the table allows 50 ps.
     - serious
     - Re-stitch the chains after CTS, ordered by leaf buffer and clone,
       with leaves under one parent next to each other. Put a DLLx1
       lock-up latch on every link between different gates or clones.
       Report the links whose fast skew is over 15 ps.
     - Sign-off hold in scan-shift mode at FF; scan-shift simulation
       through every chain.
   * - 10
     - The 150 um repeater spacing is the resizer's break-even length for
       delay (``find_buffer_max_wire_length``), not a slew limit. At the
       end of 150 um driven by a BUFx12, the slew at typical is 79 ps on
       M5, 90 ps on M4, 54 ps on M6 and 48 ps on M7, against the sign-off
       clock-pin limit of 60 ps. On M5 the wire alone gives
       0.9 RC = 67 ps. Rehang stubs of 150 um do the same, and they also
       load the upper net. One stub on a level-1 net (two 100 um arms)
       raises its load from 37 fF to 64 fF, its driver slew from 33 ps to
       51 ps typical and the stub end to 91 ps typical. Two stubs put the
       driver at 70 ps. Each stub also delays the net's other subtrees by
       10 ps at slow.
     - serious
     - Place a repeater every 110 um on M4 and M5, or route the upper
       levels on M6 and M7 at 150 um. Rehang only within 80 um, with one
       stub per net, or through a repeater.
     - Slew check at typical on every clock-network pin after CTS and at
       sign-off.
   * - 11
     - The macro buffers fail the slew limit. The register file's BUFx4
       drives ``rclk`` and ``wclk`` (2 x 25 fF in the kit's model) at
       102 ps typical (155 ps slow). A bank's BUFx4 on one 25 fF pin
       reaches 54 ps typical, with 6 ps of margin. BUFx12 leaves with
       30-sink clusters reach 27 ps typical and pass up to about 75 fF of
       leaf load, but the plan sets no leaf-load bound. An ICGx4 reaches
       60 ps typical at about 30 fF.
     - serious
     - Use a BUFx12 for each register file (43 ps typical at 50 fF,
       44 ps less delay at slow) and re-derive its lead. Bound leaf nets at
       50 fF and gate outputs at 25 fF.
     - Sign-off slew at typical.
   * - 12
     - The non-default rule covers the root nets only. The upper arms
       (levels 1 to 3, 60 to 150 um) run at default spacing on M4 to M7,
       including where the requirements put two 256-bit buses at the inner
       corner. Coupling to a switching bus can shift the wire part of a
       segment (41 ps for 150 um on M5) by tens of percent. Neither the
       single RC corner nor sign-off, which has no crosstalk analysis, sees
       this.
     - minor
     - Apply double spacing to every net above the leaf level (about
       0.9 mm of wire for levels 0 to 3, so few tracks), or shield these
       nets where they cross the buses.
     - Not covered by sign-off. Report of the rule on the routed clock
       nets.
   * - 13
     - Balancing three times with chains only cannot follow the layer
       change. Wire is estimated on M5 (19.3 ohm/um) but routed on M4 to
       M7. A 150 um stub has 41 ps of wire delay on M5, 47 ps on M4, 26 ps
       on M6 and 23 ps on M7, so it moves by 15 to 18 ps (the whole
       window) between steps 1 and 2. A stub that ends up on M7 turns
       18 ps early, and one 34 ps stage makes it 16 ps late. A branch that
       turns late can only be met by delaying all the others.
     - minor
     - Assign clock layers by level (upper levels on M6 and M7, leaves on
       M4 and M5) and estimate each level with its own layer's RC. Allow
       rehanging and resizing in step 2, and re-extract after the chain
       ECO.
     - Skew at SS and FF after each balance step, recorded in ``runs/``.
   * - 14
     - The tree may not branch where the plan assumes. An H-tree builder
       normally centres on the bounding box of the sinks, (152.064,
       95.04) um, which is the notch's inner corner, where the requirements
       expect congestion. The plan does not say how it puts the first
       branch point at (128, 80) instead. Even from (128, 80), the east arm
       is 176 um against 128 um to the west: about 20 ps more wire at the
       top level. Chains on the west side make up for it with cell delay,
       which gives 9 ps of skew at fast.
     - minor
     - State how the first branch point is fixed (build the top levels by
       script and let the builder start below them), and give the arm
       lengths.
     - CTS report of the first branch point and arm lengths.
   * - 15
     - The gate cells are named two ways. The ``clock_gate`` wrapper uses
       ``ICGx1_ASAP7_75t_R``, while the tree uses ICGx4 in LVT. No step
       says where the swap happens, or that clones copy the ICGx4 and not
       the ICGx1 (90 ps to 32 registers, from the plan's own trial).
     - minor
     - Name the step that resizes gates and clones to ICGx4 LVT.
     - Netlist check after CTS that no ICGx1 is left on ``clk``.
   * - 16
     - The ``ring_clk`` tree is not described: no root, levels, insertion
       delay, skew or slew. Sign-off still checks slew, hold and the ring
       scan chain on that clock.
     - minor
     - Add a short ``ring_clk`` subsection with the ring registers'
       location near the south-edge ring pins and a one- or two-level
       tree.
     - Sign-off timing and slew on ``ring_clk`` at both corners.

The rule that balances the branches on global route parasitics (plan,
section 8, revised for run ``layout_r5``) was reviewed in the same way,
from the requirements and the plan alone, with chain stages of 26.5 ps
at slow and 11 ps at fast and the clock wire at 33 ohm/um. The review's
figures are its own hand estimates. Where ``layout_r5`` measured the
same figure on global route parasitics (``runs/layout_r5.rst``), it is
given in the last column.

.. list-table::
   :header-rows: 1
   :widths: 4 42 8 30 16

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 17
     - The 95% target takes the bank column crossing into the whole tree.
       If more than 27 of the 552 branches lie behind the column, they set
       the target, none is late, and about 410 branches take chains of
       seven or eight stages, so insertion delay rises to about 800 ps
       against the table's 600 ps.
     - major
     - Remove the crossing from the topology before the target is read:
       subtrees west and east of the column fed by one crossing on M6
       and M7, estimated on its routed path.
     - ``layout_r5``: target 795.4 ps, insertion 826.7 ps. Open.
   * - 18
     - A move within 60 um cannot absorb a 200 ps crossing on its own
       side (one or two levels, 50 to 100 ps), and a stub to the far side
       is chosen by straight-line distance, the estimate that missed the
       crossing. Each stub adds about 4 ps to the other branches of the
       net it joins, which a kept target cannot correct.
     - major
     - Bound the stub's routed length, and read the new net's other
       branches after the move.
     - ``layout_r5``: 21 branches moved 52 to 409 ps earlier, 6 left 15
       to 22 ps late. Stub lengths as routed not yet reported.
   * - 19
     - Chains balanced at slow against wire leave skew at fast of about
       0.5 times the wire they replace plus 22.5 ps for a 10-stage chain:
       about 120 ps for the 200 ps crossing, against 50 ps.
     - major
     - Make up wire differences with wire or balance both corners, or
       remove the crossing (row 17).
     - ``layout_r5``: fast skew 100.5 ps, fast port registers 50.5 ps.
       Open.
   * - 20
     - An 800 ps tree costs about 20 ps of setup on port paths (input
       delays count from the mean at the late derate, capture at the
       early one) and between branches, and about 8 ps of hold
       pessimism at fast. The block's latency passes to the top level.
     - minor
     - State the accepted insertion delay in the table and in the
       integration notes.
     - ``layout_r5``: worst setup path after repair is an input at
       -54.1 ps, capture clock 657.1 ps against the mean 782.4 ps.
   * - 21
     - The macro lead window closes as the register target rises. With
       the OCV of longer chains on both sides, the fast lead needs about
       58 ps, which a lead made of cells reaches only at 116 to 161 ps
       slow, above the 110 ps bound.
     - major
     - Derive both bounds with OCV at the accepted insertion delay.
     - ``layout_r5``: leads 42.7 ps fast (least) and 108.0 ps slow (most)
       on global route parasitics; sign-off hold at the macros not yet
       run on it.
   * - 22
     - Nothing bounds how late the branches above the 95% target are. Up
       to 27 branches (800 to 3,500 registers) can stay 110 to 160 ps
       late.
     - major
     - Bound the excess (85 ps above the target at slow) and send any
       branch beyond it back to the topology.
     - ``layout_r5``: 6 branches left, at most 21.8 ps late.
   * - 23
     - The chain-only ECO can keep or raise the target but cannot correct
       a late branch without a chain, and a 20 ps rise re-chains about
       two thirds of the chained branches after routing, with no second
       extraction or stop rule.
     - major
     - Allow moves in the ECO, limit it to branches outside a wider
       window, and extract again after it.
     - ECO clock round of ``layout_r5``.
   * - 24
     - About 3,000 chain buffers toggle every cycle, also ahead of gates
       that are off, and are not in the 1.88% drop of the IR trial.
     - minor
     - Count the chains and the clock network power with the clock
       figures.
     - Sign-off power and IR on the routed ``layout_r5``.

2.1 Clock regions and trunk
---------------------------

Section 8 of the plan was revised to split the ``clk`` sinks into three
clock regions, each fed from a BUFx12 trunk, and to choose each delay chain
against both corners. The revised section was reviewed from the
requirements and the plan alone, by working concrete cases through it. The
figures are the review's own estimates, from the kit's LVT Liberty at the
slow and fast corners and the plan's clock wire of 33 ohm/um and
0.173 fF/um, with leaf nets on M2 and M3 at about 41 ohm/um. Below the
region drivers the trees are taken as two levels in C, three in W and four
in S, with leaves of 30 registers, and a BUFx4 chain stage is taken as
27.5 ps at slow and 14.8 ps at fast. No run of this structure has reached
global route yet, so the last column names the check that will show each
case.

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 42 8 30 16

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 25
     - Balanced at one corner, the three regions are apart at the other,
       because their trees hold different amounts of wire. The unequal
       trunk legs (S 98 um in 2 stages, C 137 um in 2, W 186 um in 3) are
       a small part of this. The W driver is 60 ps later than the S
       driver at slow and 46 ps at fast, mostly one BUFx12, and the C
       driver 18 ps later at both corners, all wire. The region trees
       differ more. An ungated S register arrives at 444 ps slow and
       308 ps fast, about 115 ps of it wire in the widest tree. A W
       register of the ``in_*`` group arrives at 363 and 243 ps, and a
       C register behind a slice clone at 318 and 206 ps, about 55 ps of
       it wire. Five chain stages bring the C register within 12 ps of S
       at slow but leave it 28 ps early at fast. Six leave it 39 ps late
       at slow and 13 ps early at fast. Paths between regions share only
       the root, so the 5% derates add about 45 ps of setup at slow and
       29 ps of hold at fast to them. A release sum from a pair 0
       release register into a lane input register in S then needs 25
       to 39 ps of data delay at fast to hold.
     - serious
     - Keep the wire part of every branch within about 20 ps of the
       others. Give every tree net above the leaves the trunk's 75 um
       repeater spacing (row 33), and split S at the ``clk`` pin into a
       west and an east region. Report each branch's fast-to-slow
       arrival ratio with the balance, and send a branch outside the
       common range back to the topology rather than to a chain.
     - Run ``layout_r6``, own clock check on global route parasitics
       (arrival by region at SS and FF, ratio of each branch). Sign-off
       timing, hold at FF between regions.
   * - 26
     - The chain stage at the fast corner is about 15 ps, not 11 ps. An
       LVT BUFx4 driving the next one takes 27.5 ps at slow and 14.8 ps
       at fast in the kit's Liberty, and no threshold flavour of BUFx4
       is below 13.7 ps at fast. The ratio is 0.54 rather than 0.41. A
       rule that predicts each candidate length with 11 ps places a
       five-stage chain 19 ps early at fast, three quarters of the 25 ps
       allowance, and a six-stage macro chain 23 ps early. The plan does
       not name the chains' threshold flavour.
     - serious
     - Take both stage delays from the Liberty at the chain's own load
       and slew, build the chains in LVT, and time each chosen length at
       both corners after insertion.
     - Run ``layout_r6``, own clock check on global route parasitics
       (predicted against timed fast arrival of every chained branch).
   * - 27
     - The fast target does not match the slow one. The slow target is
       the lowest arrival that chains reach for 95% of the branches,
       near the late end, while the fast target is the median fast
       arrival of all branches, and the plan does not say whether that
       median includes the chains. If it does not, a branch that needs
       D ps of chain at slow is held near its own fast arrival, and the
       rule settles near D / 57 stages, about half of D early at slow.
       The C register of row 25 (D = 126 ps) gets two stages and stays
       71 ps early. The rule also has no acceptance bound. It weighs
       errors of 50 ps slow and 25 ps fast as equal, so two branches
       alone can use a whole skew bound and leave nothing for the
       spread inside a branch, for moves, or for the port and macro
       bounds.
     - serious
     - Read the fast target from the same branches as the slow one, as
       the fast arrival of the branches that set the slow target without
       a chain, and read both once. Accept a branch only within 15 ps
       slow and 10 ps fast of its targets, and send the others to the
       topology.
     - Run ``layout_r6``, own clock check on global route parasitics
       (each branch's error at both corners).
   * - 28
     - The lead of a bank of pair 0 meets its bounds by a few
       picoseconds, and not with the 5% derates. Its buffer may only
       hang on C's upper nets. From the level-1 net the macro path
       reaches the clock pin at 238 ps slow and 160 ps fast without a
       chain. Against the slice registers at 456 and 280 ps (row 25, five
       stages), four stages give a lead of 115 ps slow and 61 ps fast and
       five give 90 and 46 ps, so exactly one length meets both bounds.
       The lead is almost all cells, so the fast lead is about half the
       slow one. The plan does not say whether the 40 ps bound includes
       the derates. On the roughly 250 ps of clock path that the two
       sides do not share at fast they take 12 ps, which leaves 34 ps
       against the 33 ps that the macro's hold and uncertainty ask. To
       keep the plan's 7 ps of margin after the derates, the slow lead
       must be about 101 ps, and a 27.5 ps step cannot land reliably
       between 101 and 110 ps. The bank's address and enables are also
       launched outside its pair (slot tracker, release reader and BIST
       bus), and the plan's register set leaves these out.
     - serious
     - State both bounds with the derates. Derive the slow bound from
       hold at the macro outputs (196 ps early clock to output, less the
       derates, register hold and uncertainty, about 160 ps), for example
       150 ps with an aim of 120 ps, so that one chain step always lands
       inside. Measure the lead against the registers that launch into
       the macro's inputs at fast and those that capture its outputs at
       slow.
     - Run ``layout_r6``, own clock check of each macro's lead at SS and
       FF with the derates. Sign-off timing, hold at FF at macro inputs
       and at SS at macro outputs.
   * - 29
     - A register file cannot meet both lead bounds against all ``clk``
       registers. From W's level-1 net the file's BUFx12, driving
       ``rclk`` and ``wclk`` (50 fF), reaches the pins at 298 ps slow
       and 199 ps fast. With the chain choices of row 25 the registers
       spread from 439 to 488 ps slow and 290 to 313 ps fast, leaf spread
       included. Three stages give 114 ps against the latest register at
       slow and 46 ps against the earliest at fast, and four give 88 and
       31 ps. Against the slot tracker's registers (W, 473 and 302 ps)
       three stages give about 104 and 53 ps. Row 5 is still open.
     - serious
     - Define the file's register set as the slot tracker's read and
       commit stages and the BIST compare, keep them in W, and check the
       lead only against them, with the derates of row 28.
     - Run ``layout_r6``, own clock check of each macro's lead at SS and
       FF. Sign-off timing, hold at FF and SS.
   * - 30
     - The port registers sit in two regions of different wire content,
       and nothing balances them as a group. Balanced at slow, the
       ``in_*`` registers (W, three trunk stages and three chain stages)
       arrive 21 ps before the ``out_*`` and time base registers (S, no
       chain, about 115 ps of wire) at fast. With about 290 input and
       450 output and time base registers, the inputs sit 13 ps below
       the port mean at fast before their own leaf spread. With a fast
       target of about 250 ps, the median of the branches before their
       chains in these estimates (row 27), the inputs take two stages,
       end 35 ps before the outputs at fast and 22 ps below the mean, and
       a leaf net's 5 ps from near to far sink takes them past 25 ps. The
       ring ports are on ``ring_clk``, which has no tree, target or
       port-register bound in the plan (row 16).
     - serious
     - Balance the port-register branches (``in_*``, ``in_ready``,
       ``out_*``, ``out_ready``, ``time_base``) as one group across W and
       S, with targets at their own mean at both corners and chains only,
       and check every port register, not the branch medians, against
       50 and 25 ps. Give ``ring_clk`` its own tree and port-register
       figure.
     - Sign-off clocks, port registers from their mean at both corners.
       Run ``layout_r6``, own clock check of the port registers on global
       route parasitics.
   * - 31
     - A gate group can straddle the low-bank column or a region
       boundary, and the plan neither splits it there nor says which
       region its gate belongs to. Halving works on the straight-line
       box, and a group of eight or fewer is never split. Eight registers
       of one gate at one height, four on each side of the column 45 um
       apart (for example packet buffer entries pulled toward the slices
       they feed), form one group with its centre on a low bank. The gate
       is legalized about 16 um to one side. Its output net carries
       registers, so it stays on M2 and M3, which the bank blocks (its
       LEF obstructs M1 to M4), and it runs under the column's floor to
       the far side. About 135 um of wire give about 70 ps of delay and
       130 ps of slew at the far registers, against the 60 ps clock-pin
       slew limit at typical. Balancing on the branch median cannot see
       the 70 ps inside the branch. A group across the boundary at
       y = 51.8 um hangs registers of one region on the other's tree,
       against the plan's own rule.
     - serious
     - Split each gate's registers first by region and by the side of
       each macro, then by halving. Measure a group's size as the routed
       distance around macros, and place a gate only beside its
       registers. Give eight or fewer scattered registers a flip-flop
       enable instead of a gate (row 7).
     - Run ``layout_r6``, own check of the clone groups after the tree
       (region, box, routed gate-to-register length). Sign-off
       electrical, clock slew at typical.
   * - 32
     - The 600 ps insertion-delay bound is not derived and limits
       nothing. The estimate is about 465 ps mean and 490 ps for the
       latest register at slow, so a branch could stay 100 ps above the
       target (row 22) and still pass, while the skew bound fails first.
       The table does not say whether the figure is the mean or the
       latest register. The integration notes (section 5) count the port
       budgets from the mean arrival and ask the top level to clock the
       block's pin earlier by the mean insertion delay at each corner,
       but the table gives no fast bound. The block's fast mean, about
       300 ps, follows a cell-heavy ratio of 0.65 that the top level's
       own tree need not share. Inside the block the cost of the
       insertion delay is the derate on paths between regions (row 25),
       about a tenth of it at each corner.
     - minor
     - Bound the mean and the latest register arrival at both corners,
       from the derate cost that paths between regions can carry, and
       give the same figures in the integration notes.
     - Run ``layout_r6``, own clock check on global route parasitics
       (mean and latest arrival at SS and FF). Sign-off clocks.
   * - 33
     - The regions' trees keep a repeater every 150 um, and moves at
       placement reach 150 um, against the trunk's own reason for 75 um.
       At the plan's wire RC a 150 um BUFx12 net has about 64 ps of wire
       delay (70 ps with the next pin), four times the trunk's 16 ps, and
       about 130 ps of slew at its end, which adds 15 ps at slow and 7 ps
       at fast to the next BUFx12. The delay of such a net changes little
       with the corner (about 0.8 fast to slow, against 0.6 for a
       buffer), so no chain matches it at both corners. The RSZ-0065
       break-even of 151 um holds on M5 at 19.3 ohm/um. At 33 ohm/um it
       is about 115 um. Row 10 stays open.
     - serious
     - Use the trunk's 75 um spacing in the regions' trees, and limit
       moves at placement to 60 um as on global route.
     - Run ``layout_r6``, own clock check on global route parasitics
       (slew and wire delay of every tree net). Sign-off electrical.
   * - 34
     - Scan links between regions fail shift hold at fast. Chains are
       stitched a gate's branch at a time in location order, so the
       ``clk`` chains cross between regions, and such a link shares only
       the root. A direct QN to SI link holds only if the capturing
       clock is at most about 18 ps later than the launching one (33 ps
       clock to output, 6.7 ps SI hold, 8 ps uncertainty). The derates
       on about 290 ps of unshared clock at each end take 29 ps, and the
       offset of row 25 adds up to 28 ps, so a link from C into S fails
       by up to about 40 ps. Row 9 stays open.
     - minor
     - Put a lock-up latch on each link between regions and between
       gates (row 9), or stitch each chain within one region.
     - Sign-off timing, hold in shift mode at FF. Scan shift simulation
       through every chain.
   * - 35
     - Several rules in the revised text cannot be checked as written.
       The three low banks (46.8 um high each in the kit's LEF, 140.4 um
       together) do not fit between y = 51.8 um and the north edge
       (138.3 um), and a 30 um channel from x = 120.5 um puts the high
       bank (33.25 um wide) 1.7 um across the notch wall, so the typed
       region boundaries are not where the banks stand. The corner west
       of x = 57.3 um and south of the column's floor is both west of
       the column and part of the south band. The lead and the
       insertion delay are given without saying whether they are taken
       at the mean, the median or each register. The tap rule "chosen by
       its slow arrival" does not say which arrival it seeks. The first
       paragraph still names ICGx1 for the gates while the tree uses
       ICGx4 (row 15).
     - minor
     - Derive the region boundaries from the placed banks by query,
       assign the southwest corner to one region by name, and state each
       statistic and the tap rule in the plan.
     - Floorplan check script (bank positions). Run ``layout_r6``, own
       clock check (region of each sink and branch).
   * - 36
     - Rows 22 and 23 stay open. A branch that is still late with no
       earlier net of its region within 60 um stays late without bound,
       and the region rule takes the other regions' nets out of the
       choice. The ECO on extracted parasitics still changes only chains,
       with no second extraction.
     - major
     - As rows 22 and 23. Bound the excess above the target and send a
       branch beyond it back to the topology. Allow moves in the ECO and
       extract again after it.
     - Run ``layout_r6``, own clock check on global route parasitics
       (late branches and their excess). ECO clock round of the next run.
   * - 37
     - The revision answers rows 14 and 17, since the trunk and regions
       replace the single H-tree and the column crossing. It answers rows
       2, 3, 11, 12, 13, 18 and 19 in part. The leaf-load bounds of row 11,
       the double spacing on nets beyond the trunk (row 12), layer RC
       per level (row 13) and the routed stub length (row 18) are missing.
       Rows 8 and 24 (gate enables against the gate's earlier clock, chain
       power in the IR figures) are not addressed. Rows 1, 4 to 7, 9, 10,
       15, 16, 20 and 21 are taken up in rows 25 to 35.
     - minor
     - Answer each remaining row in the plan, or give the reason for
       none.
     - As in rows 8, 11 to 13, 18 and 24.

Run ``layout_r6`` stopped before its clock stage, and the structure was
first measured in run ``layout_r7`` (same tree, deeper placement blockage
at the channel mouth), with the own clock check on the global route
parasitics of its clock stage (``runs/layout_r6.rst``, section 5). Its
figures answer the rows as follows. Row 25: the regions balanced at both
corners, with ``clk`` skew 42.0 ps slow and 27.2 ps fast. Row 26: the
stage measured the chain stage at 28.4 ps slow and 14.4 ps fast, close to
this review's 27.5 and 14.8 ps. Row 29: both register files missed the
slow lead bound (117.8 and 114.8 ps) with fast leads of 45.8 and 43.4 ps,
as predicted. Row 30: the port registers sat 20.6 ps slow and 12.4 ps fast
from their mean, within the plan's bounds. Row 32: the insertion delay was
455.6 ps. ``ring_clk`` received no tree in that run, because the tree
builder was given only the ``clk`` region nets and the gates, which no row
foresaw. Rows 27, 28, 31 and 33 to 37 were not measured by that run.
Extracted figures will come from the first routed run of this structure.
