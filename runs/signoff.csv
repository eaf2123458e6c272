name,figure,value
fgm,bench_client_blocks_per_kcycle,421.4
fgm,bench_cycles,356068
fgm,bench_group_blocks_per_kcycle,1059.3
fgm,bench_measure_end_ns,234391
fgm,bench_measure_start_ns,209761
fgm,bench_probe_client_blocks_per_kcycle,0
fgm,bench_probe_group_blocks_per_kcycle,637.7
fgm,cell_area_um2,22934.8
fgm,core_area_um2,49489.1
fgm,die_area_um2,50496.8
fgm,die_aspect,1.79157
fgm,excepted_endpoints,2812
fgm,exceptions,14
fgm,hold_slack_ns,0.005635
fgm,max_delays_ns,0.6779
fgm,multicycles,-1
fgm,period_ns,0.6779
fgm,power_mw,202.929
fgm,setup_slack_ns,0.006812
fgm,synth_cells,117118
fgm,timed_endpoints,143238
fgm,wire_length_um,945612
