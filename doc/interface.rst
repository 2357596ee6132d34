======================================
Sussexite-AGG interface specification
======================================

1. Overview
===========

Sussexite-AGG sums contribution packets of 128 INT8 gradient elements into
64 slots of 16-bit sums and releases each slot as a result packet of 128
averages in signed Q8.8 fixed point. Contributions and results are
valid/ready streams on ``clk``. Configuration and event counters are reached
through a daisy-chained register ring on ``ring_clk``. This document defines
everything that can be seen at the ports, and it is the reference for the
testbench and the reference model in ``model/``.

A transfer on a valid/ready stream happens at a rising edge of its clock at
which both valid and ready are high. While valid is high and ready is low the
sender holds every signal of the stream unchanged.

2. Ports
========

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

=============== ===== ===== ==================================================
Port            Dir   Width Description
=============== ===== ===== ==================================================
``clk``         in    1     Core clock, 1.0 GHz
``ring_clk``    in    1     Ring clock, 250 MHz, asynchronous to ``clk``
``rst_n``       in    1     Core reset, active low
``ring_rst_n``  in    1     Ring reset, active low
``scan_enable`` in    1     Scan shift enable, 0 in functional operation
``test_mode``   in    1     Test mode, 0 in functional operation
``scan_in``     in    8     Scan chain inputs
``scan_out``    out   8     Scan chain outputs
=============== ===== ===== ==================================================

2.2 Contribution stream
-----------------------

The contribution stream carries one packet of four beats. The header ports
are sampled with the first beat and ignored on the other three. All ports
are on ``clk``.

=================== ===== ===== ==============================================
Port                Dir   Width Description
=================== ===== ===== ==============================================
``in_valid``        in    1     Beat valid
``in_ready``        out   1     Beat accepted when high with ``in_valid``
``in_last``         in    1     Marks the fourth beat of a packet
``in_data``         in    256   32 INT8 elements
``in_job``          in    16    Job value (job number and round)
``in_slot``         in    6     Slot number, 0 to 55
``in_contributor``  in    6     Contributor number
=================== ===== ===== ==============================================

2.3 Result stream
-----------------

The result stream carries one packet of eight beats. The header ports hold
the same value for all eight beats of a packet. All ports are on ``clk``.

=================== ===== ===== ==============================================
Port                Dir   Width Description
=================== ===== ===== ==============================================
``out_valid``       out   1     Beat valid
``out_ready``       in    1     Beat taken when high with ``out_valid``
``out_last``        out   1     Marks the eighth beat of a packet
``out_data``        out   256   16 averages, signed Q8.8
``out_job``         out   16    Job value of the released round
``out_slot``        out   6     Slot number (the original slot for a correction)
``out_count``       out   6     Number of contributions in the averages
``out_bitmap``      out   56    Contributors in the averages, bit k for contributor k
``out_correction``  out   1     High for a correction packet
=================== ===== ===== ==============================================

2.4 Time base and ring
----------------------

The time base and the ring ports are listed below.

=================== ===== ===== ========== ===================================
Port                Dir   Width Clock      Description
=================== ===== ===== ========== ===================================
``time_base``       in    16    clk        Free-running time, any unit
``ring_in_valid``   in    1     ring_clk   Ring word valid
``ring_in_data``    in    32    ring_clk   Ring word
``ring_out_valid``  out   1     ring_clk   Ring word valid, to the next node
``ring_out_data``   out   32    ring_clk   Ring word, to the next node
=================== ===== ===== ========== ===================================

``time_base`` may stand still or step by more than one. It must not step
back, and must advance by less than 32,768 in any 256 ``clk`` cycles.

3. Packet formats
=================

3.1 Contribution beats
----------------------

Beat b of a contribution (b = 0 to 3) carries elements 32b to 32b+31.
Element e of the beat is the signed INT8 value in ``in_data[8e+7:8e]``.
``in_last`` is high on beat 3 and low on beats 0 to 2.

3.2 Job value
-------------

``in_job`` holds a job number and a round, as follows.

=========== ======= ===========================================================
Bits        Field   Use
=========== ======= ===========================================================
[15:4]      job     Job number
[3:0]       round   Round of the job on this slot, counted modulo 16
=========== ======= ===========================================================

Two job values are compared in three ways. They are *equal* when all 16 bits
are equal. A value J is *newer* than a slot's value S when the job numbers are
equal and (J.round - S.round) modulo 16 lies from 1 to 7. J is *older* when
the job numbers are equal and the difference lies from 8 to 15. A value with
another job number is neither newer nor older.

