===================================
Sussexite-AGG verification models
===================================

1. Models
=========

The slot protocol is checked at three levels before the slot tracker's RTL is
written. A packet-level reference model in Python gives the expected result
packets and counters for the testbench. A Murphi model of the protocol's
messages checks the decision table and the slot and correction-slot life at
the smallest size at which requests collide. A cycle model of the slot-state
pipeline checks the schedule of the plan (section 5.1) with both register
files. The models and their last runs are listed below. Run times are for one
thread, measured with ``make model`` on the project machine.

===================== ======================================= =============== ==========
Model                 File                                    States          Run time
===================== ======================================= =============== ==========
Reference model       ``model/sussexite_agg_model.py``        37 tests        0.7 s
Message model         ``formal/slot_messages.m``              1,696,597       101 s
Pipeline model        ``formal/slot_pipeline.m``              375,067         126 s
===================== ======================================= =============== ==========

Both Murphi models report no error, reach every cover property and prove
their liveness property. The pipeline model does so only with the two
corrections of section 5, which the plan as first written lacks.

2. Reference model
==================

2.1 Operation
-------------

``SussexiteAggModel`` holds the 56 aggregation slots, the 8 correction slots
with their 128 sums each, the registers and the nine counters. It is driven by
events in time order, each applied at the cycle of its effect. The events are
listed below.

==================== ===========================================================
Event                Effect
==================== ===========================================================
``Packet``           A contribution at its decision cycle: header, 128 elements
                     and the ``in_last`` value of each beat
``TimeBase``         A new ``time_base`` value: grace ends, then expiries
``Grant``            The arbiter's next grant, round robin over 64 slot numbers
``Drain``            The reader has read the last pair of the oldest grant
``RingWrite``        A register write that has reached the core
``RingRead``         A register read
``CoreReset``        Core reset: slots, counters, releases and BIST status
``RingReset``        Ring reset: configuration registers to their reset values
``BistDone``         End of a BIST run, with the failing macros
==================== ===========================================================

``run(events)`` returns the result packets in grant order, the counters and
the values read. ``run(events, auto_release=True)`` grants and drains every
ready slot after each event, for benches that keep contributions away from
releases. ``ring_frame`` gives the two words that the node passes on for a
frame (interface specification, section 8.1). ``check_result`` lists every
difference between an expected and an observed result packet, and
``check_average`` checks one average bit for bit.

Averages follow the interface specification, section 3.4, exactly. A packet
that is not exactly four beats with ``in_last`` on the fourth alone counts
``FRAMING`` and changes nothing else.

2.2 Timing choices
------------------

The block may expire a slot at any cycle within 256 cycles after its deadline
passes, and end a grace window within a few cycles. The model takes the first
``time_base`` value at or past the deadline, ends grace windows before it
expires slots in the same step, and expires slots in ascending order. A bench
that compares against the model keeps contributions, grants and the link of a
correction slot out of these windows, or accepts either outcome there.

2.3 Tests
---------

``model/test_sussexite_agg_model.py`` runs with ``python3 -m pytest model -q``
or alone with ``python3 model/test_sussexite_agg_model.py``. It covers the
following.

* Averages for every count from 1 to 56 at the extreme sums, against an
  independent statement of the formula, within one bit of 256 sum / n.
* A check that rejects an average one bit off and a result with one wrong
  element.
* Every row of the decision table, and the order of rows 2 before 5 and 7
  before 8.
* A late contribution of round r arriving during round r+2, summed into round
  r's correction slot while it is in grace and dropped after, never summed
  into round r+2.
* A packet of beat 0 and beat 1 with ``in_last`` to a closed slot, which
  changes only ``FRAMING``.
* Contributors 56 to 63 and contributors at or above ``CONTRIBUTORS``, which
  are dropped and counted ``INVALID``.
* A correction packet whose bitmap and count hold the late contributors alone.
* Framing of a beat stream, round robin order, a correction held behind its
  original under back pressure, the next round during grace, deadlines across
  the wrap of ``time_base``, a lowered ``CONTRIBUTORS``, the ring frame and
  register rules, BIST status and counter wrap.

