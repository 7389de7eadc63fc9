# Bembridge-TIC limits, from the specification

kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeregfile_128x64 = 3.0, fakeregfile_64x64 = 3.0, fakeram7_128x64 = 3.0, fakeram7_256x32 = 3.0 }

# clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# clock port driver, every mode
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_L"

# north: upconverter samples
[[timing.port]]
name = ["up_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_L"

# south: DAC data out and alarms in
[[timing.port]]
name = ["dac_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 20.0

# west in: observation bus, packet stream, frame strobe
[[timing.port]]
name = ["west_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"

# east out: the same, toward the next instance
[[timing.port]]
name = ["east_*"]
modes = ["func"]
output_ns = [0.0, 0.45]
load_ff = 5.0

# reset, instance ID and scan ports in func
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# throughput and latency, from the workload run
[[goal]]
figure = "bench_tx_samples_per_cycle"
min = 4.0

[[goal]]
figure = "bench_spectrum_cycles"
max = 256.0

[[goal]]
figure = "bench_max_tx_latency_cycles"
max = 8.0

[[goal]]
figure = "tx_latency_spread"
value = "bench_max_tx_latency_cycles - bench_min_tx_latency_cycles"
max = 0.0

# outline at 1:1.4 and 54 % starting utilization, from the frozen RTL's synthesis
[[goal]]
figure = "die_area_um2"
max = 17600.0
