# Stage loading, checks and saving

set block_dir $::env(BLOCK_DIR)
set block_sdc $::env(BLOCK_SDC)

# Read the constraints and stop on any query in them that matches nothing, unless it is asked with -quiet.
proc read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query ::flow_query_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [::flow_query_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "constraint matches nothing: QUERY $args"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $sdc} message]
  foreach query $queries {
    rename $query {}
    rename ::flow_query_$query $query
  }
  if {$failed} {
    error "reading $sdc: $message"
  }
  puts "flow: read $sdc"
}

# Open a saved stage with its constraints and wire values. Behind the clock tree (::clock_tree_built set before
# the call) the port budgets count from the mean clock arrival and the clocks are propagated.
proc load_stage {name} {
  global block_dir block_sdc platform
  read_db $block_dir/$name.odb
  read_constraints $block_sdc
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $platform/setRC.tcl
  puts "flow: loaded $name"
}

# Stop on an endpoint that no constraint reaches, or a port without its delays.
proc check_constrained {report} {
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops > $report
  set file [open $report]
  set text [string trim [read $file]]
  close $file
  if {$text ne ""} {
    puts $text
    error "unconstrained or unclocked timing, see $report"
  }
  puts "flow: every endpoint constrained"
}

# Stop on a macro that is unplaced, off the die, off the grid, turned, or overlapping another.
proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {![$macro isFixed]} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "macro $name lies outside the die"
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid || $y % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    if {[$macro getOrient] ni {R0 MX MY R180}} {
      error "macro $name is turned ([$macro getOrient]), which puts its M4 pins across their tracks"
    }
    foreach other $macros {
      if {$other eq $macro} continue
      set next [$other getBBox]
      if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
        error "macro $name overlaps [$other getName]"
      }
    }
  }
  puts "flow: [llength $macros] macros legal"
}

# Stop on a supply pin of any instance that is not on a supply net, or on a grid that falls apart.
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    error "$open supply pins unconnected"
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName]
    }
  }
  puts "flow: every supply pin connected, every grid joined"
}

# Write the stage database and, where asked, its DEF and netlist.
proc save_stage {name {views {}}} {
  global block_dir
  write_db $block_dir/$name.odb.part
  file rename -force $block_dir/$name.odb.part $block_dir/$name.odb
  if {"def" in $views} {
    write_def $block_dir/$name.def
  }
  if {"verilog" in $views} {
    write_verilog $block_dir/$name.v
  }
  puts "flow: saved $name"
}

# Port names of a bus, lowest bit first, or the name of a single port.
proc bus_names {name} {
  set ports [get_ports -quiet $name]
  if {![llength $ports]} {
    set ports [get_ports -quiet "$name\\\[*\\\]"]
  }
  if {![llength $ports]} {
    error "no port $name"
  }
  lsort -dictionary [lmap port $ports {get_name $port}]
}

# Write the timing, area and threshold figures of a stage beside its database.
proc report_timing_summary {prefix} {
  global flow_corners
  set summary [open $prefix.summary w]
  foreach corner $flow_corners {
    set scene [sta::find_scene $corner]
    set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
    set tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]
    puts $summary [format "%-5s setup wns %8.1f ps  tns %10.1f ps  hold wns %8.1f ps" $corner $setup $tns $hold]
  }
  close $summary
  report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $prefix.setup.rpt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $prefix.hold.rpt
  report_design_area
  set file [open $prefix.summary]
  puts [read $file]
  close $file
}
