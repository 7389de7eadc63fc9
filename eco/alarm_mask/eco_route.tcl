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

# first attempt: the touched nets alone
# The clock nets and every other wire stay as routed. A pin that loses its access points
# stops the router (DRT-1231) on a net that was not touched, so that net's wires go too and
# the route runs again.
dict for {name flag} $touched {
    destroy_wire [$block findNet $name]
}
global_route -end_incremental
set attempt touched
set rerouted [dict size $touched]
set report $::env(REPORTS_DIR)/7_eco_drc_touched.rpt
for {set round 1} {1} {incr round} {
    if {![catch {detailed_route -output_drc $report -verbose 1} message]} {
        break
    }
    puts "eco: routing of the touched nets stopped in round $round: $message"
    # The error carries only its ID, so the pins come from the router's lines in this stage's log.
    set log [open $::env(LOG_DIR)/7_eco.log]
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
        set net [[$inst findITerm $pin_name] getNet]
        puts "eco: routing [$net getName] again, whose pin $inst_name/$pin_name lost its access"
        destroy_wire $net
    }
    global_route -end_incremental
    incr rerouted
}
if {$attempt eq "touched"} {
    set violations [drc_count $report]
    puts "eco: touched nets routed, $rerouted nets, $violations DRC violations"
    if {$violations > 0 || ![design_is_routed]} {
        set attempt failed
    }
}

# second attempt: every signal net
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
