# Plinth-SRE mode bist

source [file join [file dirname [info script]] mission.sdc]

# Hold the SRAM collar select
# It is 1 through a BIST run. Each bank's and each lane's BIST enable register keeps its polarity and drives QN
# inverted. Mode func differs from this mode by this hold alone, so every path that it removes is timed there
# at the same period and corners, the select's own paths included.
set collar_pins [get_pins -of_objects [get_cells -hierarchical {*u_bank.bist_en_q* lane_bist_en*}] \
  -filter "direction == output"]
if {![llength $collar_pins]} {
  error "no collar select register found"
}
foreach pin $collar_pins {
  set_case_analysis [expr {![string match *N [get_property $pin name]]}] $pin
}
