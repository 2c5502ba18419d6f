# Layout tool settings

# Bound the skew of the clock tree. The tree builder otherwise spends skew on timing, and the port registers
# must stay within the window of their mean clock arrival.
set clock_tree_options {-max_skew 20}

# Let electrical repair buffer the nets of ports under case analysis too, which it otherwise leaves with
# all their loads.
set case_port_repair_options {-case_ports}

# Extract the routed wires as sign-off does
# laypnr's own extract_parasitics put 10.3% more wire capacitance on the lane and 9.0% more on the top than
# OpenROAD with the same rules, because it takes the cells' M1 obstructions for grounded metal and prices
# crossings and neighbours its own way. The session therefore writes its wires as DEF and LEF, OpenROAD
# extracts them with scripts/extract_spef.tcl, and the timer reads that SPEF back.
set wire_extraction_script [file normalize [file join [file dirname [info script]] .. scripts extract_spef.tcl]]

proc extract_wires {rules} {
  global wire_extraction_script wires_spef

  # Work in a folder of this session's own, since views of several corners are written side by side, and
  # drop the folders of sessions that have ended.
  if {[info exists ::env(WIRES_DIR)]} {
    set folder $::env(WIRES_DIR)
  } else {
    set folder $::env(BLOCK_DIR)/wires/[pid]
    if {[file isdirectory /proc/self]} {
      foreach old [glob -nocomplain -type d -directory [file dirname $folder] *] {
        if {[string is integer -strict [file tail $old]] && ![file exists /proc/[file tail $old]]} {
          file delete -force $old
        }
      }
    }
  }
  file mkdir $folder
  file delete {*}[glob -nocomplain -directory $folder wires.* wires_*.lef]

  # write_lef puts each library in a file of its own after the technology's
  write_lef $folder/wires.lef
  write_def $folder/wires.def
  set lefs [list $folder/wires.lef]
  for {set index 1} {[file exists $folder/wires_$index.lef]} {incr index} {
    lappend lefs $folder/wires_$index.lef
  }

  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
  set started [clock seconds]
  if {[catch {exec env SPEF_DEF=$folder/wires.def SPEF_LEFS=$lefs SPEF_OUT=$folder/wires.spef SPEF_RULES=$rules \
      openroad -no_splash -exit -threads $threads $wire_extraction_script > $folder/extract.log 2>@1} message]} {
    error "OpenROAD's extraction of the routed wires failed, see $folder/extract.log: $message"
  }
  read_spef $folder/wires.spef
  file delete $folder/wires.def {*}$lefs
  set wires_spef $folder/wires.spef
  puts "extract_wires: read $wires_spef, [expr {[clock seconds] - $started}] s"
}

# Have write_spef copy the file that extract_wires read. laypnr writes only the parasitics of its own
# extraction, which the flow no longer runs.
if {[info commands write_own_spef] eq ""} {
  rename write_spef write_own_spef
  proc write_spef {args} {
    global wires_spef
    if {[info exists wires_spef] && [llength $args] == 1} {
      file copy -force $wires_spef [lindex $args 0]
      return
    }
    write_own_spef {*}$args
  }
}
