name,figure,value
seremban_bds,bench_abort_cycles,4
seremban_bds,bench_al16_read_cycles,27
seremban_bds,bench_al16_read_cycles_loaded,33
seremban_bds,bench_cycles,6833
seremban_bds,cell_area_um2,14880.5
seremban_bds,core_area_um2,35927
seremban_bds,die_area_um2,37630.9
seremban_bds,excepted_endpoints,8516
seremban_bds,exceptions,14
seremban_bds,hold_slack_ns,0.010705
seremban_bds,logic_power_mw,8.23303
seremban_bds,max_delays_ns,1.0172
seremban_bds,period_ns,1.0172
seremban_bds,power_mw,22.2994
seremban_bds,setup_slack_ns,0.0553
seremban_bds,synth_cells,72675
seremban_bds,timed_endpoints,78818
seremban_bds,wire_length_um,792676