3. Message model
================

3.1 Size
--------

The model is the smallest size at which the slots compete for a correction
slot and a late contribution meets the next round. Its size is given below.

=========================== ======================================================
Item                        Size
=========================== ======================================================
Aggregation slots           2
Correction slots            1
Contributors                2, with ``CONTRIBUTORS`` = 2, symmetric
Job values                  rounds modulo 4: newer by 1, older by 2 or 3
Contributions in transit    2
Bank writes in flight       2, in pipeline order
Releases granted, not read  2, in grant order
=========================== ======================================================

Job values are held as ages against the host's current round of their slot,
so states that differ only in the host's round are merged. Fields of idle
slots, free correction slots and read-out sums are undefined for the same
reason.

3.2 Messages
------------

Each rule is one message. Workers send contributions to the current round at
any time, so a contribution sent twice is a duplicate and one left in transit
across a new round is late. The decision applies rows 2 to 9 of the table and
sends a bank write for each sum (rows 3, 4, 6 and 8). The timer expires an
open slot and links the free correction slot, and ends a grace window. The
arbiter grants any ready row that has no bank write in flight, which covers
round robin. The reader drains the oldest grant at any later time, which
covers back pressure. The host starts a round once the slot has been released
and no packet or linked correction of the round two back remains.

3.3 Checks
----------

A bank write to a row whose owner is draining, closed, free or of another
round is an error, and so are a grant of a row that is not ready and a drain
of a row that is not draining. Sums are tracked by the contributions they
hold. A first write must find the row read out, an added contribution must
find the same round and not itself, and a drain must find exactly the
contributions that its header names, with a count equal to the popcount of
the bitmap. A ghost map of summed contributions fails any contribution summed
into two releases. A correction packet must be granted behind its original's
grant and leave the reader after it. The liveness property requires that
every state can reach one with no write, release or correction pending and
every slot idle or closed, and the verifier also fails a state with no rule
enabled.

3.4 Result and limits
---------------------

The model finds no error. Changes that break the protocol are caught: a grant
of a slot in flight fails ownership, a duplicate check that ignores the
released bitmap sums a contribution into two releases, and a correction slot
never told of its original's grant fails liveness. The model leaves out
row 1, the time base (expiry and grace end may come at any time), other job
numbers (which follow the rows of a newer value, except row 7), the core
reset and the configuration.

4. Pipeline model
=================

4.1 Schedule
------------

One rule is one rising edge of ``clk``. Every unit computes its next state
from the state before the edge, and each register file read returns the word
from before a write at the same edge. The packet schedule is that of the plan
(section 5.1): port register at edge 1, file reads and correction match at
edge 2, decision at edge 3, framing verdict at edge 4, commit at edge 5, and
pair b read at edge 2+b and written at edge 5+b. The model also holds the
timer scan (state file read when the contribution path and the release
header do not read, expiry registered one edge later, a read dropped at an
edge that writes its row), the ready flags, the in-flight marks, the arbiter
(grant and flag clear at one edge, one grant outstanding in the slot
tracker), the release header read with the copy of the released bitmap, the
reader (a pair at an edge the contribution path leaves free and into an empty
release register), the multiply lanes with arbitrary back pressure, grace end
and the correction link. It adds no stall or bypass that the plan does not
state.

4.2 Size
--------

The size is given below.

=========================== ======================================================
Item                        Size
=========================== ======================================================
Aggregation slots           1, and a foreign slot that stands for all others
Correction slots            1
Contributors                2, with ``CONTRIBUTORS`` = 2, symmetric
Bank pairs                  2: pair 0 (edges 2 and 5) and pair 3 (edges 5 and 8)
Packets                     4 beats, at least 4 cycles apart, current or late round
=========================== ======================================================

The foreign slot can be granted at any edge. Its release takes the header
read, the reader and the release registers, so the grant of the modelled
slot can wait for any time. Pairs 1 and 2 are read and written between pairs
0 and 3, so a torn or stale read shows on pair 0 or pair 3. The lanes take a
pair in one edge or more, which covers the two edges of a pair at 16 lanes.

4.3 Checks
----------

