name,figure,value
tfec_slice,bench_client_gbps,40.281
tfec_slice,bench_cycles,39767
tfec_slice,bench_power_from_ns,12468
tfec_slice,bench_power_to_ns,32123.6
tfec_slice,cell_area_um2,7150.66
tfec_slice,core_area_um2,50194.4
tfec_slice,core_aspect,1.6
tfec_slice,die_area_um2,52222.1
tfec_slice,excepted_endpoints,3304
tfec_slice,exceptions,28
tfec_slice,hold_slack_ns,0.003146
tfec_slice,max_delays_ns,9.13
tfec_slice,period_ns,0.93
tfec_slice,power_mw,53.7141
tfec_slice,setup_slack_ns,0.027748
tfec_slice,synth_cells,50959
tfec_slice,timed_endpoints,34958
tfec_slice,wire_length_um,444027
