# Floorplan and scan check

# Run in OpenROAD on a placed DEF:
#   CHECK_LEVEL=sre_lane CHECK_DEF=FILE CHECK_LEFS="LEF..." openroad -exit -no_splash scripts/check_floorplan.tcl
# It exits with 1 on any miss, and on anything that it cannot check.

# targets by level
# The lane holds 54% utilization. Chain counts are the shared package's: each lane has its own chains, and the
# top has its own and passes those of every lane through the lanes' scan ports. The top keeps plain channels
# between lanes of 12 um at most.
# Edges list port patterns by side, and a port may lie on any side where none of its patterns is listed.
set targets {
  sre_lane {
    utilization_pct 54 utilization_margin_pct 3 keep_out_um 2.0 top_layer M6 chains LANE_SCAN_CHAINS partition_chains 0 slvt_pct 25
    edges {top {op_* bist_* scan_* test_mode rst_n core_clk} bottom {fl_*}}
    centre_ports {core_clk top} flow_dir flow/sre_lane channel_um {}
  }
  plinth_sre {
    utilization_pct {} utilization_margin_pct {} keep_out_um 2.0 top_layer M7 chains TOP_SCAN_CHAINS partition_chains {LANES LANE_SCAN_CHAINS} slvt_pct 25
    edges {top {ing*} bottom {egr_*} left {s_axi_* core_clk axi_clk core_rst_n axi_rst_n scan_* test_mode}}
    centre_ports {} flow_dir flow/plinth_sre channel_um 12.0
  }
}

# Read the integer parameters of the shared package.
set package {}
set file [open rtl/sre_pkg.sv]
foreach {-> name value} [regexp -all -inline {localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;} [read $file]] {
  dict set package $name $value
}
close $file

# Multiply the package parameters that a target names.
proc package_count {names} {
  global package
  set count 1
  foreach name $names {
    if {[string is integer -strict $name]} {
      set count [expr {$count * $name}]
    } elseif {[dict exists $package $name]} {
      set count [expr {$count * [dict get $package $name]}]
    } else {
      puts "check_floorplan: no parameter $name in rtl/sre_pkg.sv"
      exit 1
    }
  }
  return $count
}

set level $::env(CHECK_LEVEL)
if {![dict exists $targets $level]} {
  puts "check_floorplan: no targets for $level"
  exit 1
}
set target [dict get $targets $level]
set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL  $message"
}
proc pass {message} {
  puts "ok    $message"
}

# read the layout
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
puts "check_floorplan: $level from $::env(CHECK_DEF)"

# sort the instances
set macros {}
set cells {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] in {sre_lane}} {
      lappend partitions $inst
    } else {
      lappend macros $inst
    }
  } elseif {![$master isFiller]} {
    lappend cells $inst
  }
}

# check utilization
set used 0.0
foreach inst [concat $macros $partitions $cells] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
# The lane's core is its whole outline. A DEF keeps no core box, and the rows cut around the edge macros would
# give a smaller one, so the die stands for the core.
set core_area [expr {double([$die dx]) * [$die dy]}]
set utilization [expr {100.0 * $used / $core_area}]
set goal [dict get $target utilization_pct]
if {$goal eq ""} {
  pass [format "utilization %.1f%% (no target at this level)" $utilization]
} elseif {abs($utilization - $goal) <= [dict get $target utilization_margin_pct]} {
  pass [format "utilization %.1f%% against %s%%" $utilization $goal]
} else {
  fail [format "utilization %.1f%% against %s%% +- %s" $utilization $goal [dict get $target utilization_margin_pct]]
}

# check the SLVT share
set slvt 0
set logic 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr logic
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / max($logic, 1)}]
if {$share <= [dict get $target slvt_pct]} {
  pass [format "%d of %d cells SLVT (%.1f%%)" $slvt $logic $share]
} else {
  fail [format "%d of %d cells SLVT (%.1f%%), over %s%%" $slvt $logic $share [dict get $target slvt_pct]]
}

