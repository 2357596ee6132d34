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
and the run and commit that gave it. The sign-off run is of `layout_r12`'s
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

ECO 1 is the first change asked for after hand-off: from release 1.3 the
core takes a `TIMEOUT` or `GRACE` of 0 as 1 and one above 32,767 as 32,767
(interface specification, section 8.2), since the core compares deadlines
as signed 16-bit differences. It is made on release 1.2's signed-off
database, while the frozen design's RTL, testbench, model and scripts
stay as they are and `make` still rebuilds release 1.2. The RTL,
specification, model, testbench and document changes are patches in
`eco/eco1/`, and `make eco1` builds the ECO from release 1.2's final
database in `build/eco1/flow` (`runs/eco1.rst`):

1. `eco1_src` and `eco1_synth` patch a copy of the sources and
   synthesise it with the frozen settings.
2. `eco1_cones` simulates both synthesised netlists and finds the 30
   copy registers whose next state changed and the two bit 15 registers
   that the clamp holds at 0, and stops on any other change.
3. `eco1_edit` copies the new cones (80 cells) into the database beside
   their registers with every other cell locked, ties the removed
   registers' loads, closes scan chain 2 over them and sweeps the old
   cones.
4. `eco1_route` routes the changed nets with every other wire held, as the
   patch stage does, in six rounds.
5. `eco1_final` and `eco1_views` write the final database, GDS, netlist,
   SPEF and views with the block's own scripts.

The ECO adds cells on the base layers, so it is not a metal-only change
(`doc/integration.rst`, section 9). Its configuration
`signoff/sussexite_agg_eco1.toml` takes the block's locked limits and power
file, and its `[frozen]` table holds ports, pins, pin order, outline,
placement and clock tree to release 1.2's final database, with the 66
removed cells under `except`. `make signoff` now runs the block and then
the ECO. CI runs the ECO's design and bench checks and its model tests on
the patched copy (`make eco1_bench eco1_model_reference`).

The ECO's figures beside release 1.2's come from the ECO's sign-off run
and own checks on its final database (scripts of commit 2fd7750,
`runs/eco1.rst`, section 7):

| Figure | Release 1.2 | ECO 1 |
|---|---|---|
| Setup at SS, func and mbist | +3.0 ps | +2.5 ps |
| Hold at FF, SS, TT | +2.3, +6.0, +9.7 ps | +2.3, +6.0, +9.7 ps |
| Clock tree (own check) | skew 59.4 / 41.0 ps, insertion 431.0 ps, macro lead 40.4 to 105.8 ps | the same, port registers 24.6 / 8.6 ps |
| Power, static drop | 87.045 mW, 1.87% VDD, 1.52% VSS | 87.042 mW, 1.87% VDD, 1.52% VSS (`runs/ir_report_eco1.txt`) |
| Router faults, DRC, LVS | 0, pass, pass | 0, pass, pass |
| Coverage, mutants | 98.97% / 98.58%, 93.3% / 80% | 98.97% / 98.61%, 93.3% / 80%, and 9 of 9 clamp mutants |
| Changes against release 1.2 | -- | 82 cells added, 66 removed, none moved, 281 nets rerouted |

The ECO's sign-off run gave

    SIGNOFF FAIL sussexite_agg_eco1 (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

Its only miss is its own goal on rerouted nets: 281 against the 225
estimated before the route, since the count also takes the nets that the
edit deleted. It stands in `signoff/pending`, and the run again with it
listed (`build/signoff/eco1_open`, commit 899f251) gave

    SIGNOFF OPEN sussexite_agg_eco1 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

Every own check passed on the ECO's final database, among them scan shift with chain 2 at 2,077
flip-flops. Release 1.2 stays the signed-off release. Release 1.3, a
`make signoff` of the block and the ECO from an empty build folder and
the release run of each configuration, has not been run.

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
reference model's tests, the design and bench checks and the model tests
of ECO 1's patched copy, the flow through placement, the early sign-off
run on the placed database, and the floorplan check with its bad case. A dry run
on a fresh clone of commit 596bb48 with an empty HOME passed in 21 min 0 s,
on an otherwise idle machine; one of commit 268395d passed in 63 min 40 s
at low priority beside a 14-thread detailed route, one of commit
90bd0b6 in 22 min 50 s on an idle machine, one of commit e87ff7e in
14 min 57 s at low priority beside the synthesis and placement of
`layout_r11`, one of commit 0f4d9ba in 15 min 45 s on an otherwise
idle machine, one of commit aef4e31 (release 1.1's records) in
13 min 35 s on an otherwise idle machine, one of commit b79d05e in
12 min 8 s at low priority beside the patch stage and final of release
1.2's rebuild, one of commit 9cc10d7 (release 1.2's records) in
11 min 42 s on an otherwise idle machine, and one of commit 2dd4dc8
(with ECO 1's checks) in 22 min 2 s at low priority beside the ECO's
sign-off run and round limit case.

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
check reads the final database with the final SPEF by default, and the
clock balance's database with its global route SPEF
(`make check_clock_tree CHECK_DATABASE=5_1_clock
CHECK_SPEF_SLOW=build/flow/5_1_clock_slow.spef
CHECK_SPEF_FAST=build/flow/5_1_clock_fast.spef`).
`make views` writes the abstract and timing models, and `make check_views`
checks them as a top level reads them (`runs/views_r2.rst`).
`make eco1` builds ECO 1 from the block's final database, `make
eco1_signoff` runs its sign-off and own checks, and
`make eco1_route_rounds_bad_case` shows the held route's round limit on
a bad input (`runs/eco1.rst`).
