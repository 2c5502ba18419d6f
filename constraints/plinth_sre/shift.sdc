# Plinth-SRE mode shift

# Define the scan clock, which the tester drives on both clock ports from one source
create_clock -name scan_clk -period 10000 -waveform {0 5000} [get_ports {core_clk axi_clk}]
set_clock_uncertainty -setup 33 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Turn scan and the reset bypasses on
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# Count port budgets from the mean clock arrival
set scan_ref [at_mean_arrival scan_clk]

# Give the tester a fifth of the shift period on every port
set_input_delay {*}$scan_ref -max 2000 [all_inputs -no_clocks]
set_input_delay {*}$scan_ref -min 0 [all_inputs -no_clocks]
set_output_delay {*}$scan_ref -max 2000 [all_outputs]
set_output_delay {*}$scan_ref -min 0 [all_outputs]
