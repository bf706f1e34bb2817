name,figure,value
seremban_bds,bench_abort_cycles,4
seremban_bds,bench_al16_read_cycles,27
seremban_bds,bench_al16_read_cycles_loaded,33
seremban_bds,bench_cycles,6833
seremban_bds,cell_area_um2,14869.2
seremban_bds,core_area_um2,35927
seremban_bds,die_area_um2,37630.9
seremban_bds,excepted_endpoints,8524
seremban_bds,exceptions,14
seremban_bds,hold_slack_ns,0.009495
seremban_bds,logic_power_mw,8.09512
seremban_bds,max_delays_ns,1.0172
seremban_bds,period_ns,1.0172
seremban_bds,power_mw,22.1605
seremban_bds,setup_slack_ns,0.081052
seremban_bds,synth_cells,72787
seremban_bds,timed_endpoints,78838
seremban_bds,wire_length_um,797707
