# Parasitics of a routed level

# Sign-off extracts the routed DEF in OpenROAD with the kit's rules, and so does this script, for the
# hand-off and for the flow's own timing after routing. The layout tool's own extraction put 9% more
# capacitance on the top, and the top's timing model written on it missed flat timing by 25 ps.
foreach lef $::env(SPEF_LEFS) {
  read_lef $lef
}
read_def $::env(SPEF_DEF)

# Give the cut layers the via resistances of the platform's wire settings, which are in kilohms there
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $file] \n] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $file

# Extract and write
set rules [expr {[info exists ::env(SPEF_RULES)] ? $::env(SPEF_RULES) : "$::env(PLATFORM_DIR)/rcx_patterns.rules"}]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $::env(SPEF_OUT)
puts "spef: wrote [file tail $::env(SPEF_OUT)]"
