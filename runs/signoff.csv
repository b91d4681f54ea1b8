name,figure,value
pbs_shredder,bench_fields_per_lane_cycle,0.9427
pbs_shredder,bench_latency_cycles,13
pbs_shredder,bench_latency_shared_cycles,17
pbs_shredder,cell_area_um2,19190.1
pbs_shredder,core_area_um2,60256.2
pbs_shredder,die_area_um2,61350.3
pbs_shredder,excepted_endpoints,170
pbs_shredder,exceptions,9
pbs_shredder,hold_slack_ns,0.010905
pbs_shredder,max_delays_ns,0.7407
pbs_shredder,period_ns,0.7407
pbs_shredder,power_mw,128.177
pbs_shredder,setup_slack_ns,0.017626
pbs_shredder,synth_cells,93547
pbs_shredder,timed_endpoints,149734
pbs_shredder,wire_length_um,1.03784e+06
pbs_shredder_eco,bench_fields_per_lane_cycle,0.9427
pbs_shredder_eco,bench_latency_cycles,13
pbs_shredder_eco,bench_latency_shared_cycles,17
pbs_shredder_eco,cell_area_um2,19215.7
pbs_shredder_eco,core_area_um2,60256.2
pbs_shredder_eco,die_area_um2,61350.3
pbs_shredder_eco,eco_cells_changed,257
pbs_shredder_eco,excepted_endpoints,170
pbs_shredder_eco,exceptions,9
pbs_shredder_eco,hold_slack_ns,0.008173
pbs_shredder_eco,max_delays_ns,0.7407
pbs_shredder_eco,period_ns,0.7407
pbs_shredder_eco,power_mw,128.205
pbs_shredder_eco,setup_slack_ns,0.011009
pbs_shredder_eco,synth_cells,93723
pbs_shredder_eco,timed_endpoints,149779
pbs_shredder_eco,wire_length_um,1.03999e+06
