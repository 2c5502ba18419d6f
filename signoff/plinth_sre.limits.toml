kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram7_256x34 = 1.5 }

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "axi_clk"
modes = ["func", "bist"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = "ing*"
modes = ["func", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "egr_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "s_axi_*"
modes = ["func", "bist"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]

[[goal]]
figure = "bench_merge_mblocks_per_s"
min = 1800

[[goal]]
figure = "bench_bist_cycles"
max = 19999

# Strip outline: four lanes at 54% utilization, channels of at most 12 um,
# the west end and the two bands
[[goal]]
figure = "die_area_um2"
max = 97500
