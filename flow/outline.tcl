# The outline follows the synthesized netlist, with every DFFHQN counted at the area of
# the SDFH that replaces it after the floorplan.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} {
        set site [$found getWidth]
        set row [$found getHeight]
    }
}

proc master_area {master dbu} {
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master $dbu]}]
        continue
    }
    set name [$master getName]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> drive flavour]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        if {$master eq "NULL"} {
            utl::error FLW 901 "no scan flop replaces $name"
        }
    }
    set cell_area [expr {$cell_area + [master_area $master $dbu]}]
}

# core from utilization, die from the aspect ratio with a margin of eight rows, so that the
# core corner lies on both the row grid and the M4 tracks
set utilization $::env(TIC_UTILIZATION)
set aspect $::env(TIC_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set margin [expr {8.0 * $row / $dbu}]
set a $aspect
set b [expr {-2.0 * $margin * (1.0 + $aspect)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# The chip steps the instances by the die width, so the width is a whole number of sites
# and of M5 tracks, or the north and south pins of each instance would sit at another
# offset from the chip's M5 grid. Rounding to the nearest such step keeps the area goal.
proc gcd {a b} {
    while {$b != 0} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}
set m5_pitch [[[$db getTech] findLayer M5] getPitch]
set step [expr {$site / [gcd $site $m5_pitch] * $m5_pitch}]
if {round($margin * $dbu) % $step != 0} {
    utl::error FLW 902 "the margin of [expr {$margin}] um is not a whole number of [expr {double($step) / $dbu}] um steps"
}
set step_um [expr {double($step) / $dbu}]
set row_um [expr {double($row) / $dbu}]
set core_width [expr {round(($die_width - 2.0 * $margin) / $step_um) * $step_um}]
set core_height [expr {ceil(($aspect * $die_width - 2.0 * $margin) / $row_um) * $row_um}]
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]

# A kept outline stands in for the derived one while the two differ by at most one width step
# and one row, so that a small change of the RTL leaves the chip's floorplan and pins as they are.
if {[info exists ::env(TIC_KEEP_OUTLINE)]} {
    lassign $::env(TIC_KEEP_OUTLINE) kept_width kept_height
    utl::info FLW 903 [format "outline: derived die %.3f x %.3f um, kept %.3f x %.3f um" \
        $die_width $die_height $kept_width $kept_height]
    if {abs($kept_width - $die_width) > $step_um + 1e-6 || abs($kept_height - $die_height) > $row_um + 1e-6} {
        utl::error FLW 904 "the kept outline is more than one step or row from the derived one"
    }
    set die_width $kept_width
    set die_height $kept_height
    set core_width [expr {$die_width - 2.0 * $margin}]
    set core_height [expr {$die_height - 2.0 * $margin}]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::info FLW 900 [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%, aspect %.4f" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$die_height / $die_width}]]