The host must not start more than seven rounds of one job on one slot within
the grace window plus the longest delay that a contribution can see on its
way to the block, so that a late packet is never taken for a newer round. For
the same reason a slot must not pass to another job number while a packet of
the old job can still arrive, since such a packet would reopen the slot
(row 8 of the decision table).

3.3 Result beats
----------------

Beat k of a result (k = 0 to 7) carries elements 16k to 16k+15. Element e of
the beat is the 16-bit value in ``out_data[16e+15:16e]``. ``out_last`` is high
on beat 7.

3.4 Averages
------------

Each sum is the signed 16-bit sum of the INT8 elements of the contributions
that the packet counts. With n = ``out_count`` (1 to 56) the average is

.. code-block:: text

   R(n)    = floor((2^25 + n) / (2 n))          (2^24 / n, rounded half up)
   average = floor((sum * R(n) + 2^15) / 2^16)  (16-bit two's complement)

The result is the mean in signed Q8.8, within one least significant bit of
256 sum / n. It always fits in 16 bits, since the magnitude of a sum is at
most 128 n. Sums never overflow, because 56 contributions of -128 give -7,168.

4. Slots
========

4.1 Aggregation slots
---------------------

Slots 0 to 55 are aggregation slots, which contributions name. Each holds a
job value, a deadline, a bitmap of the contributors summed, their count, and
128 sums. Its state is one of the following.

=========== ==================================================================
State       Meaning
=========== ==================================================================
idle        Holds nothing. Every slot is idle after a core reset.
open        Collecting contributions for one job value
ready       Released, waiting for the release arbiter
drain       Granted, sums being read for the result packet
closed      Result read out. Job value, bitmap and count still held.
=========== ==================================================================

An open slot becomes ready when its count reaches the configured number of
contributors (``CONTRIBUTORS``), or when the time base passes its deadline.
The deadline is set when the slot opens, to the ``time_base`` value sampled
one cycle after the decision (section 7.1), plus ``TIMEOUT``. A slot becomes
ready on its deadline between the cycle at which ``time_base`` - deadline, as
a signed 16-bit number, is first zero or more and 256 cycles later. Both
differences are taken modulo 2^16, so the time base may wrap. This window and
the grace window of section 4.2 count ``time_base`` as the core registers it,
one cycle after the port.

4.2 Correction slots
--------------------

Slots 56 to 63 are correction slots, which the block allocates. When an
aggregation slot becomes ready on its deadline, the lowest-numbered free
correction slot is linked to it, holding its slot number and job value, and
its grace window opens. The window ends when the time base passes the time of
the link plus ``GRACE``, compared as for deadlines, within 7 cycles. It does
not end while a late contribution to that correction slot is between its
decision and its commit, so every contribution counted as ``LATE_SUMMED`` is
in a correction packet. A slot
that becomes ready on a full count gets no correction slot. When the count
becomes full at the same edge as the deadline expiry, the expiry wins and a
correction slot is linked. If no correction slot is free, none is linked.
When a grace window ends and a slot expires in the same cycle, whether the
expiring slot gets the correction slot freed by that grace end is free.

A correction slot is free, in grace, ready or draining. At the end of its
grace window a correction slot with no late contributions becomes free. One
with late contributions becomes ready, but not before the result of its
original slot has been granted, so a correction packet always follows the
packet that it corrects. A correction packet carries the original slot
number, the job value, its own count and a bitmap of the late contributors
alone. After it is read out the correction slot is free.

5. Contributions
================

5.1 Decision
------------

Each well-framed contribution with slot s, job value J and contributor k gets
exactly one outcome, taken from the first row of the table below that applies.
The state of slot s and of the correction slots is taken at the cycle of the
decision (section 7.1). Every dropped contribution leaves the slots unchanged
and counts one event.

+----+------------------------------------------+------------------------------+
| #  | Condition                                | Outcome                      |
+====+==========================================+==============================+
| 1  | s is 56 or more, or k is not below the   | dropped, ``INVALID``         |
|    | effective ``CONTRIBUTORS``               |                              |
+----+------------------------------------------+------------------------------+
| 2  | A correction slot in grace holds (s, J), | dropped, ``DUPLICATE``       |
|    | and k is in its late bitmap or in the    |                              |
|    | bitmap released for (s, J)               |                              |
+----+------------------------------------------+------------------------------+
| 3  | A correction slot in grace holds (s, J)  | summed into it,              |
|    |                                          | ``LATE_SUMMED``              |
+----+------------------------------------------+------------------------------+
| 4  | s is idle                                | s opens with J, summed,      |
|    |                                          | ``ACCEPTED``                 |
+----+------------------------------------------+------------------------------+
| 5  | J equals the value of s, and k is in the | dropped, ``DUPLICATE``       |
|    | bitmap of s (any state but idle)         |                              |
+----+------------------------------------------+------------------------------+
| 6  | s is open and J equals its value         | summed, ``ACCEPTED``         |
+----+------------------------------------------+------------------------------+
| 7  | J equals the value of s, or is older     | dropped, ``LATE_DROPPED``    |
+----+------------------------------------------+------------------------------+
| 8  | s is closed (J newer or of another job)  | s reopens with J, summed,    |
|    |                                          | ``ACCEPTED``                 |
+----+------------------------------------------+------------------------------+
| 9  | otherwise (s open, ready or draining,    | dropped, ``CONFLICT``        |
|    | J newer or of another job)               |                              |
+----+------------------------------------------+------------------------------+

A contribution that opens or reopens a slot writes its elements in place of
the old sums, sets the bitmap to bit k alone and the count to 1. A
contribution summed into an open slot adds its elements to the sums, sets bit
k and adds one to the count. The first contribution summed into a correction
slot writes its elements in place of the sums, and later ones add.

The effective ``CONTRIBUTORS`` is the register value, or 56 where the value is
0 or above 56.

5.2 Framing
-----------

A packet is well framed when it has exactly four beats and ``in_last`` is high
on the fourth alone. A packet with ``in_last`` on an earlier beat ends there.
A packet whose fourth beat has ``in_last`` low goes on up to and including the
next beat with ``in_last`` high. Either error drops the whole packet and
counts one ``FRAMING`` event. A dropped packet leaves no other trace: no sum,
bitmap, count, state or other counter changes, and it holds no result back. A
stream of such packets delays a result by at most two cycles (section 6.1).

The beats of a packet may be separated by idle cycles. A packet whose four
beats arrive in four consecutive cycles is processed as it arrives. A packet
with a gap between beats is held whole inside the block and processed once its
fourth beat has arrived. ``in_ready`` is then low for the four cycles after
that beat. A badly framed packet is never processed, so ``in_ready`` stays high
after it.

5.3 Rate and latency
--------------------

``in_ready`` is high whenever the block is out of reset, has taken its
configuration (section 8.3), has not started a memory BIST since its reset,
and is not processing a held packet. Packets can therefore arrive every four cycles
with any mix of slots. Each beat of a packet whose beats arrive in consecutive
cycles is written to its bank four cycles after it is registered at the port,
which is five cycles after it is presented on ``in_data``.

6. Results
==========

6.1 Release order
-----------------

The release arbiter grants one ready slot at a time, round robin over the 64
slot numbers, starting after the last slot granted, and at slot 0 after a core
reset. It does not grant a slot from the decision on a contribution summed
into it until that contribution's last bank write (section 7.1). Result
packets leave in grant order, and the beats of one packet leave without any
other packet's beats between them. ``out_valid`` may be low between the beats
of a packet. A result packet can start every eight cycles with 16 lanes and
every 16 cycles with 8.

The cycles from a slot becoming ready to ``out_valid`` rising with the first
beat of its result are listed below. They hold with the result port idle, no
other slot ready or granted and no contribution in the block.

================== ================= =================
``MULTIPLY_LANES`` Aggregation slot  Correction slot
================== ================= =================
16                 10                9
8                  11                10
================== ================= =================

For a slot filled by a packet at an idle port, the grant waits for that
packet's last bank write. ``out_valid`` then rises with the first result beat
18 cycles after the packet's first beat is presented on ``in_data`` (19 cycles
with 8 lanes).

