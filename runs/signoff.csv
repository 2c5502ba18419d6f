name,figure,value
plinth_sre,bench_bist_cycles,5127
plinth_sre,bench_egress_bound_mblocks_per_s,900
plinth_sre,bench_merge_mblocks_per_s,1800
plinth_sre,bench_steady_from_ns,783
plinth_sre,bench_steady_to_ns,2116
plinth_sre,cell_area_um2,6602.31
plinth_sre,core_area_um2,92001.7
plinth_sre,die_area_um2,92001.7
plinth_sre,excepted_endpoints,192
plinth_sre,exceptions,11
plinth_sre,hold_slack_ns,0.008153
plinth_sre,max_delays_ns,11.111
plinth_sre,period_ns,1.111
plinth_sre,power_mw,151.899
plinth_sre,setup_slack_ns,0.156548
plinth_sre,synth_cells,26403
plinth_sre,timed_endpoints,62845
plinth_sre,wire_length_um,686310
plinth_sre_1g,bench_bist_cycles,5127
plinth_sre_1g,bench_egress_bound_mblocks_per_s,1000
plinth_sre_1g,bench_merge_mblocks_per_s,2000
plinth_sre_1g,bench_steady_from_ns,705
plinth_sre_1g,bench_steady_to_ns,1905
plinth_sre_1g,cell_area_um2,6602.31
plinth_sre_1g,core_area_um2,92001.7
plinth_sre_1g,die_area_um2,92001.7
plinth_sre_1g,excepted_endpoints,192
plinth_sre_1g,exceptions,11
plinth_sre_1g,hold_slack_ns,0.008153
plinth_sre_1g,max_delays_ns,11
plinth_sre_1g,period_ns,1
plinth_sre_1g,power_mw,162.619
plinth_sre_1g,setup_slack_ns,0.045548
plinth_sre_1g,synth_cells,26403
plinth_sre_1g,timed_endpoints,62845
plinth_sre_1g,wire_length_um,686310
sre_lane,bench_bist_cycles,5127
sre_lane,bench_egress_bound_mblocks_per_s,900
sre_lane,bench_merge_mblocks_per_s,1800
sre_lane,bench_steady_from_ns,783
sre_lane,bench_steady_to_ns,2116
sre_lane,cell_area_um2,4122.84
sre_lane,core_area_um2,10189.7
sre_lane,die_area_um2,13427.6
sre_lane,excepted_endpoints,0
sre_lane,exceptions,7
sre_lane,hold_slack_ns,0.010727
sre_lane,period_ns,1.111
sre_lane,power_mw,30.8935
sre_lane,setup_slack_ns,0.149263
sre_lane,synth_cells,21768
sre_lane,timed_endpoints,37608
sre_lane,wire_length_um,155662
sre_lane_1g,bench_bist_cycles,5127
sre_lane_1g,bench_egress_bound_mblocks_per_s,1000
sre_lane_1g,bench_merge_mblocks_per_s,2000
sre_lane_1g,bench_steady_from_ns,705
sre_lane_1g,bench_steady_to_ns,1905
sre_lane_1g,cell_area_um2,4122.84
sre_lane_1g,core_area_um2,10189.7
sre_lane_1g,die_area_um2,13427.6
sre_lane_1g,excepted_endpoints,0
sre_lane_1g,exceptions,7
sre_lane_1g,hold_slack_ns,0.010727
sre_lane_1g,period_ns,1
sre_lane_1g,power_mw,32.9706
sre_lane_1g,setup_slack_ns,0.038263
sre_lane_1g,synth_cells,21768
sre_lane_1g,timed_endpoints,37608
sre_lane_1g,wire_length_um,155662
