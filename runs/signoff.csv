name,figure,value
plinth_sre,bench_bist_cycles,5127
plinth_sre,bench_egress_bound_mblocks_per_s,900
plinth_sre,bench_merge_mblocks_per_s,1800
plinth_sre,bench_steady_from_ns,783
plinth_sre,bench_steady_to_ns,2116
plinth_sre,cell_area_um2,7102.17
plinth_sre,core_area_um2,94760.8
plinth_sre,die_area_um2,94760.8
plinth_sre,excepted_endpoints,192
plinth_sre,exceptions,11
plinth_sre,hold_slack_ns,0.010281
plinth_sre,max_delays_ns,11.111
plinth_sre,period_ns,1.111
plinth_sre,power_mw,191.258
plinth_sre,setup_slack_ns,0.09895
plinth_sre,synth_cells,34038
plinth_sre,timed_endpoints,59857
plinth_sre,wire_length_um,719706
sre_lane,bench_bist_cycles,5127
sre_lane,bench_egress_bound_mblocks_per_s,900
sre_lane,bench_merge_mblocks_per_s,1800
sre_lane,bench_steady_from_ns,783
sre_lane,bench_steady_to_ns,2116
sre_lane,cell_area_um2,4270.22
sre_lane,core_area_um2,10670.2
sre_lane,die_area_um2,13908.2
sre_lane,excepted_endpoints,0
sre_lane,exceptions,7
sre_lane,hold_slack_ns,0.012272
sre_lane,period_ns,1.111
sre_lane,power_mw,37.9226
sre_lane,setup_slack_ns,0.046186
sre_lane,synth_cells,24532
sre_lane,timed_endpoints,37461
sre_lane,wire_length_um,151061
