set block [ord::get_db_block]

proc drc_count {report} {
    if {![file exists $report]} {
        utl::error FLW 990 "the router wrote no DRC report $report"
    }
    set channel [open $report]
    set count [regexp -all -line {^ *violation type:} [read $channel]]
    close $channel
    return $count
}

proc destroy_wire {net} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

source $::env(TIC_ROOT)/scripts/eco_splice_wiring.tcl

# first attempt: the touched nets alone, every other wire held
# A scratch session reads the patched layout as DEF, holds every other routed net (the clock
# nets among them) as obstructions of its shapes, and routes the touched nets around them
# (scripts/eco_held_route.tcl); their wiring is then written into this database. Other nets'
# wires and vias stay as in the base, shape for shape. scripts/eco_corner_check.py then looks
# for corner spacing places against held wires, which the router missed when they were held
# as special wires; the routed net of any such place is routed again in a further round.
dict for {name flag} $touched {
    destroy_wire [$block findNet $name]
}
set results $::env(RESULTS_DIR)
set patched $results/7_1_patched.def
set touched_list $results/7_1_touched.txt
write_def $patched
set channel [open $touched_list w]
dict for {name flag} $touched {
    puts $channel [[$block findNet $name] getName]
}
close $channel
set lefs [list $::env(TECH_LEF)]
set python [list python3 $::env(TIC_ROOT)/scripts]
# The touched nets are short but for the read-back path; M5 serves them, so that M6 to M9 and
# V5 to V8 keep the base's masks.
set ::env(TIC_HELD_TOP_LAYER) M5
set held_shapes [list $results/7_1_held_shapes.txt]
set wirings {}
set attempt failed
set held_failed [catch {
    exec python3 $::env(TIC_ROOT)/scripts/eco_held_shapes.py $patched --touched $touched_list --lef {*}$lefs \
        --out $results/7_1_held_shapes.txt >@ stdout 2>@ stderr
    set input $patched
    set to_route $touched_list
    for {set round 1} {$round <= 6} {incr round} {
        set output $results/7_2_held_$round.def
        set report $::env(REPORTS_DIR)/7_eco_drc_held_$round.rpt
        set log $::env(LOG_DIR)/7_eco_held_$round.log
        file delete -force $output $report
        if {$round > 1} {
            # the touched nets that the last round left clean are held now too, as obstructions
            exec python3 $::env(TIC_ROOT)/scripts/eco_held_shapes.py $input --touched $to_route --reroute \
                --lef {*}$lefs --out $results/7_2_held_shapes_$round.txt >@ stdout 2>@ stderr
            lappend held_shapes $results/7_2_held_shapes_$round.txt
        }
        set ::env(TIC_HELD_DEF) $input
        set ::env(TIC_HELD_SHAPES) [lindex $held_shapes end]
        set ::env(TIC_HELD_TOUCHED) $to_route
        set ::env(TIC_HELD_OUT) $output
        set ::env(TIC_HELD_DRC) $report
        exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
            $::env(TIC_ROOT)/scripts/eco_held_route.tcl > $log 2>@1
        set violations [drc_count $report]
        set count [llength [split [string trim [read [set channel [open $to_route]]]] "\n"]]
        close $channel
        exec python3 $::env(TIC_ROOT)/scripts/eco_held_shapes.py $output --wiring --touched $to_route \
            --lef {*}$lefs --out $results/7_2_wiring_$round.txt >@ stdout 2>@ stderr
        lappend wirings $results/7_2_wiring_$round.txt
        set corners $results/7_2_corners_$round.txt
        exec python3 $::env(TIC_ROOT)/scripts/eco_corner_check.py $output --routed $to_route --held {*}$held_shapes \
            --lef {*}$lefs --out $corners >@ stdout 2>@ stderr
        set channel [open $corners]
        set places [split [string trim [read $channel]] "\n"]
        close $channel
        set again [dict create]
        foreach place $places {
            if {$place eq ""} {
                continue
            }
            dict set again [lindex [split $place " "] 6] 1
        }
        set places [expr {[dict size $again] ? [llength $places] : 0}]
        puts "eco: held round $round: $count nets routed, $violations DRC violations, $places corner spacing places on [dict size $again] nets"
        if {$violations > 0} {
            break
        }
        if {[dict size $again] == 0} {
            set attempt held
            break
        }
        # the next round: the routed net of each place again
        set to_route $results/7_2_route_[expr {$round + 1}].txt
        set channel [open $to_route w]
        puts $channel [join [dict keys $again] "\n"]
        close $channel
        set input $output
    }
} message]
if {$held_failed} {
    puts "eco: the held attempt stopped: $message"
    set attempt failed
} elseif {$attempt eq "held"} {
    # each round's wiring replaces the last one's for the nets that it routed
    foreach wiring $wirings {
        splice_wiring $wiring
    }
    set violations 0
    set rerouted [dict size $touched]
    puts "eco: touched nets routed around held wires in [llength $wirings] rounds, $rerouted nets"
} else {
    puts "eco: the held attempt left DRC or corner spacing places after [llength $wirings] rounds"
}

