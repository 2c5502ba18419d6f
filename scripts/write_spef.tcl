# Parasitics of a routed level at one corner

source flow/lib/platform.tcl
source flow/lib/stage.tcl

# Read the final database alone, since extraction needs no constraints
set corner [lindex $flow_corners 0]
read_db $block_dir/7_final.odb

# Extract the routed wires with this corner loaded
extract_wires $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
puts "spef: wrote [file tail $::env(SPEF_OUT)] at $corner"