# check keep-outs
set keep_out [expr {round([dict get $target keep_out_um] * $dbu)}]
set intruders {}
foreach macro [concat $macros $partitions] {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $keep_out}]
  set y0 [expr {[$box yMin] - $keep_out}]
  set x1 [expr {[$box xMax] + $keep_out}]
  set y1 [expr {[$box yMax] + $keep_out}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      lappend intruders "[$inst getName] by [$macro getName]"
    }
  }
}
if {[llength $intruders]} {
  fail "[llength $intruders] cells inside a macro keep-out, such as [lindex $intruders 0]"
} else {
  pass "no cell within [dict get $target keep_out_um] um of a macro"
}

# check pin sides
proc side_of {bterm} {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set sides {}
  if {[$box yMax] >= [$die yMax]} { lappend sides top }
  if {[$box yMin] <= [$die yMin]} { lappend sides bottom }
  if {[$box xMin] <= [$die xMin]} { lappend sides left }
  if {[$box xMax] >= [$die xMax]} { lappend sides right }
  return $sides
}
set misplaced {}
set unplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![llength [$bterm getBPins]]} {
    lappend unplaced $name
    continue
  }
  set sides [side_of $bterm]
  dict for {side patterns} [dict get $target edges] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        incr checked
        if {$side ni $sides} {
          lappend misplaced "$name ($sides, not $side)"
        }
      }
    }
  }
}
if {[llength $unplaced]} {
  fail "[llength $unplaced] ports have no pin, such as [lindex $unplaced 0]"
}
if {[llength $misplaced]} {
  fail "[llength $misplaced] ports on the wrong edge, such as [lindex $misplaced 0]"
} elseif {!$checked} {
  fail "no port matched the edge targets"
} else {
  pass "$checked ports on their edges"
}
foreach {port side} [dict get $target centre_ports] {
  set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / $dbu}]
  if {$offset <= 2.0} {
    pass [format "%s at the centre of the %s edge (%.2f um off)" $port $side $offset]
  } else {
    fail [format "%s is %.2f um from the centre of the %s edge" $port $offset $side]
  }
}

