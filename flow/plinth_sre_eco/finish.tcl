# ECO 1 final files

source flow/plinth_sre/setup.tcl
set ::clock_tree_built 1

# Read the spliced top
read_top_lefs
read_def $block_dir/spliced.def
check_placement
check_supplies
check_macros

# Write the database, DEF and netlist before extraction, which drops the router's patches.
save_stage 7_final {def verilog}

# Time every mode on extracted wires
read_constraints $block_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
load_modes [list extract_wires $platform/rcx_patterns.rules]
report_timing_summary $block_dir/7_final
report_scenes $block_dir/7_final

# Time the edited nets on extracted wires
set file [open $block_dir/changed_nets.txt]
set report [open $block_dir/7_final.changed.rpt w]
foreach name [split [string trim [read $file]] "\n"] {
  if {[string match *_tie_lo $name]} continue
  foreach {kind corner} {max slow min fast} {
    set paths [find_timing_paths -through [get_nets $name] -path_delay $kind -corner $corner]
    set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    puts $report "$name $kind $corner $slack"
  }
}
close $file
close $report
