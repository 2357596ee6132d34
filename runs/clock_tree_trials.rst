==========================================
Clock tree trials on layout_r2's placement
==========================================

1. Run
======

Four trials of the clock tree stage (``flow/cts.tcl``, 3 or 4 threads) were
run on the placed database of run ``layout_r2`` (``3_place.odb``), to
choose the clock structure of run ``layout_r3``. Each changed one or two
things against the last. The clock figures are from the own clock tree
check (``scripts/check_clock_tree.tcl``) on each trial's ``4_cts.odb``,
with placement parasitics and clock wires estimated on M5. The trials are
listed below.

======== ======================== ============== ============ ==============
Trial    Clock gates              Gate cell      Target       Clock NDR
======== ======================== ============== ============ ==============
a        184 clones at groups     ICGx1 RVT      75th pct.    half the levels
b        184 clones at groups     ICGx1 RVT      90th pct.    half the levels
c        29, as placed            ICGx1 RVT      90th pct.    half the levels
d        184 clones at groups     ICGx4 LVT      90th pct.    root nets only
======== ======================== ============== ============ ==============

The target is the percentile of the branches' median register arrivals to
which every branch is balanced. Trials a to c took macro clock taps only
from upper tree nets, where ``layout_r2`` had also used leaf nets.

2. Results
==========

The figures of the four trials are listed below. Skew is the spread of
the ``clk`` registers' arrivals, and the port register offset is the
largest distance of a port register's arrival from their mean.

================================ ========== ========== ========== ==========
Figure                           a          b          c          d
================================ ========== ========== ========== ==========
Branch medians before balance    407-584    407-584    377-518    347-522
Balance target, ps               497.5      522.8      448.4      471.9
Branches outside 15 ps, last     197        179        139        164
Hold buffers                     4,895      1,671      1,405      3,971
Cells after the stage            82,995     83,206     81,943     82,538
Register skew, slow / fast, ps   120 / 82   106 / 82   139 / 93   81 / 64
Port registers, slow / fast, ps  78 / 57    51 / 46    63 / 56    49 / 42
Insertion delay, slow, ps        583        589        539        533
Macro lead, fast least, ps       25.2       45.0       49.5       33.3
Macro lead, slow most, ps        174.9      108.0      124.2      146.8
Setup WNS, slow, ps              +0.2       +0.3       +0.3       +0.3
================================ ========== ========== ========== ==========

3. Findings
===========

Clones at their groups lowered the skew by about 30 ps against the placed
gates (b against c), and the x4 LVT gate by another 25 ps (d against b),
since an ICGx1 took about 90 ps from its clock to its registers. The 75th
percentile as the target (a) left more late branches than delay chains
could serve and nearly tripled hold repair. The hold buffers of trial d
follow its macro leads (33 ps fast, 147 ps slow), which the taps alone
could not hold, since upper tree nets lie a level (60 to 80 ps) apart; the
same rise came with wide leads in the first trial of ``layout_r2``.

Run ``layout_r3`` therefore takes trial d's structure, with the macro taps
chosen for a slow lead of about 125 ps and a delay chain at each macro
buffer trimming it to between 40 ps fast and 110 ps slow.

The late branches that remain are the larger clone groups, 85 to 97 ps
from the gate's clock pin to their registers, with no earlier upper tree
net within 150 um. None of the trials meets the fast skew bound of 50 ps,
since the chains are set at the slow corner, where cells are slower
against wires than at the fast corner.

4. A rounding fault found later
===============================

After these trials the balance was found to round an early branch's
chain down by a whole stage: the number of stages was taken as the
integer part of the error over the stage delay less one half, so a branch
up to one and a half stages early (27 ps with the 18 ps step of these
trials) got no chain at all. The late branches that the trials left did
not come from it, but most of the early ones outside the window did. The
same fault stood in the chains that the ECO stage of ``layout_r2`` would
have set. Chain lengths are now rounded to the nearest stage, and the
stage is taken as 30 ps, the delay of a BUFx4 stage at the slow corner
(28.0 to 28.5 ps measured in the tree stage of ``layout_r4``, 30.2 ps on
global route parasitics in ``layout_r3``).
