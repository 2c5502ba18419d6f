# Estimated parasitics of a placed level

# Stands in for extracted parasitics in a trial of the flat timing run, before the levels are routed. Writes the
# netlist and one SPEF per corner from the same database, so that their names agree.
#   ESTIMATE_DB ESTIMATE_LIBS_SLOW ESTIMATE_LIBS_FAST ESTIMATE_OUT (prefix) PLATFORM_DIR
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(ESTIMATE_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ESTIMATE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate from the placement and write the matching netlist.
estimate_parasitics -placement -spef_file $::env(ESTIMATE_OUT).spef
write_verilog $::env(ESTIMATE_OUT).v
puts "flat_estimate: wrote $::env(ESTIMATE_OUT).v and its parasitics from $::env(ESTIMATE_DB)"
