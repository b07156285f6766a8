name,figure,value
tfec_slice,bench_client_gbps,40.281
tfec_slice,bench_cycles,39767
tfec_slice,bench_power_from_ns,12468
tfec_slice,bench_power_to_ns,32123.6
tfec_slice,cell_area_um2,7146.39
tfec_slice,core_area_um2,50194.4
tfec_slice,core_aspect,1.6
tfec_slice,die_area_um2,52222.1
tfec_slice,excepted_endpoints,4684
tfec_slice,exceptions,28
tfec_slice,hold_slack_ns,0.001273
tfec_slice,max_delays_ns,9.13
tfec_slice,period_ns,0.93
tfec_slice,power_mw,53.414
tfec_slice,setup_slack_ns,0.057705
tfec_slice,synth_cells,50555
tfec_slice,timed_endpoints,35930
tfec_slice,wire_length_um,390144
tfec_slice_eco,bench_client_gbps,40.281
tfec_slice_eco,bench_cycles,39767
tfec_slice_eco,bench_power_from_ns,12468
tfec_slice_eco,bench_power_to_ns,32123.6
tfec_slice_eco,cell_area_um2,7183.87
tfec_slice_eco,core_area_um2,50194.4
tfec_slice_eco,core_aspect,1.6
tfec_slice_eco,die_area_um2,52222.1
tfec_slice_eco,excepted_endpoints,4856
tfec_slice_eco,exceptions,34
tfec_slice_eco,hold_slack_ns,0.001273
tfec_slice_eco,max_delays_ns,9.13
tfec_slice_eco,period_ns,0.93
tfec_slice_eco,power_mw,53.4294
tfec_slice_eco,setup_slack_ns,0.057638
tfec_slice_eco,synth_cells,50792
tfec_slice_eco,timed_endpoints,36168
tfec_slice_eco,wire_length_um,392025
tfec_slice_eco13,bench_client_gbps,40.281
tfec_slice_eco13,bench_cycles,39767
tfec_slice_eco13,bench_power_from_ns,12468
tfec_slice_eco13,bench_power_to_ns,32123.6
tfec_slice_eco13,cell_area_um2,7184.72
tfec_slice_eco13,core_area_um2,50194.4
tfec_slice_eco13,core_aspect,1.6
tfec_slice_eco13,die_area_um2,52222.1
tfec_slice_eco13,excepted_endpoints,4874
tfec_slice_eco13,exceptions,36
tfec_slice_eco13,hold_slack_ns,0.001272
tfec_slice_eco13,max_delays_ns,9.53
tfec_slice_eco13,period_ns,0.93
tfec_slice_eco13,power_mw,53.4299
tfec_slice_eco13,setup_slack_ns,0.057719
tfec_slice_eco13,synth_cells,50902
tfec_slice_eco13,timed_endpoints,36172
tfec_slice_eco13,wire_length_um,392340
tfec_slice_eco14,bench_client_gbps,40.281
tfec_slice_eco14,bench_cycles,39767
tfec_slice_eco14,bench_power_from_ns,12468
tfec_slice_eco14,bench_power_to_ns,32123.6
tfec_slice_eco14,cell_area_um2,7189.91
tfec_slice_eco14,core_area_um2,50194.4
tfec_slice_eco14,core_aspect,1.6
tfec_slice_eco14,die_area_um2,52222.1
tfec_slice_eco14,excepted_endpoints,4876
tfec_slice_eco14,exceptions,36
tfec_slice_eco14,hold_slack_ns,0.001384
tfec_slice_eco14,max_delays_ns,9.53
tfec_slice_eco14,period_ns,0.93
tfec_slice_eco14,power_mw,53.4333
tfec_slice_eco14,setup_slack_ns,0.05752
tfec_slice_eco14,synth_cells,50832
tfec_slice_eco14,timed_endpoints,36176
tfec_slice_eco14,wire_length_um,393020
