# Lane placement

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
load_stage 2_floorplan

# cells for repair
# Repair adds no flops, latches or clock gates, and leaves the platform's weakest sizes alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* ICG* SDFL*}

# global placement
global_placement -timing_driven -density 0.60

# Drop the thinned areas at the macro pins: they serve global placement only, and the taps stand in them.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# spare cells, before the stitch so that their flops join the chains
source flow/sre_lane/spares.tcl

# scan chains
stitch_scan_chains [bus_names scan_in] [bus_names scan_out] *sync*stage*0*
puts "place: [remove_unloaded_cells] cells without a reader removed"

# port buffers
# Every input port reaches a register, except those that also enable a clock gate. Each of those gets a
# buffer of its own, so that no port drives logic directly.
foreach port [get_ports -filter "direction == input"] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} continue
  set gates [get_pins -quiet -of_objects $net -filter "name == ENA"]
  if {[llength $gates]} {
    set name [get_name $port]
    insert_buffer -net $net -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${name}_buffer -net_name ${name}_buffered
    puts "place: $name buffered ahead of [llength $gates] clock gates"
  }
}

# electrical repair
# The scan enable is held by case analysis in every mode but shift, and still needs its buffer tree.
estimate_parasitics -placement
repair_design
detailed_placement

# setup repair
repair_timing -setup
detailed_placement

# Remove the cells left without a reader
puts "place: [remove_unloaded_cells] cells without a reader removed"
check_placement

# reports
estimate_parasitics -placement
check_constrained $block_dir/3_place.unconstrained.rpt
report_timing_summary $block_dir/3_place
check_supplies
check_macros
save_stage 3_place {def verilog}
