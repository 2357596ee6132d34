# Sussexite-AGG

Sussexite-AGG is the partial-aggregation engine of one pipeline of a training
Ethernet switch. It takes contribution packets of 128 INT8 gradient elements
from one 400GbE port, sums them per slot into 16-bit sums, and releases each
slot as 128 averages in signed Q8.8 with the contributor count and bitmap. It
is one flat, L-shaped ASAP7 block at 1.0 GHz with eight 64x256 SRAM banks and
two 64x64 register files. Its planned size is 73,600 cells at 16 multiply
lanes, set from the first synthesis against the first estimate of 52,000;
release 1.3 synthesizes to 74,133.

![Layout of run layout_r13: the L-shaped die, the ten macros by name, cell density and pins](runs/layout.png)

The picture is the final database of run ``layout_r13``
(`runs/layout_r13.rst`), the design of release 1.3, drawn by
`scripts/layout_picture.py` from its DEF (`6_final.def`): the die outline,
the eight banks and two register files, standard cell density in 5 um bins
and the pins by group.

## Targets and results

The table lists each target of the specification with the measured result
for release 1.3 (`runs/release_1_3.rst`), which is signed off. The
sign-off figures are those of the sign-off run of `make signoff` on
`layout_r13`'s final database at commit 39cfc2e, and the release run at
commit 81d46bb gave the same. The own checks ran in the same `make
signoff`. All timing rests on the macros' typical-only views and is an
estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Contribution rate | at most 4.0 cycles a packet | 4.000 | sign-off run (bench `workload`) |
| Release rate | at most 8.0 cycles a release (128 / 16 lanes) | 8.000 (goal passes) | sign-off run |
| Die area | at most 59,130 um2 (bounding box) | 307.584 x 192.240 um = 59,129.9 um2, L of 44,347.5 um2 | sign-off run |
| Port to bank write | at most 6 cycles | 5 cycles (RTL assertion) | every bench run |
| Release arbitration | 1 cycle, grant and flag clear | 1 cycle (RTL assertion) | every bench run |
| Setup, slow corner | 1.0 GHz, 30 ps uncertainty | met: +9.1 ps in every mode (`func` and `mbist` at SS; `shift` +3,925 ps) | sign-off run |
| Hold, both corners | 8 ps uncertainty (plan: macro hold checks derated 10%) | met: +0.5 ps at FF, +9.3 ps at SS, +6.6 ps at TT, in every mode | sign-off run |
| Clock tree (plan) | skew 100 / 50 ps, port registers 50 / 25 ps, macro lead 40 ps fast to 110 ps slow, insertion 600 ps | met: skew 50.4 / 29.6 ps, port registers 28.9 / 12.4 ps, macro lead at least 41.4 ps fast and at most 105.2 ps slow, insertion 423.9 ps; every `ring_clk` item passes | own check on the final database, extracted |
| Port budgets | 450 / 500 / 400 ps, ring 2 ns | met: sdc and constrained pass; port registers within 25.5 ps of their mean; clock pin slew at TT at most 58.4 ps (at most 60) | sign-off run |
| SLVT share | at most 28% of cells | 8.41% | own check on the final database |
| Starting utilization | 54% | 53.91% over the L core (59.23% in the final design) | own check, floorplan and final database |
| Static IR drop | 3% at 1.25 x peak power (2.4% at 1 x) | met: 1.86% VDD, 1.51% VSS at 86.23 mW; 2.33% and 1.89% at 1.25 x (`runs/ir_report_r13.txt`, every row in `runs/ir_rows_r13.txt`) | sign-off run |
| Global route | no overflow | met: 0 overflowing edges with M4 and M6 derated 10% and 8% | `layout_r13` global route |
| Routing, DRC, LVS | clean | met: no router rule fault, DRC and LVS pass, slew and capacitance pass in every mode | sign-off run |
| Planned size | 52,000 instances (estimate); plan 73,600 cells | 74,133 cells at synthesis (74,123 in sign-off's count), 80,914 core cells after the tree, 81,705 after global route repair, 82,010 cells with a function in the final design | `layout_r13` |
| Coverage | 90% of lines and branches | 98.97% of lines, 98.61% of branches | sign-off run |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 80% (16 of 20) | sign-off run |

## Status

The design is **signed off** at commit 81d46bb (release 1.3,
`runs/release_1_3.rst`). Its release run gave

    SIGNOFF PASS sussexite_agg: 30 passed; not applicable: antenna, rebuilt, levels, faults

and `make signoff` at commit 39cfc2e, on the same build folder, passed
with every own check, view check, bad case and clamp mutant.
`signoff/pending` is empty. Commits after 81d46bb change the bench, the
mutant scripts and the documents, not the RTL or the flow; in the CI dry
runs of b8ebe9f and 0783d5a the sign-off tool's design, bench, coverage and
mutant checks passed with the coverage and mutant figures of the table.

Release 1.3 differs from release 1.2 in three ways:

- the core holds `TIMEOUT` and `GRACE` to 1 to 32,767 (interface
  specification, section 8.2);
- a bank pair's release read waits only for a bank write that takes
  place, so no stream of badly framed packets holds a release back
  (interface specification, section 5.2; bench run
  `framing,dropped_stream`);
- both macros' hold checks carry the 10% derate of the plan, section 4,
  beside that of their setup checks (`constraints/common.sdc`).

Weaknesses of the release, each written down in `runs/release_1_3.rst`,
section 4:

- hold at the fast corner is +0.5 ps, the thinnest margin of any release;
- the ECO stage's rounds read the constraints before the parasitics, so
  their port budgets count from a reference register chosen on
  unextracted timing; the patch stage reads them in sign-off's order and
  repaired what this left;
- the release rests on one build of `layout_r13` whose patch stage ran
  three times as its scripts changed; every stage's content stamp matches
  the committed sources, but `make signoff` from an empty build folder at
  the release commit (about seven hours) was not run;
- the macros' timing and power views are typical only, so every timing,
  power and IR figure through a macro is an estimate.

Release 1.2 (commit 393f04d, `runs/release_1_2.rst`) is signed off, of
the sources before the three changes. Release 1.1 (commit ad05991,
`runs/release_1_1.rst`) is signed off on a build folder that was not
empty, and release 1.0 (commit 8fa065f, `runs/release_1_0.rst`) is not
signed off.

The block's configuration holds the power grid, ports, pins, pin order and
outline to the floorplan database, which the sign-off command compares on
M8, M9, V7 and V8 (`[frozen]`), while the project's own check compares
every VDD and VSS box on M1 to M7 and their cuts (`make
check_supply_wires`, `doc/plan.rst`, section 12): 99,841 boxes as drawn in
`layout_r13`.

The hand-off views of `layout_r13` pass every check: the abstract, the
timing models within 2.3 ps of the block's own port timing at both
corners (10 ps allowed), and the netlist and SPEF, which reproduce the
flow's timing exactly. The timing models carry the block's derates on
their input check arcs, and a second model per corner holds the earliest
clock-to-output arcs for min analysis (`doc/integration.rst`).

RTL freeze is declared at commit f6cab22 (interface specification, section
12). The outline is a die of 307.584 x 192.240 um with the northeast
quarter cut away, 44,347.5 um2 of L-shaped die and 43,850.1 um2 of
L-shaped core, set by 54% utilization of the synthesized cell and macro
area over the core.

## ECO 1

ECO 1, the first change asked for after hand-off, holds the core's
`TIMEOUT` and `GRACE` to 1 to 32,767 (interface specification, section
8.2). It was made on release 1.2's signed-off database at commit
be0bc51, with the frozen sources unchanged and its RTL, specification,
model and testbench changes as patches in `eco/eco1/` (`runs/eco1.rst`).
Its sign-off there gave

    SIGNOFF OPEN sussexite_agg_eco1 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

with its one miss, 281 rerouted nets against the 225 that its own goal
estimated, since the count also takes the nets that the edit deleted.
The ECO was never signed off.

Release 1.3 carries the change in the RTL and is laid out anew
(`layout_r13`), so the ECO's database is no longer built. Its scripts
(`eco/eco1.mk`, `eco/*.sh`, `eco/netlist_cones.py`, `eco/flow/`), its
patches and its configuration (`eco/eco1/sussexite_agg_eco1.toml`) stay in
the tree outside the build and CI, and run at commit be0bc51, whose
`make eco1` builds it on release 1.2's database and `make eco1_signoff`
runs its sign-off. Its nine hand mutants of the clamp now run on the RTL
(`tests/clamp_mutants/`, `make clamp_mutants`).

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
reference model's tests, the flow through placement, the early sign-off
run on the placed database, and the floorplan check with its bad case. The
latest dry run, on a fresh clone of commit 0783d5a with an empty HOME,
passed in 22 min 27 s at low priority on an otherwise idle machine.
Earlier dry runs took from 11 min 42 s on an idle machine to 63 min 40 s
beside a 14-thread detailed route.

Outside CI, `make model` runs the protocol models, `make own_checks` and
`make own_checks_bad_cases` run the project's own checks on the final
design and on their bad inputs, and `make signoff` rebuilds every result
from a clean checkout (synthesis, floorplan, placement, clock tree, global
and detailed routing, the ECO stage, the patch stage, the GDS and the
views), then runs the full sign-off, the own checks and view checks with
their bad cases, and the clamp and correction mutants. From an empty build
folder it took about seven hours on this machine (`runs/release_1_3.rst`),
before the correction mutants were added; they took two minutes more at
`CHECK_THREADS=6`. The flow
stages are rerun when the content of an input changes, judged by stamps
that name each input relative to the project's root, so a build folder
serves a checkout at any path, and each stage saves its database under
`build/flow/`.
The flow repeats exactly at a fixed thread count, so each stage has its
own: synthesis to the clock tree at `FLOW_THREADS` (8), global route at
`GLOBAL_ROUTE_THREADS` (7), detailed route at `ROUTE_THREADS` (14), and
the ECO and patch stages at `ECO_THREADS` (12), as `layout_r10` to
`layout_r13` ran them.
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
last edits on the ECO's extraction, read before the constraints so that
the port budgets count from sign-off's reference register (a faster
flavour for a clock leaf whose pin slew is near its limit, and a move to
its registers where it is far over, a buffer at the centre of a net's
loads that are over 290 ps of slew or halfway to a lone one, one macro
chain stage less where a fast lead is under 42 ps, hold repair to 2 ps,
and the nets that the ECO route left with a violation), and
`eco_route_patch` routes the nets that these edits unrouted in a scratch
session in which every other routed net is held as fixed special wiring,
then reads them back (`flow/held_route.tcl`). After each round the
router's check runs over the rerouted wiring in 40 um tiles, and for up to
six rounds its faults become blockages or send the held nets in them to
be routed again; faults after the sixth stop the stage, as `make
patch_route_rounds_bad_case` shows on a copy of the patch stage's
database (about 40 minutes, outside `make signoff` and CI). OpenROAD reads a stage's script as it runs
it, so a script in `flow/` must not be edited while a stage uses it. The clock tree
check reads the final database with the final SPEF by default, and the
clock balance's database with its global route SPEF
(`make check_clock_tree CHECK_DATABASE=5_1_clock
CHECK_SPEF_SLOW=build/flow/5_1_clock_slow.spef
CHECK_SPEF_FAST=build/flow/5_1_clock_fast.spef`).
`make views` writes the abstract and timing models, and `make check_views`
checks them as a top level reads them (`runs/views_r2.rst`).
`make clamp_mutants` runs the bench's `config_range` test against nine
hand mutants of the `TIMEOUT` and `GRACE` clamp, and `make
correction_mutants` its `deadline` test against a hand mutant of the
correction slots' drain report (`doc/verification.rst`, section 7.4); each
passes when the unmutated RTL passes and every mutant fails. Both run in
`make signoff`, not in CI. `make hand_mutants_bad_case` runs the clamp
mutants against `deadline`, which misses six of them, and passes only when
the script fails (10 to 12 min at four threads).
