kind = "block"
kit = "asap7"

# ceiling at twice the planned 50,000 cells
cells = 100000

# 3% per rail at 1.25 times the worst workload's power, so 2.4% at the workload itself
[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_32x46 = 0.4

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func", "capture"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_fabric"
modes = ["func", "capture"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "scan_clk*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

# PORTS
[[timing.port]]
name = "l1_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "axi_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]

[[timing.port]]
name = "shootdown_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]

[[timing.port]]
name = "ahb_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# GOALS
[[goal]]
figure = "bench_lookups_per_cycle"
min = 1.99

[[goal]]
figure = "bench_hit_latency_max"
max = 6

# OUTLINE
# Fixed at RTL freeze: the 3:2 block outline that 53% utilization gives
[[goal]]
figure = "die_area_um2"
min = 49300
max = 50300
