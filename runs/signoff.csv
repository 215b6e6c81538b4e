name,figure,value
rast,bench_cycles_per_tile,8
rast,bench_cycles_per_triangle,3
rast,bench_latency_cycles,33
rast,bench_samples_per_cycle,8
rast,cell_area_um2,9858.49
rast,core_area_um2,26462.5
rast,die_area_um2,27915.6
rast,excepted_endpoints,804
rast,exceptions,14
rast,hold_slack_ns,0.007543
rast,max_delays_ns,11
rast,period_ns,1
rast,power_mw,30.1838
rast,samples_per_tile_interval,64
rast,setup_slack_ns,0.039052
rast,synth_cells,55663
rast,timed_endpoints,47884
rast,wire_length_um,432658
