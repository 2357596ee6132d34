# Sussexite-AGG

Sussexite-AGG is the partial-aggregation engine of one pipeline of a training
Ethernet switch. It takes contribution packets of 128 INT8 gradient elements
from one 400GbE port, sums them per slot into 16-bit sums, and releases each
slot as 128 averages in signed Q8.8 with the contributor count and bitmap. It
is one flat, L-shaped ASAP7 block at 1.0 GHz with eight 64x256 SRAM banks and
two 64x64 register files, 73,600 cells at 16 multiply lanes (measured at the
first synthesis, against the first estimate of 52,000).

![Layout of run layout_r11: the L-shaped die, the ten macros by name, cell density and pins](runs/layout.png)

The picture is the final database of run ``layout_r11`` (the rebuild with
the routed ECO rounds: the repair round routed in full, then flavour
swaps, `runs/layout_r11.rst`), the newest routed design, drawn by
`scripts/layout_picture.py` from its DEF (`6_final.def`): the die outline,
the eight banks and two register files, standard cell density in 5 um bins
and the pins by group.

## Targets and results

The table lists each target of the specification with the best measured
result and the run and commit that gave it. All timing rests on the
macros' typical-only views and is an estimate.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Contribution rate | at most 4.0 cycles a packet | 4.000 | sign-off bench `workload`, 4c8df63 |
| Release rate | at most 8.0 cycles a release (128 / 16 lanes) | 8.000 (goal passes) | `signoff --only lock,design,bench,goals`, 4c8df63 |
| Die area | at most 59,130 um2 (bounding box) | 307.584 x 192.240 um = 59,130 um2, L of 44,347.5 um2 | floorplan stage of `layout_r2` to `layout_r4` |
| Port to bank write | at most 6 cycles | 5 cycles (RTL assertion) | every bench run |
| Release arbitration | 1 cycle, grant and flag clear | 1 cycle (RTL assertion) | every bench run |
| Setup, slow corner | 1.0 GHz, 30 ps uncertainty | met: +3.0 ps in every mode after the routed ECO (-30.8 ps on the routed database before it) | sign-off run of `layout_r11`, f4cc140 |
| Hold, both corners | 8 ps uncertainty | met: +2.3 ps in every mode and corner (257 hold buffers in the ECO's repair round; `layout_r10` -42.0 ps) | sign-off run of `layout_r11`, f4cc140 |
| Clock tree (plan) | skew 100 / 50 ps, port registers 50 / 25 ps, macro lead 40 ps fast to 110 ps slow, insertion 600 ps | open: skew 59.5 / 41.0 ps, port registers 24.7 / 8.7 ps, insertion 431.0 ps, slow lead at most 105.8 ps and every `ring_clk` item pass; the fast lead of pair 2's high bank is 38.0 ps (the other nine macros 40.4 to 51.5 ps) | own check on `layout_r11`'s final database, extracted, f4cc140 |
| Port budgets | 450 / 500 / 400 ps, ring 2 ns | met: sdc and constrained pass; port registers within 24.7 / 8.7 ps of their mean; clock pin slew at TT fails on one pin by 0.1 ps (60.097 ps, at most 60) | sign-off run of `layout_r11`, f4cc140 |
| SLVT share | at most 28% of cells | 8.13% | own check on `layout_r11`'s final database, f4cc140 |
| Starting utilization | 54% | 53.95% over the L core | floorplan, every run |
| Static IR drop | 3% at 1.25 x peak power (2.4% at 1 x) | met: 1.87% VDD, 1.52% VSS at 87.05 mW; 2.33% and 1.89% at 1.25 x (`runs/ir_report_r11.txt`) | sign-off run of `layout_r11`, f4cc140 |
| Global route | no overflow | met: 0 overflowing edges with M4 and M6 derated 10% and 8% (3 and 2 edges in `layout_r9` and `layout_r9b`, where nets cross the low banks on M6) | `layout_r10`, b2bdcca |
| Routing, DRC, LVS | clean | open: DRC and LVS pass; the router rule check fails on one M6 spacing fault at the notch's inner corner left by the ECO's full route (`layout_r10`, whose ECO placed no cell, had none); slew at 2 scan enable pins of one clock gate and its clone, at most 10.1 ps over 320 ps, stays open | sign-off run of `layout_r11`, f4cc140 |
| Planned size | 52,000 instances (estimate) | 73,975 cells at synthesis, 81,487 after the tree, 82,340 after global route repair, 82,473 in the final design | `layout_r11` |
| Coverage | 90% of lines and branches | 98.97% of lines, 98.58% of branches | sign-off run of `layout_r11`, f4cc140 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 80% (16 of 20) | sign-off run of `layout_r11`, f4cc140 |

## Status

The design is **not signed off**. The newest full sign-off run is of
`layout_r11`'s final database, made by the scripts of commit f4cc140
from an empty build folder (`runs/layout_r11.rst`, sections 1 and 6, and
`runs/signoff.csv`), with `signoff/pending` at the four open items:

    SIGNOFF OPEN sussexite_agg (not signed off): 25 passed; open: routing, clocks, electrical

The first run on this database, with `layout_r10`'s pending list, gave
SIGNOFF FAIL on slack only because that list's slack row had nothing
left to cover: setup (+3.0 ps) and hold (+2.3 ps) pass in every mode and
corner. Function, bench, coverage, mutants, equivalence,
crossings, gate-level simulation, constraints, placement, grid, macros,
power, IR, DRC and LVS pass. Open, each in `signoff/pending` with its
figure and cause:

* routing: one M6 spacing fault at the notch's inner corner, which the
  ECO's full detailed route left and an incremental route of the net did
  not mend;
* clocks: clock pin slew at TT of one register, 60.097 ps (at most 60);
* electrical: slew at the test enable pins of the multiply array's carry
  save clock gate and its clone, 330.1 and 326.0 ps (at most 320);
* own clock tree check: the fast clock lead of pair 2's high bank,
  38.0 ps (at least 40); every other clock tree item passes.

Against `layout_r10` the routed ECO closed hold (-42.0 ps on 28 scan
links), the clock skew (88.3 ps fast) and all but one clock pin slew
(13 pins up to 150.7 ps). It did so by routing the whole design again
from its guides after the ECO's edits, since the incremental ECO route
did not converge on this design (`runs/layout_r11.rst`, sections 3 to 5).

Release 1.0 is made from commit 8fa065f (`runs/release_1_0.rst`) and is
not signed off; it stands on `layout_r10`'s database, not on this one.

The hand-off timing models still cannot reproduce the block's port
timing (a limit of the model writer, `runs/checks_r5.rst`), so the top
level times the block flat from its netlist and SPEF
(`doc/integration.rst`).

RTL freeze is declared at commit f6cab22 (interface specification, section
12). The outline is a die of 307.584 x 192.240 um with the northeast
quarter cut away, 44,347.5 um2 of L-shaped die and 43,850.1 um2 of
L-shaped core, set by 54% utilization of the synthesized cell and macro
area over the core.

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | Ports, packet formats, decisions, registers, resets |
| `doc/plan.rst` | Units, pipelines, clocks, floorplan, power grid, test |
| `doc/design_review.rst` | Review findings and the test or run covering each |
| `doc/verification.rst` | Testbench runs, reference model, protocol models |
| `doc/integration.rst` | Notes for the switch top level |
| `runs/` | Run table and records of the runs that decided something |

## Tools

The project needs the installed `signoff` command (the sign-off tool), and
OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus
Verilog, KLayout and rumur. Only `SIGNOFF PASS` from `signoff` counts as
signed off.

## Use

The test command, which CI runs, is

    make ci

It runs the sign-off tool's design, bench, coverage and mutant checks, the
reference model's tests, the flow through placement, the early sign-off run
on the placed database, and the floorplan check with its bad case. A dry run
on a fresh clone of commit 596bb48 with an empty HOME passed in 21 min 0 s,
on an otherwise idle machine; one of commit 268395d passed in 63 min 40 s
at low priority beside a 14-thread detailed route, one of commit
90bd0b6 in 22 min 50 s on an idle machine, one of commit e87ff7e in
14 min 57 s at low priority beside the synthesis and placement of
`layout_r11`, and one of commit 0f4d9ba in 15 min 45 s on an otherwise
idle machine.

Outside CI, `make model` runs the protocol models, `make own_checks` and
`make own_checks_bad_cases` run the project's own checks on the final
design and on their bad inputs, and `make signoff` rebuilds every result
from a clean checkout (synthesis, floorplan, placement, clock tree, global
and detailed routing, the ECO stage and the GDS), then runs the full
sign-off and the own checks. The flow stages are rerun when the content of
an input changes, and each saves its database under `build/flow/`.
The flow repeats exactly at a fixed thread count, so each stage has its
own: synthesis to the clock tree at `FLOW_THREADS` (8), global route at
`GLOBAL_ROUTE_THREADS` (7), detailed route at `ROUTE_THREADS` (14), and
the ECO and patch stages at `ECO_THREADS` (12), as `layout_r10` to
`layout_r12` ran them.
Detailed routing refuses to start on a global route with overflow unless
`FLOW_ALLOW_OVERFLOW=1` is given, and `FLOW_DRT_END_ITER=N` bounds it (and
the ECO rounds) at N + 1 passes. Global routing is three sessions: the
route, the clock balance on its parasitics, and repair. The ECO
(`make eco`) runs two routed rounds and then the flavour swaps, each in a
session of its own at `ECO_THREADS` (12): the clock round (`eco_clock`,
clock chains and far leaf moves, and its incremental detailed route
`eco_route_clock`), the repair round (`eco_repair`: slew, hold and setup
repair on the clock round's extraction, and `eco_route_repair`, which
routes the whole design from its guides, as every round named in
`ECO_FULL_ROUTE` is), then `eco_swap`, which extracts the repaired
database and chooses threshold voltage swaps, and `eco_swap_apply`, which
applies them without changing a wire. Every extraction runs in a session
of its own (`flow/extract.tcl`), since extraction rewrites the wires of
the database it reads. `ECO_STEPS` names the steps to run, from the saved
databases of the steps before them; `ECO_STEPS="eco_swap eco_swap_apply"`
swaps flavours on the routed database alone, as in `layout_r10`.
`FLOW_ECO_SKIP=1` passes the routed database through unchanged.
The patch stage (`make patch`) follows the ECO: `eco_patch` makes the
last edits on the ECO's extraction (a faster flavour for a clock leaf
whose pin slew is near its limit, a buffer at the centre of a net's loads
that are over 290 ps of slew, one macro chain stage less where a fast
lead is under 42 ps, and the nets that the ECO route left with a
violation), and `eco_route_patch` routes the nets that these edits
unrouted in a scratch session in which every other routed net is held as
fixed special wiring, then reads them back (`flow/held_route.tcl`). OpenROAD reads a stage's script as it runs
it, so a script in `flow/` must not be edited while a stage uses it. The clock tree
check reads the clock balance's database with its global route SPEF
(`make check_clock_tree CHECK_DATABASE=5_1_clock
CHECK_SPEF_SLOW=build/flow/5_1_clock_slow.spef
CHECK_SPEF_FAST=build/flow/5_1_clock_fast.spef`).
`make views` writes the abstract and timing models, and `make check_views`
checks them as a top level reads them (`runs/views_r2.rst`).
