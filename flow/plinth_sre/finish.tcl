# Top fill, extraction and final files

source flow/plinth_sre/setup.tcl
set ::clock_tree_built 1
load_stage 6_hold

# Fill the rows
# Each threshold's rows need fill of the same threshold.
filler_placement {DECAPx*_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
check_supplies
check_macros

# Write the database, DEF and netlist before extraction, which drops the router's patches.
save_stage 7_final {def verilog}

# Time every mode on extracted wires
load_modes [list extract_wires $platform/rcx_patterns.rules]
report_clock_spread {core_clk axi_clk}
report_timing_summary $block_dir/7_final
report_scenes $block_dir/7_final
