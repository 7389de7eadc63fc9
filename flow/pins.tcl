set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Tracks of one layer and direction as {offset pitch}, in database units.
proc track_grid {layer_name} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        return [list [lindex [$grid getGridY] 0] [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]]
    }
    return [list [lindex [$grid getGridX] 0] [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]]
}

proc snap {value grid} {
    lassign $grid offset pitch
    expr {$offset + round(double($value - $offset) / $pitch) * $pitch}
}

# Spreads names evenly over [low, high] on the layer's tracks; returns {name position ...}.
proc spread {names low high grid} {
    set count [llength $names]
    set step [expr {double($high - $low) / $count}]
    set positions {}
    set index 0
    foreach name $names {
        lappend positions $name [snap [expr {$low + ($index + 0.5) * $step}] $grid]
        incr index
    }
    return $positions
}

# hooks are sourced inside a procedure, so the plan is kept in a global
set ::pin_plan {}
proc put_pin {name layer_name edge position} {
    set tech [[ord::get_db] getTech]
    set dbu [$tech getDbUnitsPerMicron]
    set die [[ord::get_db_block] getDieArea]
    set die_x0 [$die xMin]
    set die_y0 [$die yMin]
    set die_x1 [$die xMax]
    set die_y1 [$die yMax]
    set layer [$tech findLayer $layer_name]
    set width [expr {double([$layer getWidth]) / $dbu}]
    set depth 0.4
    set at [expr {double($position) / $dbu}]
    switch $edge {
        west { set x [expr {$die_x0 / double($dbu) + $depth / 2}]; set y $at; set size [list $depth $width] }
        east { set x [expr {$die_x1 / double($dbu) - $depth / 2}]; set y $at; set size [list $depth $width] }
        north { set x $at; set y [expr {$die_y1 / double($dbu) - $depth / 2}]; set size [list $width $depth] }
        south { set x $at; set y [expr {$die_y0 / double($dbu) + $depth / 2}]; set size [list $width $depth] }
    }
    place_pin -pin_name $name -layer $layer_name -location [list $x $y] -pin_size $size
    lappend ::pin_plan [list $name $edge $layer_name $x $y]
}

# west-east band, the north fifth of the core, each west pin level with its east partner
set band_names {}
foreach {name width} {obs_data 28 obs_valid 1 obs_chain 3 frame 1 pkt_data 16 pkt_start 1 pkt_end 1 pkt_valid 1} {
    if {$width == 1} {
        lappend band_names $name
    } else {
        lappend band_names {*}[bus $name $width]
    }
}
set m4 [track_grid M4]
set band_top [$core yMax]
set band_bottom [expr {[$core yMax] - $core_height / 5}]
foreach {name y} [spread $band_names $band_top $band_bottom $m4] {
    put_pin west_$name M4 west $y
    put_pin east_$name M4 east $y
}

# transmit column, the east third: each up_data bit above its dac_data bit
set m5 [track_grid M5]
set column_left [expr {[$core xMin] + 2 * $core_width / 3}]
set column_right [$core xMax]
set column_bits [concat [bus data 64] valid]
foreach {name x} [spread $column_bits $column_left $column_right $m5] {
    put_pin up_$name M5 north $x
    put_pin dac_$name M5 south $x
}

# north: reset, instance ID and scan, west of the transmit column
set north_names [concat rst_n [bus instance_id 3] scan_en]
for {set i 0} {$i < 8} {incr i} {
    lappend north_names "scan_in\[$i\]" "scan_out\[$i\]"
}
foreach {name x} [spread $north_names [$core xMin] [expr {$column_left - $core_width / 30}] $m5] {
    put_pin $name M5 north $x
}

# south: clock at the middle, alarms beside the DAC data
put_pin clk M5 south [snap [expr {([$die xMin] + [$die xMax]) / 2}] $m5]
set alarm_right [expr {$column_left - $core_width / 30}]
foreach {name x} [spread [bus dac_alarm 4] [expr {$alarm_right - $core_width / 10}] $alarm_right $m5] {
    put_pin $name M5 south $x
}

# every port must have a place
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[lsearch -index 0 -exact $::pin_plan [$bterm getName]] < 0} {
        utl::error FLW 910 "port [$bterm getName] has no place in the pin plan"
    }
}

# pin order for the hand-off
set stream [open $::env(RESULTS_DIR)/tic_pins.csv w]
puts $stream "# written by flow/pins.tcl: port, edge, layer, centre x and y in um"
puts $stream "port,edge,layer,x_um,y_um"
foreach entry $::pin_plan {
    lassign $entry name edge layer x y
    puts $stream [format "%s,%s,%s,%.3f,%.3f" $name $edge $layer $x $y]
}
close $stream
