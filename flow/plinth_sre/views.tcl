# Top abstract and timing views

# The lanes are read by their hand-off models, which are written on the same extraction as the top's
set lane_timing_views $::env(VIEW_LANE_MODELS)
source flow/plinth_sre/setup.tcl

# One corner is loaded, and the port drivers are left out of the constraints, so that each model keeps its own
# corner's delays and no clock driver is counted into its arcs. The top's constraints set their drivers
# unconditionally, so the command is stubbed while they are read.
set corner [lindex $flow_corners 0]
set views $::env(VIEW_DIR)
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_as_read
proc set_driving_cell {args} {}
load_stage 7_final
rename set_driving_cell {}
rename set_driving_cell_as_read set_driving_cell

# Read the hand-off parasitics of this corner
read_spef $::env(VIEW_SPEF)

# Write the timing model
write_timing_model -corner $corner -library_name plinth_sre_$corner -cell_name plinth_sre $views/plinth_sre_$corner.lib
puts "views: wrote plinth_sre_$corner.lib"

# abstract
# Layers M1 to M7 are closed over the whole strip. The obstructions are cut back to the outline: the rails reach
# past the north and south edges, and an obstruction there would close the pins to the chip's wires.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/plinth_sre.lef.part
  set block [ord::get_db_block]
  set width [ord::dbu_to_microns [[$block getDieArea] xMax]]
  set height [ord::dbu_to_microns [[$block getDieArea] yMax]]
  set file [open $views/plinth_sre.lef.part]
  set lines [split [read $file] \n]
  close $file
  set in_obstruction 0
  set clipped {}
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set in_obstruction 1
    } elseif {[string trim $line] eq "END"} {
      set in_obstruction 0
    }
    if {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      set x0 [expr {max($x0, 0)}]
      set y0 [expr {max($y0, 0)}]
      set x1 [expr {min($x1, $width)}]
      set y1 [expr {min($y1, $height)}]
      set line "${indent}RECT  $x0 $y0 $x1 $y1 ;"
    }
    lappend clipped $line
  }
  set file [open $views/plinth_sre.lef w]
  puts -nonewline $file [join $clipped \n]
  close $file
  file delete $views/plinth_sre.lef.part
  puts "views: wrote plinth_sre.lef"
}
