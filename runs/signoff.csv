name,figure,value
plinth_sre,bench_bist_cycles,5126
plinth_sre,bench_egress_bound_mblocks_per_s,900
plinth_sre,bench_merge_mblocks_per_s,1800
plinth_sre,bench_steady_from_ns,783
plinth_sre,bench_steady_to_ns,2116
plinth_sre,cell_area_um2,7040.54
plinth_sre,core_area_um2,91596.1
plinth_sre,die_area_um2,91596.1
plinth_sre,excepted_endpoints,192
plinth_sre,exceptions,11
plinth_sre,hold_slack_ns,0.009766
plinth_sre,max_delays_ns,11.111
plinth_sre,period_ns,1.111
plinth_sre,power_mw,191.385
plinth_sre,setup_slack_ns,0.046875
plinth_sre,synth_cells,34894
plinth_sre,timed_endpoints,59845
plinth_sre,wire_length_um,680535
sre_lane,bench_bist_cycles,5126
sre_lane,bench_egress_bound_mblocks_per_s,900
sre_lane,bench_merge_mblocks_per_s,1800
sre_lane,bench_steady_from_ns,783
sre_lane,bench_steady_to_ns,2116
sre_lane,cell_area_um2,4314.16
sre_lane,core_area_um2,10129
sre_lane,die_area_um2,13366.9
sre_lane,excepted_endpoints,0
sre_lane,exceptions,7
sre_lane,hold_slack_ns,0.014118
sre_lane,period_ns,1.111
sre_lane,power_mw,38.1752
sre_lane,setup_slack_ns,0.067292
sre_lane,synth_cells,24532
sre_lane,timed_endpoints,37461
sre_lane,wire_length_um,155501
