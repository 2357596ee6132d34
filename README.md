# Sussexite-AGG

Sussexite-AGG is the partial-aggregation engine of one pipeline of a training
Ethernet switch. It takes contribution packets of 128 INT8 gradient elements
from one 400GbE port, sums them per slot into 16-bit sums, and releases each
slot as 128 averages in signed Q8.8 with the contributor count and bitmap. It
is one flat, L-shaped ASAP7 block at 1.0 GHz with eight 64x256 SRAM banks and
two 64x64 register files, 73,600 cells at 16 multiply lanes (measured at the
first synthesis, against the first estimate of 52,000).

![Layout of run layout_r12: the L-shaped die, the ten macros by name, cell density and pins](runs/layout.png)

The picture is the final database of run ``layout_r12`` (the rebuild of
``layout_r11`` with its routed ECO, then the patch stage,
`runs/layout_r12.rst`), the design that is signed off, drawn by
`scripts/layout_picture.py` from its DEF (`6_final.def`): the die outline,
the eight banks and two register files, standard cell density in 5 um bins
and the pins by group.

## Targets and results

The table lists each target of the specification with the measured result
and the run and commit that gave it, for release 1.2's design, which is
signed off. The current sources are not (section Status). The sign-off run is of `layout_r12`'s
final database, made by the scripts of commit c8586f9. Release 1.2's
rebuild from an empty build folder and its release run at commit 393f04d
gave the same figures (`runs/release_1_2.rst`). All timing rests on
the macros' typical-only views and is an estimate.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Contribution rate | at most 4.0 cycles a packet | 4.000 | sign-off run of `layout_r12` (bench `workload`), c8586f9 |
| Release rate | at most 8.0 cycles a release (128 / 16 lanes) | 8.000 (goal passes) | sign-off run of `layout_r12`, c8586f9 |
| Die area | at most 59,130 um2 (bounding box) | 307.584 x 192.240 um = 59,129.9 um2, L of 44,347.5 um2 | sign-off run of `layout_r12`, c8586f9 |
| Port to bank write | at most 6 cycles | 5 cycles (RTL assertion) | every bench run |
| Release arbitration | 1 cycle, grant and flag clear | 1 cycle (RTL assertion) | every bench run |
| Setup, slow corner | 1.0 GHz, 30 ps uncertainty | met: +3.0 ps in every mode (`func` and `mbist` at SS; `shift` +3,964 ps) | sign-off run of `layout_r12`, c8586f9 |
| Hold, both corners | 8 ps uncertainty | met: +2.3 ps at FF, +6.0 ps at SS, +9.7 ps at TT, in every mode | sign-off run of `layout_r12`, c8586f9 |
| Clock tree (plan) | skew 100 / 50 ps, port registers 50 / 25 ps, macro lead 40 ps fast to 110 ps slow, insertion 600 ps | met: skew 59.4 / 41.0 ps, port registers 24.7 / 8.7 ps, macro lead at least 40.4 ps fast and at most 105.8 ps slow, insertion 431.0 ps; every `ring_clk` item passes | own check on `layout_r12`'s final database, extracted, c8586f9 |
| Port budgets | 450 / 500 / 400 ps, ring 2 ns | met: sdc and constrained pass; port registers within 24.1 ps of their mean; clock pin slew at TT at most 59.1 ps (at most 60) | sign-off run of `layout_r12`, c8586f9 |
| SLVT share | at most 28% of cells | 8.13% | own check on `layout_r12`'s final database, c8586f9 |
| Starting utilization | 54% | 53.95% over the L core (59.45% in the final design) | own check, floorplan and final database of `layout_r12` |
| Static IR drop | 3% at 1.25 x peak power (2.4% at 1 x) | met: 1.87% VDD, 1.52% VSS at 87.04 mW; 2.33% and 1.89% at 1.25 x (`runs/ir_report_r12.txt`, every row in `runs/ir_rows_r12.txt`) | sign-off run of `layout_r12`, c8586f9 |
| Global route | no overflow | met: 0 overflowing edges with M4 and M6 derated 10% and 8% | `layout_r10` to `layout_r12`, b2bdcca |
| Routing, DRC, LVS | clean | met: no router rule fault, DRC and LVS pass, slew and capacitance pass in every mode | sign-off run of `layout_r12`, c8586f9 |
| Planned size | 52,000 instances (estimate) | 73,975 cells at synthesis, 81,487 after the tree, 82,340 after global route repair, 82,473 in the final design | `layout_r12` |
| Coverage | 90% of lines and branches | 98.97% of lines, 98.58% of branches | sign-off run of `layout_r12`, c8586f9 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 80% (16 of 20) | sign-off run of `layout_r12`, c8586f9 |