The decision registered at edge 3 must equal the decision table taken on the
slot state, the file words and the correction slot at that cycle. Each pair
write is checked for ownership and data as in the message model, with the sum
formed from the pair's own read data, so a read before the previous write
would lose a contribution. A pair read by the reader must hold exactly the
contributions of its header. A draining row is never in flight, a grant finds
its row ready, and a correction slot is granted behind its original. The
liveness property is that of the message model. Cover properties show that a
first beat in the grant cycle, a first beat in the expiry cycle, an expiry
between decision and commit, a late sum written after its grace end, a pair
written to a ready row by a sum decided while open, and a correction slot
waiting for its original are all reached.

4.4 Result and limits
---------------------

With the corrections of section 5 the model finds no error. Without the
in-flight mark from decision to last write, or with the mark cleared at the
commit, a pair write lands in a draining row. Without the drop of a deadline
read at a write edge, the expiry of a slot that has just opened acts on the
row's old word. Without the copy of the released bitmap, a late duplicate
after the original has reopened is decided against the new round's bitmap. The mark from the first
beat to the decision can be removed without any failure, which confirms that
a grant at the edge of a first beat needs no special case (interface
specification, section 7.1). The model leaves out the packet buffer replay
(a replayed packet is a new packet), the configuration, the core reset, the
time base and the state of more than one aggregation slot. A version with two
aggregation slots did not finish within five minutes, so the second slot is
reduced to the foreign slot.

5. Counterexamples
==================

The pipeline model found two faults in the plan as first written. Each is
repeated by setting one constant of ``formal/slot_pipeline.m`` to false, and
each must be a testbench case. Edges below are counted from the first beat of
packet A.

============================== =================================================
Case                           Trace and fix
============================== =================================================
Link missed by the decision    Packet A (contributor 1) opens slot s at edge 5.
(``MATCH_AT_DECISION``)        Packet B (contributor 0, same job value) is
                               registered at edge 6, where the timer reads s's
                               deadline. At edge 7 B reads the files and
                               registers no correction match, and the expiry
                               makes s ready and links correction slot 56. At
                               edge 8 B is dropped as ``LATE_DROPPED``, but the
                               table at that cycle gives ``LATE_SUMMED`` into
                               56. Fix: the decision takes the match from the
                               correction slots at its own cycle. The match
                               registered at edge 2 only selects the row of the
                               pair 0 read, which is safe because a slot linked
                               at edge 2 has no late sum, so B overwrites.
Grace end before the commit    As above to edge 7. At edge 8 B is decided as the
(``GRACE_HELD``)               first late sum into 56. At edge 9 s is granted.
                               At edge 10 the grace window of 56 ends with a
                               late count of 0, so 56 is freed, and B commits
                               and writes pair 0 into the free slot at the same
                               edge. B is counted ``LATE_SUMMED`` and is in no
                               result. Fix: a grace window does not end while a
                               late sum to its correction slot is between its
                               file read and its commit (edges 2 to 4). This
                               holds the end for at most 3 cycles.
============================== =================================================

Both cases are swept in the testbench's ``races`` run. The bench test for
the first case sends one contribution of a round in every
cycle offset around the slot's deadline. Every contribution of the round must
then be in the original result or, while the correction slot is in grace,
counted ``LATE_SUMMED`` and in the correction result, and never
``LATE_DROPPED``. The bench test for the second case sends the first late
contribution in every cycle offset around the end of grace. Each must be
either dropped as ``LATE_DROPPED`` or in the correction result, and the
``LATE_SUMMED`` count must equal the correction's ``out_count``.

6. Points for the specification
===============================

Writing the models needed the following decisions. Each is now stated in the
interface specification or the plan, or is left free where that is said.

1. The decision takes the correction match at its own cycle, and a grace end
   at the edge of a decision comes after it (section 5, first case).
2. A correction slot stays in grace while a late contribution to it is
   decided and not yet committed, so a grace window ends within 7 cycles
   rather than 4 (section 5, second case).
