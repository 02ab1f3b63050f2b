name,figure,value
beam_partition,bench_cycles_per_vector,8
beam_partition,bench_latency_cycles,15
beam_partition,bench_refresh_cycles,6239
beam_partition,cell_area_um2,2608.6
beam_partition,core_area_um2,9173.74
beam_partition,die_area_um2,9622.8
beam_partition,excepted_endpoints,0
beam_partition,exceptions,2
beam_partition,hold_slack_ns,0.005355
beam_partition,period_ns,0.8888
beam_partition,power_mw,31.1431
beam_partition,setup_slack_ns,0.050288
beam_partition,synth_cells,17953
beam_partition,timed_endpoints,6890
beam_partition,wire_length_um,100198
precoder,bench_cycles_per_vector,8
precoder,bench_latency_cycles,15
precoder,bench_refresh_cycles,6239
precoder,cell_area_um2,5276.94
precoder,core_area_um2,97153.2
precoder,die_area_um2,98504.4
precoder,excepted_endpoints,6943
precoder,exceptions,4
precoder,hold_slack_ns,0.006098
precoder,period_ns,0.8888
precoder,power_mw,274.611
precoder,setup_slack_ns,0.008622
precoder,synth_cells,31256
precoder,timed_endpoints,23463
precoder,wire_length_um,294516
precoder_eco,bench_cycles_per_vector,8
precoder_eco,bench_latency_cycles,15
precoder_eco,bench_refresh_cycles,6239
precoder_eco,cell_area_um2,5281.56
precoder_eco,core_area_um2,97153.2
precoder_eco,die_area_um2,98504.4
precoder_eco,excepted_endpoints,6960
precoder_eco,exceptions,4
precoder_eco,hold_slack_ns,0.00591
precoder_eco,period_ns,0.8888
precoder_eco,power_mw,274.536
precoder_eco,setup_slack_ns,0.010405
precoder_eco,synth_cells,31244
precoder_eco,timed_endpoints,23508
precoder_eco,wire_length_um,300928
