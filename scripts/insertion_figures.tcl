set kit_lists {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
set failures 0

proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

foreach name {TIC_ROOT TIC_INSERTION_CORNER TIC_INSERTION_ODB TIC_INSERTION_SPEF TIC_INSERTION_VIEW TIC_INSERTION_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
set corner $::env(TIC_INSERTION_CORNER)
if {![dict exists $kit_lists $corner]} {
    puts "FAIL: corner $corner is not one of [dict keys $kit_lists]"
    exit 1
}
set kit_list [dict get $kit_lists $corner]
foreach name [list $kit_list ADDITIONAL_LIBS] {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts "FAIL: $name is not set, so this script must run through the flow's make"
        exit 1
    }
}
set odb $::env(TIC_INSERTION_ODB)
set spef $::env(TIC_INSERTION_SPEF)
set view $::env(TIC_INSERTION_VIEW)
set source $::env(TIC_ROOT)/flow/tic_func.sdc
foreach file [list $odb $spef $view $source] {
    if {![file exists $file]} {
        puts "FAIL: no file $file"
        exit 1
    }
}
set out $::env(TIC_INSERTION_OUT)
file mkdir $out

# figures that the view states
set stream [open $view]
set text [read $stream]
close $stream
set stated {}
foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-0-9.]+)"\);}
    if {![regexp [string map [list TYPE $type] $pattern] $text -> rise fall]} {
        puts "FAIL: [file tail $view] has no $type arc of clk with a rise and a fall value"
        exit 1
    }
    dict set stated $type rise $rise
    dict set stated $type fall $fall
}
if {![regexp {mean ([0-9.]+) ps} $text -> stated_mean]} {
    puts "FAIL: the header of [file tail $view] states no mean insertion delay"
    exit 1
}

# libraries, database, parasitics
suppress_message STA 1212
foreach lib [concat $::env($kit_list) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $odb
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
if {[llength [$clock_net getITerms]] >= 100} {
    puts "FAIL: clk drives [llength [$clock_net getITerms]] pins in [file tail $odb], so it has no clock tree"
    exit 1
}

# The SDC is read as the views read it, without its driving cells and port delays. Its
# driving cell of clk and its derates are taken from it below.
set stream [open $source]
set lines [split [read $stream] "\n"]
close $stream
set kept {}
set clock_driver ""
set derates {}
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\s.*\[get_ports clk\]} $line]} {
        set clock_driver $line
    }
    if {[regexp {^\s*set_timing_derate\s} $line] || [regexp {^\s*set srams\s} $line]} {
        lappend derates $line
    }
    if {[regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay)\s} $line]} {
        continue
    }
    lappend kept $line
}
if {$clock_driver eq ""} {
    puts "FAIL: flow/tic_func.sdc sets no driving cell on clk"
    exit 1
}
if {![llength $derates]} {
    puts "FAIL: flow/tic_func.sdc sets no timing derate"
    exit 1
}
regexp {\-lib_cell\s+(\S+)} $clock_driver -> driver_cell
set scratch [expr {[info exists ::env(OBJECTS_DIR)] ? "$::env(OBJECTS_DIR)/insertion" : "$out/scratch"}]
file mkdir $scratch
set sdc $scratch/tic_insertion_func_$corner.sdc
set stream [open $sdc w]
puts $stream [join $kept "\n"]
close $stream

unset -nocomplain ::env(TIC_FREE_SCAN_EN)
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef
if {![get_property [get_clocks clk] is_propagated]} {
    puts "FAIL: clk is not propagated"
    exit 1
}
set fall_edge [sta::time_sta_ui [[sta::find_clock clk] time fall]]

# sinks
set kinds [dict create]
proc master_kind {master} {
    if {![dict exists $::kinds $master]} {
        set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
        if {$lib_cell eq ""} {
            set kind other
        } elseif {[get_property $lib_cell is_buffer]} {
            set kind buffer
        } elseif {[get_property $lib_cell is_inverter]} {
            set kind inverter
        } elseif {[string match ICG* $master]} {
            set kind gate
        } else {
            set kind other
        }
        dict set ::kinds $master $kind
    }
    return [dict get $::kinds $master]
}

set sinks [dict create register {} sram {} gate {}]
foreach pin [all_registers -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        dict lappend sinks register $pin
    }
}
set sram_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr sram_count
        foreach iterm [$inst getITerms] {
            set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin ne "NULL" && $pin ne "" && [$pin liberty_port] ne "NULL" && [get_property [$pin liberty_port] is_clock]} {
                dict lappend sinks sram $pin
            }
        }
    } elseif {[master_kind [$master getName]] eq "gate"} {
        dict lappend sinks gate [sta::find_pin "[$inst getName]/CLK"]
    }
}

