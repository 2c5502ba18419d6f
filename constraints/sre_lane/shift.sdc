# Lane constraints, scan shift mode

# scan clock
# The tester drives the scan clock on the core clock port.
set lane_clock scan_clk
create_clock -name scan_clk -period 10000 [get_ports core_clk]

# test controls
# Shift holds the chains connected and the reset synchronizers bypassed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
