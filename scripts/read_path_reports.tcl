# SRAM read path timing

# libraries and netlist
# The kit's SIMPLE libraries carry timing groups on output pins, which are warned about once per cell.
suppress_msg 1212
foreach lib $::env(READ_PATH_LIBS) {
  read_liberty $lib
}
read_verilog $::env(READ_PATH_NETLIST)
link_design $::env(READ_PATH_DESIGN)
puts "read_path: linked $::env(READ_PATH_DESIGN) with [llength [get_cells *]] instances"

# parasitics
read_spef $::env(READ_PATH_SPEF)
report_parasitic_annotation
report_parasitic_annotation -report_unannotated > $::env(READ_PATH_REPORT).annotation.rpt

# constraints of the mode, with the clock tree built
set ::clock_tree_built 1
read_sdc $::env(READ_PATH_SDC)
set_propagated_clock [all_clocks]
puts "read_path: constraints $::env(READ_PATH_SDC)"

# worst setup path through the read pins of each macro type
foreach master $::env(READ_PATH_MACROS) {
  set macros [get_cells -filter "ref_name == $master" *]
  if {![llength $macros]} {
    error "no $master macro in $::env(READ_PATH_DESIGN)"
  }
  set read_pins [get_pins -of_objects $macros -filter "direction == output"]
  puts "read_path: $master [llength $macros] macros, [llength $read_pins] read pins"
  report_checks -path_delay max -through $read_pins -group_path_count 1 -fields {input_pin} -digits 1 \
    > $::env(READ_PATH_REPORT)_$master.rpt
}
puts "read_path: done"
