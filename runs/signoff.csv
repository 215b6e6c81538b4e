name,figure,value
rast,bench_cycles_per_tile,8
rast,bench_cycles_per_triangle,3
rast,bench_latency_cycles,33
rast,bench_samples_per_cycle,8
rast,cell_area_um2,9780.57
rast,core_area_um2,26462.5
rast,die_area_um2,27915.6
rast,excepted_endpoints,812
rast,exceptions,14
rast,hold_slack_ns,0.002672
rast,max_delays_ns,10.909
rast,period_ns,0.909
rast,power_mw,31.6642
rast,samples_per_tile_interval,64
rast,setup_slack_ns,0.025903
rast,synth_cells,57150
rast,timed_endpoints,47912
rast,wire_length_um,445681
rast16,bench_cycles_per_tile,4
rast16,bench_cycles_per_triangle,3
rast16,bench_latency_cycles,29
rast16,bench_samples_per_cycle,16
rast16,cell_area_um2,10312.1
rast16,core_area_um2,27301
rast16,die_area_um2,28776.5
rast16,excepted_endpoints,812
rast16,exceptions,14
rast16,hold_slack_ns,0.00521
rast16,max_delays_ns,10.909
rast16,period_ns,0.909
rast16,power_mw,33.8365
rast16,samples_per_tile_interval,64
rast16,setup_slack_ns,0.027172
rast16,synth_cells,60278
rast16,timed_endpoints,49836
rast16,wire_length_um,454733
rast16_eco,bench_cycles_per_tile,4
rast16_eco,bench_cycles_per_triangle,3
rast16_eco,bench_latency_cycles,29
rast16_eco,bench_samples_per_cycle,16
rast16_eco,cell_area_um2,10379.3
rast16_eco,core_area_um2,27301
rast16_eco,die_area_um2,28776.5
rast16_eco,excepted_endpoints,812
rast16_eco,exceptions,14
rast16_eco,hold_slack_ns,0.006832
rast16_eco,max_delays_ns,10.909
rast16_eco,period_ns,0.909
rast16_eco,power_mw,33.9761
rast16_eco,samples_per_tile_interval,64
rast16_eco,setup_slack_ns,0.024566
rast16_eco,synth_cells,60833
rast16_eco,timed_endpoints,49836
rast16_eco,wire_length_um,475498
