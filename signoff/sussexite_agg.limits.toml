# Sussexite-AGG partial-aggregation engine: limits from the specification
kind = "block"
kit = "asap7"
cells = 104000                 # twice the planned 52,000 instances

[limits]
ir_drop_pct = 2.4              # 3% at 1.25 times the peak workload's power

[routing]
top_layer = "M7"               # M8 and M9 carry power only
top_supply_layer = "M9"

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "mbist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets by interface
[[timing.port]]
name = ["in_*", "out_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["time_base*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = ["ring_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Sustained contribution rate
[[goal]]
figure = "bench_contribution_cycles_per_packet"
max = 4.0

# Sustained release rate at 16 multiply lanes (128 / 16 cycles)
[[goal]]
figure = "bench_release_cycles_per_release"
max = 8.0

# Outline at the 54% starting utilization, frozen with the RTL: the
# bounding box of the L, 307.584 x 192.240 um
[[goal]]
figure = "die_area_um2"
max = 59130.0
