# Top detailed route

source flow/plinth_sre/setup.tcl
set ::clock_tree_built 1
load_stage 5_grt

# Route in detail on M1 to M7
# The kit has no antenna rules, so the router's own antenna cure and check_antennas find nothing to do.
detailed_route -output_drc $block_dir/6_route.drc.rpt -droute_end_iter 64 -verbose 1
check_antennas

# Delay each lane's clock pin to the top's registers
# The builder feeds the lanes' pins early by the clock tree paths of the lane's view. In flat timing of the
# first routed strip the lanes' registers still arrived 4 to 54 ps ahead of the top's, so the flat mean
# arrival, from which the port budgets count, moved early, and hold from the ingress ports failed. Placement
# and global-route estimates put these gaps 20 to 40 ps off, so they are measured here on extracted wires. A
# lane's registers arrive at its pin's arrival plus the lane's own mean latency, which its views give.
# A buffer stage delays twice as much at SS as at FF, while the gaps differ by less than half, so no count of
# stages closes both. The count is picked for the fast corner, where hold is decided; a lane may end up to
# twice that gap late at the slow corner, where the paths from the lanes keep over 100 ps of setup slack.
# Only the new nets and the nets that lost a pin are routed again. A second round corrects the counts with
# the stage delays that the first one measured.
proc pin_clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising core_clk arrival at [get_full_name $pin] in scene $corner"
  }
  expr {($early + $late) / 2}
}

proc lane_gaps {lane} {
  global lane_latency
  lmap corner {slow fast} {
    expr {[mean_clock_arrival core_clk $corner] - [pin_clock_arrival [get_pins $lane/core_clk] $corner] \
      - [dict get $lane_latency $corner]}
  }
}

proc lane_miss {gaps} {
  lassign $gaps slow fast
  expr {max(abs($fast), abs($slow) / 2.0)}
}

# Add the stages that the gaps call for in front of each lane's pin, route them, and return each lane's gaps
# and stage count. Without a stage delay for a lane, a trial stage on estimated wires gives it.
proc delay_lane_clocks {gaps delays counts} {
  global block_dir
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  set touched {}
  dict for {lane gap} $gaps {
    set pin [get_pins $lane/core_clk]
    set lane_pin [[$block findInst $lane] findITerm core_clk]
    set pin_box [$lane_pin getBBox]
    set place [list [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {[$pin_box yMax] + 800}]]]
    set old_net [[$lane_pin getNet] getName]
    set trial ""
    if {![dict exists $delays $lane]} {
      set trial [get_full_name [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
        -location $place -buffer_name ${lane}_clock_delay -net_name ${lane}_clock_delay]]
      estimate_parasitics -placement
      dict set delays $lane [lmap corner {slow fast} {
        expr {[pin_clock_arrival $pin $corner] - [pin_clock_arrival [get_pins $trial/A] $corner]}
      }]
    }
    set best {0 1e9}
    for {set count 0} {$count <= 6} {incr count} {
      set miss [lane_miss [lmap value $gap delay [dict get $delays $lane] {expr {$value - $count * $delay}}]]
      if {$miss < [lindex $best 1] - 1.0} {
        set best [list $count $miss]
      }
    }
    set count [lindex $best 0]
    puts [format "route: %s gets %d more stages of %.1f and %.1f ps" $lane $count {*}[dict get $delays $lane]]
    if {$trial ne "" && $count == 0} {
      set inst [$block findInst $trial]
      set input_net [[$inst findITerm A] getNet]
      set output_net [[$inst findITerm Y] getNet]
      $lane_pin disconnect
      $lane_pin connect $input_net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
      continue
    }
    if {$count == 0} {
      continue
    }
    lappend touched $old_net
    for {set added [expr {$trial ne "" ? 1 : 0}]} {$added < $count} {incr added} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] -location $place \
        -buffer_name ${lane}_clock_delay -net_name ${lane}_clock_delay
    }
    dict incr counts $lane $count
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Route the changed nets again: the nets that lost a lane pin, and every net of the new stages.
  foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $block_dir/6_route_eco.drc.rpt -droute_end_iter 64 -verbose 1
  return $counts
}

