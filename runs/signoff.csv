name,figure,value
dlsync,bench_cycles,33963
dlsync,bench_steady_end_ns,31261.2
dlsync,bench_steady_start_ns,15392.9
dlsync,bench_strobe_latency_cycles,25
dlsync,bench_throughput_msps,983.04
dlsync,cell_area_um2,6762.79
dlsync,core_area_um2,32819.4
dlsync,die_area_um2,34425.6
dlsync,excepted_endpoints,711
dlsync,exceptions,26
dlsync,hold_slack_ns,0.008342
dlsync,logic_power_mw,10.4453
dlsync,max_delays_ns,2.941
dlsync,period_ns,0.941176
dlsync,power_mw,47.5897
dlsync,setup_slack_ns,0.046287
dlsync,synth_cells,35343
dlsync,timed_endpoints,39932
dlsync,wire_length_um,399181
