# Lane layout picture

# Read the routed lane
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

# Trace the clock tree from the core_clk port
# A cell belongs to the tree when it drives a net that the layout marks as clock, so registers end the trace.
set port [$block findBTerm core_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "lane_picture: no net on port core_clk in $::env(PICTURE_DEF)"
}
set pending [list [$port getNet]]
set tree_nets {}
set tree_cells {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $tree_nets [$net getName]]} {
    continue
  }
  dict set tree_nets [$net getName] $net
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    foreach output [[$load getInst] getITerms] {
      set driven [$output getNet]
      if {[$output isOutputSignal] && $driven ne "NULL" && [$driven getSigType] eq "CLOCK"} {
        dict set tree_cells [[$load getInst] getName] 1
        lappend pending $driven
      }
    }
  }
}
if {[dict size $tree_cells] == 0} {
  error "lane_picture: core_clk drives no clock tree cell"
}

# Split the tree into trunk nets, which feed tree cells, and leaf nets, which feed registers and macros
# Highlight groups 1, 4, 2 and 3 draw in yellow, red, cyan and magenta, the colours that the legend names.
set trunk 0
dict for {name net} $tree_nets {
  set group 4
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [dict exists $tree_cells [[$load getInst] getName]]} {
      set group 1
    }
  }
  if {$group == 1} {
    incr trunk
  }
  gui::highlight_net $name $group
}
dict for {name flag} $tree_cells {
  gui::highlight_inst $name 2
}

# Mark the spare cells in magenta
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    gui::highlight_inst [$inst getName] 3
    incr spares
  }
}
puts "lane_picture: $spares spare cells marked"
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_nets
  }
}
puts "lane_picture: core_clk tree of [dict size $tree_nets] nets ($trunk trunk) and [dict size $tree_cells] cells,\
  $clock_nets clock nets in the layout"

# Place the legend under the lane
set die [$block getDieArea]
set left [expr {[$die xMin] / $unit}]
set bottom [expr {[$die yMin] / $unit}]
set right [expr {[$die xMax] / $unit}]
set top [expr {[$die yMax] / $unit}]
set line [expr {$bottom - 3.0}]
set width [expr {$right - $left}]
gui::add_label $left $line "core_clk tree:" "bottom left" white
gui::add_label [expr {$left + 0.09 * $width}] $line "trunk nets" "bottom left" yellow
gui::add_label [expr {$left + 0.17 * $width}] $line "leaf nets" "bottom left" red
gui::add_label [expr {$left + 0.24 * $width}] $line "buffers" "bottom left" cyan
gui::add_label [expr {$left + 0.32 * $width}] $line "spare cells" "bottom left" magenta
gui::add_label $left [expr {$line - 3.5}] \
  "$::env(PICTURE_TITLE), [format {%.2f x %.2f um} $width [expr {$top - $bottom}]]" "bottom left" white

# Draw macros, placed cells and the tree
# Every net is hidden, since the highlights draw the tree's wires. Fill, tap and decap cells are hidden too, so
# that the placed logic shows against the empty rows.
set png [file normalize $::env(PICTURE_PNG)]
file delete $png
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width 1600 -area [list [expr {$left - 2.0}] [expr {$bottom - 10.0}] [expr {$right + 2.0}] [expr {$top + 2.0}]] $png
if {![file exists $png]} {
  error "lane_picture: no picture written to $png"
}
puts "lane_picture: wrote $::env(PICTURE_PNG)"
