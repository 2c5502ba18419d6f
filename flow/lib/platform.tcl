# Platform libraries and corners

set platform $::env(PLATFORM_DIR)
set block_macros $::env(BLOCK_MACROS)

# Take the layout tool's own settings (clock_tree_options, extract_wires) from the file that the build names.
source $::env(LAYOUT_HOOKS)

# Read the technology, cell and macro abstracts, for sessions that start from a netlist or a DEF.
proc read_platform_lefs {} {
  global platform block_macros
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $block_macros {
    read_lef $platform/lef/$macro.lef
  }
}

# corners
# A session may load one corner alone (FLOW_CORNERS), as views are written.
set flow_corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow fast"}]
define_corners {*}$flow_corners
foreach corner $flow_corners {
  foreach lib $::env([string toupper $corner]_CELL_LIBS) {
    read_liberty -corner $corner $lib
  }

  # The macros have a typical view only, which stands in at every corner.
  foreach macro $block_macros {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
