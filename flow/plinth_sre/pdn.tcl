# Top power grid

# Connect the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Rails on M1 and M2, M5 and M6 straps as in the lane, and M7 straps over the whole strip, which are the
# top's supply pins. M6 straps repeat every 10.8 um, which gives each band at least one pair and keeps most
# of its M6 tracks for the buses.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.96 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the M6 to M7 cuts at 78 nm: the default array breaks the via spacing rule above M6.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# Join the lanes' supply pins, M6 straps across the whole lane, to the M7 straps
define_pdn_grid -name lanes -macro -cells sre_lane -halo 0.54
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# Join the directory banks' M4 supply pins to the M5 straps over them
define_pdn_grid -name banks -macro -cells fakeram7_256x34 -halo 0.54
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
