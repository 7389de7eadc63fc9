set root [file dirname [file dirname [file normalize [info script]]]]
set results $root/build/flow/results/asap7/tic/base

# corner of this session
set corner $::env(TIC_VIEW_CORNER)
set kit_lists {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
if {![dict exists $kit_lists $corner]} {
    error "TIC_VIEW_CORNER is $corner, not one of [dict keys $kit_lists]"
}
set kit_list [dict get $kit_lists $corner]
foreach name [list $kit_list ADDITIONAL_LIBS] {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "$name is not set: run this script through the flow's make, which sets the platform's libraries"
    }
}

set out [expr {[info exists ::env(TIC_VIEWS)] ? $::env(TIC_VIEWS) : "$root/build/views"}]
set scratch [expr {[info exists ::env(OBJECTS_DIR)] ? "$::env(OBJECTS_DIR)/views" : "$out/scratch"}]
file mkdir $out $scratch

# newest database unless one is named
if {[info exists ::env(TIC_VIEW_ODB)] && $::env(TIC_VIEW_ODB) ne ""} {
    set odb $::env(TIC_VIEW_ODB)
} else {
    set odb ""
    foreach stem {6_final 5_route 4_cts 3_place} {
        if {[file exists $results/$stem.odb]} {
            set odb $results/$stem.odb
            break
        }
    }
}
if {$odb eq "" || ![file exists $odb]} {
    error "no database to write views from ($odb)"
}
if {[info exists ::env(TIC_VIEW_SPEF)] && $::env(TIC_VIEW_SPEF) ne ""} {
    set spef $::env(TIC_VIEW_SPEF)
} elseif {[file tail $odb] eq "6_final.odb" && [file exists [file rootname $odb].spef]} {
    set spef [file rootname $odb].spef
} else {
    set spef ""
}
if {$spef ne "" && ![file exists $spef]} {
    error "no parasitics at $spef"
}
set parasitics [expr {$spef ne "" ? [file tail $spef] : "placement estimate"}]

# libraries and database
foreach lib [concat $::env($kit_list) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $odb
set block [ord::get_db_block]

# Before the tree the clock port drives thousands of register pins, after it a few buffers.
set clock_sinks [llength [[[$block findBTerm clk] getNet] getITerms]]
set ::clock_tree_built [expr {$clock_sinks < 100}]

# The SDC is read without its driving cells and port delays. A driving cell's own delay would
# count into every arc from its port, and the port delays, which count from the registers' mean
# clock arrival, are replaced below by delays at the clk pin.
set stream [open $root/flow/tic_func.sdc]
set lines [split [read $stream] "\n"]
close $stream
set kept {}
set dropped {}
foreach line $lines {
    if {[regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay)\s} $line -> command]} {
        dict incr dropped $command
        continue
    }
    lappend kept $line
}
foreach command {set_driving_cell set_input_delay set_output_delay} {
    if {![dict exists $dropped $command]} {
        error "flow/tic_func.sdc has no $command line to leave out"
    }
}
if {[regexp {set_driving_cell|set_input_delay|set_output_delay|set_input_transition} [join $kept "\n"]]} {
    error "flow/tic_func.sdc sets a driver or port delay that this script can't leave out"
}
set sdc $scratch/tic_views_func_$corner.sdc
set stream [open $sdc w]
puts $stream [join $kept "\n"]
close $stream

# scan_en is left free so that the views keep its arcs to the scan enables. Its arcs do not depend
# on the period, so one view serves shift too, and in func the chip's case analysis removes them.
set ::env(TIC_FREE_SCAN_EN) 1
read_sdc $sdc

