# Port timing of the top, flat or by its model

# One session times the top's ports at one corner, either on both levels' netlists with their parasitics or
# on a wrapper around the top's timing model. The caller names the inputs in the environment:
#   MODEL_SIDE (flat or model) MODEL_CORNER MODEL_DELAY (max or min) MODEL_SDC MODEL_CLOCKED_PORTS MODEL_REPORT
#   flat side: FLAT_LIBS_<CORNER> FLAT_TOP_NETLIST FLAT_LANE_NETLIST FLAT_TOP_SPEF_<CORNER>
#     FLAT_LANE_SPEF_<CORNER> FLAT_REPORT
#   model side: MODEL_LIBS MODEL_LIB MODEL_WRAPPER
set side $::env(MODEL_SIDE)
set corner $::env(MODEL_CORNER)

# design
if {$side eq "flat"} {
  source [file join [file dirname [info script]] flat_design.tcl]
  read_flat_design [list $corner]
} else {
  define_corners $corner
  foreach lib $::env(MODEL_LIBS) {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $::env(MODEL_LIB)
  read_verilog $::env(MODEL_WRAPPER)
  link_design plinth_sre_model
  puts "model: wrapper linked around [get_property [get_cells u_model] ref_name] from $::env(MODEL_LIB)"
}

# constraints
# Port delays count from the clock edge at the clock port on both sides, because the model has no registers
# whose mean clock arrival could be the reference. The clocks are still propagated.
set ::clock_tree_built 0
if {$side eq "model"} {
  # Pass over the error on finding no collar select register. The registers lie inside the model, whose arcs
  # were written with their case analysis.
  rename error ::model_error
  proc error {message args} {
    if {[string match "no collar select register matches *" $message]} {
      puts "model: collar select registers are inside the model"
      return
    }
    uplevel 1 [list ::model_error $message {*}$args]
  }
}
set failed [catch {read_sdc $::env(MODEL_SDC)} message]
if {$side eq "model"} {
  rename error {}
  rename ::model_error error
}
if {$failed} {
  error "reading $::env(MODEL_SDC): $message"
}
set_propagated_clock [all_clocks]
puts "model: $side side, $corner corner, constraints $::env(MODEL_SDC)"

# ports bounded without clock latency
# A model folds the clock latency into its arcs, so it can't carry set_max_delay -ignore_clock_latency. These
# ports lose that bound on both sides and are timed against core_clk with no external delay. Their hold
# exceptions stay.
set clocked [get_ports $::env(MODEL_CLOCKED_PORTS)]
foreach port $clocked {
  if {[get_property $port direction] eq "input"} {
    unset_path_exceptions -setup -from $port
    set_input_delay 0 -clock core_clk $port
  } else {
    unset_path_exceptions -setup -to $port
    set_output_delay 0 -clock core_clk $port
  }
}
puts "model: [llength $clocked] ports timed against core_clk without their bound"

# slack of every port
# An input's slack is that of its worst path to a register, and an output's that of its own check.
set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
set clock_ports [lmap port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $data_inputs} continue
  set name
}]
set property slack_$::env(MODEL_DELAY)
set file [open $::env(MODEL_REPORT) w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set kind [expr {$name in $clock_ports ? "clock" : "data"}]
  puts $file "$name [get_property $port direction] $kind [get_property $port $property]"
}
close $file
puts "model: wrote [llength [get_ports *]] port slacks to $::env(MODEL_REPORT)"
puts "model: done"