3. A correction slot whose grace ends at the edge of its original's grant
   becomes ready. The model makes a waiting correction slot ready at any edge
   at which its original has been granted. Setting the ready state only at the
   grant leaves such a slot waiting forever, which the liveness property
   finds.
4. Rule 1 of the plan (section 5.4) must read that no contribution decided
   while its row is ready or draining writes it, and no write lands in a
   draining row. A full count makes a row ready at the commit (edge 5) while
   pairs 1 to 3 are still written at edges 6 to 8, and an expiry between
   decision and commit does the same. The in-flight mark keeps the grant off
   until the last write.
5. An expiry cannot be registered at the decision edge, because the timer
   cannot read the state file at edge 2. The earliest expiry after a packet's
   file read is at edge 4, and it makes the contribution part of the release.
6. A slot that expires while a contribution is in flight keeps its correction
   slot even if that contribution fills it. The correction slot is then freed
   at the end of grace with no late contributions.
7. The arbiter grants only when the slot tracker holds no header read and no
   descriptor. The released bitmap is copied to the correction slot at the
   header read, and until then the duplicate check uses the original row,
   which is not rewritten before its drain.
8. A correction slot past its grace window takes no late contribution, even
   while it waits for its original's grant (rows 5 and 7 apply).
9. The in-flight mark from the first beat to the decision is not needed. A
   grant at the edge of a first beat needs no withdrawal.
10. The order of a grace end and an expiry in the same cycle, and so which
    slot gets a freed correction slot, is free (interface specification,
    section 4.2). The reference model ends grace first.
11. The round robin pointer after a core reset must be given. The reference
    model starts at slot 0.
12. A straggler of job A that arrives after job B has used and closed the slot
    reopens the slot with A's old value (row 8) and produces a result. The
    host must not move a slot to another job while stragglers of the first can
    arrive, or the specification must say so.

7. Testbench
============

7.1 Runs
--------

The top-level testbench (``tb/sussexite_agg_tb.sv``) is written from the
interface specification alone and carries its own packet-level reference of
the decision table, the averages, the slot life, the headers and the ring.
Where the specification leaves a cycle open, stimulus is kept out of that
window, or every result's count, bitmap and sums are matched to what was sent
and the counters must account for every contribution exactly once. Its runs
are listed below, with the simulated time of each.

========================== ============================================================== ==========
Run                        Covers                                                         Simulated
========================== ============================================================== ==========
``workload``               4,000 packets, two contributors a round, a packet every 4      16 us
                           cycles, every result checked. Prints both rate figures.
``duplicates``             Every decision row, duplicates in flight, invalid slots and    81 us
                           contributors, rounds across the wrap, all counts 1 to 56,
                           every sum near a rounding step (section 7.2)
``framing,dropped_stream`` Short, long and gapped packets, no trace, ``in_ready`` low 4   4 us
                           cycles after a gapped packet. Then 150 two-beat packets back
                           to back behind a full slot, whose first result beat must come
                           within 22 cycles of the first beat of the packet that filled
                           it (18 at an idle port)
``deadline``               Expiry, grace, correction headers, late drop, next round in    43 us
                           grace, nine expiries for eight correction slots, time base
                           wrap, a deadline among steady openings (section 7.3), a
                           correction slot freed by its own read out (section 7.4)
``backpressure``           ``out_ready`` low for 400 cycles and more with late            12 us
                           contributions to ready and draining slots, round robin order
``races``                  Expiry, grace end and a first beat swept cycle by cycle across 73 us
                           the deadline, the grace end and a grant
``ring``                   Every register, hop counts, done and error bits, lone command  5 us
                           words, counters after traffic
``bist``                   BIST through the ring, stopped engine, core reset, traffic     5 us
                           after
``reset_core,reset_ring``  Core reset of 4 cycles with slots in every state, first access 8 us
                           after it, then a fresh start of both domains and a ring reset
                           of 4 cycles mid-frame and mid-traffic, both resets, frame at
                           the third edge
``reset_sweep``            Resets in each cycle of a configuration transfer between the   20 us
                           clocks
