# Lane global route

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/sre_lane/margins.tcl
set ::clock_tree_built 1
load_stage 4_cts
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* ICG* SDFL*}
set_wire_rc -clock -layer M5

# global route
set_routing_layers -signal M2-M6 -clock M2-M6
global_route -verbose -congestion_report_file $block_dir/5_grt.congestion.rpt

# repair on global routes
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# reports
estimate_parasitics -global_routing
check_constrained $block_dir/5_grt.unconstrained.rpt
report_timing_summary $block_dir/5_grt
save_stage 5_grt
