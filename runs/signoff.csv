name,figure,value
tic,bench_cycles,31451
tic,bench_spectrum_cycles,256
tic,bench_tx_latency_cycles,8
tic,bench_tx_samples_per_cycle,4
tic,cell_area_um2,6784.34
tic,core_area_um2,15348.2
tic,die_area_um2,16453.5
tic,excepted_endpoints,0
tic,exceptions,1
tic,hold_slack_ns,0.007484
tic,period_ns,1
tic,power_mw,56.0341
tic,setup_slack_ns,0.019663
tic,synth_cells,47438
tic,timed_endpoints,30554
tic,tx_latency_spread,0
tic,wire_length_um,206611
tic-alarm_mask,bench_cycles,31451
tic-alarm_mask,bench_spectrum_cycles,256
tic-alarm_mask,bench_tx_latency_cycles,8
tic-alarm_mask,bench_tx_samples_per_cycle,4
tic-alarm_mask,cell_area_um2,6801.44
tic-alarm_mask,core_area_um2,15348.2
tic-alarm_mask,die_area_um2,16453.5
tic-alarm_mask,excepted_endpoints,0
tic-alarm_mask,exceptions,1
tic-alarm_mask,hold_slack_ns,0.004695
tic-alarm_mask,period_ns,1
tic-alarm_mask,power_mw,56.0061
tic-alarm_mask,setup_slack_ns,0.05478
tic-alarm_mask,synth_cells,47541
tic-alarm_mask,timed_endpoints,30524
tic-alarm_mask,tx_latency_spread,0
tic-alarm_mask,wire_length_um,207778
