# Layout figures of one level

# Run in OpenROAD: FIGURE_DEF=FILE FIGURE_LEFS="LEF..." openroad -exit -no_splash scripts/figures.tcl
# Every figure is printed as a line "figure NAME VALUE"; the caller judges them.

foreach lef $::env(FIGURE_LEFS) {
  read_lef $lef
}
read_def $::env(FIGURE_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
puts "figures: [$block getName] from $::env(FIGURE_DEF)"

proc figure {name value} {
  puts "figure $name $value"
}

proc area_um2 {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# sort the instances
# Tap, fill and decap cells are physical only and count as cells nowhere but in utilization.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set hold_area 0.0
set holds 0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    if {$name eq "sre_lane"} {
      lappend partitions $inst
    } else {
      set macro_area [expr {$macro_area + [area_um2 $master]}]
    }
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    if {[string match TAPCELL* $name]} {
      set tap_area [expr {$tap_area + [area_um2 $master]}]
    }
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [area_um2 $master]}]
  if {[string match *_SL $name]} {
    incr slvt
  }

  # Hold repair names every buffer that it inserts holdN, and the top's hold stage after routing hold_ecoN.
  if {[regexp {^hold(_eco)?\d+$} [$inst getName]]} {
    incr holds
    set hold_area [expr {$hold_area + [area_um2 $master]}]
  }
}
if {$cells == 0} {
  puts "figures: no standard cells in the layout"
  exit 1
}

# cells, thresholds and hold buffers
figure cells $cells
figure slvt_cells $slvt
figure cell_area_um2 [format %.2f $cell_area]
figure hold_buffers $holds
figure hold_buffer_area_um2 [format %.2f $hold_area]

# utilization
# Cells, taps and macros over the core, which is the whole outline at both levels.
set core_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
figure core_area_um2 [format %.2f $core_area]
figure macro_area_um2 [format %.2f $macro_area]
figure utilization_pct [format %.2f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# channels between lanes
# Sort the lane outlines from west to east and measure each gap.
if {[llength $partitions]} {
  set boxes {}
  foreach inst $partitions {
    if {![$inst isPlaced]} {
      puts "figures: [$inst getName] is not placed"
      exit 1
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName]]
  }
  set boxes [lsort -integer -index 0 $boxes]
  figure lanes [llength $boxes]
  for {set index 1} {$index < [llength $boxes]} {incr index} {
    lassign [lindex $boxes [expr {$index - 1}]] west_min west_max west_low west_high west_name
    lassign [lindex $boxes $index] east_min east_max east_low east_high east_name
    figure channel_um:${west_name}:${east_name} [format %.3f [expr {double($east_min - $west_max) / $dbu}]]
  }
}
