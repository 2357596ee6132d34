# ============================================================================
# sussexite_agg_eco1.toml : sign-off configuration of ECO 1
# ============================================================================
# ECO 1 holds TIMEOUT and GRACE to 1 to 32,767 in the core, on release 1.2's
# final database. Its limits are the block's.
include = ["signoff/sussexite_agg.limits.toml", "signoff/sussexite_agg.power.toml"]
name = "sussexite_agg_eco1"
design = "$design"
patience = 3

# The patched copy's design, and the flow's build folder of the ECO. The
# patched bench on the frozen RTL is run with -D design=... .
[vars]
design = "build/eco1/src/design.json"
flow   = "build/eco1/flow"

# The synthesized netlist of the patched RTL, so that equiv compares the
# ECO's netlist with the new function
[files]
synth = "$flow/results/asap7/sussexite_agg/base/1_2_yosys.v"
odb   = "$flow/6_final.odb"
gds   = "$flow/6_final.gds"

# Macros and their behavioural models
[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

# Clock domain crossings
# Configuration and BIST start words cross from ring_clk to clk, and the
# counter and BIST status words from clk to ring_clk, each behind a
# request and acknowledge handshake.
[[crossing]]
scheme = "synchroniser"
from   = ["u_config_ring.config_request", "u_config_core.config_acknowledge",
          "u_config_core.status_request", "u_config_ring.status_acknowledge"]
reason = "handshake levels, each held until the other side answers, into two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_config_ring.config_word"]
reason = "held from the request until the acknowledge returns; the core loads it on its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_config_core.status_word"]
reason = "held from the request until the acknowledge returns; the ring loads it on its synchronized request"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func", "mbist"]
reason = "asserted asynchronously and released through a two-stage reset synchronizer in each domain"

# Scan inserted by the flow
[[inserted]]
hold   = { scan_enable = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# Workload power
# The bench's workload run prints the start and end of its steady part, so
# the configuration at the start and the counter reads at the end are left
# out. Each bank is analysed at the specification's 4 mW, less the 2.8 mW
# that its Liberty clock pin draws at 1 GHz. A register file's Liberty
# power alone (5.4 mW) is above the specification's 1.5 mW, so it gets a
# token 0.001 mW on top, since the tool refuses zero. The files are still
# analysed above the specification, which is pessimistic.
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
macro_mw = { fakeram7_64x256 = 1.2, fakeregfile_64x64 = 0.001 }

# Release 1.2's final database
# Only the cells of the new cones, the ties of the two removed registers
# and the fill around them may differ from it. M8 and M9 and the V7 and V8
# cuts hold only supply and are compared whole; the M1 to M7 supply wiring
# is held by the supply wire check.
[frozen]
start  = "build/flow/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "ECO 1 changes the TIMEOUT and GRACE cones of the core alone, on release 1.2's placed and routed block"
# The enable multiplexers of the 32 copy registers (an AND2 and an AOI21
# each), which drive nothing after the edit, and the two bit 15
# registers, which the clamp holds at 0 and synthesis removed. The last
# two are also the clock tree's only lost sinks.
except = [
  "_090314_", "_090315_", "_090316_", "_090317_", "_090318_", "_090319_",
  "_090320_", "_090321_", "_090322_", "_090323_", "_090324_", "_090325_",
  "_090326_", "_090327_", "_090328_", "_090329_", "_090330_", "_090331_",
  "_090332_", "_090333_", "_090336_", "_090337_", "_090338_", "_090339_",
  "_090340_", "_090341_", "_090342_", "_090343_", "_090344_", "_090345_",
  "_090346_", "_090347_", "_090348_", "_090349_", "_090350_", "_090351_",
  "_090352_", "_090353_", "_090354_", "_090355_", "_090358_", "_090359_",
  "_090360_", "_090361_", "_090362_", "_090363_", "_090364_", "_090365_",
  "_090366_", "_090367_", "_090368_", "_090369_", "_090370_", "_090371_",
  "_090372_", "_090373_", "_090374_", "_090375_", "_090376_", "_090377_",
  "_120088_", "_120089_", "_120090_", "_120091_",
  "u_config_core.grace[15]$_DFFE_PP_", "u_config_core.timeout[15]$_DFFE_PP_"
]

# Targets from counts made before each stage changed the database: the
# cone file's 80 cells and two ties added, release 1.2's old cones of the
# 32 registers (64 cells) and the two registers removed, no cell moved,
# and the route's list before it ran, the 153 nets that the edit unroutes
# and the 61 held signal nets over new pins, with a few held neighbours
# that the route's checks may add. A first estimate of 160 nets, before
# the held wires over new pins were seen, is recorded in runs/eco1.rst.
[[goal]]
figure = "cells_added"
max = 82

[[goal]]
figure = "cells_removed"
max = 66

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 225
