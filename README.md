# Sussexite-AGG

Sussexite-AGG is the partial-aggregation engine of one pipeline of a training
Ethernet switch. It takes contribution packets of 128 INT8 gradient elements
from one 400GbE port, sums them per slot into 16-bit sums, and releases each
slot as 128 averages in signed Q8.8 with the contributor count and bitmap. It
is one flat, L-shaped ASAP7 block at 1.0 GHz with eight 64x256 SRAM banks and
two 64x64 register files, 73,600 cells at 16 multiply lanes (measured at the
first synthesis, against the first estimate of 52,000).

![Layout of run layout_r10: the L-shaped die, the ten macros by name, cell density and pins](runs/layout.png)

The picture is the routed database of run ``layout_r10`` (detailed route
with no violations, before its ECO), the newest routed design, drawn by
`scripts/layout_picture.py` from its DEF: the die outline, the eight
banks and two register files, standard cell density in 5 um bins and the
pins by group.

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
| Setup, slow corner | 1.0 GHz, 30 ps uncertainty | open: -30.8 ps (TNS -121 ps) on `layout_r10`'s routed database extracted, before its ECO (+20.7 ps at global route with a 25 ps margin); -97.1 ps on `layout_r7` extracted; -89.6 ps in the sign-off run of `layout_r5` without its ECO | `layout_r10` extracted, b2bdcca; `layout_r5` sign-off |
| Hold, both corners | 8 ps uncertainty | open: hold is repaired only in the ECO; before it, -57.3 / -66.8 ps on `layout_r10` extracted, -115.5 / -85.4 ps in the sign-off run of `layout_r5` | `layout_r10` extracted, b2bdcca; `layout_r5` sign-off |
| Clock tree (plan) | skew 100 / 50 ps, port registers 50 / 25 ps, macro lead 40 ps fast to 110 ps slow, insertion 600 ps | open: on `layout_r10` extracted before its ECO, port registers 31.4 / 16.6 ps, insertion 473.5 ps and every `ring_clk` item pass; `clk` skew 139.0 / 102.1 ps (an early branch that global route balance had moved, and a late leaf of one clock gate) and the register files' fast lead 23.5 ps fail; on global route parasitics only the fast skew (61.2 ps) failed | `layout_r10` extracted, b2bdcca |
| Port budgets | 450 / 500 / 400 ps, ring 2 ns | constrained (sdc passes); port registers within 31.4 / 16.6 ps of their mean on `layout_r10` extracted (sign-off bound 50 ps); 70.1 ps in the sign-off run of `layout_r5` | `layout_r10` extracted; `layout_r5` sign-off |
| SLVT share | at most 28% of cells | 8.0% after the tree | `layout_r3`, e69ae06 |
| Starting utilization | 54% | 53.95% over the L core | floorplan, every run |
| Static IR drop | 3% at 1.25 x peak power (2.4% at 1 x) | passes: 1.93% VDD, 1.54% VSS at 95.13 mW on the routed layout before the ECO; 2.41% at 1.25 x (`runs/ir_report_r5.txt`) | `--only power,ir` on `layout_r5`, 894579d |
| Global route | no overflow | met: 0 overflowing edges with M4 and M6 derated 10% and 8% (3 and 2 edges in `layout_r9` and `layout_r9b`, where nets cross the low banks on M6) | `layout_r10`, b2bdcca |
| Routing and DRC | clean | detailed route met: `layout_r10` converged to 0 violations in 13 passes without escape variables (9,367 s, 39.3 GB); sign-off routing, DRC and LVS not yet run on it (`layout_r5` sign-off: M3.S.6 4,077, M2.S.6 878, LVS 46 shorts) | `layout_r10`, b2bdcca; `layout_r5` sign-off |
| Planned size | 52,000 instances (estimate) | 73,975 cells at synthesis, 81,487 after the tree, 82,340 after global route repair | `layout_r10` |
| Coverage | 90% of lines and branches | 99.0% of lines, 98.6% of branches | sign-off, `layout_r2` run |
| Mutants | 85% of 30, 70% of 20 in control | pass | sign-off, `layout_r2` run |

## Status

