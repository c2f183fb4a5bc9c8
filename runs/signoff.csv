name,figure,value
motion_search,bench_bist_cycles,2564
motion_search,bench_pair_interval,64
motion_search,bench_pair_latency_max,162
motion_search,cell_area_um2,6352.02
motion_search,core_area_um2,39574.8
motion_search,die_area_um2,40955.2
motion_search,excepted_endpoints,0
motion_search,exceptions,6
motion_search,hold_slack_ns,0.018431
motion_search,period_ns,1
motion_search,power_mw,101.312
motion_search,setup_slack_ns,0.036655
motion_search,synth_cells,32730
motion_search,timed_endpoints,55933
motion_search,wire_length_um,469769
motion_search_1g1,bench_bist_cycles,2564
motion_search_1g1,bench_pair_interval,64
motion_search_1g1,bench_pair_latency_max,162
motion_search_1g1,cell_area_um2,5790.26
motion_search_1g1,core_area_um2,38668.5
motion_search_1g1,die_area_um2,40033.2
motion_search_1g1,excepted_endpoints,0
motion_search_1g1,exceptions,6
motion_search_1g1,hold_slack_ns,0.017985
motion_search_1g1,period_ns,0.909
motion_search_1g1,power_mw,73.9736
motion_search_1g1,setup_slack_ns,0.048107
motion_search_1g1,synth_cells,29304
motion_search_1g1,timed_endpoints,51298
motion_search_1g1,wire_length_um,443259
motion_search_eco,bench_bist_cycles,2564
motion_search_eco,bench_pair_interval,64
motion_search_eco,bench_pair_latency_max,162
motion_search_eco,cell_area_um2,6352.02
motion_search_eco,core_area_um2,39574.8
motion_search_eco,die_area_um2,40955.2
motion_search_eco,excepted_endpoints,0
motion_search_eco,exceptions,6
motion_search_eco,hold_slack_ns,0.018432
motion_search_eco,period_ns,1
motion_search_eco,power_mw,101.314
motion_search_eco,setup_slack_ns,0.036656
motion_search_eco,synth_cells,32763
motion_search_eco,timed_endpoints,55940
motion_search_eco,wire_length_um,470609
motion_search_x8,bench_bist_cycles,2564
motion_search_x8,bench_pair_interval,32
motion_search_x8,bench_pair_latency_max,90
motion_search_x8,cell_area_um2,9584.75
motion_search_x8,core_area_um2,74326.9
motion_search_x8,die_area_um2,76213.9
motion_search_x8,excepted_endpoints,0
motion_search_x8,exceptions,6
motion_search_x8,hold_slack_ns,0.017653
motion_search_x8,period_ns,1
motion_search_x8,power_mw,122.837
motion_search_x8,setup_slack_ns,0.049963
motion_search_x8,synth_cells,49584
motion_search_x8,timed_endpoints,81964
motion_search_x8,wire_length_um,980867
