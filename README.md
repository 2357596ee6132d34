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
| Setup, slow corner | 1.0 GHz, 30 ps uncertainty | met: +12.8 ps in every mode after the threshold voltage ECO (-30.8 ps on the routed database before it) | sign-off run of `layout_r10`, 5b116a0 |
| Hold, both corners | 8 ps uncertainty | open: -42.0 ps at FF (28 endpoints) and -19.0 ps at TT (4), all direct scan links QN to SI that need hold buffers, which need a routed ECO; SS passes | sign-off run of `layout_r10`, 5b116a0 |
| Clock tree (plan) | skew 100 / 50 ps, port registers 50 / 25 ps, macro lead 40 ps fast to 110 ps slow, insertion 600 ps | open: slow skew 92.3 ps, port registers 31.4 / 16.6 ps, insertion 473.5 ps, slow lead at most 107.6 ps and every `ring_clk` item pass; fast skew 88.3 ps (one far leaf of seven registers) and the register files' fast lead 32.1 ps fail | own check on `layout_r10`'s final database, extracted, 5b116a0 |
| Port budgets | 450 / 500 / 400 ps, ring 2 ns | met: sdc and constrained pass; port registers within 31.4 / 16.6 ps of their mean (the clocks check's bound of 50 ps passes); clock pin slew at TT fails (150.7 ps on 13 pins, at most 60) | sign-off run of `layout_r10`, 5b116a0 |
| SLVT share | at most 28% of cells | 8.18% | own check on `layout_r10`'s final database, 5b116a0 |
| Starting utilization | 54% | 53.95% over the L core | floorplan, every run |
| Static IR drop | 3% at 1.25 x peak power (2.4% at 1 x) | met: 1.87% VDD, 1.52% VSS at 87.38 mW; 2.34% and 1.90% at 1.25 x (`runs/ir_report_r10.txt`) | sign-off run of `layout_r10`, 5b116a0 |
| Global route | no overflow | met: 0 overflowing edges with M4 and M6 derated 10% and 8% (3 and 2 edges in `layout_r9` and `layout_r9b`, where nets cross the low banks on M6) | `layout_r10`, b2bdcca |
| Routing, DRC, LVS | clean | met: the detailed route converged to 0 violations in 13 passes without escape variables, and sign-off's routing, DRC and LVS checks pass; slew at 7 (SS) and 15 (FF) data pins over 320 ps, at most 16.4 ps over, stays open | sign-off run of `layout_r10`, 5b116a0 |
| Planned size | 52,000 instances (estimate) | 73,975 cells at synthesis, 81,487 after the tree, 82,340 after global route repair and in the final design | `layout_r10` |
| Coverage | 90% of lines and branches | 98.97% of lines, 98.58% of branches | sign-off run of `layout_r10`, 5b116a0 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 80% (16 of 20) | sign-off run of `layout_r10`, 5b116a0 |

## Status

The design is **not signed off**. The newest full sign-off run is of
`layout_r10`'s final database at commit 5b116a0, after its threshold
voltage ECO (`runs/layout_r9.rst`, section 10, and `runs/signoff.csv`):

    SIGNOFF OPEN sussexite_agg (not signed off): 25 passed; open: slack, clocks, electrical

Function, bench, coverage, mutants, equivalence, crossings, gate-level
simulation, constraints, placement, grid, macros, power, IR, routing, DRC
and LVS pass. Three items stay open, each in `signoff/pending` with its
figure and cause:

* slack: hold -42.0 ps at FF and -19.0 ps at TT on 28 direct scan links
  (setup passes at +12.8 ps);
* clocks: clock pin slew at TT up to 150.7 ps (at most 60) on 13 pins,
  seven of them behind one leaf buffer 36 um from its registers;
* electrical: 7 (SS) and 15 (FF) data pins at most 16.4 ps over the
  320 ps slew limit.

All three need new cells or a moved buffer, that is an ECO with a
detailed route. That route did not converge on this database: the
router stopped with DRT-1231 on an untouched pin, and with that pin's
net unrouted its first pass counted 2.85 million violations
(`runs/layout_r9.rst`, section 8). The ECO that the sign-off run judged
swaps threshold voltage flavours only, which changes no wire (section 9).
The project's own clock tree check also fails the fast skew (88.3 ps, at
most 50) and the register files' fast lead (32.1 ps, at least 40).

Release 1.0 is made from commit 8fa065f (`runs/release_1_0.rst`): on
that checkout `make signoff` gave the same SIGNOFF OPEN and the own clock
tree check's failure, and `signoff run --release` gave SIGNOFF FAIL on
the same three items, as an open item fails under the release bars. The
release is not signed off and goes on from this routed database.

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
at low priority beside a 14-thread detailed route, and one of commit
90bd0b6 in 22 min 50 s on an idle machine, and one of commit e87ff7e in
14 min 57 s at low priority beside the synthesis and placement of
`layout_r11`.

Outside CI, `make model` runs the protocol models, `make own_checks` and
`make own_checks_bad_cases` run the project's own checks on the final
design and on their bad inputs, and `make signoff` rebuilds every result
from a clean checkout (synthesis, floorplan, placement, clock tree, global
and detailed routing, the ECO stage and the GDS), then runs the full
sign-off and the own checks. The flow stages are rerun when the content of
an input changes, and each saves its database under `build/flow/`.
The flow repeats exactly at a fixed thread count (`FLOW_THREADS`, 8 by
default): `layout_r10` and `layout_r11` ran synthesis to the clock tree at
8 threads, global route at 7 and detailed route at 14.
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
`FLOW_ECO_SKIP=1` passes the routed database through unchanged. OpenROAD reads a stage's script as it runs
it, so a script in `flow/` must not be edited while a stage uses it. The clock tree
check reads the clock balance's database with its global route SPEF
(`make check_clock_tree CHECK_DATABASE=5_1_clock
CHECK_SPEF_SLOW=build/flow/5_1_clock_slow.spef
CHECK_SPEF_FAST=build/flow/5_1_clock_fast.spef`).
`make views` writes the abstract and timing models, and `make check_views`
checks them as a top level reads them (`runs/views_r2.rst`).
