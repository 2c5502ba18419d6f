include = "signoff/plinth_sre.limits.toml"
design = "designs/plinth_sre.json"
patience = 3
# core_clk and axi_clk come from one source outside, axi_clk divided by two
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/top_flow/1_synth.v"
def = "build/top_flow/final.def"
gds = "build/top_flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/plinth_sre/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/plinth_sre/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/plinth_sre/shift.sdc"]

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

# tester budgets in scan shift, a fifth of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[macro]]
name = "fakeram7_256x34"
model = ["model/sram/sre_sram_fault_pkg.sv", "model/sram/fakeram7_256x34.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/sram/sre_sram_fault_pkg.sv", "model/sram/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["model/sram/sre_sram_fault_pkg.sv", "model/sram/fakeram_256x64.v"]

[[macro]]
name = "sre_lane"
lef = "build/lane_flow/views/sre_lane.lef"
gds = "build/lane_flow/sre_lane/final.gds"
lib = { slow = "build/lane_flow/views/sre_lane_slow.lib", typical = "build/lane_flow/views/sre_lane_typical.lib", fast = "build/lane_flow/views/sre_lane_fast.lib" }
report = "build/signoff/sre_lane/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan chains are stitched by location after the first global placement"

[power]
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
