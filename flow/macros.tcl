set block [ord::get_db_block]
set core [$block getCoreArea]
set core_height [expr {[$core yMax] - [$core yMin]}]
set band_bottom [expr {[$core yMax] - $core_height / 5}]

proc macros_of {master_name count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    if {[llength $found] != $count} {
        utl::error FLW 920 "expected $count instances of $master_name, found [llength $found]"
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc um {value} {
    expr {round($value * [[[ord::get_db] getTech] getDbUnitsPerMicron])}
}

# The pins sit on M4 tracks only when y is a multiple of the M4 pitch (48 nm); x is kept on
# a common multiple of the site width and the M4 pitch.
proc on_grid {value step} {
    set step [um $step]
    expr {int(ceil(double($value) / $step)) * $step}
}

# Every macro has its pins on its west edge, so MY turns them east, toward the logic.
proc put_macro {inst x y} {
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    $inst setOrient MY
    $inst setLocation [on_grid $x 0.432] [on_grid $y 0.048]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    utl::info FLW 921 [format "%s (%s) at %.3f %.3f to %.3f %.3f, MY" [$inst getName] [[$inst getMaster] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# A channel of 15 um leaves rows wide enough for taps beside the pins, and room for hold buffers.
set channel [um 15.0]
set gap [um 2.16]

# south-west corner: image map on the west edge, the two spectrum banks east of it on the south edge
set image_map [macros_of fakeram7_256x32 1]
put_macro $image_map [$core xMin] [$core yMin]
set x [expr {[[$image_map getBBox] xMax] + $channel}]
foreach bank [macros_of fakeram7_128x64 2] {
    put_macro $bank $x [$core yMin]
    set x [expr {[[$bank getBBox] xMax] + $channel}]
}

# FFT delay lines above the image map on the west edge, the first stage nearest the band
set delay64 [macros_of fakeregfile_64x64 1]
put_macro $delay64 [$core xMin] [expr {[[$image_map getBBox] yMax] + $gap}]
set delay128 [macros_of fakeregfile_128x64 1]
put_macro $delay128 [$core xMin] [expr {[[$delay64 getBBox] yMax] + $gap}]

# nothing under the band, nothing outside the core
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] + $gap > $band_bottom} {
        utl::error FLW 922 "[$inst getName] reaches into the west-east band"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 923 "[$inst getName] lies outside the core"
    }
    $inst setPlacementStatus FIRM
}
