# Clock tree figures of a routed level

set corner $::env(TREE_CORNER)
set libs_var [string toupper $corner]_CELL_LIBS
foreach lef $::env(TREE_LEFS) {
  read_lef $lef
}
foreach lib [concat $::env($libs_var) $::env(TREE_MACRO_LIBS)] {
  read_liberty $lib
}
read_def $::env(TREE_DEF)
read_sdc $::env(TREE_SDC)
read_spef $::env(TREE_SPEF)
set_propagated_clock [all_clocks]
puts "clock_tree: $::env(TREE_LEVEL) at $corner on [file tail $::env(TREE_SPEF)]"
report_worst_slack -max

# Sort each register clock pin by the cell that drives its net: a clock gate or the free tree.
proc gate_behind {pin} {
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      return 1
    }
    if {[string match BUF* $master] || [string match INV* $master]} {
      set input [get_pins -of_objects $cell -filter "direction == input"]
      return [gate_behind $input]
    }
  }
  return 0
}

# Collect the arrival of the rising clock edge at every register and clock gate.
set groups {free {} gated {} gates {} macros {}}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match SDFH* $master] || [string match DFF* $master]} {
    set pin [get_pins -of_objects $cell -filter "name == CLK"]
    set group [expr {[gate_behind $pin] ? "gated" : "free"}]
  } elseif {[string match ICG* $master]} {
    set pin [get_pins -of_objects $cell -filter "name == CLK"]
    set group gates
  } elseif {[string match fakeram* $master]} {
    set pin [get_pins -of_objects $cell -filter "name == clk"]
    set group macros
  } else {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    error "no clock arrival at [get_full_name $pin]"
  }
  dict lappend groups $group $arrival
}

# Report insertion delay and spread of each group
set everything {}
foreach group {free gated gates macros} {
  set values [lsort -real [dict get $groups $group]]
  if {![llength $values]} {
    puts "clock_tree: $group none"
    continue
  }
  if {$group in {free gated}} {
    set everything [concat $everything $values]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "clock_tree: %-6s %6d pins  min %7.1f  mean %7.1f  max %7.1f  spread %6.1f ps" $group \
    [llength $values] [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}
set everything [lsort -real $everything]
puts [format "clock_tree: flops  %6d pins  min %7.1f  max %7.1f  spread %6.1f ps" [llength $everything] \
  [lindex $everything 0] [lindex $everything end] [expr {[lindex $everything end] - [lindex $everything 0]}]]