# registers behind a clock gate, found by walking down from its output through buffers and inverters
set gated [dict create]
proc mark_gated {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set kind [master_kind [[$inst getMaster] getName]]
        if {$kind in {buffer inverter}} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    mark_gated [$output getNet]
                }
            }
        } else {
            dict set ::gated $iterm 1
        }
    }
}
foreach pin [dict get $sinks gate] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            mark_gated [$iterm getNet]
        }
    }
}
set registers [dict get $sinks register]
dict unset sinks register
dict set sinks gated {}
dict set sinks free {}
foreach pin $registers {
    dict lappend sinks [expr {[dict exists $gated [sta::sta_to_db_pin $pin]] ? "gated" : "free"}] $pin
}
set register_count [llength $registers]
set gated_count [llength [dict get $sinks gated]]
set sram_pin_count [llength [dict get $sinks sram]]
set gate_count [llength [dict get $sinks gate]]

# arrivals of the rising clk edge at every sink, late and early, in ps
proc measure {} {
    set found {}
    dict for {kind pins} $::sinks {
        foreach pin $pins {
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
                fail "[get_full_name $pin] has no propagated arrival of clk"
                continue
            }
            dict lappend found $kind [list $late $early]
        }
    }
    return $found
}

proc values {arrivals kinds side} {
    set result {}
    foreach kind $kinds {
        foreach pair [dict get $arrivals $kind] {
            lassign $pair late early
            lappend result [expr {$side eq "late" ? $late : ($late + $early) / 2.0}]
        }
    }
    return $result
}

proc summary {values} {
    if {![llength $values]} {
        return {0 0 0}
    }
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$total / [llength $values]}]]
}

# The timer puts the load-dependent delay of a driving cell on the wire from the port, so
# it is read at the pins that clk drives.
set clock_port [[sta::top_instance] find_pin clk]
proc entry {} {
    set late 0.0
    set early 0.0
    foreach iterm [$::clock_net getITerms] {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set late [expr {max($late, [get_property $pin arrival_max_rise])}]
        set early [expr {max($early, [get_property $pin arrival_min_rise])}]
    }
    return [list [get_property $::clock_port slew_max_rise] $late $early]
}

set states {}
proc state {name driver derated} {
    lappend ::states $name
    dict set ::state_driver $name $driver
    dict set ::state_derated $name $derated
    dict set ::state_arrivals $name [measure]
    dict set ::state_entry $name [entry]
}

# as the views measure it: ideal edge, derated
state ideal_derated "ideal edge" yes
set falls {}
foreach pin $registers {
    lappend falls [expr {([get_property $pin arrival_max_fall] + [get_property $pin arrival_min_fall]) / 2.0 - $fall_edge}]
}
set view_mean [mean_clock_arrival clk]

# The clock-tree path arcs are scalars, taken at no slew. These runs give the midway
# arrival at the slews of the views' clock index.
set slew_points {0 5 20 40 80}
set slew_figures {}
foreach slew [lrange $slew_points 1 end] {
    set_input_transition $slew [get_ports clk]
    dict set slew_figures $slew [summary [values [measure] {gated free} midway]]
}
set_input_transition 0 [get_ports clk]
dict set slew_figures 0 [summary [values [dict get $state_arrivals ideal_derated] {gated free} midway]]

unset_timing_derate
state ideal_underated "ideal edge" no

# as make clock_tree measures it: the SDC's driver, no derates
eval $clock_driver
state driver_underated $driver_cell no

# as make handoff measures it: the SDC's driver and derates
foreach line $derates {
    uplevel #0 $line
}
state driver_derated $driver_cell yes
set handoff_mean [mean_clock_arrival clk]

# report
set report {}
proc line {args} {
    lappend ::report [format {*}$args]
}
line "insertion delay of tic at %s: %s, %s, %s" $corner [file tail $odb] [file tail $spef] [file tail $view]
line "sinks: %d register clock pins (%d behind %d clock gates, %d free), %d clock pins on %d SRAMs, %d clock gate pins" \
    $register_count $gated_count $gate_count [expr {$register_count - $gated_count}] $sram_pin_count $sram_count $gate_count
line ""
line "%-18s %-7s %14s %14s %14s" "driver at clk" derates "slew at clk" "late at load" "early at load"
foreach name $states {
    lassign [dict get $state_entry $name] slew late early
    line "%-18s %-7s %11.1f ps %11.1f ps %11.1f ps" [dict get $state_driver $name] [dict get $state_derated $name] $slew $late $early
}
line "(arrival at the pins that clk drives)"

line ""
line "%-18s %-7s %-9s %5s %26s %26s" "" "" "" "" "late arrival (ps)" "midway arrival (ps)"
line "%-18s %-7s %-9s %5s %8s %8s %8s %8s %8s %8s" "driver at clk" derates sinks count min max mean min max mean
foreach name $states {
    foreach {label kinds} {gated gated free free registers {gated free} srams sram gates gate all {gated free sram}} {
        set row [list [dict get $state_driver $name] [dict get $state_derated $name] $label]
        foreach side {late midway} {
            set values [values [dict get $state_arrivals $name] $kinds $side]
            lappend row {*}[summary $values]
        }
        line "%-18s %-7s %-9s %5d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" {*}[linsert $row 3 [llength $values]]
    }
}
lassign [summary $falls] fall_min fall_max fall_mean
line "falling edge, ideal edge, derated, registers: midway %.1f to %.1f ps, mean %.1f ps" $fall_min $fall_max $fall_mean