set lane_latency {}
foreach corner {slow fast} {
  set file [open $lane_views/sre_lane_$corner.latency]
  dict set lane_latency $corner [string trim [read $file]]
  close $file
}
set lanes [lsort [lmap cell [get_cells u_lane*] {get_full_name $cell}]]
set counts {}
set delays {}
foreach lane $lanes {
  dict set counts $lane 0
}
for {set round 1} {$round <= 2} {incr round} {
  extract_wires $platform/rcx_patterns.rules
  set gaps {}
  foreach lane $lanes {
    set gap [lane_gaps $lane]
    if {[info exists first_gaps] && [dict get $counts $lane] > 0} {
      dict set delays $lane [lmap before [dict get $first_gaps $lane] after $gap \
        {expr {($before - $after) / [dict get $counts $lane]}}]
    }
    dict set gaps $lane $gap
    puts [format "route: round %d, %s registers ahead of the top's by %.1f ps slow and %.1f ps fast" \
      $round $lane {*}$gap]
  }
  if {$round == 1} {
    set first_gaps $gaps
  }
  set counts [delay_lane_clocks $gaps $delays $counts]
}

# Upsize the drivers of nets over the slew limit on extracted wires
# Timing repair on global routes leaves a few rebuilt cells too weak for their routed loads (four pins of the
# egress stages at 343 ps against 320 ps at SS in one build). Electrical repair on global routes buffered some
# 13,000 nets instead, so each such driver takes the next size of its cell here, and only its nets are routed
# again.
proc upsize_slew_drivers {report} {
  global block_dir
  set block [ord::get_db_block]
  set db [ord::get_db]
  report_check_types -max_slew -violators > $report
  set drivers {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  close $file
  set drivers [lsort -unique $drivers]
  if {![llength $drivers]} {
    puts "route: no net over its slew limit"
    return 0
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  set touched {}
  foreach name $drivers {
    set inst [$block findInst $name]
    if {[[$inst getMaster] isBlock]} {
      puts "route: $name is a block and keeps its driver"
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)x(\d+)(f?)_(ASAP7_75t_\w+)$} $master -> base size suffix vt]} {
      error "no larger size known for $name ($master)"
    }
    set bigger ""
    for {set next [expr {$size + 1}]} {$next <= 16 && $bigger eq ""} {incr next} {
      foreach form [list ${base}x${next}_$vt ${base}x${next}f_$vt] {
        if {[$db findMaster $form] ne "NULL"} {
          set bigger $form
          break
        }
      }
    }
    # A cell that the kit has in one size only drives its load through a new buffer.
    if {$bigger eq ""} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
      insert_buffer -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] \
        -buffer_cell BUFx4_ASAP7_75t_R -buffer_name slew_buffer -net_name slew_buffered
      lappend touched [$net getName]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set buffer [$iterm getInst]
          foreach pin [$buffer getITerms] {
            if {[$pin isOutputSignal]} {
              lappend touched [[$pin getNet] getName]
            }
          }
          puts "route: $name ($master) drives its load through [$buffer getName] for its slew"
        }
      }
      continue
    }
    $inst setPlacementStatus PLACED
    $inst swapMaster [$db findMaster $bigger]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend touched [[$iterm getNet] getName]
      }
    }
    puts "route: $name from $master to $bigger for its slew"
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $block_dir/6_route_slew.drc.rpt -droute_end_iter 64 -verbose 1
  return [llength $drivers]
}

check_antennas
extract_wires $platform/rcx_patterns.rules
if {[upsize_slew_drivers $block_dir/6_route.slew.rpt]} {
  extract_wires $platform/rcx_patterns.rules
  upsize_slew_drivers $block_dir/6_route.slew_after.rpt
}
foreach lane $lanes {
  puts [format "route: %s with %d stages, registers off the top's by %.1f ps slow and %.1f ps fast" $lane \
    [dict get $counts $lane] {*}[lane_gaps $lane]]
}

save_stage 6_route
