=============
Release 1.1
=============

Release 1.1 is made from commit ad05991, whose flow scripts are those of
c8586f9 (the later commit changes only documents and records). The design
is **signed off** at that commit: the release run of ``signoff`` passed
with nothing open. Release 1.0 (commit 8fa065f, ``runs/release_1_0.rst``)
stays as it was, not signed off.

1. What was run
===============

Both runs read ``layout_r12``'s final database in the build folder, whose
content stamps (``scripts/run_stage.sh``) matched the checkout, so
``make`` reran no stage. The build folder was not empty: it held
``layout_r11``'s stages from its rebuild from an empty folder
(``runs/layout_r11.rst``, section 1) and the patch stage of
``layout_r12``. A rebuild of this commit from an empty build folder was
not completed in this release (``runs/layout_r12.rst``, section 5: it was
stopped after global route repair, where every figure equalled
``layout_r11``'s).

.. code-block:: text

   signoff run signoff/sussexite_agg.toml --record -j 12 --out build/signoff/full6
   signoff run signoff/sussexite_agg.toml --release -j 12 --out build/signoff/release11

============================ ============ ===================================================
Run                          Time         Verdict
============================ ============ ===================================================
Sign-off run (c8586f9)       988 s        SIGNOFF PASS sussexite_agg: 28 passed; not
                                          applicable: frozen, antenna, rebuilt, levels,
                                          faults, record
Release run (ad05991)        985 s        SIGNOFF PASS sussexite_agg: 29 passed; not
                                          applicable: frozen, antenna, rebuilt, levels,
                                          faults
============================ ============ ===================================================

The release run adds the ``record`` check, which found ``runs/signoff.csv``
equal to the run's figures (19 of 19 items). The project's own checks and
their bad cases ran on the same database with ``make own_checks`` and
``make own_checks_bad_cases`` (``runs/layout_r12.rst``, section 5), and the
hand-off views with ``make views`` and their checks (section 6); all pass.
``make signoff``, which chains the flow's stages, the sign-off run, the own
checks and their bad cases, then ran as one command on commit b2e9d30
(records only after ad05991), with every stage up to date by its content
stamp:

.. code-block:: text

   make signoff SIGNOFF_FLAGS="--record -j 12" CHECK_THREADS=2 \
     CHECK_SPEF_SLOW=build/flow/6_final.spef CHECK_SPEF_FAST=build/flow/6_final.spef
   SIGNOFF PASS sussexite_agg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks on 6_final: all seven PASS
   own checks: every bad case failed for its reason
   (exit 0, 1,630 s)

2. Figures
==========

The README's figures are those of these runs: setup +3.0 ps and hold
+2.3 ps in every mode and corner, clock pin slew at TT at most 59.1 ps,
slew and capacitance within their limits, no router rule fault, DRC and
LVS clean, power 87.04 mW, static drop 1.87% on VDD and 1.52% on VSS
(2.33% and 1.89% at 1.25 times the workload power,
``runs/ir_report_r12.txt``), coverage 98.97% of lines and 98.58% of
branches, mutants 93.3% and 80%. The own clock tree check gives ``clk``
skew 59.4 / 41.0 ps, port registers within 24.7 / 8.7 ps of their mean,
insertion 431.0 ps and a macro lead of 40.4 ps fast to 105.8 ps slow.

All timing rests on the macros' typical-only views and is an estimate.
