# Lane detailed route

source flow/lib/platform.tcl
source flow/lib/stage.tcl
set ::clock_tree_built 1
load_stage 5_grt

# detailed route
# The kit has no antenna rules, so the router's own antenna cure finds nothing to do.
detailed_route -output_drc $block_dir/6_route.drc.rpt -droute_end_iter 64 -verbose 1
check_antennas

save_stage 6_route
