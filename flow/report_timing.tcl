source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIC_TIMING_ODB) $::env(TIC_TIMING_SDC)
estimate_parasitics -placement

set corner WC
set stage [file rootname [file tail $::env(TIC_TIMING_ODB)]]
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1

# Worst paths: start, end, slack and the number of cells between them. In the flow scan_en is
# free, and its tree is listed apart from the functional paths.
set ends [find_timing_paths -path_delay max -corner $corner -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack]
set stream [open $::env(REPORTS_DIR)/${stage}_worst_paths.txt w]
set listed [dict create functional 0 scan_en 0]
foreach end $ends {
    set pins [lreverse [[$end path] pins]]
    if {[get_full_name [lindex $pins 0]] eq "clk"} {
        # launched by a register: start at its clock pin
        set index 1
        while {$index < [llength $pins] - 1 && [[lindex $pins $index] instance] ne [[lindex $pins [expr {$index + 1}]] instance]} {
            incr index
        }
        set pins [lrange $pins $index end]
    }
    set start [get_full_name [lindex $pins 0]]
    set kind [expr {$start eq "scan_en" ? "scan_en" : "functional"}]
    if {[dict get $listed $kind] >= 25} continue
    dict incr listed $kind
    set ends_of_path [list [[lindex $pins 0] instance] [[lindex $pins end] instance]]
    set cells {}
    foreach pin $pins {
        set inst [$pin instance]
        if {$inst ne "NULL" && $inst ni $ends_of_path && $inst ni $cells} {
            lappend cells $inst
        }
    }
    set line [format "%-10s %8.1f %5d  %s -> %s" $kind [sta::time_sta_ui [$end slack]] [llength $cells] \
        $start [get_full_name [lindex $pins end]]]
    puts $stream $line
    puts $line
}
close $stream

# transmit path: the worst endpoint in tic_tx or on the dac_* ports, scan_en's tree apart
set transmit ""
foreach end $ends {
    set name [get_full_name [get_property $end endpoint]]
    if {[get_full_name [get_property $end startpoint]] eq "scan_en"} continue
    if {[string match u_tx/* $name] || [string match dac_* $name]} {
        set transmit [format "transmit %8.1f  %s" [sta::time_sta_ui [$end slack]] $name]
        break
    }
}
if {$transmit eq ""} {
    utl::error FLW 910 "no transmit endpoint among [llength $ends] timed endpoints"
}
puts $transmit

report_checks -path_delay max -corner $corner -group_path_count 3 -fields {slew cap fanout} -digits 1

# placed cells by top-level instance, and the threshold flavours
set counts [dict create]
set flavours [dict create]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    # the tree builder escapes the slashes of the net that it names a buffer after
    set path [split [string map {\\/ .} [$inst getName]] /]
    set unit [lindex $path 0]
    if {[llength $path] == 1} {
        set unit "(top level)"
    }
    dict incr counts $unit
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
    dict incr flavours $flavour
    incr total
}
set stream [open $::env(REPORTS_DIR)/${stage}_cell_count.txt w]
puts $stream $transmit
foreach unit [lsort [dict keys $counts]] {
    puts $stream [format "%-16s %7d" $unit [dict get $counts $unit]]
}
puts $stream [format "%-16s %7d" total $total]
dict for {flavour count} $flavours {
    puts $stream [format "flavour %-8s %5.1f%%" $flavour [expr {100.0 * $count / $total}]]
}
close $stream
puts [exec cat $::env(REPORTS_DIR)/${stage}_cell_count.txt]
