# Top floorplan

source flow/plinth_sre/setup.tcl

# Read the netlist
read_top_lefs
read_verilog $block_dir/1_synth.v
link_design plinth_sre
read_constraints $block_sdc

# Find the lanes and the directory banks
set block [ord::get_db_block]
set lanes {}
set banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sre_lane { lappend lanes [$inst getName] }
    fakeram7_256x34 { lappend banks [$inst getName] }
  }
}
set lanes [lsort -dictionary $lanes]
set banks [lsort -dictionary $banks]
if {[llength $lanes] != 4 || [llength $banks] != 4} {
  error "expected four lanes and four directory banks, found [llength $lanes] and [llength $banks]"
}
set lane_master [[$block findInst [lindex $lanes 0]] getMaster]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]

# Round a length down to a grid, counted in nanometres to stay exact
proc snap_down {value grid} {
  set step [expr {round($grid * 1000)}]
  expr {$step * (round($value * 1000) / $step) / 1000.0}
}

# Size the strip
# Lanes and SRAMs step by 0.432 um in x (site and M5 pitch), so every lane pin lies on a top M5 track, and
# the bands are whole rows on the M4 pitch. The north band carries some 800 nets where it leaves the west
# end, which overflowed the crossing at 19.44 um, and the south band about 470 where the egress tree meets
# at the centre. Channels are the widest under 12 um that keep the step. Die and core coincide, so the
# SRAMs stand flush with the south edge and leave no short rows.
set x_step 0.432
set west_end 90.288
set south_band 15.12
set north_band 21.6
set lane_pitch [snap_down [expr {$lane_width + 12.0}] $x_step]
set channel [expr {$lane_pitch - $lane_width}]
set die_width [expr {$west_end + 3 * $lane_pitch + $lane_width}]
set die_height [expr {$south_band + $lane_height + $north_band}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, lanes %.3f x %.3f um at a pitch of %.3f um, channels %.3f um" \
  $die_width $die_height $lane_width $lane_height $lane_pitch $channel]

# Place the lanes in a row between the bands, all in one orientation, so that every lane sees the same tree
# and grid
set lane_xs {}
foreach lane $lanes {
  set x [expr {$west_end + [llength $lane_xs] * $lane_pitch}]
  place_macro -macro_name $lane -location [list $x $south_band] -orientation R0 -exact
  lappend lane_xs $x
}

# Place the directory banks
# Two stacked pairs on the south edge with the directory logic between them. The kit puts every signal pin
# on the west edge, so the west pair is mirrored and both face the logic. The west pair leaves an 18 um
# column for the CSR and BIST controller, and the east pair stands 1 um from lane 0, too close for a row.
# The banks of a pair stand eight rows apart, which keeps their M4 pins on tracks: abutted, the router left
# shorts on the pins at their corners.
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set west_pair_x 18.144
set east_pair_x [snap_down [expr {$west_end - 1.0 - $bank_width}] $x_step]
set upper_bank_y [expr {$bank_height + 2.16}]
set bank_places [list \
  [list $west_pair_x 0 MY] [list $west_pair_x $upper_bank_y MY] \
  [list $east_pair_x 0 R0] [list $east_pair_x $upper_bank_y R0]]
foreach bank $banks place $bank_places {
  lassign $place x y orientation
  place_macro -macro_name $bank -location [list $x $y] -orientation $orientation -exact
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
check_macros

# Keep global placement out of the channels, which the wires that cross them need. The legalizer may still
# use them.
foreach x [lrange $lane_xs 1 end] {
  create_blockage -soft -region [list [expr {$x - $channel}] $south_band $x [expr {$south_band + $lane_height}]]
}

# Cut the rows 0.54 um short of every macro and place taps every 25 um, which keeps each cell within the
# kit's 30 um
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0.54 -halo_width_y 0.54

# Set the routing layers. M7 runs north to south only, so every bus along the strip stays in a band.
set_routing_layers -signal M2-M7 -clock M4-M7

source flow/plinth_sre/pdn.tcl

# Place pins in the order given along the north or south edge, each on the first free M5 track at least a
# step past the one before, and return where the row ends
proc place_pin_row {names edge start step} {
  set block [ord::get_db_block]
  set y [expr {$edge eq "top" ? [ord::dbu_to_microns [[$block getDieArea] yMax]] : 0}]
  set x $start
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set x [expr {[ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] + $step}]
  }
  return [expr {$x - $step}]
}

# Place the ingress pins
# On the north edge over the west end, stream 0 westmost, each stream's valid and ready ahead of its data,
# three tracks apart.
set names {}
for {set stream 0} {$stream < 4} {incr stream} {
  lappend names ing${stream}_valid ing${stream}_ready {*}[bus_names ing${stream}_data]
}
set end [place_pin_row $names top 1.0 0.144]
if {$end > $west_end - 1.0} {
  error "ingress pins run to $end um, past the west end"
}
puts [format "floorplan: ingress pins from 1.000 to %.3f um" $end]

# Place the egress pins
# On the south edge, six tracks apart and centred on the channel between lanes 1 and 2, where the last
# egress stage stands. At four tracks the wires from the port registers overflowed the rows beside the pins.
set names [concat egr_valid egr_ready [bus_names egr_data]]
set lane_row_centre [expr {$west_end + (3 * $lane_pitch + $lane_width) / 2}]
set start [expr {$lane_row_centre - [llength $names] * 0.288 / 2}]
set end [place_pin_row $names bottom $start 0.288]
puts [format "floorplan: egress pins from %.3f to %.3f um" $start $end]

# Place the west edge pins
# From south to north: AXI4-Lite beside the CSR, the resets and AXI clock, the test pins, and the core
# clock level with the middle of the north band, where its spine runs.
set names [lsort -dictionary [lmap port [get_ports s_axi_*] {get_name $port}]]
set_io_pin_constraint -pin_names $names -region left:2-60
set_io_pin_constraint -pin_names $names -group -order
set_io_pin_constraint -pin_names {axi_rst_n axi_clk core_rst_n} -region left:61-66
set spine_y [expr {$die_height - $north_band / 2}]
set names [concat test_mode scan_en [bus_names scan_in] [bus_names scan_out]]
set_io_pin_constraint -pin_names $names -region [format "left:67-%.3f" [expr {$spine_y - 2}]]
set_io_pin_constraint -pin_names $names -group -order
set_io_pin_constraint -pin_names core_clk -region [format "left:%.3f-%.3f" [expr {$spine_y - 1}] [expr {$spine_y + 1}]]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1

# Swap in the scan flops
swap_scan_flops scan_en
join_gate_test_enables scan_en

# Put the named cells of the modules that match the patterns into a region of the given box, and return its
# group. The placer keeps every other cell out of the box.
proc fence {name box patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        break
      }
    }
  }
  return $group
}

