name,figure,value
dlsync,bench_cycles,35961
dlsync,bench_steady_end_ns,31261.4
dlsync,bench_steady_start_ns,15391.1
dlsync,bench_strobe_latency_cycles,26
dlsync,bench_throughput_msps,983.04
dlsync,cell_area_um2,6769.61
dlsync,core_area_um2,32819.4
dlsync,die_area_um2,34425.6
dlsync,excepted_endpoints,711
dlsync,exceptions,28
dlsync,hold_slack_ns,0.007088
dlsync,logic_power_mw,11.0314
dlsync,max_delays_ns,2.88889
dlsync,period_ns,0.888889
dlsync,power_mw,48.1757
dlsync,setup_slack_ns,0.031081
dlsync,synth_cells,34784
dlsync,timed_endpoints,39974
dlsync,wire_length_um,406734
dlsync-1062,bench_cycles,33963
dlsync-1062,bench_steady_end_ns,31261.2
dlsync-1062,bench_steady_start_ns,15392.9
dlsync-1062,bench_strobe_latency_cycles,25
dlsync-1062,bench_throughput_msps,983.04
dlsync-1062,cell_area_um2,6769.61
dlsync-1062,core_area_um2,32819.4
dlsync-1062,die_area_um2,34425.6
dlsync-1062,excepted_endpoints,711
dlsync-1062,exceptions,28
dlsync-1062,hold_slack_ns,0.007088
dlsync-1062,logic_power_mw,10.5583
dlsync-1062,max_delays_ns,2.94118
dlsync-1062,period_ns,0.941176
dlsync-1062,power_mw,47.7026
dlsync-1062,setup_slack_ns,0.083368
dlsync-1062,synth_cells,34784
dlsync-1062,timed_endpoints,39974
dlsync-1062,wire_length_um,406734
