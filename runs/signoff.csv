name,figure,value
blic,bench_decisions_per_cycle,4
blic,bench_starved_cycles,2891
blic,cell_area_um2,2396.98
blic,core_area_um2,15849
blic,die_area_um2,56379.1
blic,excepted_endpoints,2376
blic,exceptions,14
blic,hold_slack_ns,0.008463
blic,max_delays_ns,11.25
blic,period_ns,1.25
blic,power_mw,114.976
blic,setup_slack_ns,0.151116
blic,synth_cells,11444
blic,timed_endpoints,16964
blic,wire_length_um,149449
blic_1ghz,bench_decisions_per_cycle,4
blic_1ghz,bench_starved_cycles,2891
blic_1ghz,cell_area_um2,2411.75
blic_1ghz,core_area_um2,15849
blic_1ghz,die_area_um2,56379.1
blic_1ghz,excepted_endpoints,2376
blic_1ghz,exceptions,14
blic_1ghz,hold_slack_ns,0.001751
blic_1ghz,max_delays_ns,11
blic_1ghz,period_ns,1
blic_1ghz,power_mw,143.519
blic_1ghz,setup_slack_ns,0.005107
blic_1ghz,synth_cells,11210
blic_1ghz,timed_endpoints,16964
blic_1ghz,wire_length_um,151816
blic_1ghz_eco,bench_decisions_per_cycle,4
blic_1ghz_eco,bench_starved_cycles,2891
blic_1ghz_eco,cell_area_um2,2411.75
blic_1ghz_eco,core_area_um2,15849
blic_1ghz_eco,die_area_um2,56379.1
blic_1ghz_eco,excepted_endpoints,2376
blic_1ghz_eco,exceptions,14
blic_1ghz_eco,hold_slack_ns,0.001751
blic_1ghz_eco,max_delays_ns,11
blic_1ghz_eco,period_ns,1
blic_1ghz_eco,power_mw,143.512
blic_1ghz_eco,setup_slack_ns,0.005107
blic_1ghz_eco,synth_cells,11210
blic_1ghz_eco,timed_endpoints,16964
blic_1ghz_eco,wire_length_um,151816
blic_eco,bench_decisions_per_cycle,4
blic_eco,bench_starved_cycles,2891
blic_eco,cell_area_um2,2396.98
blic_eco,core_area_um2,15849
blic_eco,die_area_um2,56379.1
blic_eco,excepted_endpoints,2376
blic_eco,exceptions,14
blic_eco,hold_slack_ns,0.008463
blic_eco,max_delays_ns,11.25
blic_eco,period_ns,1.25
blic_eco,power_mw,114.97
blic_eco,setup_slack_ns,0.151116
blic_eco,synth_cells,11444
blic_eco,timed_endpoints,16964
blic_eco,wire_length_um,149449
blic_lane,bench_decisions_per_cycle,4
blic_lane,bench_starved_cycles,2891
blic_lane,cell_area_um2,2713.05
blic_lane,core_area_um2,8009.06
blic_lane,die_area_um2,8408.32
blic_lane,excepted_endpoints,0
blic_lane,exceptions,2
blic_lane,hold_slack_ns,0.010961
blic_lane,period_ns,1.25
blic_lane,power_mw,22.8914
blic_lane,setup_slack_ns,0.082453
blic_lane,synth_cells,14109
blic_lane,timed_endpoints,16652
blic_lane,wire_length_um,108778
blic_lane_1ghz,bench_decisions_per_cycle,4
blic_lane_1ghz,bench_starved_cycles,2891
blic_lane_1ghz,cell_area_um2,2759.08
blic_lane_1ghz,core_area_um2,8009.06
blic_lane_1ghz,die_area_um2,8408.32
blic_lane_1ghz,excepted_endpoints,0
blic_lane_1ghz,exceptions,2
blic_lane_1ghz,hold_slack_ns,0.009761
blic_lane_1ghz,period_ns,1
blic_lane_1ghz,power_mw,28.5839
blic_lane_1ghz,setup_slack_ns,0.050129
blic_lane_1ghz,synth_cells,14282
blic_lane_1ghz,timed_endpoints,16652
blic_lane_1ghz,wire_length_um,111191
blic_lane_1ghz_eco,bench_decisions_per_cycle,4
blic_lane_1ghz_eco,bench_starved_cycles,2891
blic_lane_1ghz_eco,cell_area_um2,2759.08
blic_lane_1ghz_eco,core_area_um2,8009.06
blic_lane_1ghz_eco,die_area_um2,8408.32
blic_lane_1ghz_eco,eco_cells,0
blic_lane_1ghz_eco,excepted_endpoints,0
blic_lane_1ghz_eco,exceptions,2
blic_lane_1ghz_eco,hold_slack_ns,0.00891
blic_lane_1ghz_eco,period_ns,1
blic_lane_1ghz_eco,power_mw,28.5821
blic_lane_1ghz_eco,setup_slack_ns,0.050158
blic_lane_1ghz_eco,synth_cells,14511
blic_lane_1ghz_eco,timed_endpoints,16652
blic_lane_1ghz_eco,wire_length_um,111380
blic_lane_eco,bench_decisions_per_cycle,4
blic_lane_eco,bench_starved_cycles,2891
blic_lane_eco,cell_area_um2,2713.05
blic_lane_eco,core_area_um2,8009.06
blic_lane_eco,die_area_um2,8408.32
blic_lane_eco,eco_cells,0
blic_lane_eco,excepted_endpoints,0
blic_lane_eco,exceptions,2
blic_lane_eco,hold_slack_ns,0.005787
blic_lane_eco,period_ns,1.25
blic_lane_eco,power_mw,22.8899
blic_lane_eco,setup_slack_ns,0.08249
blic_lane_eco,synth_cells,13955
blic_lane_eco,timed_endpoints,16652
blic_lane_eco,wire_length_um,108927
