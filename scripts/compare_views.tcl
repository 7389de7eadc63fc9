foreach lib $::env(TIC_COMPARE_LIBS) {
    read_liberty $lib
}
read_db $::env(TIC_COMPARE_ODB)
set ::clock_tree_built 1

# scan_en is left free, as the views are written
set ::env(TIC_FREE_SCAN_EN) 1
read_sdc $::env(TIC_COMPARE_SDC)

# Every port is timed from or to an edge at the clk pin, with no uncertainty, as the views count.
set_clock_uncertainty 0 [get_clocks clk]
set period [sta::time_sta_ui [[sta::find_clock clk] period]]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk $outputs
foreach port $outputs {
    puts [format "load %s %.4f" [get_full_name $port] [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]]
}

# mean register clock arrival from an ideal edge
set_input_transition 0 [get_ports clk]
read_spef $::env(TIC_COMPARE_SPEF)
puts [format "insertion mean %.3f" [mean_clock_arrival clk]]

# each condition, with the parasitics read again after its slews are set
foreach {condition clock_slew data_slew} $::env(TIC_COMPARE_CONDITIONS) {
    set_input_transition $clock_slew [get_ports clk]
    set_input_transition $data_slew $inputs
    read_spef $::env(TIC_COMPARE_SPEF)
    puts "condition $condition $clock_slew $data_slew"

    # setup slack is the period less the constraint or the late arrival, hold slack the early
    # arrival or the constraint's negative
    foreach port $inputs {
        set name [get_full_name $port]
        foreach rf {rise fall} {
            foreach {side check} {max setup min hold} {
                set ends [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
                if {![llength $ends]} {
                    puts "flat $condition $name $rf $check none"
                    continue
                }
                set slack [tcl::mathfunc::min {*}[lmap end $ends {sta::time_sta_ui [$end slack]}]]
                puts [format "flat %s %s %s %s %.3f" $condition $name $rf $check \
                    [expr {$side eq "max" ? $period - $slack : -$slack}]]
            }
        }
    }
    foreach port $outputs {
        set name [get_full_name $port]
        foreach rf {rise fall} {
            foreach side {max min} {
                set ends [find_timing_paths -${rf}_to $port -path_delay $side -group_path_count 1]
                if {![llength $ends]} {
                    puts "flat $condition $name $rf $side none"
                    continue
                }
                set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
                puts [format "flat %s %s %s %s %.3f" $condition $name $rf $side \
                    [expr {$side eq "max" ? $period - $slack : $slack}]]
            }
        }
    }
}
puts "flat done"