# Uncertainty is the chip's to add, so the arcs carry none.
set_clock_uncertainty 0 [get_clocks clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk $outputs

# A load set after the parasitics are read is timed wrongly until they are read again, so they
# are read after every change of load or slew.
proc read_parasitics {} {
    if {$::spef ne ""} {
        read_spef $::spef
    } else {
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement
    }
}
read_parasitics

puts [format "view %s: %s, %s, %s clocks" $corner [file tail $odb] $parasitics \
    [expr {$::clock_tree_built ? "propagated" : "ideal"}]]
if {!$::clock_tree_built} {
    error "[file tail $odb] has no clock tree, and the views state its insertion delay"
}

# insertion delay from an ideal edge at clk, midway between the early and the late arrival
lassign [::clock_arrival::measure clk] name registers means
set insertion {rise {} fall {}}
dict for {pin corners} $registers {
    dict lappend insertion rise [sta::time_sta_ui [lindex [dict values $corners] 0]]
    set falling [::clock_arrival::at_vertex [lindex [$pin vertices] 0] fall 1]
    if {![dict exists $falling clk]} {
        error "no falling clk edge reaches [get_full_name $pin]"
    }
    dict lappend insertion fall [sta::time_sta_ui [lindex [dict values [dict get $falling clk]] 0]]
}
set mean_insertion [mean_clock_arrival clk]
foreach edge {rise fall} {
    set values [dict get $insertion $edge]
    dict set insertion $edge [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
lassign [dict get $insertion rise] insertion_min insertion_max
puts [format "view %s: clock insertion delay %.1f to %.1f ps, mean %.1f ps, over %d registers" \
    $corner $insertion_min $insertion_max $mean_insertion [dict size $registers]]

# The tool's own model gives the cell, its pins, buses and capacitances. Its arcs are replaced,
# because it times them without the SDC's derates and with one clock-to-output for early and late.
set skeleton $scratch/tic_${corner}_skeleton.lib
write_timing_model -library_name tic_$corner -cell_name tic $skeleton

# table points: clock slew at clk, data slew at the inputs, load at the outputs
set clock_slews {5 20 40 80}
set data_slews {5 10 20 40 80 160 320}
set loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}
set clock_reference 1
set data_reference 2
if {[llength $data_slews] != [llength $loads]} {
    error "each run takes one data slew and one load, so the two lists must be as long"
}

# The chip derates the clock-to-output arcs by its own 5 %, so they are written without it.
set chip_derate {max 1.05 min 0.95}

# setup and hold constraint of one input edge, from the derated data and capture clock paths
proc input_figures {port rf} {
    set found {}
    foreach side {max min} {
        set worst ""
        foreach end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            set role [$end check_role]
            if {$role ni {setup hold "clock gating setup" "clock gating hold"}} {
                error "[get_full_name $port] $rf: a $role check at [get_full_name [$end pin]] has no arc in the view"
            }
            if {[[$end target_clk_edge] transition] ne "^"} {
                error "[get_full_name $port] $rf: [get_full_name [$end pin]] is captured on a falling clk edge"
            }
            set arrival [sta::time_sta_ui [$end data_arrival_time]]
            set clock [sta::time_sta_ui [$end target_clk_delay]]
            set margin [sta::time_sta_ui [$end margin]]
            set value [expr {$side eq "max" ? $arrival - $clock + $margin : $clock + $margin - $arrival}]
            if {$worst eq "" || $value > $worst} {
                set worst $value
            }
        }
        if {$worst ne ""} {
            dict set found [expr {$side eq "max" ? "setup" : "hold"}] $worst
        }
    }
    return $found
}

# late and early clock-to-output of one output edge, taken back through the chip's derate
proc output_figures {port rf} {
    set found {}
    foreach side {max min} {
        set ends [find_timing_paths -${rf}_to $port -path_delay $side -group_path_count 1]
        if {![llength $ends]} {
            continue
        }
        set end [lindex $ends 0]
        set path [$end path]
        if {![regexp {^\S+ \S+ \S+ clk \^ } [$path tag]]} {
            error "[get_full_name $port] $rf: the path is not launched by a rising clk edge ([$path tag])"
        }
        set vertex [lindex [[$path pin] vertices] 0]
        dict set found $side [expr {[sta::time_sta_ui [$end data_arrival_time]] / [dict get $::chip_derate $side]}]
        dict set found slew_$side [sta::time_sta_ui [$vertex slew $rf $side]]
    }
    if {[dict size $found] == 0} {
        return {}
    }
    if {![dict exists $found max] || ![dict exists $found min]} {
        error "[get_full_name $port] $rf: a late or an early path is missing"
    }
    return $found
}

# one timing run
proc sweep {clock_slew data_slew load} {
    set_input_transition $clock_slew [get_ports clk]
    set_input_transition $data_slew $::inputs
    set_load $load $::outputs
    read_parasitics
    set found {}
    foreach port $::inputs {
        foreach rf {rise fall} {
            dict for {check value} [input_figures $port $rf] {
                dict set found [get_full_name $port] $rf $check $value
            }
        }
    }
    foreach port $::outputs {
        foreach rf {rise fall} {
            dict for {key value} [output_figures $port $rf] {
                dict set found [get_full_name $port] $rf $key $value
            }
        }
    }
    return $found
}

# Data slew and load are swept at one clock slew, and the clock slew at one data slew and load.
# Clock and data paths share no stage, so the two sets of runs add.
set clock_fixed [lindex $clock_slews $clock_reference]
set runs {}
for {set index 0} {$index < [llength $loads]} {incr index} {
    set start [clock seconds]
    dict set runs $clock_reference,$index [sweep $clock_fixed [lindex $data_slews $index] [lindex $loads $index]]
    puts [format "view %s: clk slew %s ps, data slew %s ps, load %s fF, %d s" $corner $clock_fixed \
        [lindex $data_slews $index] [lindex $loads $index] [expr {[clock seconds] - $start}]]
}
for {set index 0} {$index < [llength $clock_slews]} {incr index} {
    if {$index == $clock_reference} {
        continue
    }
    set start [clock seconds]
    dict set runs $index,$data_reference [sweep [lindex $clock_slews $index] [lindex $data_slews $data_reference] \
        [lindex $loads $data_reference]]
    puts [format "view %s: clk slew %s ps, data slew %s ps, load %s fF, %d s" $corner [lindex $clock_slews $index] \
        [lindex $data_slews $data_reference] [lindex $loads $data_reference] [expr {[clock seconds] - $start}]]
}

# A port with no path would be written as a pin without arcs, which a chip reads as untimed.
set reference_run [dict get $runs $clock_reference,0]
foreach {ports keys} [list $inputs {setup hold} $outputs {max min}] {
    foreach port $ports {
        foreach rf {rise fall} {
            foreach key $keys {
                if {![dict exists $reference_run [get_full_name $port] $rf $key]} {
                    error "[get_full_name $port] $rf: no $key path, so the view would have no arc for it"
                }
            }
        }
    }
}

# figure at one point of a table
proc figure {port rf key clock_index index} {
    set base [dict get $::runs $::clock_reference,$index]
    if {![dict exists $base $port $rf $key]} {
        error "$port $rf: no $key figure at data point $index"
    }
    set value [dict get $base $port $rf $key]
    if {$clock_index != $::clock_reference && ![string match slew* $key]} {
        set shifted [dict get $::runs $clock_index,$::data_reference]
        set reference [dict get $::runs $::clock_reference,$::data_reference]
        if {![dict exists $shifted $port $rf $key]} {
            error "$port $rf: no $key figure at clock point $clock_index"
        }
        set value [expr {$value + [dict get $shifted $port $rf $key] - [dict get $reference $port $rf $key]}]
    }
    return $value
}

proc table {group template port rf key} {
    set second [expr {$template eq "tic_check" ? $::data_slews : $::loads}]
    set rows {}
    for {set clock_index 0} {$clock_index < [llength $::clock_slews]} {incr clock_index} {
        set row {}
        for {set index 0} {$index < [llength $second]} {incr index} {
            lappend row [format %.2f [figure $port $rf $key $clock_index $index]]
        }
        lappend rows "\"[join $row {, }]\""
    }
    set indent "          "
    return [list "        $group\($template) \{" \
        "${indent}index_1(\"[join $::clock_slews {, }]\");" \
        "${indent}index_2(\"[join $second {, }]\");" \
        "${indent}values([join $rows ", \\\n${indent}       "]);" \
        "        \}"]
}

# arcs of one pin, in Liberty
proc arcs {port} {
    set figures [dict get $::runs $::clock_reference,0]
    set lines {}
    if {$port eq "clk"} {
        foreach {type index} {min_clock_tree_path 0 max_clock_tree_path 1} {
            lappend lines "      timing() \{" "        timing_sense : positive_unate;" "        timing_type : $type;"
            foreach edge {rise fall} {
                lappend lines "        cell_$edge\(scalar) \{" \
                    [format "          values(\"%.2f\");" [lindex [dict get $::insertion $edge] $index]] "        \}"
            }
            lappend lines "      \}"
        }
        return $lines
    }
    if {![dict exists $figures $port]} {
        return {}
    }
    set rfs [dict keys [dict get $figures $port]]
    if {[dict exists $figures $port [lindex $rfs 0] setup] || [dict exists $figures $port [lindex $rfs 0] hold]} {
        foreach {check type} {setup setup_rising hold hold_rising} {
            lappend lines "      timing() \{" "        related_pin : \"clk\";" "        timing_type : $type;"
            foreach rf $rfs {
                lappend lines {*}[table ${rf}_constraint tic_check $port $rf $check]
            }
            lappend lines "      \}"
        }
    } else {
        foreach {side label} {max late min early} {
            lappend lines "      timing() \{" "        related_pin : \"clk\";" "        timing_type : rising_edge;" \
                "        sdf_cond : \"$label\";"
            foreach rf $rfs {
                lappend lines {*}[table cell_$rf tic_output $port $rf $side]
                lappend lines {*}[table ${rf}_transition tic_output $port $rf slew_$side]
            }
            lappend lines "      \}"
        }
    }
    return $lines
}

# The early path's lower pin capacitances make it faster than the derate alone would, so the
# early and the late clock-to-output differ even without it, and each gets an arc of its own.
set spread 0.0
dict for {key run} $runs {
    dict for {port edges} $run {
        dict for {rf values} $edges {
            if {[dict exists $values max]} {
                set spread [expr {max($spread, [dict get $values max] - [dict get $values min])}]
            }
        }
    }
}
puts [format "view %s: late and early clock-to-output differ by up to %.2f ps before the derate" $corner $spread]

# Liberty view, from the tool's model with the arcs above in place of its own
set stream [open $skeleton]
set model [split [read -nonewline $stream] "\n"]
close $stream
set comment [format "tic at %s from %s with %s parasitics, clock insertion delay %.1f to %.1f ps, mean %.1f ps" \
    $corner [file tail $odb] $parasitics $insertion_min $insertion_max $mean_insertion]
set header [list \
    "/* Written by scripts/timing_views.tcl from [file tail $odb] and $parasitics at $corner, in one session." \
    "   Clock insertion delay from an ideal edge at clk to the registers: [format {%.1f to %.1f ps, mean %.1f ps} \
        $insertion_min $insertion_max $mean_insertion]." \
    "   Setup and hold arcs hold the derated data and clock paths (5 % on cells and nets, 10 % on the SRAMs)," \
    "   so the chip derates no check of this cell. Clock-to-output arcs are underated, and the chip's own" \
    "   5 % cell delay derate gives their late and early values. Each output has two of them, the late" \
    "   path's and the early path's, told apart by sdf_cond so that the timer keeps both, and it takes" \
    "   the later for setup and the earlier for hold. Arcs count from the clk pin, with no uncertainty." \
    "   scan_en is left free here. Its setup and hold arcs to the scan enables serve both modes, and a" \
    "   chip that sets scan_en to 0 in func removes them by case analysis." \
    "   Output pins state no capacitance: their tables are indexed by the load outside the block, and" \
    "   the block's own wire to the pin is already in their delays and transitions. */"]
set templates [list \
    "  lu_table_template(tic_check) \{" \
    "    variable_1 : related_pin_transition;" \
    "    variable_2 : constrained_pin_transition;" \
    "    index_1(\"[join $clock_slews {, }]\");" \
    "    index_2(\"[join $data_slews {, }]\");" \
    "  \}" \
    "  lu_table_template(tic_output) \{" \
    "    variable_1 : input_net_transition;" \
    "    variable_2 : total_output_net_capacitance;" \
    "    index_1(\"[join $clock_slews {, }]\");" \
    "    index_2(\"[join $loads {, }]\");" \
    "  \}"]
set replaced_types {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path}
set written {}
set done {}
set depth 0
set skip_to -1
set pin ""
set pin_depth -1
set templates_placed 0
set comments 0
set output_capacitances 0
set pin_output 0
foreach line $model {
    set opened [regexp -all {\{} $line]
    set closed [regexp -all {\}} $line]
    set before $depth
    set depth [expr {$depth + $opened - $closed}]
    if {$skip_to >= 0} {
        if {[regexp {timing_type\s*:\s*(\w+)} $line -> type] && $type ni $replaced_types} {
            error "$skeleton has a $type arc, which this script does not write"
        }
        if {$depth <= $skip_to} {
            set skip_to -1
        }
        continue
    }
    if {[regexp {^\s*(timing\(\)|lu_table_template\(\S+\))\s*\{} $line -> group]} {
        if {[string match lu_table_template* $group] && !$templates_placed} {
            lappend written {*}$templates
            set templates_placed 1
        }
        if {$depth > $before} {
            set skip_to $before
        }
        continue
    }
    if {[regexp {^\s*comment\s*:} $line]} {
        lappend written "  comment : \"$comment\";"
        incr comments
        continue
    }
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
        set pin_depth $before
        set pin_arcs [arcs $pin]
        set pin_output 0
        dict set done $pin 1
    } elseif {$pin ne "" && $depth == $pin_depth} {
        lappend written {*}$pin_arcs
        set pin ""
    }
    # A timer adds an output pin's capacitance to the load at the pin and looks the tables up at
    # the sum. The tables were timed with the block's wire in place and the load outside it, so a
    # capacitance here would count that wire twice (6.8 fF on east_obs_chain[2] in release 1.1).
    if {$pin ne "" && [regexp {^\s*direction\s*:\s*output\s*;} $line]} {
        set pin_output 1
    }
    if {$pin ne "" && $pin_output && [regexp {^(\s*)capacitance\s*:\s*[-+.0-9eE]+\s*;\s*$} $line -> indent]} {
        set line "${indent}capacitance : 0;"
        incr output_capacitances
    }
    lappend written $line
}
if {$output_capacitances != [llength [all_outputs]]} {
    error "$skeleton: $output_capacitances output pin capacitances set to 0, for [llength [all_outputs]] outputs"
}
if {$comments != 1 || !$templates_placed || $depth != 0} {
    error "$skeleton is not laid out as expected ($comments comments, templates $templates_placed, depth $depth)"
}
dict for {port edges} [dict get $runs $clock_reference,0] {
    if {![dict exists $done $port]} {
        error "$port has arcs but no pin in $skeleton"
    }
}
set lib $out/tic_$corner.lib
set stream [open $lib w]
puts $stream [join [concat $header $written] "\n"]
close $stream
puts "view $corner: $lib"

# abstract, once
if {$corner eq "SS"} {
    set lef $out/tic.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set stream [open $lef]
    set text [read $stream]
    close $stream
    set stream [open $lef w]
    puts -nonewline $stream "# tic abstract, written by scripts/timing_views.tcl from [file tail $odb]\n$text"
    close $stream
}