6.2 Back pressure
-----------------

``out_ready`` may stay low for any time. The block then holds the beat on
``out_data`` and the header unchanged and keeps accepting contributions. At
most two slots behind the held packet are granted, or three once three of its
beats have been taken, each in round robin as it becomes ready, and later ones
wait in the arbiter. Late contributions for a ready or draining slot go to its
correction slot, never to its own sums, so a waiting result is never changed.

6.3 Header
----------

The header of a result packet is listed below.

================== =================================== ==========================
Port               Aggregation result                  Correction result
================== =================================== ==========================
``out_slot``       the slot                            the original slot
``out_job``        the slot's job value                the original job value
``out_count``      contributors summed                 late contributors summed
``out_bitmap``     contributors summed                 late contributors summed
``out_correction`` 0                                   1
================== =================================== ==========================

7. Where requests meet
======================

7.1 Contribution against expiry and grant
-----------------------------------------

The decision on a contribution is taken two cycles after its first beat is
registered at the port. A held packet (section 5.2) is decided three cycles
after its fourth beat is taken. An expiry of the same slot at the same edge
comes after the decision, so the contribution is summed and is part of the
release. An expiry at an earlier edge makes the contribution late. A slot
that receives a summed contribution stays in flight until that contribution's
last bank write, and the arbiter does not grant it before then, so every
release holds exactly the contributions its count and bitmap name. A grant at
the same edge as a first beat needs no special case, because the decision then
sees the slot in drain.

