# Lane port budgets as the timer reads them

# The caller names the inputs in the environment:
#   BUDGET_LIBS BUDGET_NETLIST BUDGET_SDC BUDGET_OUT
foreach lib $::env(BUDGET_LIBS) {
  read_liberty $lib
}
read_verilog $::env(BUDGET_NETLIST)
link_design sre_lane

# Read the lane's constraints alone and before any tree, so that each port delay is written out as set,
# against its clock.
read_sdc $::env(BUDGET_SDC)
write_sdc -no_timestamp -digits 1 $::env(BUDGET_OUT)
puts "budgets: done"
