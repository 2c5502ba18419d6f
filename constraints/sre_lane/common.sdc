# Lane constraints common to all modes

# clock margins
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their own delays carry a 10% derate.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# port drivers
# Timing views are written without drivers, since a model would count the clock port's driver into every arc.
if {![info exists ::env(IDEAL_PORT_DRIVE)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# port loads
# The top captures every lane output in a band register, so the outputs keep a sharp edge for that wire.
set_load 10 [all_outputs]
set_max_transition 100 [all_outputs]

# port budgets
# Every lane port is registered inside the lane. The budgets count from the mean clock arrival at the registers
# and leave the top most of each cycle for its bands.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $lane_clock]
set input_budget 600
set output_budget 550

# op interface from the north band
set op_inputs [get_ports {op_valid op_kind* op_final op_bitmap* op_value* op_row* op_tag* op_job* op_evict_tag* op_evict_job*}]
set op_outputs [get_ports {op_credit op_idle}]
set_input_delay {*}$outside -max $input_budget $op_inputs
set_input_delay {*}$outside -min 0 $op_inputs
set_output_delay {*}$outside -max $output_budget $op_outputs
set_output_delay {*}$outside -min 0 $op_outputs

# flush interface to the south band
set flush_inputs [get_ports fl_credit]
set flush_outputs [get_ports {fl_valid fl_data*}]
set_input_delay {*}$outside -max $input_budget $flush_inputs
set_input_delay {*}$outside -min 0 $flush_inputs
set_output_delay {*}$outside -max $output_budget $flush_outputs
set_output_delay {*}$outside -min 0 $flush_outputs

# BIST broadcast and results
set bist_inputs [get_ports {bist_en bist_ce bist_we bist_addr* bist_pattern* bist_check bist_clear}]
set bist_outputs [get_ports bist_fail*]
set_input_delay {*}$outside -max $input_budget $bist_inputs
set_input_delay {*}$outside -min 0 $bist_inputs
set_output_delay {*}$outside -max $output_budget $bist_outputs
set_output_delay {*}$outside -min 0 $bist_outputs

# reset, scan and test
set test_inputs [get_ports {rst_n scan_en test_mode scan_in*}]
set test_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max $input_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $output_budget $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
