name,figure,value
pbs_shredder,bench_fields_per_lane_cycle,0.9406
pbs_shredder,bench_latency_cycles,12
pbs_shredder,bench_latency_shared_cycles,17
pbs_shredder,cell_area_um2,19158.9
pbs_shredder,core_area_um2,60256.2
pbs_shredder,die_area_um2,61350.3
pbs_shredder,excepted_endpoints,168
pbs_shredder,exceptions,10
pbs_shredder,hold_slack_ns,0.010776
pbs_shredder,max_delays_ns,0.7407
pbs_shredder,period_ns,0.7407
pbs_shredder,power_mw,126.916
pbs_shredder,setup_slack_ns,0.020586
pbs_shredder,synth_cells,93035
pbs_shredder,timed_endpoints,122504
pbs_shredder,wire_length_um,1.02288e+06
pbs_shredder_eco,bench_fields_per_lane_cycle,0.9406
pbs_shredder_eco,bench_latency_cycles,12
pbs_shredder_eco,bench_latency_shared_cycles,17
pbs_shredder_eco,cell_area_um2,19178.8
pbs_shredder_eco,core_area_um2,60256.2
pbs_shredder_eco,die_area_um2,61350.3
pbs_shredder_eco,eco_cells_changed,261
pbs_shredder_eco,excepted_endpoints,168
pbs_shredder_eco,exceptions,10
pbs_shredder_eco,hold_slack_ns,0.010776
pbs_shredder_eco,max_delays_ns,0.7407
pbs_shredder_eco,period_ns,0.7407
pbs_shredder_eco,power_mw,126.939
pbs_shredder_eco,setup_slack_ns,-0.015893
pbs_shredder_eco,synth_cells,93341
pbs_shredder_eco,timed_endpoints,122520
pbs_shredder_eco,wire_length_um,1.02494e+06