``start``                  Random start state, then reset and traffic                     3 us
``config_range``           ``TIMEOUT`` and then ``GRACE`` written as 0, 1, 32,767,        9 us
                           32,768, 40,000 and 65,535, read back, a slot opened for each,
                           release and correction checked one time base step before and
                           at the held value, with late, duplicate and dropped
                           contributions
========================== ============================================================== ==========

A run named by two tests runs them one after the other. Between them the
testbench waits for every expected result and resets both domains as at
power-up, so the bench keeps to the tool's twelve runs.
The restart does not clear the ledger mode or the queues of first-beat
and first-result cycles. ``dropped_stream`` clears the queues itself, and no
run chains a test in ledger mode ahead of another test, so neither is
exercised, but a new pairing could carry them over.

7.2 Averages near a rounding step
---------------------------------

After its two rounds of every count, the ``duplicates`` run releases each
count n again in rounds that together hold every sum whose average lies
within 1/16 of a least significant bit of a rounding step, that is, where
(sum R(n) + 2^15) modulo 2^16 is below 4,096 or 61,440 and above. An error in
the reciprocal or in any multiple of it that the multiply lanes use shows
first in these averages. Sixteen counts, among them the powers of two, have
no such sum. The other forty have 120 to 2,040 each, 43,048 in all, sent as
13,677 contributions in at most 16 rounds a count. Each sum is divided evenly
over the n contributions, so every element is a valid INT8 value.

7.3 A deadline among steady openings
------------------------------------

The ``deadline`` run ends with 56 trials, each started by a core reset. Slot
20 opens, and its deadline passes as a stream starts that opens another slot
every 57 cycles (one packet and 53 idle cycles). A late contribution to slot
20 follows the seventh opening, 346 cycles after the deadline. The slot must
be ready within 256 cycles of its deadline (interface specification, section
4.1), so the contribution must be summed into the correction slot, and slot
20's result must hold its first contribution alone. The timer scan reads one
state row in every cycle that the contribution path and the release header
leave free, so with one packet in 57 cycles it reads each row at the same
point of every period. The trials differ only in the idle cycles between the
reset and the stream, 0 to 55, so in one of them each opening's state write
falls next to the scan's read of slot 20. A scan that dropped its read at
every state write, and not only at a write to the row read, would then miss
the deadline for as long as the stream lasts.

7.4 A correction slot freed by its read out
-------------------------------------------

A correction slot is free once its packet has been read out (interface
specification, section 4.2). The ``deadline`` run ends with a core reset and
a case in which that free slot is the only one: slot 40 expires and its
correction slot takes one late contribution; slots 41 to 47 then expire and
take the seven others, with grace windows that end 200 time base steps after
slot 40's. Slot 40's correction packet comes out at its grace end, and no
other result drains before slot 48 expires 50 steps later. Slot 48 must get
the drained correction slot, so a late contribution to it must be summed and
come out in a correction packet. A correction slot that is freed by another
row's drain, and not by its own, stays draining here, and the contribution is
dropped.

``make correction_mutants`` runs the ``deadline`` run on the RTL and on each
patch in ``tests/correction_mutants/`` (``scripts/hand_mutants.sh``), and
passes when the RTL passes and every mutant fails. Its one mutant compares the
drain row with ``!=`` in place of ``==`` in ``slot_tracker.sv``, at the drain
report of each correction slot. On bc39e2e's RTL the ``deadline`` run passed
and the mutant failed in this case: the correction packet for slot 48 did not
come out, and ``LATE_SUMMED`` read 1 and ``LATE_DROPPED`` 1 where 2 and 0 were
expected. The earlier cases of the run did not fail on the mutant, since in
each of them another row drained before a correction slot was next needed.
``make hand_mutants_bad_case`` runs the script with the clamp mutants
against the ``deadline`` run, which is not the clamp's test, and passes only
when the script fails. On b8ebe9f 6 of the 9 clamp mutants survived and the
script failed, in 12 min and again in 10 min at four threads.

7.5 Coverage and mutants
------------------------

