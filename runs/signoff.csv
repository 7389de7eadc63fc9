name,figure,value
tic,bench_cycles,31451
tic,bench_spectrum_cycles,256
tic,bench_tx_latency_cycles,8
tic,bench_tx_samples_per_cycle,4
tic,cell_area_um2,6163.9
tic,core_area_um2,14260.9
tic,die_area_um2,15327.2
tic,excepted_endpoints,0
tic,exceptions,1
tic,hold_slack_ns,0.00799
tic,period_ns,1
tic,power_mw,53.0312
tic,setup_slack_ns,0.03994
tic,synth_cells,43284
tic,timed_endpoints,29478
tic,tx_latency_spread,0
tic,wire_length_um,188690
