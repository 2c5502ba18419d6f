# Lane floorplan

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl

# netlist
read_platform_lefs
read_verilog $block_dir/1_synth.v
link_design sre_lane
read_constraints $block_sdc

# outline
# 2878 sites by 320 rows. The height is two sums macros and a 2.4 um gap. The width brings the final lane of
# release 1.1's first gated build (standard cells with the clock tree, repair and hold buffers, taps and macros:
# 7,251 um2) to 54% of the core. Die and core coincide so that the macros stand flush with the edges and leave
# no short rows.
set lane_width 155.412
set lane_height 86.4
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $lane_width $lane_height] \
  -core_area [list 0 0 $lane_width $lane_height]
source $platform/openRoad/make_tracks.tcl

# find the macros
set block [ord::get_db_block]
set sums {}
set bitmap {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend sums [$inst getName] }
    fakeram7_256x32 { lappend bitmap [$inst getName] }
  }
}
set sums [lsort -dictionary $sums]
if {[llength $sums] != 4 || [llength $bitmap] != 1} {
  error "expected four sums macros and one bitmap macro, found [llength $sums] and [llength $bitmap]"
}

# place the sums macros
# Two columns of two against the west and east edges. The kit puts every signal pin on the macro's west edge,
# so the west column is mirrored and both columns face the logic between them.
set macro_height 42.0
set sums_width 16.72
set north_y [expr {$lane_height - $macro_height}]
set east_x [expr {$lane_width - $sums_width}]
place_macro -macro_name [lindex $sums 0] -location [list 0 0] -orientation MY
place_macro -macro_name [lindex $sums 1] -location [list 0 $north_y] -orientation MY
place_macro -macro_name [lindex $sums 2] -location [list $east_x 0] -orientation R0
place_macro -macro_name [lindex $sums 3] -location [list $east_x $north_y] -orientation R0

# place the bitmap macro
# At the north edge, mirrored so that its pins face east, with its pin edge 4 um west of the centre line where
# the clock pin enters.
set bitmap_width 8.36
set bitmap_x [expr {round(($lane_width / 2 - 4.0 - $bitmap_width) / 0.048) * 0.048}]
place_macro -macro_name $bitmap -location [list $bitmap_x $north_y] -orientation MY

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
check_macros

# keep-outs
# Close the 2.4 um gaps between stacked sums macros, and thin the placement along every pin edge so that the
# macro pins keep room for their wires.
set gap_low [expr {$macro_height - 2.0}]
set gap_high [expr {$north_y + 2.0}]
foreach x [list 0 $east_x] {
  odb::dbBlockage_create $block [ord::microns_to_dbu $x] [ord::microns_to_dbu $gap_low] \
    [ord::microns_to_dbu [expr {$x + $sums_width}]] [ord::microns_to_dbu $gap_high]
}
set mouth 5.0
set mouths [list \
  [list $sums_width 0 [expr {$sums_width + $mouth}] $lane_height] \
  [list [expr {$east_x - $mouth}] 0 $east_x $lane_height] \
  [list [expr {$bitmap_x + $bitmap_width}] $north_y [expr {$bitmap_x + $bitmap_width + $mouth}] $lane_height]]
foreach area $mouths {
  set box [odb::dbBlockage_create $block {*}[lmap value $area {ord::microns_to_dbu $value}]]
  $box setMaxDensity 50
}

# rows and taps
# Rows stop 2 um short of every macro. Taps every 25 um keep each cell within the kit's 30 um.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# routing layers
set_routing_layers -signal M2-M6 -clock M2-M6

source flow/sre_lane/pdn.tcl
source flow/sre_lane/pins.tcl

# scan flops
swap_scan_flops scan_en
join_gate_test_enables scan_en

# checks
global_connect
check_supplies
check_macros
save_stage 2_floorplan def
