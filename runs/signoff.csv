name,figure,value
seremban_bds,bench_abort_cycles,4
seremban_bds,bench_al16_read_cycles,27
seremban_bds,bench_al16_read_cycles_loaded,33
seremban_bds,bench_cycles,6833
seremban_bds,cell_area_um2,14859.5
seremban_bds,core_area_um2,35927
seremban_bds,die_area_um2,37630.9
seremban_bds,excepted_endpoints,8516
seremban_bds,exceptions,14
seremban_bds,hold_slack_ns,0.009378
seremban_bds,logic_power_mw,8.51702
seremban_bds,max_delays_ns,1.0172
seremban_bds,period_ns,1.0172
seremban_bds,power_mw,22.586
seremban_bds,setup_slack_ns,0.040526
seremban_bds,synth_cells,72710
seremban_bds,timed_endpoints,78810
seremban_bds,wire_length_um,806162
