# ============================================================================
# sussexite_agg.toml : sign-off configuration of the block
# ============================================================================
include = ["signoff/sussexite_agg.limits.toml", "signoff/sussexite_agg.power.toml"]
design = "design.json"

# The final netlist holds about 95,000 cells, so every tool gets three times
# its usual time.
patience = 3

# The flow's build folder, so that a second layout can be judged with
# -D flow=FOLDER
[vars]
flow = "build/flow"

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

# Power grid since the floorplan
# M8 and M9 and the V7 and V8 cuts hold only supply, so they are compared
# whole. The M1 to M7 supply wiring shares its layers with signal wiring
# and is held by the supply wire check instead.
[frozen]
start  = "$flow/2_floorplan.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "the grid and the block's outline, ports and pins are set at the floorplan and no later stage may change them"
