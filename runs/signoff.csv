name,figure,value
dlsync,bench_cycles,33963
dlsync,bench_steady_end_ns,31261.2
dlsync,bench_steady_start_ns,15392.9
dlsync,bench_strobe_latency_cycles,25
dlsync,bench_throughput_msps,983.04
dlsync,cell_area_um2,6857.72
dlsync,core_area_um2,32819.4
dlsync,die_area_um2,34425.6
dlsync,excepted_endpoints,711
dlsync,exceptions,28
dlsync,hold_slack_ns,0.008173
dlsync,logic_power_mw,10.2335
dlsync,max_delays_ns,2.941
dlsync,period_ns,0.941176
dlsync,power_mw,47.3792
dlsync,setup_slack_ns,0.033572
dlsync,synth_cells,35343
dlsync,timed_endpoints,39950
dlsync,wire_length_um,409895
dlsync-eco,bench_cycles,33963
dlsync-eco,bench_steady_end_ns,31261.2
dlsync-eco,bench_steady_start_ns,15392.9
dlsync-eco,bench_strobe_latency_cycles,25
dlsync-eco,bench_throughput_msps,983.04
dlsync-eco,cell_area_um2,6857.72
dlsync-eco,core_area_um2,32819.4
dlsync-eco,die_area_um2,34425.6
dlsync-eco,excepted_endpoints,711
dlsync-eco,exceptions,28
dlsync-eco,hold_slack_ns,0.008173
dlsync-eco,logic_power_mw,10.2376
dlsync-eco,max_delays_ns,2.941
dlsync-eco,period_ns,0.941176
dlsync-eco,power_mw,47.3833
dlsync-eco,setup_slack_ns,0.033572
dlsync-eco,synth_cells,35159
dlsync-eco,timed_endpoints,39957
dlsync-eco,wire_length_um,410097