# second attempt: the touched nets routed in this database
# The router may move other nets' wires here. A pin that loses its access points stops the
# router (DRT-1231) on a net that was not touched, so that net's wires go too and the route
# runs again.
if {$attempt eq "failed"} {
    global_route -end_incremental
    set attempt touched
    set extra [dict create]
    set report $::env(REPORTS_DIR)/7_eco_drc_touched.rpt
    for {set round 1} {1} {incr round} {
        # The error carries only its ID, so the router's messages of each round go to a file of
        # their own as well, and the pins come from there.
        set route_log $::env(LOG_DIR)/7_eco_touched_$round.log
        utl::teeFileBegin $route_log
        set failed [catch {detailed_route -output_drc $report -verbose 1} message]
        utl::teeFileEnd
        if {!$failed} {
            break
        }
        puts "eco: routing of the touched nets stopped in round $round: $message"
        set log [open $route_log]
        set pins [regexp -all -inline {Pin (\S+)/([^/\s]+) does not have access point} [read $log]]
        close $log
        if {$round >= 3 || [llength $pins] == 0} {
            set attempt failed
            break
        }
        global_route -start_incremental
        foreach {line inst_name pin_name} $pins {
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $inst_name]]
            }
            if {$inst eq "NULL"} {
                utl::error FLW 993 "the router named pin $inst_name/$pin_name, whose instance is not in the database"
            }
            set net [[$inst findITerm $pin_name] getNet]
            puts "eco: routing [$net getName] again, whose pin $inst_name/$pin_name lost its access"
            destroy_wire $net
            if {![dict exists $touched [$net getName]]} {
                dict set extra [$net getName] 1
            }
        }
        global_route -end_incremental
    }
    set rerouted [expr {[dict size $touched] + [dict size $extra]}]
    if {$attempt eq "touched"} {
        set violations [drc_count $report]
        puts "eco: touched nets routed, $rerouted nets, $violations DRC violations"
        if {$violations > 0 || ![design_is_routed]} {
            set attempt failed
        }
    }
}

# third attempt: every signal net
# The clock nets keep their wires, so the tree's insertion delay and skew stay as signed off.
if {$attempt eq "failed"} {
    global_route -start_incremental
    set rerouted 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    global_route -end_incremental
    set report $::env(REPORTS_DIR)/7_eco_drc_signal.rpt
    detailed_route -output_drc $report -verbose 1
    set violations [drc_count $report]
    puts "eco: every signal net routed, $rerouted nets, $violations DRC violations"
    set attempt signal
}
if {![design_is_routed]} {
    utl::error FLW 991 "the ECO left unrouted nets"
}
if {$violations > 0} {
    utl::error FLW 992 "the ECO's routing left $violations DRC violations"
}
puts "eco: routed by the $attempt attempt"

global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/7_0_base.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
