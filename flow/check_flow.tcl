# The flow stops here on an unconstrained endpoint, an SDC name that matches nothing, an
# illegal macro or an unconnected supply.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set failures {}

# SDC names: read the source file again and count every warning it gives
set ::sdc_warnings {}
rename ::sta::sta_warn ::sta::sta_warn_counted
proc ::sta::sta_warn {id message} {
    lappend ::sdc_warnings "STA-$id $message"
    ::sta::sta_warn_counted $id $message
}
set read_failed [catch {read_sdc $::env(TIC_SDC)} message]
rename ::sta::sta_warn {}
rename ::sta::sta_warn_counted ::sta::sta_warn
if {$read_failed} {
    lappend failures "the SDC does not read: $message"
}
foreach warning $::sdc_warnings {
    lappend failures "SDC: $warning"
}

# endpoints without a check
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    lappend failures "[lindex $error 0]: [join [lrange [lrange $error 1 end] 0 19] {, }]"
}

# macros
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$box yMin] % round(0.048 * $dbu)} {
        lappend failures "macro $name has its pins off the M4 tracks"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on VDD or VSS"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "supply $net: $message"
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL: $failure"
    }
    write_db $::env(RESULTS_DIR)/3_3_place_gp-failed.odb
    utl::error FLW 960 "[llength $failures] flow checks failed"
}
utl::info FLW 961 "flow checks passed: SDC names, endpoints, [llength $macros] macros, supplies"
