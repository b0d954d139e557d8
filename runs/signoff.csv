name,figure,value
dlsync,bench_cycles,33963
dlsync,bench_steady_end_ns,31261.2
dlsync,bench_steady_start_ns,15392.9
dlsync,bench_strobe_latency_cycles,25
dlsync,bench_throughput_msps,983.04
dlsync,cell_area_um2,6333.81
dlsync,core_area_um2,32819.4
dlsync,die_area_um2,34425.6
dlsync,excepted_endpoints,743
dlsync,exceptions,28
dlsync,hold_slack_ns,0.008051
dlsync,max_delays_ns,2.941
dlsync,period_ns,0.941176
dlsync,power_mw,78.5486
dlsync,setup_slack_ns,0.028653
dlsync,synth_cells,33406
dlsync,timed_endpoints,37502
dlsync,wire_length_um,379460
dlsync-eco,bench_cycles,33963
dlsync-eco,bench_steady_end_ns,31261.2
dlsync-eco,bench_steady_start_ns,15392.9
dlsync-eco,bench_strobe_latency_cycles,25
dlsync-eco,bench_throughput_msps,983.04
dlsync-eco,cell_area_um2,6336.53
dlsync-eco,core_area_um2,32819.4
dlsync-eco,die_area_um2,34425.6
dlsync-eco,excepted_endpoints,711
dlsync-eco,exceptions,26
dlsync-eco,hold_slack_ns,0.008051
dlsync-eco,max_delays_ns,2.941
dlsync-eco,period_ns,0.941176
dlsync-eco,power_mw,78.5417
dlsync-eco,setup_slack_ns,0.028653
dlsync-eco,synth_cells,33629
dlsync-eco,timed_endpoints,37486
dlsync-eco,wire_length_um,379955
