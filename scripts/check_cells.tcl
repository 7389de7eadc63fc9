proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set slvt_limit [setting TIC_SLVT_LIMIT 35.0]
set utilization_low [setting TIC_UTILIZATION_LOW 50.0]
set utilization_high [setting TIC_UTILIZATION_HIGH 75.0]
set failures 0

proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

foreach value [list $slvt_limit $utilization_low $utilization_high] {
    if {![string is double -strict $value]} {
        puts "FAIL: $value is not a percentage"
        exit 1
    }
}
# A run may tighten the SLVT bar to test this script, never loosen it.
if {$slvt_limit > 35.0} {
    puts "FAIL: the SLVT limit of $slvt_limit% is looser than the target of 35%"
    exit 1
}

set odb [setting TIC_CELLS_ODB ""]
if {$odb eq "" || ![file exists $odb]} {
    puts "FAIL: no database (set TIC_CELLS_ODB)"
    exit 1
}
read_db $odb
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# instances by kind and flavour
# Fill and decap cells are both CORE SPACER in the ASAP7 LEF, so they are told apart by name.
set counts [dict create cells 0 fill 0 decap 0 tap 0 macro 0]
set areas [dict create cells 0.0 fill 0.0 decap 0.0 tap 0.0 macro 0.0]
set flavours [dict create L 0 R 0 SL 0]
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match DECAP* $name]} {
        set kind decap
    } elseif {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name]} {
        set kind fill
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
        set kind tap
    } else {
        set kind cells
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    if {$kind ne "cells"} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        dict incr flavours $flavour
    } elseif {$name ni $unknown} {
        lappend unknown $name
    }
}
puts "database [file tail $odb]"
puts [format "standard cells %d, excluded: %d fill, %d decap, %d tap, %d macros" \
    [dict get $counts cells] [dict get $counts fill] [dict get $counts decap] \
    [dict get $counts tap] [dict get $counts macro]]
if {[llength $unknown]} {
    fail "no threshold flavour in the names of [join $unknown {, }]"
}

# flavour shares
set total [dict get $counts cells]
if {$total == 0} {
    fail "the database has no standard cells"
} else {
    puts ""
    puts [format "%-8s %7s %7s" flavour cells share]
    foreach {flavour label} {L LVT R RVT SL SLVT} {
        puts [format "%-8s %7d %6.1f%%" $label [dict get $flavours $flavour] \
            [expr {100.0 * [dict get $flavours $flavour] / $total}]]
    }
    set slvt [expr {100.0 * [dict get $flavours SL] / $total}]
    if {$slvt > $slvt_limit} {
        fail [format "SLVT is %.2f%% of cells, over %.1f%%" $slvt $slvt_limit]
    }
}

# utilization
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set placed [expr {[dict get $areas cells] + [dict get $areas macro]}]
set utilization [expr {100.0 * $placed / $core_area}]
set with_taps [expr {100.0 * ($placed + [dict get $areas tap]) / $core_area}]
puts ""
puts [format "core %.1f um2, standard cells %.1f um2, macros %.1f um2, taps %.1f um2" \
    $core_area [dict get $areas cells] [dict get $areas macro] [dict get $areas tap]]
puts [format "utilization %.1f%% without taps, %.1f%% with taps (band %.1f%% to %.1f%%, judged without taps)" \
    $utilization $with_taps $utilization_low $utilization_high]
if {$utilization < $utilization_low || $utilization > $utilization_high} {
    fail [format "utilization %.1f%% is outside %.1f%% to %.1f%%" $utilization $utilization_low $utilization_high]
}

if {$failures} {
    puts "check_cells: $failures failures"
    exit 1
}
puts "check_cells: passed"
