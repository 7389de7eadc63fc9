name,figure,value
tic,bench_cycles,31451
tic,bench_spectrum_cycles,256
tic,bench_tx_latency_cycles,8
tic,bench_tx_samples_per_cycle,4
tic,cell_area_um2,7313.3
tic,core_area_um2,16409.5
tic,die_area_um2,17551.9
tic,excepted_endpoints,0
tic,exceptions,1
tic,hold_slack_ns,0.007631
tic,period_ns,1
tic,power_mw,58.065
tic,setup_slack_ns,0.087392
tic,synth_cells,53641
tic,timed_endpoints,29992
tic,tx_latency_spread,0
tic,wire_length_um,227981
