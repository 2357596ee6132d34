===========
layout_r11
===========

``layout_r11`` rebuilds the design from an empty build folder at commit
e87ff7e and runs the routed ECO rounds on it, now that the extraction runs
in a session of its own (``runs/layout_r9.rst``, section 11).

1. Rebuild from an empty build folder
=====================================

The build folder was empty at the start. The stages ran with ``make`` at
the thread counts of ``layout_r10`` (synthesis to the clock tree at 8,
global route at 7, detailed route at 14), one after the other, with the
CI dry run of e87ff7e beside the synthesis and placement at low priority:

.. code-block:: text

   make cts FLOW_THREADS=8
   make global_route FLOW_THREADS=7
   make route FLOW_THREADS=14

Every figure up to global route repair equals ``layout_r10``'s (the stage
reports ``3_place.txt``, ``4_cts.txt``, ``5_1_clock.txt`` and
``5_1_repair.txt``), so the flow repeats exactly at these thread counts:

==================== ============ ============ ============ ============
Stage                Setup WNS    Hold fast    Cell area    Run time
==================== ============ ============ ============ ============
Placed               +5.0 ps      -10.4 ps     11,942.0 um2 586 s
Clock tree           -20.5 ps     +2.1 ps      12,842.5 um2 539 s
Clock balanced (GR)  -417.2 ps    -28.3 ps     12,857.5 um2 389 s
Global route repair  +20.7 ps     -60.3 ps     12,990.2 um2 230 s
==================== ============ ============ ============ ============

The global route took 470 s and ended with no overflow and 1,154,050 um
of wire, as in ``layout_r10``. The run times are shorter than
``layout_r10``'s (861 s, 508 s and 381 s for the three global route
sessions), which ran beside other work.

2. Guards of the flavour swaps
==============================

``make eco_swap_apply_bad_case`` (part of ``make own_checks_bad_cases``)
runs ``flow/eco_swap_apply.tcl`` on the floorplan database, which stands
in for the routed one, with lists of every cell and its master that
``scripts/eco_swap_lists.py`` writes from the database's own list
(``scripts/write_cell_list.tcl``). On this rebuild's floorplan database
(79,330 cells), in 71 s:

.. code-block:: text

   good list, _067055_ INVx1_ASAP7_75t_R to _L:  eco swap apply: 1 cells changed flavour
   a cell the database lacks:                     eco swap apply: no cell eco_no_such_cell in the routed database
   a master of another layout:                    eco swap apply: _067055_ from INVx1_ASAP7_75t_R to BUFx2_ASAP7_75t_R
   the list without its last cell:                eco swap apply: the list has 79329 cells, the database 79330

The apply step's guards are thus seen to fail on bad inputs. The choosing
step's guard in ``flow/eco_swap.tcl`` (a cell added, removed or given
another layout by its own swaps) has no bad case and stays unproven.
