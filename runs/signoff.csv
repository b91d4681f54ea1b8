name,figure,value
pbs_shredder,bench_fields_per_lane_cycle,0.9406
pbs_shredder,bench_latency_cycles,12
pbs_shredder,bench_latency_shared_cycles,17
pbs_shredder,cell_area_um2,19086.4
pbs_shredder,core_area_um2,60256.2
pbs_shredder,die_area_um2,61350.3
pbs_shredder,excepted_endpoints,168
pbs_shredder,exceptions,9
pbs_shredder,hold_slack_ns,0.010124
pbs_shredder,max_delays_ns,0.7407
pbs_shredder,period_ns,0.7407
pbs_shredder,power_mw,126.289
pbs_shredder,setup_slack_ns,0.002823
pbs_shredder,synth_cells,93035
pbs_shredder,timed_endpoints,149701
pbs_shredder,wire_length_um,1.02692e+06
pbs_shredder_eco,bench_fields_per_lane_cycle,0.9406
pbs_shredder_eco,bench_latency_cycles,12
pbs_shredder_eco,bench_latency_shared_cycles,17
pbs_shredder_eco,cell_area_um2,19109.8
pbs_shredder_eco,core_area_um2,60256.2
pbs_shredder_eco,die_area_um2,61350.3
pbs_shredder_eco,eco_cells_changed,232
pbs_shredder_eco,excepted_endpoints,168
pbs_shredder_eco,exceptions,9
pbs_shredder_eco,hold_slack_ns,0.007142
pbs_shredder_eco,max_delays_ns,0.7407
pbs_shredder_eco,period_ns,0.7407
pbs_shredder_eco,power_mw,126.319
pbs_shredder_eco,setup_slack_ns,0.002823
pbs_shredder_eco,synth_cells,93384
pbs_shredder_eco,timed_endpoints,149746
pbs_shredder_eco,wire_length_um,1.02906e+06
