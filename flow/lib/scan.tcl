# Scan flops and chains

# Replace every plain DFFHQN flop by the scan flop of its size and threshold, with SE on the scan enable port.
# SI is looped to the flop's own QN until the chains are stitched, so the open chains pull nothing together
# in placement.
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set port [$block findBTerm $enable_port]
  set enable [$port getNet]
  if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block $enable_port]
    $port connect $enable
  }
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
    set scan [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$scan eq "NULL"} {
      error "no scan flop for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }

    # A register that nothing reads still takes its place on a chain, through a net of its own.
    if {[dict get $nets QN] eq "NULL"} {
      dict set nets QN [odb::dbNet_create $block ${name}_scan]
      [$inst findITerm QN] connect [dict get $nets QN]
    }
    [$inst findITerm SE] connect $enable
    [$inst findITerm SI] connect [dict get $nets QN]
    incr count
  }
  set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
  if {$plain} {
    error "$plain flops have no scan twin"
  }
  puts "scan: $count flops swapped for scan flops"
  return $count
}

# Join the test enable of every clock gate to the scan enable port, so that gated flops take every shift
# clock. Synthesis ties these pins low, and the tie cells that lose their last reader go.
proc join_gate_test_enables {enable_port} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set count 0
  set old_nets {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    set old [$pin getNet]
    if {$old ne "NULL" && $old ne $enable} {
      $pin disconnect
      lappend old_nets $old
    }
    $pin connect $enable
    incr count
  }
  foreach net [lsort -unique $old_nets] {
    remove_dead_drivers $net
  }
  puts "scan: $count clock gates take $enable_port on their test enable"
  return $count
}

# Stitch the scan flops into chains of equal length by location: the block is cut into as many vertical strips
# as chains, and each strip is walked in bands of eight rows that alternate direction. Within a band the flops
# behind one clock gate follow each other at their mean position, because a chain step between two branches of
# the tree takes their skew into its hold check and needs delay cells. A chain never ends on a flop whose name
# matches avoid_last (a synchronizer's first stage). QN drives the next SI, so every stage inverts the shifted
# data.
proc stitch_scan_chains {scan_in scan_out {avoid_last {}}} {
  set block [ord::get_db_block]
  set chains [llength $scan_in]
  set flops {}
  set gated {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $x $y $inst]
      set clock [[$inst findITerm CLK] getNet]
      foreach iterm [$clock getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          dict lappend gated [$clock getName] $x
        }
      }
    }
  }
  set centres {}
  dict for {name xs} $gated {
    dict set centres $name [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  }
  set count [llength $flops]
  set band [ord::microns_to_dbu 2.16]
  set flops [lsort -integer -index 0 $flops]
  set lengths {}

  for {set chain 0} {$chain < $chains} {incr chain} {
    # order one strip
    # The west half of the strip is walked from north to south and the east half back to the north, so that a
    # chain starts and ends at the north end of its strip, where the lane has its scan ports.
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set members [lrange $flops $first $last]
    set half [expr {[llength $members] / 2}]
    set order {}
    foreach part [list [lrange $members 0 $half-1] [lrange $members $half end]] direction {-1 1} {
      set rows {}
      foreach flop $part {
        lassign $flop x y inst
        set row [expr {$direction * ($y / $band)}]
        set clock [[[$inst findITerm CLK] getNet] getName]
        set centre [expr {[dict exists $centres $clock] ? [dict get $centres $clock] : $x}]
        set along [expr {$row % 2 ? -$centre : $centre}]
        set within [expr {$row % 2 ? -$x : $x}]
        lappend rows [list $row $along $inst $within]
      }
      set rows [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 3 $rows]]]
      lappend order {*}[lmap flop $rows {lindex $flop 2}]
    }
    set end [lindex $order end]
    if {$avoid_last ne "" && [string match $avoid_last [$end getName]]} {
      set order [linsert [lrange $order 0 end-1] end-1 $end]
    }

    # link scan_in, the flops and scan_out
    set input [$block findBTerm [lindex $scan_in $chain]]
    set net [$input getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$input getName]]
      $input connect $net
    }
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$inst findITerm QN] getNet]
    }
    set output [$block findBTerm [lindex $scan_out $chain]]
    set old [$output getNet]
    $output disconnect
    $output connect $net
    remove_dead_drivers $old
    lappend lengths [llength $order]
  }
  puts "scan: $chains chains stitched, lengths $lengths"
  return $lengths
}

# Remove the cells that drove a net which has lost its last reader, and the cells behind them in turn.
proc remove_dead_drivers {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      return
    }
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_drivers $input
    }
  }
}

# Remove every cell whose outputs all drive nothing, and the cells behind it that serve it alone, and return how
# many were removed. Stitching takes the scan inputs from the flops' old scan nets, and some of the inverters
# that synthesis put there are left without a reader.
proc remove_unloaded_cells {} {
  set block [ord::get_db_block]
  set before [llength [$block getInsts]]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set nets {}
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        set loaded 1
      }
      lappend nets $net
    }
    if {$loaded || ![llength $nets]} continue
    foreach net $nets {
      remove_dead_drivers $net
    }
  }
  expr {$before - [llength [$block getInsts]]}
}
