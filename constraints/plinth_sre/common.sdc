# Plinth-SRE top environment

# Drive every input from a buffer
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Load every output
set_load 2.0 [all_outputs]

# Derate cells and wires by 5%
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the directory SRAMs by 10%, since their view is typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x34]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x34]

# Load the mean clock arrival procedures
source /opt/signoff/sdc.tcl
