name,figure,value
seremban_bds,bench_abort_cycles,4
seremban_bds,bench_al16_read_cycles,27
seremban_bds,bench_al16_read_cycles_loaded,46
seremban_bds,bench_cycles,6609
seremban_bds,cell_area_um2,12265.8
seremban_bds,core_area_um2,35927
seremban_bds,die_area_um2,37630.9
seremban_bds,excepted_endpoints,7120
seremban_bds,exceptions,14
seremban_bds,hold_slack_ns,0.010213
seremban_bds,max_delays_ns,1.0172
seremban_bds,period_ns,1.0172
seremban_bds,power_mw,39.3255
seremban_bds,setup_slack_ns,0.086022
seremban_bds,synth_cells,58977
seremban_bds,timed_endpoints,71170
seremban_bds,wire_length_um,588337