# the three figures
proc figure {name kinds side index} {
    return [lindex [summary [values [dict get $::state_arrivals $name] $kinds $side]] $index]
}
set views_min [figure ideal_derated {gated free} midway 0]
set views_max [figure ideal_derated {gated free} midway 1]
set views_mean [figure ideal_derated {gated free} midway 2]
set clock_tree_max [figure driver_underated {gated free sram} late 1]
set handoff [figure driver_derated {gated free} midway 2]
line ""
line "make views (max_clock_tree_path rise): registers, midway, ideal edge, derated: %.2f ps (view %.2f)" \
    $views_max [dict get $stated max_clock_tree_path rise]
line "make views (min_clock_tree_path rise): %.2f ps (view %.2f)" $views_min [dict get $stated min_clock_tree_path rise]
line "make views (max_clock_tree_path fall): %.2f ps (view %.2f)" $fall_max [dict get $stated max_clock_tree_path fall]
line "make views (min_clock_tree_path fall): %.2f ps (view %.2f)" $fall_min [dict get $stated min_clock_tree_path fall]
line "make views (header mean): %.2f ps, mean_clock_arrival %.2f ps (view %.1f)" $views_mean $view_mean $stated_mean
line "make clock_tree (insertion delay): registers and SRAMs, late, %s, underated: %.2f ps" $driver_cell $clock_tree_max
line "mean of the max_clock_tree_path rise and fall values: %.2f ps" \
    [expr {([dict get $stated max_clock_tree_path rise] + [dict get $stated max_clock_tree_path fall]) / 2.0}]
line "make handoff (mean arrival): registers, midway, %s, derated: %.2f ps, mean_clock_arrival %.2f ps" \
    $driver_cell $handoff $handoff_mean

# largest arrival, one change at a time, from the views' figure to that of make clock_tree
set underated_midway [figure ideal_underated {gated free} midway 1]
set underated_late [figure ideal_underated {gated free} late 1]
set driver_late [figure driver_underated {gated free} late 1]
set driver_slew [lindex [dict get $state_entry driver_underated] 0]
set load_late [expr {[lindex [dict get $state_entry driver_underated] 1] - [lindex [dict get $state_entry ideal_underated] 1]}]
line ""
line "%-58s %9.2f ps" "views' max_clock_tree_path rise" $views_max
line "%-58s %+9.2f ps" "without the derates" [expr {$underated_midway - $views_max}]
line "%-58s %+9.2f ps" "late arrival in place of the midway one" [expr {$underated_late - $underated_midway}]
line "%-58s %+9.2f ps" "$driver_cell load-dependent delay at clk" $load_late
line "%-58s %+9.2f ps" [format "its %.1f ps slew at clk, through the tree" $driver_slew] \
    [expr {$driver_late - $underated_late - $load_late}]
line "%-58s %+9.2f ps" "SRAM clock pins counted" [expr {$clock_tree_max - $driver_late}]
line "%-58s %9.2f ps" "make clock_tree insertion delay" $clock_tree_max

# mean, from the views' header to the hand-off's
proc midway_entry {name} {
    lassign [dict get $::state_entry $name] slew late early
    return [expr {($late + $early) / 2.0}]
}
set load_midway [expr {[midway_entry driver_derated] - [midway_entry ideal_derated]}]
line ""
line "%-58s %9.2f ps" "views' mean" $views_mean
line "%-58s %+9.2f ps" "$driver_cell load-dependent delay at clk" $load_midway
line "%-58s %+9.2f ps" [format "its %.1f ps slew at clk, through the tree" $driver_slew] \
    [expr {$handoff - $views_mean - $load_midway}]
line "%-58s %9.2f ps" "make handoff mean" $handoff

line ""
line "%-14s %12s %12s" "slew at clk" "max ps" "mean ps"
foreach slew $slew_points {
    lassign [dict get $slew_figures $slew] low high mean
    line "%11s ps %12.2f %12.2f" $slew $high $mean
}
line "(ideal edge of this slew at clk, registers, midway, derated)"

# the reproduction of the view's own figures
foreach {label ours theirs} [list "max_clock_tree_path rise" $views_max [dict get $stated max_clock_tree_path rise] \
        "min_clock_tree_path rise" $views_min [dict get $stated min_clock_tree_path rise] \
        "max_clock_tree_path fall" $fall_max [dict get $stated max_clock_tree_path fall] \
        "min_clock_tree_path fall" $fall_min [dict get $stated min_clock_tree_path fall]] {
    if {abs($ours - $theirs) > 0.006} {
        fail [format "%s is %.2f ps here and %.2f ps in %s" $label $ours $theirs [file tail $view]]
    }
}
if {abs($views_mean - $stated_mean) > 0.051} {
    fail [format "the mean is %.2f ps here and %.1f ps in %s" $views_mean $stated_mean [file tail $view]]
}

set result $out/insertion_$corner.txt
set stream [open $result w]
puts $stream [join $report "\n"]
close $stream
puts [join $report "\n"]
puts "written $result"
if {$failures} {
    puts "insertion_figures $corner: $failures failures"
    exit 1
}
puts "insertion_figures $corner: passed"