The design is **not signed off**. The newest full sign-off run is of
`layout_r5`'s routed database without its ECO (`runs/layout_r5.rst`,
section 8, and `runs/signoff.csv`). It passes the function, logic,
equivalence, crossing, gate-level, constraint, placement, grid, macro,
power and IR checks on the final netlist, and leaves routing, DRC, LVS,
slack, clocks and electrical open. Each open item is listed in
`signoff/pending` with its best figure.

Since then the following has changed, each with its record in `runs/`.

* The clock is split into three regions by the column of low banks (plan,
  section 8), with a BUFx12 trunk from the pin to each region's driver and
  a tree per region, per clock gate and for `ring_clk`. On `layout_r7`'s
  routed database, extracted, `clk` skew is 59.2 ps slow and 33.6 ps fast,
  the port registers sit within 30.6 and 21.2 ps of their mean and
  insertion is 441.2 ps, all within the plan (`runs/layout_r9.rst`,
  section 1).
* The register files' clock lead moved by up to 38 ps between global route
  and extraction, and a whole chain stage is too coarse for its window. A
  finer trim swaps single stages of a macro's clock path between threshold
  voltage flavours, which changes no wire; the ECO's repair round applies
  it on extracted parasitics.
* The banks of a column stand two M4 pitches apart, which removes the
  cause of `layout_r7`'s last four route violations, and the floorplan
  check fails on abutting banks.
* Global route derates M4 10% and M6 8%, since nets between the west logic
  and the slice channel cross the low banks on M6 alone; `layout_r10`
  ends global route with no overflow. Its repair keeps 20% slew and
  capacitance margins and 25 ps of setup margin, since `layout_r7`'s
  extracted capacitance ran 9% over the global route's at the median net
  and its setup fell from -3.6 to -97.1 ps.

`layout_r10`, built by `make` in `build/flow`, is the first layout whose
detailed route converged to no violations without escape variables (13
passes, `runs/layout_r9.rst`, section 6). Extracted before its ECO, setup
is -30.8 ps and hold -57.3 / -66.8 ps; the port registers and `ring_clk`
meet the plan, while `clk` skew (139.0 / 102.1 ps) and the register files'
fast lead (23.5 ps) do not (section 7).

The next work is the ECO of `layout_r10` on its extracted parasitics
(chains for the early branch of pair 1's release gate, hold, slew and
setup, the register files' lead), a fix for one gated leaf of pair 2 that
arrives about 60 ps after the median, which chains cannot give, and then
the full sign-off run. The
hand-off timing models still cannot reproduce the block's port timing (a
limit of the model writer, `runs/checks_r5.rst`), so the top level times
the block flat from its netlist and SPEF (`doc/integration.rst`).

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
at low priority beside a 14-thread detailed route.

Outside CI, `make model` runs the protocol models, `make own_checks` and
`make own_checks_bad_cases` run the project's own checks on the final
design and on their bad inputs, and `make signoff` rebuilds every result
from a clean checkout (synthesis, floorplan, placement, clock tree, global
and detailed routing, the ECO stage and the GDS), then runs the full
sign-off and the own checks. The flow stages are rerun when the content of
an input changes, and each saves its database under `build/flow/`.
Detailed routing refuses to start on a global route with overflow unless
`FLOW_ALLOW_OVERFLOW=1` is given, and `FLOW_DRT_END_ITER=N` bounds it (and
the ECO rounds) at N + 1 passes. Global routing is three sessions: the
route, the clock balance on its parasitics, and repair. The ECO is five:
the clock round's edits, its detailed route, the repair round's edits,
its detailed route and the extracted figures, each route at
`ECO_THREADS` (8 by default); `FLOW_ECO_SKIP=1` passes the routed
database through unchanged. OpenROAD reads a stage's script as it runs
it, so a script in `flow/` must not be edited while a stage uses it. The clock tree
check reads the clock balance's database with its global route SPEF
(`make check_clock_tree CHECK_DATABASE=5_1_clock
CHECK_SPEF_SLOW=build/flow/5_1_clock_slow.spef
CHECK_SPEF_FAST=build/flow/5_1_clock_fast.spef`).
`make views` writes the abstract and timing models, and `make check_views`
checks them as a top level reads them (`runs/views_r2.rst`).
