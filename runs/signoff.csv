name,figure,value
blic,bench_decisions_per_cycle,4
blic,bench_starved_cycles,2891
blic,cell_area_um2,2662.85
blic,core_area_um2,15849
blic,die_area_um2,56379.1
blic,excepted_endpoints,2376
blic,exceptions,14
blic,hold_slack_ns,0.007518
blic,max_delays_ns,11.25
blic,period_ns,1.25
blic,power_mw,116.86
blic,setup_slack_ns,0.119486
blic,synth_cells,11584
blic,timed_endpoints,16452
blic,wire_length_um,153094
blic_lane,bench_decisions_per_cycle,4
blic_lane,bench_starved_cycles,2891
blic_lane,cell_area_um2,2789.59
blic_lane,core_area_um2,8009.06
blic_lane,die_area_um2,8408.32
blic_lane,excepted_endpoints,0
blic_lane,exceptions,2
blic_lane,hold_slack_ns,0.011135
blic_lane,period_ns,1.25
blic_lane,power_mw,23.1748
blic_lane,setup_slack_ns,0.048106
blic_lane,synth_cells,14109
blic_lane,timed_endpoints,16652
blic_lane,wire_length_um,112577
