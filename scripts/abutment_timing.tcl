foreach lib $::env(TIC_PAIR_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(TIC_PAIR_VERILOG) {
    read_verilog $netlist
}
link_design tic_pair

# Loads at the pair's own outputs, as the block is timed. They go in ahead of the parasitics,
# since a load set later is not seen by nets already reduced.
set_load 20 [get_ports {u_west_dac_data[*] u_west_dac_valid u_east_dac_data[*] u_east_dac_valid}]
set_load 5 [get_ports {east_* u_west_scan_out[*] u_east_scan_out[*]}]

# Each instance gets the block's own parasitics. A net that crosses the boundary keeps only one
# side's half from those, so the joint and clock nets are then read again, joined at the edge.
if {$::env(TIC_PAIR_SPEF) ne ""} {
    foreach instance {u_west u_east} {
        read_spef -path $instance $::env(TIC_PAIR_SPEF)
    }
    read_spef $::env(TIC_PAIR_JOINT_SPEF)
}

# func clock, as the block is timed
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
# A view counts its own insertion delay into its arcs only with the clock propagated. Flat,
# a database without a tree is timed with an ideal clock.
if {$::env(TIC_PAIR_SPEF) eq "" || $::env(TIC_PAIR_TREE_BUILT)} {
    set_propagated_clock [get_clocks clk]
}
set_case_analysis 0 [get_ports {u_west_scan_en u_east_scan_en}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set srams [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_128x64 */fakeram7_256x32}]
if {[llength $srams]} {
    set_timing_derate -early 0.90 -cell_delay $srams
    set_timing_derate -late 1.10 -cell_delay $srams
}

# every bit across the joint
set launch_pins [get_pins u_west/east_*]
set capture_pins {}
foreach pin $launch_pins {
    set launch [get_full_name $pin]
    regsub {^u_west/east_} $launch u_east/west_ capture
    set partner [get_pins -quiet $capture]
    if {[llength $partner] != 1} {
        puts "joint $launch has no partner $capture"
        continue
    }
    lappend capture_pins $partner
    # The joint net carries nothing else, so a path through the capture pin crosses it. A second
    # -through on the launch pin would match nothing flat, since both pins sit on one wire edge.
    foreach {check side} {setup max hold min} {
        set paths [find_timing_paths -through $partner -path_delay $side -group_path_count 1]
        if {[llength $paths] == 0} {
            puts "joint $check $launch $capture none"
            continue
        }
        set path [lindex $paths 0]
        set source none
        foreach step [lreverse [[$path path] pins]] {
            if {[string match u_west/* [get_full_name $step]]} {
                set source [get_full_name $step]
                break
            }
        }
        puts [format "joint %s %s %s %.2f %s" $check $launch $capture [sta::time_sta_ui [$path slack]] $source]
    }
}

# worst path of each check
foreach side {max min} {
    report_checks -through $capture_pins -path_delay $side -format full_clock_expanded \
        -fields {slew cap} -digits 1
}