## Status

The sources now differ from release 1.2's in three ways, and the design
they describe is **not signed off**:

- the core holds `TIMEOUT` and `GRACE` to 1 to 32,767 (ECO 1's change,
  interface specification, section 8.2),
- a bank pair's release read waits only for a bank write that takes
  place, so a stream of badly framed packets no longer holds a release
  back (bench run `framing,dropped_stream`, which fails on the RTL before
  the change),
- both macros' hold checks carry the 10% derate that their setup checks
  had (plan, section 4), which the constraints had left out.

Their layout, `layout_r13`, was built from an empty build folder
(`runs/layout_r13.rst`). A sign-off run of the ECO's routed database as
it stood (run `r13_eco_diag`) failed four layout items: hold -3.8 ps at
SS from `time_base[4]` and `[2]` (the flow had read its constraints
before the parasitics, so its port budgets counted from another
register), clock pin slew 83.6 ps at TT on 28 pins of three far egress
leaves, data slew 354 ps on 7 pins, and one router fault at the notch.
The patch stage now reads the parasitics first, repairs hold to 2 ps,
moves far clock leaves, and routes with ECO 1's round loop. Its run at
commit a82b3e5 closed in four route rounds, and the sign-off run of the
final database (run `r13_patch3`, commit ba58585) gave

    SIGNOFF FAIL sussexite_agg (not signed off): 25 passed; failed: routing, slack, clocks, electrical, record; not applicable: antenna, rebuilt, levels, faults

Every failed item of routing, slack, clocks and electrical was only the
tool's demand to remove the pending row of a miss that no longer fails,
and the rows are removed (`signoff/pending` is empty). `record` failed
because `runs/signoff.csv` holds release 1.2's figures (2,109 excepted
endpoints against 2,097). The run's figures are setup +9.1 ps and hold
+0.5 ps in every mode and corner, power 86.225 mW, cell area
12,904 um2, and DRC, LVS, IR drop, equivalence, coverage and mutants
passed. Not yet run on `layout_r13`: a sign-off run with the empty
pending list and `--record`, the release run, the project's own checks
and view checks, and `make signoff` as one command, so the design is
not signed off and the table above is not of it.

The table above and the paragraphs below are of release 1.2's design,
whose sources are those of commit 393f04d.

The block's configuration now holds the power grid, ports, pins, pin
order and outline to the floorplan database, which the sign-off command
compares on M8, M9, V7 and V8 (`[frozen]`), while the project's own check
compares every VDD and VSS box on M1 to M7 and their cuts
(`make check_supply_wires`, `doc/plan.rst`, section 12). A sign-off run of
release 1.2's database with this configuration (run `block13_check`, commit
28edbba) gave

    SIGNOFF PASS sussexite_agg: 30 passed; not applicable: antenna, rebuilt, levels, faults

and `make own_checks own_checks_bad_cases` passed on the same database,
with the supply wire check at 99,841 boxes as drawn.

