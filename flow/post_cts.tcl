source $::env(TIC_ROOT)/flow/clock_common.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# memories
# Each memory gets a buffer of its own beside its clock pins, fed from the net above the
# nearest register leaf, so that it sees as many stages as the registers.
if {![info exists ::tic_memory_clock_pins] || [llength $::tic_memory_clock_pins] == 0} {
    utl::error FLW 950 "no memory clock pins were held back before the tree"
}
set leaves {}
foreach buffer $::tic_free_buffers {
    lappend leaves {*}[tic_clock_leaves [tic_output_net $buffer]]
}
set memory_pins [dict create]
foreach name $::tic_memory_clock_pins {
    dict lappend memory_pins [[[$block findITerm $name] getInst] getName] $name
}
dict for {memory names} $memory_pins {
    set box [[$block findITerm [lindex $names 0]] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
        set location [$leaf getLocation]
        set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set parent [[$best findITerm A] getNet]
    set pins {}
    foreach name $names {
        [$block findITerm $name] connect $parent
        lappend pins [get_pins $name]
    }
    estimate_parasitics -placement
    set location [list [expr {$pin_x / double($dbu) + 1.0}] [expr {$pin_y / double($dbu)}]]
    insert_buffer -load_pins $pins -buffer_cell BUFx8_ASAP7_75t_L -location $location \
        -buffer_name clk_memory_buffer -net_name clk_memory
    puts [format "clock: %s from %s, leaf %.1f um away" $memory [$parent getName] [expr {$best_distance / double($dbu)}]]
}
global_connect

# timing with the built tree
set ::clock_tree_built 1
source $::env(TIC_SDC)
estimate_parasitics -placement

# branch balance
# Each branch below the gate level is built alone, so their delays differ. Buffers in front
# of the faster branches bring the median arrival of each branch to the slowest one's.
set roots {}
foreach buffer $::tic_free_buffers {
    lappend roots [$buffer findITerm A]
}
foreach inst [$block getInsts] {
    if {[tic_is_clock_gate $inst]} {
        lappend roots [$inst findITerm CLK]
    }
}

proc branch_median {root} {
    set arrivals {}
    foreach iterm [tic_clock_sinks [tic_output_net [$root getInst]]] {
        lappend arrivals [get_property [get_pins [tic_iterm_name $iterm]] arrival_max_rise]
    }
    set arrivals [lsort -real $arrivals]
    return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

set target -1e9
foreach root $roots {
    set median [branch_median $root]
    puts [format "clock: branch %s median %.1f ps" [tic_iterm_name $root] $median]
    set target [expr {max($target, $median)}]
}

set pads 0
foreach root $roots {
    set name [tic_iterm_name $root]
    set location [[$root getInst] getLocation]
    set x [expr {[lindex $location 0] / double($dbu)}]
    set y [expr {[lindex $location 1] / double($dbu) - 1.0}]
    set step 0.0
    while {1} {
        set median [branch_median $root]
        if {$target - $median < max(5.0, $step / 2.0)} {
            break
        }
        if {$pads >= 60} {
            utl::error FLW 952 "more than 60 pad buffers in the clock branches"
        }
        incr pads
        insert_buffer -load_pins [get_pins $name] -buffer_cell BUFx4_ASAP7_75t_L -location [list $x $y] \
            -buffer_name clk_pad_buffer -net_name clk_pad
        estimate_parasitics -placement
        set step [expr {[branch_median $root] - $median}]
        if {$step < 1.0} {
            utl::error FLW 951 "a pad in front of $name adds no delay"
        }
    }
    puts [format "clock: branch %s median %.1f ps after pads" $name [branch_median $root]]
}
puts "clock: $pads pad buffers"

# outliers
# The tree builder hangs a few registers on upper levels, and a memory whose leaf lies below
# a padded branch sees those pads too. A register more than 40 ps ahead of the median gets
# pads of its own, and a memory buffer more than 30 ps behind it is fed from one net higher.
proc tree_sinks {roots} {
    set sinks {}
    foreach root $roots {
        lappend sinks {*}[tic_clock_sinks [tic_output_net [$root getInst]]]
    }
    return $sinks
}

proc sink_arrival {iterm} {
    get_property [get_pins [tic_iterm_name $iterm]] arrival_max_rise
}

set arrivals {}
foreach iterm [tree_sinks $roots] {
    if {[tic_is_register [$iterm getInst]]} {
        lappend arrivals [sink_arrival $iterm]
    }
}
set arrivals [lsort -real $arrivals]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
puts [format "clock: register median %.1f ps, from %.1f to %.1f ps" $median [lindex $arrivals 0] [lindex $arrivals end]]

set early 0
foreach iterm [tree_sinks $roots] {
    set inst [$iterm getInst]
    if {![tic_is_register $inst]} {
        continue
    }
    set name [tic_iterm_name $iterm]
    set location [$inst getLocation]
    set location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
    for {set count 0} {$count < 3 && [sink_arrival $iterm] < $median - 40.0} {incr count} {
        insert_buffer -load_pins [get_pins $name] -buffer_cell BUFx4_ASAP7_75t_L -location $location \
            -buffer_name clk_pad_buffer -net_name clk_pad
        estimate_parasitics -placement
        incr early
    }
    if {$count > 0} {
        puts [format "clock: %s %d pads, now %.1f ps" $name $count [sink_arrival $iterm]]
    }
}

foreach inst [$block getInsts] {
    if {![string match *clk_memory_buffer* [$inst getName]]} {
        continue
    }
    set output [tic_output_net $inst]
    set pin [lindex [tic_clock_sinks $output] 0]
    while {[sink_arrival $pin] > $median + 30.0} {
        set net [[$inst findITerm A] getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![tic_is_clock_buffer $driver] || [string match *clk_free_buffer* [$driver getName]] \
            || [string match *clk_port_buffer* [$driver getName]]} {
            break
        }
        set before [sink_arrival $pin]
        [$inst findITerm A] connect [[$driver findITerm A] getNet]
        estimate_parasitics -placement
        puts [format "clock: %s moved above %s, %.1f to %.1f ps" [$inst getName] [$driver getName] $before [sink_arrival $pin]]
    }
}
puts "clock: $early pads on early registers"

detailed_placement
estimate_parasitics -placement

# repair with the tree's latencies
repair_timing_helper
detailed_placement
check_placement -verbose
