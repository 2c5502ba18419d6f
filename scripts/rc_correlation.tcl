# Wire parasitics of one source

set level $::env(RC_LEVEL)
set source $::env(RC_SOURCE)
set out $::env(RC_OUT)
file mkdir $out
if {$level eq "plinth_sre"} {
  source flow/plinth_sre/setup.tcl
} else {
  source flow/lib/platform.tcl
  source flow/lib/stage.tcl
}

# Run the wire value commands of a stage script, so that estimates here are priced as in that stage
proc apply_wire_settings {script} {
  set file [open $script]
  set lines [split [read $file] \n]
  close $file
  foreach line $lines {
    if {[regexp {^\s*(set_wire_rc|set_layer_rc|set_extraction_rules_file)\s} $line]} {
      uplevel #0 $line
      puts "rc: [string trim $line] (from $script)"
    }
  }
}

# Write every scene's worst slack, the mean clock arrivals, and the 20 worst setup paths at the slow corner
# and hold paths at the fast one
proc write_timing {file_name} {
  set file [open $file_name w]
  foreach scene [sta::scenes] {
    puts $file [format "worst %s %.2f %.2f" [$scene name] \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    foreach corner {slow fast} {
      if {![catch {mean_clock_arrival $clock $corner} arrival]} {
        puts $file [format "clock %s %s %.2f" $clock $corner $arrival]
      }
    }
  }
  foreach {check delay scene} {setup max slow hold min fast} {
    set paths {}
    foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 20 -endpoint_path_count 1 \
        -sort_by_slack] {
      lappend paths [list [expr {1e12 * [$end slack]}] [expr {1e12 * [$end data_arrival_time]}] \
        [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
    }
    foreach path [lrange [lsort -real -index 0 $paths] 0 19] {
      lassign $path slack arrival endpoint startpoint
      puts $file [format "path %s %s %.2f %.2f %s %s" $check $scene $arrival $slack $endpoint $startpoint]
    }
  }
  close $file
  puts "rc: wrote $file_name"
}

# Load the stage and its parasitics as the flow does
# The routed layout is extracted as sign-off does (signoff) and as the finish stage does (flow). The estimates
# price the routed netlist from its placement as the clock tree stage does (placement), and the global-route
# stage's layout from its routes as that stage does (grt).
set ::clock_tree_built 1
switch $source {
  signoff {
    set stage 7_final
    set parasitics [list read_spef $::env(RC_SIGNOFF_SPEF)]
  }
  flow {
    set stage 7_final
    set parasitics [list extract_wires $platform/rcx_patterns.rules]
  }
  placement {
    set stage 7_final
    set settings flow/$level/cts.tcl
    set parasitics [list estimate_parasitics -placement -spef_file $out/placement.spef]
  }
  grt {
    set stage 5_grt
    set settings flow/$level/grt.tcl
    set parasitics [list estimate_parasitics -global_routing -spef_file $out/grt.spef]
  }
  default {
    error "unknown source $source"
  }
}
load_stage $stage
if {[info exists settings]} {
  apply_wire_settings $settings

  # Take trial wire values last, when given, to judge them before they go into the stage scripts
  if {[info exists ::env(RC_ESTIMATE_VALUES)] && $::env(RC_ESTIMATE_VALUES) ne ""} {
    source $::env(RC_ESTIMATE_VALUES)
    puts "rc: wire values of $::env(RC_ESTIMATE_VALUES)"
  }
}
if {$level eq "plinth_sre"} {
  load_modes $parasitics
} else {
  {*}$parasitics
}
if {$source eq "flow"} {
  write_spef $out/flow.spef
}

# Record the drivers without parasitics
report_parasitic_annotation -report_unannotated > $out/$source.annotation
write_timing $out/$source.timing
puts "rc: $level $source done"
