# Flat timing of the top and its lanes

# One session times one mode at both corners. The caller names every input in the environment:
#   FLAT_MODE FLAT_SDC FLAT_LIBS_SLOW FLAT_LIBS_FAST FLAT_TOP_NETLIST FLAT_LANE_NETLIST
#   FLAT_TOP_SPEF_SLOW FLAT_TOP_SPEF_FAST FLAT_LANE_SPEF_SLOW FLAT_LANE_SPEF_FAST FLAT_REPORT
set mode $::env(FLAT_MODE)
set corners {slow fast}
source [file join [file dirname [info script]] flat_design.tcl]
read_flat_design $corners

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

# lane interfaces
# A lane port belongs to the first interface whose pattern it matches, so op_credit and op_idle leave the
# op interface. A path counts for an interface when it passes one of its pins on a lane instance.
set interfaces {
  clock {core_clk}
  credit_idle {op_credit op_idle}
  op {op_*}
  flush {fl_*}
  bist {bist_*}
  reset {rst_n}
  scan {scan_in* scan_out* scan_en test_mode}
}
set groups {}
foreach lane $lanes {
  foreach pin [get_pins $lane/*] {
    set port [string range [get_full_name $pin] [string length $lane/] end]
    set interface other
    foreach {name patterns} $interfaces {
      foreach pattern $patterns {
        if {[string match $pattern $port]} {
          set interface $name
          break
        }
      }
      if {$interface ne "other"} break
    }
    if {$interface eq "clock"} continue
    set direction [get_property $pin direction]
    dict lappend groups [list $interface $direction $lane] $pin
    if {$lane eq [lindex $lanes 0]} {
      puts "flat lane_port $interface $direction $port"
    }
  }
}

# Find the worst path through some pins, as slack, startpoint and endpoint.
proc worst_through {pins delay scene} {
  set worst {- - -}
  foreach end [find_timing_paths -through $pins -path_delay $delay -scenes $scene -group_path_count 1] {
    set slack [get_property $end slack]
    if {[lindex $worst 0] eq "-" || $slack < [lindex $worst 0]} {
      set worst [list [format %.1f $slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

dict for {key pins} $groups {
  lassign $key interface direction lane
  puts "flat interface $mode $interface $direction $lane [llength $pins]\
    setup [join [worst_through $pins max slow]] hold [join [worst_through $pins min fast]]"
}

# clock gate enables
# The enable of each clock gate must meet the gate's own setup and hold at its clock pin, which sits ahead of
# the registers behind it. Each level's gates are reported apart.
set gate_pins {sre_lane {} plinth_sre {}}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set level [expr {[string match u_lane* [get_full_name $gate]] ? "sre_lane" : "plinth_sre"}]
  dict lappend gate_pins $level [get_pins -of_objects $gate -filter "name == ENA"]
}
dict for {level pins} $gate_pins {
  if {![llength $pins]} {
    puts "flat gating $mode $level 0"
    continue
  }
  puts "flat gating $mode $level [llength $pins]\
    setup [join [worst_through $pins max slow]] hold [join [worst_through $pins min fast]]"
  report_checks -through $pins -path_delay max -scenes slow -digits 1 > $::env(FLAT_REPORT).gating_$level.setup.rpt
  report_checks -through $pins -path_delay min -scenes fast -digits 1 > $::env(FLAT_REPORT).gating_$level.hold.rpt
}

# worst paths
report_checks -path_delay max -group_path_count 10 -digits 1 > $::env(FLAT_REPORT).setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $::env(FLAT_REPORT).hold.rpt
puts "flat: done"
