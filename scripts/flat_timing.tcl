# Flat timing of the top and its lanes

# One session times one mode at both corners. The caller names every input in the environment:
#   FLAT_MODE FLAT_SDC FLAT_LIBS_SLOW FLAT_LIBS_FAST FLAT_TOP_NETLIST FLAT_LANE_NETLIST
#   FLAT_TOP_SPEF_SLOW FLAT_TOP_SPEF_FAST FLAT_LANE_SPEF_SLOW FLAT_LANE_SPEF_FAST FLAT_REPORT
set mode $::env(FLAT_MODE)
set corners {slow fast}
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

# libraries by corner
# The lane's own view is left out, so that its netlist is linked in its place. No LEF is read, so the design
# links from Liberty alone and the tap and fill cells stay empty boxes.
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(FLAT_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}

# both levels' netlists
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier plinth_sre
foreach lane $lanes {
  if {[get_cells -quiet $lane] eq ""} {
    error "no instance $lane in the top netlist"
  }
}
puts "flat: linked plinth_sre with [llength [get_cells -hierarchical *]] instances"

# parasitics of every level and corner
# Read before the constraints, so that the port budgets are counted from the clock arrival with wires.
foreach corner $corners {
  set suffix [string toupper $corner]
  foreach lane $lanes {
    read_spef -corner $corner -path $lane $::env(FLAT_LANE_SPEF_$suffix)
  }
  read_spef -corner $corner $::env(FLAT_TOP_SPEF_$suffix)
}
report_parasitic_annotation -report_unannotated > $::env(FLAT_REPORT).annotation.rpt

# Sort the drivers without parasitics. A driver with no load, such as an unused adder output or an unread
# input port, has no wire to extract and times nothing; one with a load counts against the run.
set file [open $::env(FLAT_REPORT).annotation.rpt]
set lines [split [read $file] \n]
close $file
set loaded {}
set unloaded 0
foreach line $lines {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    error "unannotated driver $name is neither a pin nor a port"
  }
  set net [get_nets -quiet -of_objects $driver]
  set loads 0
  if {$net ne ""} {
    incr loads [expr {[llength [get_pins -quiet -of_objects $net]] - [llength [get_pins -quiet $name]]}]
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output"} {
        incr loads
      }
    }
  }
  if {$loads > 0} {
    lappend loaded $name
  } else {
    incr unloaded
  }
}
set file [open $::env(FLAT_REPORT).unannotated_loaded.rpt w]
puts $file [join $loaded \n]
close $file
puts "flat annotation loaded_without_parasitics [llength $loaded] unloaded_without_parasitics $unloaded"

# constraints of the mode, with the clock tree built
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
puts "flat: mode $mode from $::env(FLAT_SDC)"

# slack per corner
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $::env(FLAT_REPORT).unconstrained.rpt
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set setup_wns [expr {1e12 * [sta::worst_slack_scene $scene max]}]
  set setup_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]
  set hold_wns [expr {1e12 * [sta::worst_slack_scene $scene min]}]
  set hold_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]
  puts [format "flat result %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" \
    $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
}

# worst paths
report_checks -path_delay max -group_path_count 10 -digits 1 > $::env(FLAT_REPORT).setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $::env(FLAT_REPORT).hold.rpt
puts "flat: done"
