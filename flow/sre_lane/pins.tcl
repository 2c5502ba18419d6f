# Lane pins

# Every pin is on M5. The op bus, resets and credits lie west of the centre and test ports east of it on the north
# edge, with the clock at the centre; the flush bus is centred on the south edge. Buses run lowest bit first from
# west to east, in the order of the top's bands.
set pin_layer M5
set pin_pitch 0.336
set track_offset 0.012
set track_pitch 0.048

# find the M5 supply straps
set block [ord::get_db_block]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $pin_layer} continue
      lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    }
  }
}

# Place ports along an edge from x, one pitch apart in the direction of step, each on the nearest M5 track
# that keeps one track clear of a strap.
proc place_pin_row {ports y x step} {
  global pin_layer pin_pitch track_offset track_pitch straps
  foreach port $ports {
    set track [expr {round(($x - $track_offset) / $track_pitch)}]
    while 1 {
      set centre [expr {$track_offset + $track * $track_pitch}]
      set clear 1
      foreach span $straps {
        lassign $span low high
        if {$centre > $low - $track_pitch && $centre < $high + $track_pitch} {
          set clear 0
        }
      }
      if {$clear} break
      incr track [expr {$step > 0 ? 1 : -1}]
    }
    place_pin -pin_name $port -layer $pin_layer -location [list $centre $y] -force_to_die_boundary
    set x [expr {$centre + $step}]
  }
}

# north edge
set centre [expr {$lane_width / 2}]
set op_side {}
foreach name {op_valid op_kind op_final op_bitmap op_value op_row op_tag op_job op_evict_tag op_evict_job \
              op_credit op_idle rst_n} {
  lappend op_side {*}[bus_names $name]
}
set test_side {}
foreach name {bist_en bist_ce bist_we bist_addr bist_pattern bist_check bist_clear bist_fail \
              scan_en test_mode scan_in scan_out} {
  lappend test_side {*}[bus_names $name]
}
place_pin_row core_clk $lane_height $centre $pin_pitch
place_pin_row [lreverse $op_side] $lane_height [expr {$centre - $pin_pitch}] -$pin_pitch
place_pin_row $test_side $lane_height [expr {$centre + $pin_pitch}] $pin_pitch

# south edge
set flush_side [concat [bus_names fl_valid] [bus_names fl_data] [bus_names fl_credit]]
set start [expr {$centre - [llength $flush_side] * $pin_pitch / 2}]
place_pin_row $flush_side 0 $start $pin_pitch

# every port placed
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "port [$bterm getName] has no pin"
  }
}
puts "pins: [llength [$block getBTerms]] ports placed"