The sign-off tool's coverage check passes on these runs with 99.0% of lines
and 98.6% of branches (90% at least). Its mutant check catches 28 of 30
mutants over all modules and 16 of 20 in control logic, after replacing the
three that it proved equivalent. The tests of sections 7.2 and 7.3 catch a
reciprocal constant bit that a count of 30 uses and the timer scan's write
guard, which the runs before them missed. Six mutants survive. Each was read
against the RTL, and none changes anything at the ports that the
specification does not leave open. They are listed below with the reason.

============================ =================================== ================================================
Mutant                       Change                              Why the ports cannot show it
============================ =================================== ================================================
``release_arbiter.sv:49``    Bit 0 of the last grant taken as 0  The order changes only when the last slot
                             in the round robin start            granted, an odd one, is eligible at the same
                                                                 arbitration as another slot. A slot is eligible
                                                                 again only after its drain and a new ready, and
                                                                 the arbiter grants as soon as the reader has
                                                                 taken the descriptor, so both slots must become
                                                                 eligible in the same cycle. The specification
                                                                 does not give the cycle at which a slot becomes
                                                                 ready, so either order is allowed.
``slot_tracker.sv:331``      Bit 5 of the target inverted for an The target of a dropped packet only addresses
                             ``INVALID`` outcome                 the bank reads of pairs 2 and 3. Nothing is
                                                                 written for the packet, and the next packet
                                                                 loads the read registers again before use.
``slot_tracker.sv:514``      The ready flag set again by a full  A summed commit meets a ready slot only when the
                             commit into a ready slot            slot expired after the decision. The slot is in
                                                                 flight from the decision to its last write, so
                                                                 no grant can have cleared the flag that the
                                                                 expiry set, and setting it again changes
                                                                 nothing.
``reset_synchronizer.sv:16`` Core reset released one edge early  Every event after a core reset comes one cycle
                                                                 earlier. The specification bounds the rise of
                                                                 ``in_ready`` (64 cycles) and the expiry (256
                                                                 cycles) from above only.
``accumulate_slice.sv:66``   Pair 3's banks read in every cycle  The read and release registers load only in the
                                                                 cycle after a contribution or release read, so
                                                                 the data of the extra reads is never used.
``config_core.sv:61``        The core's ``GRACE`` follows the    Each ``GRACE`` value is taken two or three
                             crossing word outside the capture   cycles before the handshake would take it, and
                             cycle                               never before the ring register holds it. The
                                                                 specification bounds the delay from above only
                                                                 (64 cycles).
============================ =================================== ================================================

8. Netlist checks
=================

Three checks of the project's own run on a gate-level netlist, by default
the one written from the final database (``CHECK_DATABASE=3_place`` or
``NETLIST=`` picks another). Cell models are generated at run time from the
kit's Liberty, and the macros use the project's models. The results on
the netlist of ``layout_r13``'s final database, in the ``make signoff`` run
of ``runs/release_1_3.rst``, are listed below, with the bad inputs that
``make own_checks_bad_cases`` saw fail in the same run.

========================= ================ ===================================== =====================================
Check                     Simulator        Final netlist of ``layout_r13``       Bad input
========================= ================ ===================================== =====================================
``check_scan_shift``      Verilator        8 chains, 256 bits each, no mismatch  a chain one flip-flop short fails
``check_four_state``      Icarus           no unknown control output after reset a cut reset synchronizer fails
``check_bist_netlist``    Icarus           ``BIST_STATUS`` 0x006, passed         a stuck bank bit fails (0x082)
========================= ================ ===================================== =====================================

The simulations have no delays, so they check connection and logic, not
timing. The scan check takes each link as non-inverting and the inversion of
a chain from its length, so a repair that put an odd number of inverters on a
link would fail it. The four-state check applies both resets together at
their minimum lengths, and a flip-flop model takes an unknown clock pulse as
an edge. The BIST check tries one stuck bit in one bank.

9. Running
==========

``make model`` runs the reference model's tests and both Murphi models. Each
model is generated by rumur, compiled with ``cc -O2 -mcx16`` and run with one
thread and a limit of 300 s. A model fails on any error, on the time limit,
on a missing verdict and on a cover property that is not reached. Outputs and
logs are written to ``build/model/``. The make rules are in
``formal/model.mk``. ``make model`` is not run in CI.
