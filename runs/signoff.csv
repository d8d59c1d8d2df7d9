name,figure,value
kewanee_rop,bench_flush_cycles,256
kewanee_rop,bench_samples_per_cycle,16
kewanee_rop,bench_tile_samples_per_cycle,7.83
kewanee_rop,cell_area_um2,2824.85
kewanee_rop,core_area_um2,77700.9
kewanee_rop,die_area_um2,78925.2
kewanee_rop,excepted_endpoints,596
kewanee_rop,exceptions,14
kewanee_rop,hold_slack_ns,0.003087
kewanee_rop,max_delays_ns,1
kewanee_rop,period_ns,1
kewanee_rop,power_mw,282.403
kewanee_rop,setup_slack_ns,0.026589
kewanee_rop,synth_cells,14383
kewanee_rop,timed_endpoints,16536
kewanee_rop,wire_length_um,303681
rop_slice,bench_flush_cycles,256
rop_slice,bench_samples_per_cycle,16
rop_slice,bench_tile_samples_per_cycle,7.83
rop_slice,cell_area_um2,5406.34
rop_slice,core_area_um2,12720.3
rop_slice,die_area_um2,13436.9
rop_slice,excepted_endpoints,0
rop_slice,exceptions,2
rop_slice,hold_slack_ns,0.001454
rop_slice,period_ns,1
rop_slice,power_mw,67.7838
rop_slice,setup_slack_ns,0.004863
rop_slice,synth_cells,38895
rop_slice,timed_endpoints,22256
rop_slice,wire_length_um,362051
