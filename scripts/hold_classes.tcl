set margin [expr {[info exists ::env(TIC_HOLD_MARGIN)] ? $::env(TIC_HOLD_MARGIN) : 8.0}]
set corner [expr {[info exists ::env(TIC_HOLD_CORNER)] ? $::env(TIC_HOLD_CORNER) : "FF"}]
set mode [expr {[info exists ::env(TIC_HOLD_MODE)] ? $::env(TIC_HOLD_MODE) : "func"}]
set kit_lists {SS WC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
set failures 0

proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

if {![info exists ::env(TIC_HOLD_ODB)] || ![file exists $::env(TIC_HOLD_ODB)]} {
    puts "FAIL: TIC_HOLD_ODB names no database"
    exit 1
}
set spef [expr {[info exists ::env(TIC_HOLD_SPEF)] ? $::env(TIC_HOLD_SPEF) : ""}]
if {$spef ne "" && ![file exists $spef]} {
    puts "FAIL: no parasitics at $spef"
    exit 1
}
if {![dict exists $kit_lists $corner]} {
    puts "FAIL: corner $corner is not one of [dict keys $kit_lists]"
    exit 1
}
foreach lib [concat $::env([dict get $kit_lists $corner]) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(TIC_HOLD_ODB)
set block [ord::get_db_block]

# hold buffers by what they drive
# A hold buffer is classed by the pins at the end of its chain of hold buffers: a scan input,
# a memory input, an output port, or any other pin (functional).
proc is_hold_buffer {inst} {
    regexp {(^|/)hold[0-9]+$} [$inst getName]
}

proc hold_class {inst} {
    set classes {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] > 0} {
            lappend classes port
        }
        foreach load [$net getITerms] {
            if {[$load getIoType] ne "INPUT"} {
                continue
            }
            set cell [$load getInst]
            set pin [[$load getMTerm] getName]
            if {[is_hold_buffer $cell]} {
                lappend classes {*}[hold_class $cell]
            } elseif {[[$cell getMaster] isBlock]} {
                lappend classes memory
            } elseif {[string match SDFH* [[$cell getMaster] getName]] && $pin eq "SI"} {
                lappend classes scan
            } else {
                lappend classes functional
            }
        }
    }
    return [lsort -unique $classes]
}

set counts [dict create scan 0 memory 0 port 0 functional 0 mixed 0]
set total 0
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} {
        continue
    }
    incr total
    set classes [hold_class $inst]
    if {[llength $classes] == 1} {
        dict incr counts [lindex $classes 0]
    } elseif {[llength $classes] == 0} {
        fail "hold buffer [$inst getName] drives nothing"
    } else {
        dict incr counts mixed
    }
}
puts "hold buffers: $total"
dict for {class count} $counts {
    puts [format "  %-11s %6d" $class $count]
}

# endpoints under the margin in this session's mode
if {$spef ne ""} {
    read_spef $spef
    puts "parasitics from [file tail $spef]"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics estimated from placement"
}
set ::clock_tree_built 1
unset -nocomplain ::env(TIC_FREE_SCAN_EN)
if {$mode ni {func shift}} {
    fail "mode $mode is not func or shift"
} else {
    read_sdc $::env(TIC_ROOT)/flow/tic_$mode.sdc
    set ends [find_timing_paths -path_delay min -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set classes [dict create memory {} scan {} port {} functional {}]
    foreach path $ends {
        set end [get_property $path endpoint]
        set start [get_property $path startpoint]
        set slack [get_property $path slack]
        set pin [get_full_name $end]
        if {[get_property $end is_port]} {
            set class port
        } elseif {[string match fake* [get_property [get_cells -of_objects $end] ref_name]]} {
            set class memory
        } elseif {[get_property $start is_port]} {
            set class port
        } elseif {[get_property $end lib_pin_name] eq "SI"} {
            set class scan
        } else {
            set class functional
        }
        dict lappend classes $class [list $slack $pin [get_full_name $start]]
    }
    puts "$mode at $corner: [llength $ends] endpoints under $margin ps of hold slack"
    dict for {class entries} $classes {
        if {[llength $entries] == 0} {
            puts [format "  %-11s %5d" $class 0]
            continue
        }
        set worst [lindex [lsort -real -index 0 $entries] 0]
        puts [format "  %-11s %5d  worst %6.1f ps at %s from %s" $class [llength $entries] {*}$worst]
    }
    foreach path [lrange $ends 0 19] {
        puts [format "    %6.1f  %s <- %s" [get_property $path slack] \
            [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    }
}

if {$failures > 0} {
    exit 1
}
