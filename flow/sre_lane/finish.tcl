# Lane fill, extraction and final files

source flow/lib/platform.tcl
source flow/lib/stage.tcl
set ::clock_tree_built 1
load_stage 6_route

# fill
# Each threshold's rows need fill of the same threshold.
filler_placement {DECAPx*_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
check_supplies
check_macros

# Write the database, DEF and netlist before extraction, which drops the router's patches.
save_stage 7_final {def verilog}

# extracted timing
extract_wires $platform/rcx_patterns.rules
write_spef $block_dir/7_final.spef
report_timing_summary $block_dir/7_final

# Report each SRAM read bit up to its first register, which shows that no collar gate lies on that path.
report_checks -from [get_pins -hierarchical *u_macro/rd_out*] -corner slow -group_path_count 400 \
  -endpoint_path_count 1 -format end -digits 1 > $block_dir/7_final.read_data.rpt
report_checks -from [get_pins -hierarchical *u_macro/rd_out*] -corner slow -group_path_count 5 \
  -digits 1 >> $block_dir/7_final.read_data.rpt
