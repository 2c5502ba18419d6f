# Lane timing model for the hand-off

# The top was built with the lane views that the lane's flow writes on the layout tool's own extraction, which
# put 9% more capacitance on the wires than sign-off's. The hand-off's lane models are written on the
# hand-off's parasitics, extracted as sign-off extracts them, so that they agree with flat timing.
source flow/lib/platform.tcl
source flow/lib/stage.tcl

# One corner is loaded, and the port drivers are left out of the constraints, as in the lane's own views
set corner [lindex $flow_corners 0]
set ::clock_tree_built 1
load_stage 7_final
read_spef $::env(VIEW_SPEF)

# Write the timing model
write_timing_model -corner $corner -library_name sre_lane_$corner -cell_name sre_lane $::env(VIEW_OUT)
puts "views: wrote [file tail $::env(VIEW_OUT)] on the hand-off parasitics"
