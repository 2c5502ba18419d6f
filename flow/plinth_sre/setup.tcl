# Top session setup

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl

# Read the lane's timing views at the session's corners
# The clock tree stage names the builder's copies of the views, which differ in the clock tree paths alone.
set lane_views $::env(LANE_VIEWS)
if {![info exists lane_timing_views]} {
  set lane_timing_views $lane_views
}
foreach corner $flow_corners {
  read_liberty -corner $corner $lane_timing_views/sre_lane_$corner.lib
}

# Read the kit's abstracts and the lane's
proc read_top_lefs {} {
  global lane_views
  read_platform_lefs
  read_lef $lane_views/sre_lane.lef
}

# Time every mode at both corners: func in the session's own scenes, bist and shift in scenes of their own.
# Hold in mode shift differs from func, since the scan paths and the reset bypasses are live there, so every
# repair after the clock tree sees all three modes. Wires are estimated before the constraints are read
# again, because each port budget's reference register is picked from the clock arrivals as read. The
# argument is the command that gives the wire values.
proc load_modes {parasitics} {
  global platform lane_timing_views flow_corners
  set_mode func
  foreach mode {bist shift} {
    set_mode $mode
    foreach corner $flow_corners {
      set libs [concat $::env([string toupper $corner]_CELL_LIBS) $platform/lib/NLDM/fakeram7_256x34.lib \
        $lane_timing_views/sre_lane_$corner.lib]
      define_scene ${mode}_$corner -mode $mode -liberty $libs
    }
  }
  {*}$parasitics
  foreach mode {func bist shift} {
    set_mode $mode
    read_constraints constraints/plinth_sre/$mode.sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func
  {*}$parasitics
  puts "flow: scenes [lmap scene [sta::scenes] {$scene name}]"
}

# Print the worst setup and hold slack of every scene, and write them beside the stage's database.
proc report_scenes {prefix} {
  set summary [open $prefix.scenes w]
  foreach scene [sta::scenes] {
    set line [format "%-12s setup wns %8.1f ps  tns %10.1f ps  hold wns %8.1f ps" [$scene name] \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    puts $summary $line
    puts "scenes: $line"
  }
  close $summary
}

# Print each clock's mean register arrival and the spread of its registers around it at every corner.
proc report_clock_spread {clocks} {
  foreach clock $clocks {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      set times [dict values $pins]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts [format "clock: %-8s %-6s %5d registers, mean %6.1f ps, from %+6.1f to %+6.1f ps of it" $clock $corner \
        [llength $times] $mean [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
    }
  }
}

# Delay the AXI tree to the mean arrival of the core tree at both corners
# The AXI tree serves some 80 registers and would run 500 ps ahead of the core tree. Long-wire stages of a
# large buffer slow down less from the fast to the slow corner than the core tree does, and short stages of a
# small buffer more, so a mix of the two matches the tree at both corners. Each step solves for the mix that
# leaves the smallest gap with the stage delays seen so far, adds one stage of it, long ones first, and
# measures again. A stage must gain half a short stage's delay, because routing moves the gap by about that
# much. New stages go between the clock port and the earlier ones, and long ones stand 100 um
# apart in the column along the west edge.
proc clock_gaps {} {
  list [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival axi_clk slow]}] \
    [expr {[mean_clock_arrival core_clk fast] - [mean_clock_arrival axi_clk fast]}]
}

proc balance_axi_clock {estimate} {
  set block [ord::get_db_block]
  set port [$block findBTerm axi_clk]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set chain_x [expr {[ord::dbu_to_microns [$pin_box xMax]] + 3.0}]
  set long_places [list [list $chain_x 10.0] [list $chain_x 110.0]]
  set delays [dict create long {49.4 31.3} short {23.3 11.6}]
  set gaps [clock_gaps]
  puts [format "cts: AXI tree ahead by %.1f ps slow and %.1f ps fast" {*}$gaps]
  for {set stage 0} {$stage < 30} {incr stage} {
    lassign [dict get $delays long] long_slow long_fast
    lassign [dict get $delays short] short_slow short_fast
    lassign $gaps gap_slow gap_fast
    set best [list [expr {max(abs($gap_slow), abs($gap_fast)) - $short_slow / 2}] 0 0]
    for {set long 0} {$long <= 15} {incr long} {
      for {set short 0} {$short <= 15} {incr short} {
        set miss [expr {max(abs($gap_slow - $long * $long_slow - $short * $short_slow), \
          abs($gap_fast - $long * $long_fast - $short * $short_fast))}]
        if {$miss < [lindex $best 0] - 0.5} {
          set best [list $miss $long $short]
        }
      }
    }
    lassign $best miss long short
    if {$long > 0} {
      set kind long
      set cell BUFx12f_ASAP7_75t_R
      set place [lindex $long_places [expr {[llength [get_cells -quiet axi_clk_delay*]] % 2}]]
    } elseif {$short > 0} {
      set kind short
      set cell BUFx2_ASAP7_75t_R
      set place [list $chain_x [ord::dbu_to_microns [$pin_box yMin]]]
    } else {
      break
    }
    insert_buffer -net [[$port getNet] getName] -buffer_cell $cell -location $place \
      -buffer_name axi_clk_delay -net_name axi_clk_delay
    {*}$estimate
    set before $gaps
    set gaps [clock_gaps]
    dict set delays $kind [lmap old $before new $gaps {expr {$old - $new}}]
    puts [format "cts: AXI delay stage (%s), gaps %.1f ps slow and %.1f ps fast" $kind {*}$gaps]
  }
}

# Repair slew, capacitance and fanout on placement estimates, held pins included
# The flow's sessions call this in mode func, whose constraints hold test_mode and scan_en at 0 and leave the
# collar selects free. Case analysis hides a held pin's loads from repair, and sign-off found the test mode net
# at 2.8 ns of slew, so the two ports' case analysis is lifted for this step alone and set again at 0, as those
# constraints set it.
proc repair_design_with_held_pins {} {
  global case_port_repair_options
  set held_ports [get_ports {test_mode scan_en}]
  unset_case_analysis $held_ports
  estimate_parasitics -placement
  repair_design {*}$case_port_repair_options
  set_case_analysis 0 $held_ports
  detailed_placement
}

# Repair hold with the kit's delay cells
# The gated top lost the hold multiplexers in front of its ingress, flush and bank registers. With buffers
# alone, run 21's hold repair put 9,320 of them (774 um2, 11.95% of the top's cell area) on those paths,
# 3,851 on the ingress data ports alone, whose minimum input delay is 0 from the mean clock arrival. The
# bar on the fractional sizes, which each stage sets as the platform does, also keeps out the kit's hold
# cells HB1xp67 to HB4xp67. At FF and 1 fF, HB4xp67 delays 36 ps in 0.102 um2 and BUFx2 14 ps in
# 0.073 um2, so a delay cell gives about twice the hold delay for its area. Only the RVT ones are freed,
# and only for hold repair, so that neither setup nor electrical repair takes these weak cells as drivers.
set ::hold_cells [get_lib_cells HB?xp67_ASAP7_75t_R]
proc repair_hold {args} {
  unset_dont_use $::hold_cells
  repair_timing -hold {*}$args
  set_dont_use $::hold_cells
}
