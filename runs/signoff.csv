name,figure,value
fgm,bench_client_blocks_per_kcycle,421.4
fgm,bench_cycles,356068
fgm,bench_group_blocks_per_kcycle,1059.3
fgm,bench_measure_end_ns,234391
fgm,bench_measure_start_ns,209761
fgm,bench_probe_client_blocks_per_kcycle,0
fgm,bench_probe_group_blocks_per_kcycle,637.7
fgm,cell_area_um2,23728.6
fgm,core_area_um2,49456.8
fgm,die_area_um2,50464.3
fgm,die_aspect,1.79273
fgm,excepted_endpoints,2812
fgm,exceptions,14
fgm,hold_slack_ns,0.005263
fgm,max_delays_ns,0.6779
fgm,multicycles,-1
fgm,period_ns,0.6779
fgm,power_mw,204.418
fgm,setup_slack_ns,0.017811
fgm,synth_cells,122517
fgm,timed_endpoints,146222
fgm,wire_length_um,961829
fgm-eco,bench_client_blocks_per_kcycle,421.4
fgm-eco,bench_cycles,356068
fgm-eco,bench_group_blocks_per_kcycle,1059.3
fgm-eco,bench_measure_end_ns,234391
fgm-eco,bench_measure_start_ns,209761
fgm-eco,bench_probe_client_blocks_per_kcycle,0
fgm-eco,bench_probe_group_blocks_per_kcycle,637.7
fgm-eco,cell_area_um2,23325.3
fgm-eco,core_area_um2,49456.8
fgm-eco,die_area_um2,50464.3
fgm-eco,die_aspect,1.79273
fgm-eco,excepted_endpoints,2812
fgm-eco,exceptions,14
fgm-eco,hold_slack_ns,0.005683
fgm-eco,max_delays_ns,0.6779
fgm-eco,multicycles,-1
fgm-eco,period_ns,0.6779
fgm-eco,power_mw,204.46
fgm-eco,setup_slack_ns,0.00886
fgm-eco,synth_cells,119540
fgm-eco,timed_endpoints,144478
fgm-eco,wire_length_um,1.00418e+06