The design is **signed off** at commit 393f04d (release 1.2,
`runs/release_1_2.rst`). `make signoff` on a fresh clone with an empty
build folder rebuilt `layout_r12` exactly in 4 h 32 min (its DEF and
netlist equal the earlier build's byte for byte), and on 393f04d
`make signoff` passed with every own check and bad case, and the release
run gave

    SIGNOFF PASS sussexite_agg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the figures of the table above. That rebuild's first `make signoff`,
on bfe722e, failed the own clock tree check, because the check timed the
final clock tree with estimated parasitics by default. Commit 393f04d
gives it the final SPEF by default.

The design was first signed off at commit c8586f9: the full sign-off run of
`layout_r12`'s final database, made by that commit's scripts, gave

    SIGNOFF PASS sussexite_agg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the project's own checks pass on the same database (utilization,
SLVT share, the clock tree plan, release interval, scan shift through
every chain, the four-state reset and the memory BIST on the final
netlist), each bad case failing for its reason (`runs/layout_r12.rst`,
section 5, and `runs/signoff.csv`). `signoff/pending` is empty.

`layout_r12` is `layout_r11`'s database (rebuilt from an empty build folder,
with the routed ECO rounds, `runs/layout_r11.rst`) and a patch stage
after the ECO that closed its last four items without routing the design
again: a faster flavour for one clock leaf (clock pin slew), a buffer for
the far scan enable loads of the carry save clock gates (data slew), one
macro chain stage less (pair 2's high bank fast lead), and the notch net
routed again off the wall (router fault). The patch routes only the nets
that its edits unrouted, with every other routed net held fixed; a DEF
comparison shows that no other net or cell changed. Setup (+3.0 ps) and
hold (+2.3 ps) are those of `layout_r11`.

Release 1.1 (commit ad05991, `runs/release_1_1.rst`) is signed off too,
on the build folder of `layout_r11` and `layout_r12`, which was not empty.
Release 1.0 (commit 8fa065f, `runs/release_1_0.rst`) stays not signed off.

The hand-off views of `layout_r12` pass every check (`runs/layout_r12.rst`,
section 6): the abstract, the timing models within 2.0 ps of the block's
own port timing at both corners (10 ps allowed), and the netlist and
SPEF, which reproduce the flow's timing exactly.

The hand-off timing models carry the block's derates on their input check
arcs, and a second model per corner holds the earliest clock-to-output
arcs for min analysis (`doc/integration.rst`).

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
latest dry run, on a fresh clone of commit f9e374e with an empty HOME,
passed in 20 min 40 s at low priority on seven cores beside the global
route of `layout_r13`. Earlier dry runs took from 11 min 42 s on an idle
machine to 63 min 40 s beside a 14-thread detailed route.

Outside CI, `make model` runs the protocol models, `make own_checks` and
`make own_checks_bad_cases` run the project's own checks on the final
design and on their bad inputs, and `make signoff` rebuilds every result
from a clean checkout (synthesis, floorplan, placement, clock tree, global
and detailed routing, the ECO stage, the patch stage, the GDS and the
views), then runs the full sign-off, the own checks and view checks with
their bad cases, and the clamp mutants. The flow stages are rerun when the content of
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
be routed again. OpenROAD reads a stage's script as it runs
it, so a script in `flow/` must not be edited while a stage uses it. The clock tree
check reads the final database with the final SPEF by default, and the
clock balance's database with its global route SPEF
(`make check_clock_tree CHECK_DATABASE=5_1_clock
CHECK_SPEF_SLOW=build/flow/5_1_clock_slow.spef
CHECK_SPEF_FAST=build/flow/5_1_clock_fast.spef`).
`make views` writes the abstract and timing models, and `make check_views`
checks them as a top level reads them (`runs/views_r2.rst`).
`make clamp_mutants` runs the bench's `config_range` test against nine
hand mutants of the `TIMEOUT` and `GRACE` clamp, and passes when the
unmutated RTL passes and every mutant fails.
