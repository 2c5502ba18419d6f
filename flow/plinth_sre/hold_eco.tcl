# Top hold ECO

source flow/plinth_sre/setup.tcl
set ::clock_tree_built 1
load_stage 6_route
load_modes [list extract_wires $platform/rcx_patterns.rules]

# Sort the scenes by corner
set fast_scenes [lsort [lmap scene [sta::scenes] {
  expr {[string match *fast [$scene name]] ? [$scene name] : [continue]}
}]]
set slow_scenes [lsort [lmap scene [sta::scenes] {
  expr {[string match *slow [$scene name]] ? [$scene name] : [continue]}
}]]
puts "hold_eco: fast scenes $fast_scenes, slow scenes $slow_scenes"

# Name the mode of a scene
proc scene_mode {scene} {
  if {[regexp {^(bist|shift)_} $scene -> mode]} {
    return $mode
  }
  return func
}

# Extract the wires again as load_modes does, in mode shift and then in func
proc reload_wires {} {
  global platform
  set_mode shift
  extract_wires $platform/rcx_patterns.rules
  set_mode func
  extract_wires $platform/rcx_patterns.rules
}

# List the register inputs below the margin with their worst hold slack at FF
# The query takes its bound in the constraints' unit (ps) and gives slack in seconds. An output port below
# the margin is left to the report after the rounds, since no register of the top ends there.
proc short_inputs {margin} {
  global fast_scenes
  set short {}
  foreach scene $fast_scenes {
    set_mode [scene_mode $scene]
    foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $margin -sort_by_slack] {
      set pin [get_full_name [get_property $end endpoint]]
      set slack [expr {1e12 * [$end slack]}]
      if {[string first / $pin] < 0} {
        continue
      }
      if {![dict exists $short $pin] || $slack < [dict get $short $pin]} {
        dict set short $pin $slack
      }
    }
  }
  set_mode func
  return $short
}

# Find the worst setup slack at a pin at SS
proc setup_slack {pin} {
  global slow_scenes
  set worst 1e9
  foreach scene $slow_scenes {
    set_mode [scene_mode $scene]
    foreach end [find_timing_paths -path_delay max -scenes $scene -to [get_pins $pin] -group_path_count 1] {
      set worst [expr {min($worst, 1e12 * [$end slack])}]
    }
  }
  set_mode func
  return $worst
}

proc pin_object {name} {
  get_pins [string map {[ \\[ ] \\]} $name]
}

# Put a delay cell in front of each input, beside its register, and route the changed nets again
proc delay_inputs {pins cell} {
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
  foreach name $pins {
    set pin [pin_object $name]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [$inst getLocation] x y
    set old_net [get_full_name [get_nets -of_objects $pin]]
    lappend touched $old_net
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name hold_eco -net_name hold_eco]
    puts "hold_eco: [get_full_name $buffer] ($cell) in front of $name, on $old_net"
  }
  detailed_placement
  check_placement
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
  detailed_route -output_drc $block_dir/6_hold.drc.rpt -droute_end_iter 64 -verbose 1
}

# Delay the register inputs short of the margin
# Flat timing reads the top's own paths a few picoseconds worse than the top against the lane's views, since
# the port budgets count from a reference register whose clock arrival the lanes' loads move. On the
# read-path build the AXI4-Lite inputs into the CSR registers read +2.1 ps at FF in mode shift at sign-off,
# -1.1 ps flat and 0.0 ps in this session's extraction. A margin of 8 ps here therefore leaves flat timing
# about 7 ps. An input that could not take the delay at SS keeps none and is reported, and a second round
# catches any input that one cell did not lift.
set hold_eco_margin 8
set delay_cell HB1xp67_ASAP7_75t_R
set setup_floor 60.0
for {set round 1} {$round <= 2} {incr round} {
  set short [short_inputs $hold_eco_margin]
  set pins {}
  foreach name [lsort [dict keys $short]] {
    set setup [setup_slack $name]
    puts [format "hold_eco: round %d, %s hold %.1f ps at FF, setup %.1f ps at SS" $round $name \
      [dict get $short $name] $setup]
    if {$setup < $setup_floor} {
      puts "hold_eco: $name keeps no delay cell, its setup slack is below $setup_floor ps"
      continue
    }
    lappend pins $name
  }
  if {![llength $pins]} {
    break
  }
  delay_inputs $pins $delay_cell
  reload_wires
}

# Report and save
foreach scene $fast_scenes {
  set_mode [scene_mode $scene]
  foreach end [find_timing_paths -path_delay min -scenes $scene -to [all_outputs] -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $hold_eco_margin -sort_by_slack] {
    puts [format "hold_eco: output %s hold %.1f ps at FF in %s" [get_full_name [get_property $end endpoint]] \
      [expr {1e12 * [$end slack]}] $scene]
  }
}
set_mode func
set short [short_inputs $hold_eco_margin]
dict for {name slack} $short {
  puts [format "hold_eco: after the rounds, %s hold %.1f ps at FF" $name $slack]
}
puts "hold_eco: [llength [get_cells -quiet hold_eco*]] delay cells, [dict size $short] inputs below $hold_eco_margin ps"
check_antennas
report_scenes $block_dir/6_hold
save_stage 6_hold
