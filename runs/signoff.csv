name,figure,value
plinth_sre,bench_bist_cycles,5127
plinth_sre,bench_egress_bound_mblocks_per_s,900
plinth_sre,bench_merge_mblocks_per_s,1800
plinth_sre,bench_steady_from_ns,783
plinth_sre,bench_steady_to_ns,2116
plinth_sre,cell_area_um2,6147.16
plinth_sre,core_area_um2,92001.7
plinth_sre,die_area_um2,92001.7
plinth_sre,excepted_endpoints,192
plinth_sre,exceptions,11
plinth_sre,hold_slack_ns,0.003388
plinth_sre,max_delays_ns,11.111
plinth_sre,period_ns,1.111
plinth_sre,power_mw,150.541
plinth_sre,setup_slack_ns,0.116914
plinth_sre,synth_cells,24421
plinth_sre,timed_endpoints,60817
plinth_sre,wire_length_um,659514
plinth_sre_eco,bench_bist_cycles,5127
plinth_sre_eco,bench_egress_bound_mblocks_per_s,900
plinth_sre_eco,bench_merge_mblocks_per_s,1800
plinth_sre_eco,bench_steady_from_ns,783
plinth_sre_eco,bench_steady_to_ns,2116
plinth_sre_eco,cell_area_um2,6147.16
plinth_sre_eco,core_area_um2,92001.7
plinth_sre_eco,die_area_um2,92001.7
plinth_sre_eco,excepted_endpoints,192
plinth_sre_eco,exceptions,11
plinth_sre_eco,hold_slack_ns,0.003388
plinth_sre_eco,max_delays_ns,11.111
plinth_sre_eco,period_ns,1.111
plinth_sre_eco,power_mw,150.543
plinth_sre_eco,setup_slack_ns,0.053554
plinth_sre_eco,synth_cells,24452
plinth_sre_eco,timed_endpoints,60817
plinth_sre_eco,wire_length_um,659818
sre_lane,bench_bist_cycles,5127
sre_lane,bench_egress_bound_mblocks_per_s,900
sre_lane,bench_merge_mblocks_per_s,1800
sre_lane,bench_steady_from_ns,783
sre_lane,bench_steady_to_ns,2116
sre_lane,cell_area_um2,4098.5
sre_lane,core_area_um2,10189.7
sre_lane,die_area_um2,13427.6
sre_lane,excepted_endpoints,0
sre_lane,exceptions,7
sre_lane,hold_slack_ns,0.009784
sre_lane,period_ns,1.111
sre_lane,power_mw,30.8358
sre_lane,setup_slack_ns,0.04729
sre_lane,synth_cells,21348
sre_lane,timed_endpoints,37578
sre_lane,wire_length_um,153083