# Synthesis leaves gates and buffers without a module name. Give each one the group that drives all its
# inputs, or else the group of all its neighbours over nets of up to 16 pins, where they agree, and repeat
# until nothing changes. Going by the drivers first keeps a read mux with the storage that it reads, rather
# than leaving it between the storage and the next stage, where its four times wider inputs cross the gap.
# Registers keep their own module's place, and gates that join groups stay outside every fence.
proc grow_fences {groups} {
  set block [ord::get_db_block]
  set owner {}
  foreach group $groups {
    foreach inst [$group getInsts] {
      dict set owner $inst $group
    }
  }
  set free {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $owner $inst] && [$master getType] eq "CORE" && ![$master isSequential]} {
      lappend free $inst
    }
  }
  set changed 1
  while {$changed} {
    set changed 0
    set left {}
    foreach inst $free {
      set drivers {}
      set open 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
          if {![$other isOutputSignal]} continue
          set driver [$other getInst]
          if {[dict exists $owner $driver]} {
            dict set drivers [dict get $owner $driver] 1
          } elseif {[[$driver getMaster] getType] eq "CORE"} {
            set open 1
          }
        }
      }
      if {!$open && [dict size $drivers] == 1} {
        set group [lindex [dict keys $drivers] 0]
        $group addInst $inst
        dict set owner $inst $group
        set changed 1
        continue
      }
      set found {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 16} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {[dict exists $owner $neighbour]} {
            dict set found [dict get $owner $neighbour] 1
          }
        }
      }
      if {[dict size $found] == 1} {
        set group [lindex [dict keys $found] 0]
        $group addInst $inst
        dict set owner $inst $group
        set changed 1
      } else {
        lappend left $inst
      }
    }
    set free $left
  }
  foreach group $groups {
    puts "floorplan: [llength [$group getInsts]] cells fenced into [$group getName]"
  }
  puts "floorplan: [llength $free] cells outside the fences"
}

# Fence the modules
# Ingress, steering, directory, CSR and BIST stay in the west end, so that only the buses that the plan counts
# run along the strip. The egress tree is fenced into the south band in three parts: the flush buffers of lanes
# 0 and 1 with their merge stage, from lane 0's flush pins to lane 1's, the same for lanes 2 and 3, and the last
# stage with the port register at the centre. Synthesis merges each flush buffer's read mux into the stage's
# select, so a pair's buffers and stage must share one region, or four times the flit width crosses between
# them. The op transport, the BIST stages and the gates between regions use the north band. Placement drops
# the fences after its global step.
set centre_half 40.0
set centre_x [expr {[lindex $lane_xs 2] - $channel / 2}]
set pair_margin 35.0
grow_fences [list \
  [fence west_end [list 0 0 $west_end $die_height] \
    {g_ingress* u_steer* g_bank*.u_bank.* u_job_table* u_csr* u_bist* u_engine* u_core_reset_sync* u_axi_reset_sync*}] \
  [fence egress_west [list [expr {[lindex $lane_xs 0] + $pair_margin}] 0 [expr {$centre_x - $centre_half}] $south_band] \
    {u_egress.g_flush*0*.u_buffer.* u_egress.g_flush*1*.u_buffer.* u_egress.u_stage_west.*}] \
  [fence egress_centre [list [expr {$centre_x - $centre_half}] 0 [expr {$centre_x + $centre_half}] $south_band] \
    {u_egress.u_stage_final.* u_egress.u_port.* u_egress.egress_sent*}] \
  [fence egress_east [list [expr {$centre_x + $centre_half}] 0 [expr {[lindex $lane_xs 3] + $lane_width - $pair_margin}] $south_band] \
    {u_egress.g_flush*2*.u_buffer.* u_egress.g_flush*3*.u_buffer.* u_egress.u_stage_east.*}]]

# Check and save
global_connect
check_supplies
check_macros
save_stage 2_floorplan def
