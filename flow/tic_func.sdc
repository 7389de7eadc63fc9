set period 1000

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# scan_en is 0 in functional operation, so the scan muxes and the clock gates' test enables
# hold still. The flow sets TIC_FREE_SCAN_EN to leave it free, so that its net gets a buffer
# tree and the shift paths get hold repair.
if {![info exists ::env(TIC_FREE_SCAN_EN)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 20 [get_ports {dac_data[*] dac_valid}]
set_load 5 [get_ports {east_* scan_out[*]}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have a typical view only
set srams [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# north: upconverter, reset, instance ID and scan
set north_inputs [get_ports {up_data[*] up_valid rst_n instance_id[*] scan_en scan_in[*]}]
set_input_delay {*}$outside -max 400 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# south: DAC
set_input_delay {*}$outside -max 650 [get_ports {dac_alarm[*]}]
set_input_delay {*}$outside -min 0 [get_ports {dac_alarm[*]}]
set_output_delay {*}$outside -max 650 [get_ports {dac_data[*] dac_valid}]
set_output_delay {*}$outside -min 0 [get_ports {dac_data[*] dac_valid}]

# west in, east out
set_input_delay {*}$outside -max 450 [get_ports {west_*}]
set_input_delay {*}$outside -min 0 [get_ports {west_*}]
set_output_delay {*}$outside -max 450 [get_ports {east_*}]
set_output_delay {*}$outside -min 0 [get_ports {east_*}]
