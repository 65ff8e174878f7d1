name,figure,value
blic,bench_decisions_per_cycle,4
blic,bench_starved_cycles,2891
blic,cell_area_um2,2686.19
blic,core_area_um2,16145.3
blic,die_area_um2,54167.6
blic,excepted_endpoints,2376
blic,exceptions,14
blic,hold_slack_ns,0.011021
blic,max_delays_ns,11.25
blic,period_ns,1.25
blic,power_mw,116.763
blic,setup_slack_ns,0.123457
blic,synth_cells,11584
blic,timed_endpoints,16452
blic,wire_length_um,145353
blic_lane,bench_decisions_per_cycle,4
blic_lane,bench_starved_cycles,2891
blic_lane,cell_area_um2,2786.06
blic_lane,core_area_um2,7536.81
blic_lane,die_area_um2,7924.29
blic_lane,excepted_endpoints,0
blic_lane,exceptions,2
blic_lane,hold_slack_ns,0.009532
blic_lane,period_ns,1.25
blic_lane,power_mw,23.1584
blic_lane,setup_slack_ns,0.104435
blic_lane,synth_cells,14109
blic_lane,timed_endpoints,16652
blic_lane,wire_length_um,112826
