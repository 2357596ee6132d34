=============
Release 1.2
=============

Release 1.2 is made from commit 393f04d. Its build was made from an empty
build folder by ``make signoff`` on a fresh clone, and the design is
**signed off** at that commit: the release run of ``signoff`` passed with
nothing open. The database is ``layout_r12``'s, rebuilt exactly. Release
1.1 (commit ad05991, ``runs/release_1_1.rst``) rested on a build folder
that was not empty, and release 1.0 (commit 8fa065f) stays not signed off.

1. Rebuild from an empty build folder
=====================================

A fresh clone of commit bfe722e, whose flow scripts are those of
``layout_r12`` (c8586f9), was given an empty build folder, and ``make
signoff`` ran on it with no variable other than the sign-off flags:

.. code-block:: text

   make signoff SIGNOFF_FLAGS="--record -j 12"
   SIGNOFF PASS sussexite_agg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks on 6_final: check_clock_tree FAIL, the six others PASS
   (exit 2, 4 h 32 min)

Every stage was rebuilt, at the thread counts that ``flow/flow.mk`` pins.
The following table lists the stages' times from the build's own log.

=============================== ========== ============
Stage                           Time       Peak memory
=============================== ========== ============
Synthesis                       2.6 min    --
Floorplan, scan swap, grid      0.7 min    0.9 GB
Placement, stitch, repair       9.0 min    2.0 GB
Clock tree                      8.8 min    2.1 GB
Global route, clock, repair     16.6 min   2.8 GB
Detailed route (14 threads)     64.4 min   39.3 GB
ECO clock round and route       43.3 min   39.4 GB
ECO repair round and route      73.9 min   39.7 GB
ECO threshold voltage swap      4.2 min    3.0 GB
Patch and held route            12.2 min   28.4 GB
Final                           0.7 min    2.5 GB
=============================== ========== ============

The rebuild reproduced ``layout_r12`` exactly. The reports of placement,
clock tree, global route repair, ECO and patch (``3_place.txt`` to
``5_4_patch.txt``) equal the earlier build's byte for byte, as do
``6_final.def`` and ``6_final.v``. The SPEF differs only in its date line.
The patch stage needed two rounds again (four corner spacing faults beside
the rerouted nets after the first, none after the second).

The sign-off run passed. The own clock tree check failed, because ``make``
gave it no SPEF by default and it timed the final clock tree with
parasitics estimated from global routing: ``clk`` slow skew 86.0 ps and a
macro lead of 31.2 ps fast (at least 40) and 114.2 ps slow (at most 110).
The records of ``layout_r11`` and ``layout_r12`` had run the check with the
final SPEF named on the command line. ``make`` stopped after the failed
check, so the bad cases did not run.

2. Changes after the rebuild
============================

Two commits followed. Commit b79d05e changes only the views stage: the
timing models no longer count the output load twice and carry the
constraints' input slews (``runs/layout_r12.rst``, section 6). Commit
393f04d makes the clock tree check read the final SPEF by default on the
final database, and makes ``make signoff`` run the bad cases even when a
check fails. Neither touches a stage before the views.

3. Release runs
===============

``make signoff`` then ran again at 393f04d in the same build folder.
Every stage up to ``final`` was up to date by its content stamp, and the
views stage ran again, since ``flow/views.tcl`` had changed. The release
run followed on the same checkout.

.. code-block:: text

   make signoff SIGNOFF_FLAGS="--record -j 12"
   signoff run signoff/sussexite_agg.toml --release -j 12 --out build/signoff/release12

The following table gives their verdicts and times.

============================ ============ ===================================================
Run                          Time         Verdict
============================ ============ ===================================================
``make signoff`` (393f04d)   40 min 50 s  sign-off run (893 s): SIGNOFF PASS sussexite_agg:
                                          28 passed; not applicable: frozen, antenna,
                                          rebuilt, levels, faults, record. Own checks: all
                                          seven PASS; every bad case failed for its reason;
                                          exit 0
Release run (393f04d)        963 s        SIGNOFF PASS sussexite_agg: 29 passed; not
                                          applicable: frozen, antenna, rebuilt, levels,
                                          faults
============================ ============ ===================================================

The release run started when ``make signoff``'s sign-off run had ended,
beside its own checks. Its ``record`` check found ``runs/signoff.csv``
equal to the run's figures (19 of 19 items), and ``--record`` left the
file unchanged. The clock tree check now read the final SPEF and gave the
figures of ``runs/layout_r12.rst``, section 5. The rewritten timing models
and abstract equal byte for byte those whose checks
``runs/layout_r12.rst``, section 6, records, so the view checks were not
run again on this build.

4. Figures
==========

The README's figures are those of these runs and equal
``layout_r12``'s: setup +3.0 ps and hold +2.3 ps in every mode and corner
(sign-off figures 0.003049 and 0.002328 ns), clock pin slew at TT at most
59.1 ps, slew and capacitance within their limits, no router rule fault,
DRC and LVS clean, power 87.045 mW, static drop 1.87% on VDD and 1.52%
on VSS, cell area 13,002 um2, coverage
98.97% of lines and 98.58% of branches, mutants 93.3% and 80%. The own
clock tree check gives ``clk`` skew 59.4 / 41.0 ps, port registers within
24.7 / 8.7 ps of their mean, insertion 431.0 ps and a macro lead of
40.4 ps fast to 105.8 ps slow.

All timing rests on the macros' typical-only views and is an estimate.

5. Not run
==========

The patch stage's six-round stop was not exercised on a bad input. The
rebuild ran on this machine only.
