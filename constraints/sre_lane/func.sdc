# Lane constraints, functional mode

# core clock
set lane_clock core_clk
create_clock -name core_clk -period 1111 [get_ports core_clk]

# test controls
# Scan and test bypasses are off in functional operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
