name,figure,value
blic,bench_decisions_per_cycle,4
blic,bench_starved_cycles,2891
blic,cell_area_um2,2369.69
blic,core_area_um2,15849
blic,die_area_um2,56379.1
blic,excepted_endpoints,2376
blic,exceptions,14
blic,hold_slack_ns,0.008463
blic,max_delays_ns,11.25
blic,period_ns,1.25
blic,power_mw,114.975
blic,setup_slack_ns,0.151175
blic,synth_cells,11444
blic,timed_endpoints,16964
blic,wire_length_um,149303
blic_1ghz,bench_decisions_per_cycle,4
blic_1ghz,bench_starved_cycles,2891
blic_1ghz,cell_area_um2,2396
blic_1ghz,core_area_um2,15849
blic_1ghz,die_area_um2,56379.1
blic_1ghz,excepted_endpoints,2376
blic_1ghz,exceptions,14
blic_1ghz,hold_slack_ns,0.001829
blic_1ghz,max_delays_ns,11
blic_1ghz,period_ns,1
blic_1ghz,power_mw,143.518
blic_1ghz,setup_slack_ns,0.005118
blic_1ghz,synth_cells,11210
blic_1ghz,timed_endpoints,16964
blic_1ghz,wire_length_um,151708
blic_1ghz_eco,bench_decisions_per_cycle,4
blic_1ghz_eco,bench_starved_cycles,2891
blic_1ghz_eco,cell_area_um2,2396
blic_1ghz_eco,core_area_um2,15849
blic_1ghz_eco,die_area_um2,56379.1
blic_1ghz_eco,excepted_endpoints,2376
blic_1ghz_eco,exceptions,14
blic_1ghz_eco,hold_slack_ns,0.001829
blic_1ghz_eco,max_delays_ns,11
blic_1ghz_eco,period_ns,1
blic_1ghz_eco,power_mw,143.507
blic_1ghz_eco,setup_slack_ns,0.005118
blic_1ghz_eco,synth_cells,11210
blic_1ghz_eco,timed_endpoints,16964
blic_1ghz_eco,wire_length_um,151708
blic_eco,bench_decisions_per_cycle,4
blic_eco,bench_starved_cycles,2891
blic_eco,cell_area_um2,2369.69
blic_eco,core_area_um2,15849
blic_eco,die_area_um2,56379.1
blic_eco,excepted_endpoints,2376
blic_eco,exceptions,14
blic_eco,hold_slack_ns,0.008463
blic_eco,max_delays_ns,11.25
blic_eco,period_ns,1.25
blic_eco,power_mw,114.967
blic_eco,setup_slack_ns,0.151175
blic_eco,synth_cells,11444
blic_eco,timed_endpoints,16964
blic_eco,wire_length_um,149303
blic_lane,bench_decisions_per_cycle,4
blic_lane,bench_starved_cycles,2891
blic_lane,cell_area_um2,2687.91
blic_lane,core_area_um2,8009.06
blic_lane,die_area_um2,8408.32
blic_lane,excepted_endpoints,0
blic_lane,exceptions,2
blic_lane,hold_slack_ns,0.010937
blic_lane,period_ns,1.25
blic_lane,power_mw,22.8912
blic_lane,setup_slack_ns,0.082454
blic_lane,synth_cells,14109
blic_lane,timed_endpoints,16652
blic_lane,wire_length_um,108495
blic_lane_1ghz,bench_decisions_per_cycle,4
blic_lane_1ghz,bench_starved_cycles,2891
blic_lane_1ghz,cell_area_um2,2733.41
blic_lane_1ghz,core_area_um2,8009.06
blic_lane_1ghz,die_area_um2,8408.32
blic_lane_1ghz,excepted_endpoints,0
blic_lane_1ghz,exceptions,2
blic_lane_1ghz,hold_slack_ns,0.009761
blic_lane_1ghz,period_ns,1
blic_lane_1ghz,power_mw,28.5836
blic_lane_1ghz,setup_slack_ns,0.050215
blic_lane_1ghz,synth_cells,14282
blic_lane_1ghz,timed_endpoints,16652
blic_lane_1ghz,wire_length_um,110897
blic_lane_1ghz_eco,bench_decisions_per_cycle,4
blic_lane_1ghz_eco,bench_starved_cycles,2891
blic_lane_1ghz_eco,cell_area_um2,2733.6
blic_lane_1ghz_eco,core_area_um2,8009.06
blic_lane_1ghz_eco,die_area_um2,8408.32
blic_lane_1ghz_eco,eco_cells,12
blic_lane_1ghz_eco,excepted_endpoints,0
blic_lane_1ghz_eco,exceptions,2
blic_lane_1ghz_eco,hold_slack_ns,0.009209
blic_lane_1ghz_eco,period_ns,1
blic_lane_1ghz_eco,power_mw,28.581
blic_lane_1ghz_eco,setup_slack_ns,0.050067
blic_lane_1ghz_eco,synth_cells,14511
blic_lane_1ghz_eco,timed_endpoints,16648
blic_lane_1ghz_eco,wire_length_um,110943
blic_lane_eco,bench_decisions_per_cycle,4
blic_lane_eco,bench_starved_cycles,2891
blic_lane_eco,cell_area_um2,2688.58
blic_lane_eco,core_area_um2,8009.06
blic_lane_eco,die_area_um2,8408.32
blic_lane_eco,eco_cells,17
blic_lane_eco,excepted_endpoints,0
blic_lane_eco,exceptions,2
blic_lane_eco,hold_slack_ns,0.009312
blic_lane_eco,period_ns,1.25
blic_lane_eco,power_mw,22.8891
blic_lane_eco,setup_slack_ns,0.082526
blic_lane_eco,synth_cells,13955
blic_lane_eco,timed_endpoints,16648
blic_lane_eco,wire_length_um,108583
