set odb $::env(TIC_HANDOFF_ODB)
set out $::env(TIC_HANDOFF_PINS)

read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

# one shape a port, on one edge of the die
set rows {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
        error "port $name has [llength $boxes] pin shapes, not one"
    }
    set box [lindex $boxes 0]

    set edges {}
    if {[$box xMin] == [$die xMin]} { lappend edges west }
    if {[$box xMax] == [$die xMax]} { lappend edges east }
    if {[$box yMin] == [$die yMin]} { lappend edges south }
    if {[$box yMax] == [$die yMax]} { lappend edges north }
    if {[llength $edges] != 1} {
        error "port $name touches the die edges {$edges}, not exactly one"
    }
    set edge [lindex $edges 0]
    if {$edge in {west east}} {
        set position [expr {([$box yMin] + [$box yMax]) / 2.0}]
    } else {
        set position [expr {([$box xMin] + [$box xMax]) / 2.0}]
    }
    set rank [lsearch {north east south west} $edge]
    lappend rows [list $rank $position $name $edge [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# edge by edge, west to east on north and south, south to north on east and west
set rows [lsort -integer -index 0 [lsort -real -index 1 [lsort -dictionary -index 2 $rows]]]
set stream [open $out w]
puts $stream "# tic pin order, written by scripts/handoff.py (scripts/handoff_pins.tcl) from [file tail $odb]"
puts $stream "# die [microns [expr {[$die xMax] - [$die xMin]}]] x [microns [expr {[$die yMax] - [$die yMin]}]] um"
puts $stream "# position is the pin centre along its edge from the south-west corner of the die, in um"
puts $stream "port,edge,layer,position_um,x_min_um,y_min_um,x_max_um,y_max_um"
foreach row $rows {
    lassign $row rank position name edge layer x0 y0 x1 y1
    puts $stream [join [list $name $edge $layer [microns $position] \
        [microns $x0] [microns $y0] [microns $x1] [microns $y1]] ,]
}
close $stream
puts "handoff pins: [llength $rows] ports written to $out"
