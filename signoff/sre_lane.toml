include = "signoff/sre_lane.limits.toml"
design = "designs/sre_lane.json"

[files]
synth = "build/lane_flow/sre_lane/1_synth.v"
def = "build/lane_flow/sre_lane/final.def"
gds = "build/lane_flow/sre_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sre_lane/func.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

[[mode]]
name = "bist"
sdc = ["constraints/sre_lane/bist.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/sre_lane/shift.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

# lane port budgets, the project's own
[[timing.port]]
name = "*"
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Release 1.1 goals: workload power at least 10% under release 1.0's 37.9 mW
[[goal]]
figure = "power_mw"
max = 34.1

[[macro]]
name = "fakeram7_256x32"
model = ["model/sram/sre_sram_fault_pkg.sv", "model/sram/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["model/sram/sre_sram_fault_pkg.sv", "model/sram/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane has no reset synchronizer, and the test enable of every clock gate is joined to scan_en, so scan needs only scan_en; the port keeps the lane's pin list equal to the top's scan interface"

[power]
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

# hand-off views of the one layout for both grades, built by make handoff from the routed lane
[[rebuilt]]
committed = "views/sre_lane/*.lef"
built = "build/handoff/views/sre_lane/*.lef"

[[rebuilt]]
committed = "views/sre_lane/*.lib"
built = "build/handoff/views/sre_lane/*.lib"

# constraints of this grade, one file for each mode
[[rebuilt]]
committed = "views/sre_lane/*_900m.sdc"
built = "build/handoff/views/sre_lane/*_900m.sdc"

[[rebuilt]]
committed = "views/sre_lane/pins_*.csv"
built = "build/handoff/views/sre_lane/pins_*.csv"
