# Top detailed route

source flow/plinth_sre/setup.tcl
set ::clock_tree_built 1
load_stage 5_grt

# Route in detail on M1 to M7
# The kit has no antenna rules, so the router's own antenna cure and check_antennas find nothing to do.
detailed_route -output_drc $block_dir/6_route.drc.rpt -droute_end_iter 64 -verbose 1
check_antennas

save_stage 6_route