7.2 Two contributions to one slot
---------------------------------

Two packets to one slot are at least four cycles apart, and each sees all
writes of the packet before it. A duplicate arriving while its original is
still in flight is therefore found as a duplicate, since the bitmap is written
two cycles after the decision and before the next packet's read.

7.3 Late contributions meeting the drain
----------------------------------------

A late contribution with an equal job value for a slot in ready or drain goes
to the correction slot that is linked to it (row 3 of the table), or is
dropped (row 7). Until the original slot's result has been granted, the
duplicate check uses the original slot's own bitmap. At the grant the bitmap
is copied to the correction slot, so the original slot can reopen for the next
round straight after its drain.

7.4 Next round during grace
---------------------------

A closed slot reopens on the first contribution with a newer job value or
another job number, while its correction slot is still in grace. Late
contributions of the old round still match the correction slot by slot and
job value. Once the grace window has ended, an old-round contribution is
dropped as late (rows 5 and 7).

7.5 Configuration against traffic
---------------------------------

A new ``TIMEOUT`` applies to slots that open after the core takes it. A new
``GRACE`` applies to correction slots linked after that. A new
``CONTRIBUTORS`` applies to decisions after that. Row 1 of the decision
table takes the value at the decision, and the full-count check of a summed
contribution takes it one cycle later. An open slot whose count is at or
above a lowered ``CONTRIBUTORS`` becomes ready at its next summed
contribution or at its deadline.

7.6 Ring against counters
-------------------------

The order of a counter read against contributions in flight is free. A read
returns a value that the counter held no more than 64 ``clk`` cycles before
the read word reached the block.

8. Register ring
================

8.1 Frame
---------

The ring passes 32-bit words from node to node. Every node registers
``ring_in_*`` and drives ``ring_out_*`` one ``ring_clk`` cycle later. A frame
is two words with ``ring_in_valid`` high in consecutive cycles: a command word
and a data word. A cycle with ``ring_in_valid`` low ends any frame, and a
valid word right after a frame's data word starts a new frame. A lone
command word is passed on with its hop, done and error bits changed as for a
frame, but no register is read or written. The command word is laid out as
follows.

=========== =========== =======================================================
Bits        Field       Use
=========== =========== =======================================================
[31:30]     op          0 none, 1 write, 2 read, 3 reserved
[29:24]     hop         Nodes still to pass before the target
[23:16]     address     Register address
[15:2]      reserved    Passed on unchanged
[1]         error       Set by the target for an unknown address
[0]         done        Set by the target
=========== =========== =======================================================

A node passes a frame whose done bit is set, or whose op is 0 or 3, unchanged.
It passes a frame whose hop is above 0 with the hop one lower. It executes a
frame whose hop is 0, sets done, and sets error for an unknown address. A
write takes the data word into the register and passes it on unchanged. A read
replaces the data word with the register's value (0 for an unknown address).
A write to a read-only register is ignored and sets error.

8.2 Registers
-------------

The registers are listed below. Counters are 32 bits, count modulo 2^32, are
cleared by the core reset alone, and are read-only. Bits outside a
register's field are ignored on a write and read as 0.

======== ================= ====== ========= =====================================
Address  Name              Access Reset     Use
======== ================= ====== ========= =====================================
0x00     ``CONTRIBUTORS``  RW     56        Contributors in a full round, [5:0]
0x01     ``TIMEOUT``       RW     1000      Deadline after opening, [15:0]
0x02     ``GRACE``         RW     1000      Grace window length, [15:0]
0x03     ``BIST_CONTROL``  RW     0         Bit 0 written as 1 starts a BIST run
0x04     ``BIST_STATUS``   RO     0         See below
0x10     ``ACCEPTED``      RO     0         Row 4, 6 and 8 outcomes
0x11     ``DUPLICATE``     RO     0         Row 2 and 5 outcomes
0x12     ``LATE_SUMMED``   RO     0         Row 3 outcomes
0x13     ``LATE_DROPPED``  RO     0         Row 7 outcomes
0x14     ``CONFLICT``      RO     0         Row 9 outcomes
0x15     ``FRAMING``       RO     0         Badly framed packets
0x16     ``INVALID``       RO     0         Row 1 outcomes
0x17     ``RELEASED``      RO     0         Aggregation result packets granted
0x18     ``CORRECTIONS``   RO     0         Correction result packets granted
======== ================= ====== ========= =====================================

