# West end picture with spare cells

# Read the routed top with the lane abstracts
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

# Mark the spare cells by region
# Highlight group 3 draws in magenta and group 1 in yellow: the ingress groups apart from the rest.
set counts {ingress 0 other 0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {[string match spare_ingress_* $name]} {
    gui::highlight_inst $name 3
    dict incr counts ingress
  } else {
    gui::highlight_inst $name 1
    dict incr counts other
  }
}
if {[dict get $counts ingress] == 0} {
  error "west_picture: no spare cells in $::env(PICTURE_DEF)"
}
puts "west_picture: [dict get $counts ingress] ingress spares and [dict get $counts other] others marked"

# Frame the west end from the die's west edge
set die [$block getDieArea]
set left [expr {[$die xMin] / $unit}]
set bottom [expr {[$die yMin] / $unit}]
set top [expr {[$die yMax] / $unit}]
set right [expr {$left + $::env(PICTURE_WIDTH_UM)}]
set line [expr {$bottom - 3.0}]
gui::add_label $left $line "spare cells:" "bottom left" white
gui::add_label [expr {$left + 0.12 * ($right - $left)}] $line "ingress groups" "bottom left" magenta
gui::add_label [expr {$left + 0.30 * ($right - $left)}] $line "job table, directory, CSR and bands" "bottom left" yellow
gui::add_label $left [expr {$line - 3.5}] "$::env(PICTURE_TITLE), west $::env(PICTURE_WIDTH_UM) um" "bottom left" white

# Draw macros, placed cells and the marks
# Nets and fill cells are hidden, so that the spares show against the placed logic.
set png [file normalize $::env(PICTURE_PNG)]
file delete $png
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width 1600 -area [list [expr {$left - 2.0}] [expr {$bottom - 10.0}] [expr {$right + 2.0}] [expr {$top + 2.0}]] $png
if {![file exists $png]} {
  error "west_picture: no picture written to $png"
}
puts "west_picture: wrote $::env(PICTURE_PNG)"
