name,figure,value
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