``TIMEOUT`` and ``GRACE`` should lie from 1 to 32,767. The core takes a
value of 0 as 1 and a value above 32,767 as 32,767, for each of the two
registers, while the register reads back the value written.
``BIST_CONTROL`` reads back 0. ``BIST_STATUS`` holds the following bits.

=========== ================================================================
Bits        Use
=========== ================================================================
[0]         Running
[1]         Done
[2]         Passed (done with no failing macro)
[11:4]      Failing bank, in the order pair 0 low, pair 0 high, ..., pair 3 high
[12]        Bitmap register file failing
[13]        State register file failing
=========== ================================================================

8.3 Configuration in the core
-----------------------------

The core works from a copy of ``CONTRIBUTORS``, ``TIMEOUT``, ``GRACE`` and the
BIST start, which is renewed continuously through a request and acknowledge
handshake. A write reaches the core within 64 ``clk`` cycles. After a core
reset the core takes a fresh copy before it raises ``in_ready``.

9. Memory BIST
==============

A write of 1 to bit 0 of ``BIST_CONTROL`` starts a March C- test of all ten
macros at once, at full clock rate, with solid data of all zeros and all ones.
From the start the block accepts no contribution and sends no result, and it
stays so after the test has ended, until the next core reset. A start cuts a
result packet in progress, a beat waiting on ``out_ready`` included, as a core
reset does. A run takes at most 650 ``clk`` cycles from the start's arrival in
the core, which is within 64 ``clk`` cycles of the write. ``BIST_STATUS``
shows the progress and the result until that reset, and a read of it has the
same delay as a counter read (section 7.6). The slot contents are lost, so a
core reset must follow a BIST run before traffic. A start while a test is
running or done is ignored.

10. Resets
==========

10.1 Core reset
---------------

``rst_n`` low for at least 4 ``clk`` cycles, with ``clk`` running, resets the
core. Assertion acts at once, and release is synchronised to ``clk``. The core
reset alone makes every slot idle and every correction slot free, clears the
ready flags, the packet in ingress, the release in progress, the counters and
the BIST status. It does not clear the macros. During the reset ``in_ready``
and ``out_valid`` are low and ``out_ready`` is ignored. A result packet cut
by the reset is not resumed, and a contribution cut by the reset is lost, so
the sender must send it again whole. ``in_ready`` rises within 64 ``clk``
cycles after ``rst_n`` rises, once the core holds its configuration. The ring
goes on passing frames during a core reset. Counter reads during a core reset
return either the values from before the reset or 0. A BIST start written
within 64 ``clk`` cycles of a core reset may be lost, and must then be written
again.

10.2 Ring reset
---------------

``ring_rst_n`` low for at least 4 ``ring_clk`` cycles, with ``ring_clk``
running, resets the ring node. Assertion acts at once, and release is
synchronised to ``ring_clk``. The ring reset alone returns the configuration
registers to their reset values, which the core takes within 64 ``clk``
cycles as after a write, and drops any frame in the node. During the reset
``ring_out_valid`` is low and ``ring_in_*`` are ignored. The node takes ring
words again from the third rising edge of ``ring_clk`` after ``ring_rst_n``
rises, so a frame must start no earlier than that edge. Contributions and
results go on, and the counters keep counting.

10.3 Both resets
----------------

Both resets together do both of the above. While the ring is in reset the
core, once out of its own reset, takes the configuration reset values and then
raises ``in_ready``.

11. Test
========

With ``test_mode`` high the reset synchronisers are bypassed, so the reset
pins act directly, and ``scan_enable`` opens every clock gate. The block has
eight scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 are on
``clk`` and chain 7 on ``ring_clk``. Every scan flip-flop inverts, since
it has only an inverted output, so a chain with an odd number of
flip-flops inverts from ``scan_in`` to ``scan_out`` and one with an even
number does not. The integration notes give each chain's length.

12. Revision status
===================

The RTL is frozen at commit f6cab22, the RTL that the first full layout
pass was built from. From then on an RTL change needs a reason from a
report, a review or a failing test, written in its commit and in ``runs/``.

Release 1.3 is laid out anew from RTL with two changes after the freeze.
The core clamps its copies of ``TIMEOUT`` and ``GRACE`` (section 8.2), and
a bank pair's release read waits only for a bank write that takes place,
so that packets that commit nothing cannot hold a release back
(section 5.2).
