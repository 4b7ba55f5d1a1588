name,figure,value
lowick_lb,bench_cycles,2164
lowick_lb,bench_first_packet_cycles,6
lowick_lb,bench_line_slots,16
lowick_lb,bench_loop_uops_per_cycle,8
lowick_lb,cell_area_um2,6507.87
lowick_lb,core_area_um2,25471.4
lowick_lb,die_area_um2,27188.2
lowick_lb,excepted_endpoints,980
lowick_lb,exceptions,14
lowick_lb,hold_slack_ns,0.012245
lowick_lb,loop_uops_per_slot,0.5
lowick_lb,max_delays_ns,1
lowick_lb,period_ns,1
lowick_lb,power_mw,137.09
lowick_lb,setup_slack_ns,0.028294
lowick_lb,synth_cells,39467
lowick_lb,timed_endpoints,31350
lowick_lb,wire_length_um,608712
lowick_lb_eco1,bench_cycles,2122
lowick_lb_eco1,bench_first_packet_cycles,6
lowick_lb_eco1,bench_line_slots,16
lowick_lb_eco1,bench_loop_uops_per_cycle,8
lowick_lb_eco1,cell_area_um2,6228.82
lowick_lb_eco1,core_area_um2,25471.4
lowick_lb_eco1,die_area_um2,27188.2
lowick_lb_eco1,excepted_endpoints,976
lowick_lb_eco1,exceptions,14
lowick_lb_eco1,hold_slack_ns,0.011379
lowick_lb_eco1,loop_uops_per_slot,0.5
lowick_lb_eco1,max_delays_ns,1.176
lowick_lb_eco1,period_ns,1.176
lowick_lb_eco1,power_mw,115.571
lowick_lb_eco1,setup_slack_ns,0.006116
lowick_lb_eco1,synth_cells,37163
lowick_lb_eco1,timed_endpoints,30194
lowick_lb_eco1,wire_length_um,622944
lowick_lb_eco2,bench_cycles,2164
lowick_lb_eco2,bench_first_packet_cycles,6
lowick_lb_eco2,bench_line_slots,16
lowick_lb_eco2,bench_loop_uops_per_cycle,8
lowick_lb_eco2,cell_area_um2,6400.68
lowick_lb_eco2,core_area_um2,25471.4
lowick_lb_eco2,die_area_um2,27188.2
lowick_lb_eco2,excepted_endpoints,976
lowick_lb_eco2,exceptions,14
lowick_lb_eco2,hold_slack_ns,0.011118
lowick_lb_eco2,loop_uops_per_slot,0.5
lowick_lb_eco2,max_delays_ns,1
lowick_lb_eco2,period_ns,1
lowick_lb_eco2,power_mw,137.029
lowick_lb_eco2,setup_slack_ns,-0.241676
lowick_lb_eco2,synth_cells,39609
lowick_lb_eco2,timed_endpoints,31330
lowick_lb_eco2,wire_length_um,599039
