# Netlist of a placed DEF

# Run in OpenROAD: NETLIST_DEF=FILE NETLIST_LEFS="LEF..." NETLIST_OUT=FILE openroad -exit -no_splash scripts/def_netlist.tcl
foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_OUT)
puts "def_netlist: wrote $::env(NETLIST_OUT) from $::env(NETLIST_DEF)"
