# Lane clock tree

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/sre_lane/margins.tcl
load_stage 3_place
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* ICG* SDFL*}

# clock wires
# The tree is priced on M5, where its trunks are routed, rather than at the platform's clock wire value.
set_wire_rc -clock -layer M5

# tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  {*}$clock_tree_options
set_propagated_clock [all_clocks]

# Read the constraints again behind the tree, so that the port budgets count from the mean clock arrival.
set ::clock_tree_built 1
read_constraints $block_sdc
set_propagated_clock [all_clocks]

# timing repair
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# reports
estimate_parasitics -placement
check_constrained $block_dir/4_cts.unconstrained.rpt
report_clock_skew > $block_dir/4_cts.skew.rpt
report_timing_summary $block_dir/4_cts
check_supplies
save_stage 4_cts def
