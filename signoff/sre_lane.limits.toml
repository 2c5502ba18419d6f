kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 2.5, fakeram7_256x32 = 1.5 }

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Lane outline: no larger than release 1.0's (54% of that lane's cells, taps
# and macros, about 7,510 um2). A lane with less logic is sized again at 54%
# of its own final content, which the project's figure check measures.
[[goal]]
figure = "die_area_um2"
max = 14170
