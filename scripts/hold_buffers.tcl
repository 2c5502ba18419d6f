# Hold buffers of a routed level, grouped by the pins that they delay and by the pins that drive them

# Hold repair names every cell that it inserts holdN, and the top's hold stage after routing hold_ecoN. A
# chain of them is followed downstream to the pins that it delays and upstream to the pin that drives it.
# Pins are grouped by their instance names with every index and number replaced, so that the 128 bits of an
# ingress register form one group.
foreach lef $::env(HOLD_LEFS) {
  read_lef $lef
}
read_def $::env(HOLD_DEF)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "hold_buffers: no block in $::env(HOLD_DEF)"
}

proc is_hold {inst} {
  regexp {^hold(_eco)?\d+$} [$inst getName]
}

proc group_name {name} {
  regsub -all {\[\d+\]} $name {[*]} name
  regsub -all {\d+} $name {N} name
  return $name
}

proc area_um2 {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# The pins that a chain of hold buffers ends on, from one of its buffers
proc chain_ends {inst} {
  set front [list $inst]
  set ends {}
  for {set depth 0} {[llength $front] && $depth < 1000} {incr depth} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isOutputSignal]} {
            continue
          }
          if {[is_hold [$load getInst]]} {
            lappend next [$load getInst]
          } else {
            lappend ends "[group_name [[$load getInst] getName]]/[[$load getMTerm] getName]"
          }
        }
        foreach port [[$iterm getNet] getBTerms] {
          lappend ends "port [group_name [$port getName]]"
        }
      }
    }
    set front $next
  }
  lsort -unique $ends
}

# The pin that drives a chain of hold buffers, from one of its buffers
proc chain_source {inst} {
  for {set depth 0} {$depth < 1000} {incr depth} {
    set driver ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      foreach port [[$iterm getNet] getBTerms] {
        return "port [group_name [$port getName]]"
      }
    }
    if {$driver eq ""} {
      return "no driver"
    }
    if {![is_hold [$driver getInst]]} {
      return "[group_name [[$driver getInst] getName]]/[[$driver getMTerm] getName]"
    }
    set inst [$driver getInst]
  }
  error "hold_buffers: a chain of more than 1000 hold buffers at [$inst getName]"
}

set count 0
set area 0.0
array set end_count {}
array set end_area {}
array set source_count {}
array set master_count {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set master [$inst getMaster]
  set cell_area [area_um2 $master]
  incr count
  set area [expr {$area + $cell_area}]
  set ends [join [chain_ends $inst] ", "]
  if {![info exists end_count($ends)]} {
    set end_count($ends) 0
    set end_area($ends) 0.0
  }
  incr end_count($ends)
  set end_area($ends) [expr {$end_area($ends) + $cell_area}]
  set source [chain_source $inst]
  if {![info exists source_count($source)]} {
    set source_count($source) 0
  }
  incr source_count($source)
  if {![info exists master_count([$master getName])]} {
    set master_count([$master getName]) 0
  }
  incr master_count([$master getName])
}

set top_groups $::env(HOLD_GROUPS)
puts [format "hold_buffers: %s, %d hold buffers, %.1f um2" [$block getName] $count $area]
foreach name [lsort [array names master_count]] {
  puts [format "hold_buffers: cell %-24s %6d" $name $master_count($name)]
}
set order [lsort -real -decreasing -index 1 [lmap name [array names end_area] {list $name $end_area($name)}]]
foreach item [lrange $order 0 [expr {$top_groups - 1}]] {
  set name [lindex $item 0]
  puts [format "hold_buffers: delays %6d %7.1f um2  %s" $end_count($name) $end_area($name) $name]
}
set order [lsort -integer -decreasing -index 1 [lmap name [array names source_count] {list $name $source_count($name)}]]
foreach item [lrange $order 0 [expr {$top_groups - 1}]] {
  puts [format "hold_buffers: driven by %6d  %s" [lindex $item 1] [lindex $item 0]]
}