# check macro orientation
# The signal pins of each macro must face the logic, away from the die edge that the macro is nearest to.
foreach macro $macros {
  set box [$macro getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set pins 0
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr pins
  }
  if {!$pins} {
    fail "macro [$macro getName] has no signal pins to judge"
    continue
  }
  set pin_x [expr {$sum_x / $pins - ([$box xMin] + [$box xMax]) / 2.0}]
  set pin_y [expr {$sum_y / $pins - ([$box yMin] + [$box yMax]) / 2.0}]
  if {abs($pin_x) >= abs($pin_y)} {
    set face [expr {$pin_x < 0 ? "left" : "right"}]
  } else {
    set face [expr {$pin_y < 0 ? "bottom" : "top"}]
  }
  set gaps [dict create \
    left [expr {[$box xMin] - [$die xMin]}] right [expr {[$die xMax] - [$box xMax]}] \
    bottom [expr {[$box yMin] - [$die yMin]}] top [expr {[$die yMax] - [$box yMax]}]]
  set nearest [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  if {$face eq $nearest || [dict get $gaps $face] == 0} {
    fail "macro [$macro getName] ([$macro getOrient]) has its pins on the $face side, against the die edge"
  } else {
    pass "macro [$macro getName] ([$macro getOrient]) faces the logic on its $face side"
  }
}

# check routing layers
set top_layer [dict get $target top_layer]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set settings 0
foreach script [glob -nocomplain [dict get $target flow_dir]/*.tcl] {
  set file [open $script]
  foreach line [split [read $file] \n] {
    if {[regexp {set_routing_layers.*-signal\s+(\S+)-(\S+)} $line -> low high]} {
      incr settings
      if {[[$tech findLayer $high] getRoutingLevel] > $top_level} {
        fail "[file tail $script] routes signals up to $high, above $top_layer"
      } else {
        pass "[file tail $script] routes signals from $low to $high"
      }
    }
  }
  close $file
}
if {!$settings} {
  fail "no set_routing_layers in [dict get $target flow_dir]"
}
set high_wires 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
}
if {$high_wires} {
  fail "$high_wires wire or pin shapes above $top_layer"
} else {
  pass "no wire or pin above $top_layer"
}

# check scan chains
# Follow each chain from its scan_in port to the one SI that its net reaches, through buffers, inverters and
# lock-up latches, and on from that flop's QN.
proc passes_scan {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  if {[regexp {^(BUF|INV|HB)} $master]} {
    return 1
  }
  expr {[regexp {^(DLL|DHL)} $master] && [[$iterm getMTerm] getName] eq "D"}
}
proc next_flops {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst
        }
      } elseif {[passes_scan $iterm]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
# Find the partition scan input that a net reaches through buffers and inverters, as {instance pin}.
proc partition_entry {net} {
  global partitions
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {$inst in $partitions && [string match scan_in* [[$iterm getMTerm] getName]]} {
        return [list $inst [[$iterm getMTerm] getName]]
      }
      if {[passes_scan $iterm]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return {}
}
proc reaches_port {net port} {
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {[$port getNet] eq $net} {
      return 1
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [passes_scan $iterm]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return 0
}
set flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
set lengths {}
set passes 0
set chained 0
for {set chain 0} {1} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {$input eq "NULL"} break
  set output [$block findBTerm "scan_out\[$chain\]"]
  set net [$input getNet]

  # A chain that enters a partition must leave it by the scan output of the same index.
  set entry [expr {$net eq "NULL" ? {} : [partition_entry $net]}]
  if {[llength $entry]} {
    lassign $entry inst pin
    set exit [$inst findITerm [string map {scan_in scan_out} $pin]]
    if {$exit ne "NULL" && [$exit getNet] ne "NULL" && $output ne "NULL" && [reaches_port [$exit getNet] $output]} {
      incr passes
    } else {
      fail "chain $chain enters [$inst getName]/$pin but does not leave it for scan_out\[$chain\]"
    }
    continue
  }

  set length 0
  set ended 0
  while {$net ne "NULL" && $length <= $flops} {
    if {$output ne "NULL" && [reaches_port $net $output]} {
      set ended 1
      break
    }
    set next [next_flops $net]
    if {[llength $next] != 1} break
    incr length
    set net [[lindex $next 0] findITerm QN]
    set net [$net getNet]
  }
  if {!$ended} {
    fail "chain $chain does not reach scan_out\[$chain\] (stopped after $length flops)"
  }
  lappend lengths $length
  incr chained $length
}
set wanted [package_count [dict get $target chains]]
if {[llength $lengths] != $wanted} {
  fail "[llength $lengths] chains, not $wanted"
}
set wanted [package_count [dict get $target partition_chains]]
if {$passes != $wanted} {
  fail "$passes chains pass through partitions, not $wanted"
} elseif {$passes} {
  pass "$passes chains pass through the partitions' scan ports"
}
if {[llength $lengths] && [tcl::mathfunc::min {*}$lengths] > 0} {
  set spread [expr {double([tcl::mathfunc::max {*}$lengths]) / [tcl::mathfunc::min {*}$lengths] - 1}]
  if {$spread <= 0.10} {
    pass [format "chain lengths %s within %.1f%%" $lengths [expr {100 * $spread}]]
  } else {
    fail [format "chain lengths %s differ by %.1f%%" $lengths [expr {100 * $spread}]]
  }
}
if {$chained != $flops} {
  fail "$chained of $flops scan flops lie on a chain"
} else {
  pass "every one of $flops scan flops on a chain"
}

# check channels
# Neighbouring partitions in a row stand at most the channel width apart.
set channel [dict get $target channel_um]
if {$channel ne ""} {
  set boxes [lsort -integer -index 0 [lmap inst $partitions {
    set box [$inst getBBox]
    list [$box xMin] [$box xMax] [$inst getName]
  }]]
  if {[llength $boxes] < 2} {
    fail "fewer than two partitions to measure channels between"
  }
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    set gap [expr {double([lindex $right 0] - [lindex $left 1]) / $dbu}]
    if {$gap <= $channel} {
      pass [format "channel %.2f um between %s and %s" $gap [lindex $left 2] [lindex $right 2]]
    } else {
      fail [format "channel %.2f um between %s and %s, over %s" $gap [lindex $left 2] [lindex $right 2] $channel]
    }
  }
}

if {$failures} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"
