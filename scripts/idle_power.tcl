# Idle power of the strip and its lanes

set out $::env(IDLE_OUT)
set started [clock seconds]

proc elapsed {} {
  return "[expr {[clock seconds] - $::started}] s"
}

# typical cell libraries
foreach lib $::env(IDLE_CELL_LIBS) {
  read_liberty $lib
}

# SRAM views with a combinational read arc
# Sign-off's power views time each SRAM's read data from its clock as a combinational arc. With the kit's edge
# arc the timer counts no switching power on the read data, so the same change is made here.
file mkdir $out/views
foreach lib $::env(IDLE_MACRO_LIBS) {
  set file [open $lib]
  set text [read $file]
  close $file
  set changed [regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational;} text]
  if {$changed != 1} {
    error "expected one read arc in $lib, found $changed"
  }
  set copy $out/views/[file tail $lib]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  read_liberty $copy
}

# both levels' netlists
# The physical cells have no Liberty view and stay empty boxes.
read_verilog $::env(IDLE_LANE_NETLIST)
read_verilog $::env(IDLE_TOP_NETLIST)
link_design plinth_sre
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
foreach lane $lanes {
  if {[get_cells -quiet $lane] eq ""} {
    error "no instance $lane in the top netlist"
  }
}
puts "idle_power: linked plinth_sre ([elapsed])"

# extracted parasitics of both levels
foreach lane $lanes {
  read_spef -path $lane $::env(IDLE_LANE_SPEF)
}
read_spef $::env(IDLE_TOP_SPEF)
report_parasitic_annotation -report_unannotated > $out/parasitics.rpt

# Count the drivers without parasitics that have a load. An unread input port or an unused adder output has no
# wire to extract. The nets that cross into a lane are annotated in two parts and are listed as partial.
set file [open $out/parasitics.rpt]
set text [read $file]
close $file
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $text -> count names partial]} {
  error "no driver counts in $out/parasitics.rpt"
}
set loaded 0
foreach name [split [string trim $names] \n] {
  set name [string trim $name]
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr loaded
  }
}
puts "idle_power: parasitics unannotated_drivers $count with_load $loaded partially_annotated $partial ([elapsed])"

# clocks and port environment of mode func
foreach {name period} $::env(IDLE_CLOCKS) {
  create_clock -name $name -period $period [get_ports $name]
}
set_propagated_clock [all_clocks]
source constraints/plinth_sre/common.sdc

# activity of the idle window
read_vcd -scope $::env(IDLE_SCOPE) $::env(IDLE_VCD)
puts "idle_power: activity read from $::env(IDLE_VCD) ([elapsed])"

# leaf instances by level and group
# The groups follow the timer's own order: SRAMs first, then the clock network, then registers.
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}
set leaves {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical] || [get_property $inst liberty_cell] eq "NULL"} continue
  set name [get_full_name $inst]
  set level top
  foreach lane $lanes {
    if {[string match $lane/* $name]} {
      set level $lane
    }
  }
  set group combinational
  if {[get_property $inst is_memory]} {
    set group macro
  } else {
    if {[dict exists $registers $name]} {
      set group sequential
    }
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      if {[llength [get_property $pin clocks]]} {
        set group clock
      }
    }
  }
  lappend leaves [list $inst $level $group [get_property $inst ref_name]]
}
puts "idle_power: [llength $leaves] cells grouped, [dict size $clock_pins] register clock pins ([elapsed])"

# Remove the clocks before the power is summed, as sign-off does, because the timer gives every pin of the clock
# network the clock's activity in place of the simulated one, and the combinational read arcs put the SRAM read
# data there.
delete_clock [all_clocks]

# pins with simulated activity
set pins 0
set pins_annotated 0
set clocks_annotated 0
set unannotated [open $out/unannotated.txt w]
foreach leaf $leaves {
  foreach pin [get_pins -of_objects [lindex $leaf 0]] {
    if {[get_property $pin direction] ni {input output bidirect}} continue
    incr pins
    set name [get_full_name $pin]
    if {[lindex [get_property $pin activity] 2] eq "vcd"} {
      incr pins_annotated
      if {[dict exists $clock_pins $name]} {
        incr clocks_annotated
      }
    } else {
      puts $unannotated $name
    }
  }
}
close $unannotated
puts "idle_power: pins $pins annotated $pins_annotated register_clock_pins [dict size $clock_pins] annotated $clocks_annotated"

# power by level and group
set scene [sta::cmd_scene]
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tlevel\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
array set totals {}
array set macros {}
foreach leaf $leaves {
  lassign $leaf inst level group cell
  set power [sta::instance_power $inst $scene]
  puts $table [join [list [get_full_name $inst] $cell $level $group {*}$power] \t]
  lassign $power internal switching leakage total
  foreach scope [list strip $level] {
    foreach {key value} [list internal $internal switching $switching leakage $leakage $group $total total $total] {
      if {![info exists totals($scope,$key)]} {
        set totals($scope,$key) 0.0
      }
      set totals($scope,$key) [expr {$totals($scope,$key) + $value}]
    }
    if {$group eq "macro"} {
      incr macros($scope,$cell)
    }
  }
}
close $table

# report lines
foreach scope [list strip top {*}$lanes] {
  set line "idle_power: level $scope"
  foreach key {total internal switching leakage clock sequential combinational macro} {
    set watts 0.0
    if {[info exists totals($scope,$key)]} {
      set watts $totals($scope,$key)
    }
    append line [format " %s_mw %.4f" $key [expr {1e3 * $watts}]]
  }
  set counts {}
  foreach key [lsort [array names macros $scope,*]] {
    lappend counts [lindex [split $key ,] 1]=$macros($key)
  }
  puts "$line macros [join $counts ,]"
}
puts "idle_power: done ([elapsed])"
