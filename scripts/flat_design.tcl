# Flat design of the top and its lanes

# The caller names the inputs in the environment, each corner's by its upper-case name:
#   FLAT_LIBS_<CORNER> FLAT_TOP_NETLIST FLAT_LANE_NETLIST FLAT_TOP_SPEF_<CORNER> FLAT_LANE_SPEF_<CORNER> FLAT_REPORT
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

proc read_flat_design {corners} {
  global lanes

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
}
