# Lane abstract and timing views

source flow/lib/platform.tcl
source flow/lib/stage.tcl

# One corner is loaded, and the port drivers are left out of the constraints, so that each model keeps its
# own corner's delays and no clock driver is counted into its arcs.
set corner [lindex $flow_corners 0]
set views $::env(VIEW_DIR)
set ::clock_tree_built [expr {[scan $::env(VIEW_STAGE) %d] >= 4}]
load_stage $::env(VIEW_STAGE)

# wires
# A routed stage is extracted; an earlier one is estimated from its placement.
if {[scan $::env(VIEW_STAGE) %d] >= 6} {
  extract_wires $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# timing model
write_timing_model -corner $corner -library_name sre_lane_$corner -cell_name sre_lane $views/sre_lane_$corner.lib
puts "views: wrote sre_lane_$corner.lib from $::env(VIEW_STAGE)"

# mean register latency
# The top delays each lane's clock pin until the pin's arrival plus this figure meets the mean arrival of its
# own registers. The timing model's clock tree paths give the spread, not the mean.
set latency [mean_clock_arrival core_clk]
set file [open $views/sre_lane_$corner.latency w]
puts $file [format %.1f $latency]
close $file
puts [format "views: mean register latency %.1f ps at %s" $latency $corner]

# abstract
# Layers M1 to M6 are closed over the whole lane, so the top crosses it on M7 alone. The obstructions are cut
# back to the outline: the rails and strap ends reach 23 nm past the north and south edges, and an obstruction
# there would close the pins to the top's wires.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/sre_lane.lef.part
  set block [ord::get_db_block]
  set width [ord::dbu_to_microns [[$block getDieArea] xMax]]
  set height [ord::dbu_to_microns [[$block getDieArea] yMax]]
  set file [open $views/sre_lane.lef.part]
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
  set file [open $views/sre_lane.lef w]
  puts -nonewline $file [join $clipped \n]
  close $file
  file delete $views/sre_lane.lef.part
  puts "views: wrote sre_lane.lef"
}
