# Holds a placed database and the flow's settings to the floorplan and scan targets.
# Run through the flow's environment: make check_floorplan [PLACED_ODB=...]
read_db $::env(TIC_CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

proc um {value} {
    format %.3f [expr {double($value) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set aspect [expr {double($die_height) / $die_width}]
if {abs($aspect - 1.4) > 0.007} {
    fail "outline height to width is [format %.4f $aspect], not 1.4"
}
if {$::env(TIC_ASPECT) != 1.4 || $::env(TIC_UTILIZATION) != 0.54} {
    fail "the flow sizes the core for aspect $::env(TIC_ASPECT) and utilization $::env(TIC_UTILIZATION)"
}
set cell_area 0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
        lappend cells $inst
    }
    set cell_area [expr {$cell_area + $area}]
}
set utilization [expr {100.0 * $cell_area / (double($core_width) * $core_height)}]
puts [format "outline %s x %s um, core %s x %s um, utilization %.1f%%" \
    [um $die_width] [um $die_height] [um $core_width] [um $core_height] $utilization]
if {$utilization < 52.0 || $utilization > 64.0} {
    fail [format "utilization %.1f%% is outside 52%% to 64%% (54%% at the start, plus repair)" $utilization]
}

# macros: below the band, flush with a core edge, channels for taps, pins facing east
set band_bottom [expr {[$core yMax] - $core_height / 5}]
set tap_row [expr {round(14.0 * $dbu)}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box yMax] > $band_bottom} {
        fail "$name reaches into the west-east band"
    }
    if {[$box xMin] != [$core xMin] && [$box yMin] != [$core yMin]} {
        fail "$name is not flush with the west or south core edge"
    }
    set pins_x 0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin_box [$iterm getBBox]
        incr pins_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        incr pins
    }
    if {$pins && $pins_x / $pins <= ([$box xMin] + [$box xMax]) / 2} {
        fail "$name ([$inst getOrient]) has its pins facing west, away from the logic"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] && [$other_box xMin] >= [$box xMax]} {
            set channel [expr {[$other_box xMin] - [$box xMax]}]
            if {$channel > 0 && $channel < $tap_row} {
                fail "channel of [um $channel] um between $name and [$other getName] is too narrow for taps"
            }
        }
    }
}
foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
        set macro_box [$macro getBBox]
        if {[$box xMin] < [$macro_box xMax] && [$macro_box xMin] < [$box xMax] &&
            [$box yMin] < [$macro_box yMax] && [$macro_box yMin] < [$box yMax]} {
            fail "[$inst getName] overlaps [$macro getName]"
        }
    }
}

# pins: sides and layers, west and east partners level
proc pin_place {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set die [[ord::get_db_block] getDieArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side [lindex [lsort -integer -index 1 [list \
        [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
        [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]] 0 0]
    return [list $side [[$box getTechLayer] getName] $x $y]
}

set m5_pitch [expr {round(0.048 * $dbu)}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M7"} {
                    fail "supply pin $name has a shape on [[$box getTechLayer] getName], not M7"
                }
            }
        }
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        fail "port $name is not placed"
        continue
    }
    lassign [pin_place $name] side layer x y
    switch -glob $name {
        west_* { set want {west M4} }
        east_* { set want {east M4} }
        dac_* - clk { set want {south M5} }
        default { set want {north M5} }
    }
    if {[list $side $layer] ne $want} {
        fail "$name is on the $side edge on $layer, not on the [lindex $want 0] edge on [lindex $want 1]"
    }
    if {[string match west_* $name]} {
        set partner [string map {west_ east_} $name]
        lassign [pin_place $partner] partner_side partner_layer partner_x partner_y
        if {$partner_y != $y || $partner_layer ne $layer} {
            fail "$name and $partner are not level on one layer"
        }
        if {$y < $band_bottom || $y > [$core yMax]} {
            fail "$name lies outside the west-east band"
        }
    }
    if {$name eq "clk" && abs($x - ([$die xMin] + [$die xMax]) / 2) > $m5_pitch} {
        fail "clk is not at the middle of the south edge"
    }
}

# transmit pins over the macros (specification, Floorplan): on a narrow core the south
# dac_* pins reach over the east spectrum bank, and their wires leave on M5 above it, so
# the macros under them may hold shapes only below M5. TIC_CHECK_FAULT=macro_m5 puts an M5
# obstruction over each macro first, in memory, to see this part fail.
set m5_level [[$tech findLayer M5] getRoutingLevel]
if {[info exists ::env(TIC_CHECK_FAULT)] && $::env(TIC_CHECK_FAULT) eq "macro_m5"} {
    foreach inst $macros {
        set box [$inst getBBox]
        odb::dbObstruction_create $block [$tech findLayer M5] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
set over_macros 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match dac_* $name] || [llength [$bterm getBPins]] == 0} continue
    set x [lindex [pin_place $name] 2]
    foreach inst $macros {
        set box [$inst getBBox]
        if {$x < [$box xMin] || $x > [$box xMax]} continue
        incr over_macros
        set blocked {}
        foreach obstruction [[$inst getMaster] getObstructions] {
            set layer [$obstruction getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] >= $m5_level} {
                lappend blocked [$layer getName]
            }
        }
        foreach obstruction [$block getObstructions] {
            set obs_box [$obstruction getBBox]
            set layer [$obs_box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] >= $m5_level &&
                $x >= [$obs_box xMin] && $x <= [$obs_box xMax] &&
                [$obs_box yMin] < [$box yMax] && [$box yMin] < [$obs_box yMax]} {
                lappend blocked [$layer getName]
            }
        }
        if {[llength $blocked]} {
            fail "$name lies over [$inst getName], which blocks [lsort -unique $blocked] under its wire"
        }
    }
}
puts "transmit pins: $over_macros dac_* pins over macros, whose shapes stay below M5"

# scan: every flop a scan flop, eight chains from scan_in to scan_out
proc is_buffer {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# The scan inputs and scan outputs that a net reaches through buffers and inverters, as
# {kind object} pairs.
proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[sinks [$output getNet]]
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match "scan_out*" [$bterm getName]]} {
            lappend found [list bterm $bterm]
        }
    }
    return $found
}

# The port or cell output that drives a net, looking back through buffers and inverters.
proc source_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        return [source_of [$input getNet]]
                    }
                }
            }
            return "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return ""
}

set scan_flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL|SDFL)} $master]} {
        fail "[$inst getName] is a $master, not a scan flop"
    }
    if {[regexp {^SDFH} $master]} {
        lappend scan_flops $inst
        if {[source_of [[$inst findITerm SE] getNet]] ne "scan_en"} {
            fail "[$inst getName]/SE is not driven by scan_en"
        }
    }
    if {[regexp {^ICG} $master] && [source_of [[$inst findITerm SE] getNet]] ne "scan_en"} {
        fail "clock gate [$inst getName] has its test enable off scan_en"
    }
}
# The clock branch of a register: its gate, or the free group that the stitching gave it.
# Once the tree is built, the gate is found back through its buffers.
proc clock_branch {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[regexp {^ICG} $master]} {
            return [$driver getName]
        }
        if {![regexp {^(BUF|INV|CKINV|CLKBUF|HB)} $master]} break
        set net [[$driver findITerm A] getNet]
    }
    set group [odb::dbIntProperty_find $inst tic_free_group]
    if {$group eq "NULL"} {
        fail "free register [$inst getName] has no scan group"
        return ""
    }
    return "free [$group getValue]"
}

# Whether a register's output reaches a functional output port through buffers and inverters.
proc drives_port {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]]} {
                return 1
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return 0
}

set visited [dict create]
set lengths {}
set crossings 0
set branches [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set previous ""
    while {1} {
        set next [sinks $net]
        if {[llength $next] != 1} {
            fail "chain $chain branches or stops after $length flops ([llength $next] scan loads)"
            break
        }
        lassign [lindex $next 0] kind next
        if {$kind eq "bterm"} {
            if {[$next getName] ne "scan_out\[$chain\]"} {
                fail "chain $chain ends at [$next getName]"
            }
            break
        }
        set inst [$next getInst]
        if {[dict exists $visited $inst]} {
            fail "[$inst getName] is reached twice"
            break
        }
        dict set visited $inst $chain
        if {$previous ne "" && [clock_branch $previous] ne [clock_branch $inst]} {
            incr crossings
        }
        dict set branches [clock_branch $inst] 1
        set previous $inst
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    lappend lengths $length
    if {$previous ne "" && [drives_port $previous]} {
        fail "chain $chain ends on [$previous getName], which drives an output port"
    }
}
puts "scan chains: [join $lengths {, }] flops, [llength $scan_flops] scan flops in all"
if {[dict size $visited] != [llength $scan_flops]} {
    fail "[expr {[llength $scan_flops] - [dict size $visited]}] scan flops are in no chain"
}
if {[tcl::mathfunc::max {*}$lengths] > [tcl::mathfunc::min {*}$lengths] + 1} {
    fail "chains differ by more than one flop: [join $lengths {, }]"
}

# The branches in a row (eleven: seven gates and four free groups), cut into eight chains,
# cross at most at the boundaries between them, and each chain's last register may come
# from the next branch.
set crossing_bound [expr {[dict size $branches] - 1 + [llength $lengths]}]
puts "scan chains: $crossings shift paths between [dict size $branches] clock branches"
if {$crossings > $crossing_bound} {
    fail "$crossings shift paths cross between clock branches, more than $crossing_bound"
}

# spare pool: each spare with the master, place and orientation that the pool script gave it.
# TIC_CHECK_FAULT=spare moves one spare by a site and resizes another, in memory, to see this
# part fail.
set pool_file $::env(TIC_CHECK_SPARES)
if {![file exists $pool_file]} {
    fail "no spare pool record $pool_file"
    set pool {}
} else {
    set channel [open $pool_file]
    set pool [split [string trim [read $channel]] "\n"]
    close $channel
}
if {[info exists ::env(TIC_CHECK_FAULT)] && $::env(TIC_CHECK_FAULT) eq "spare"} {
    set moved [$block findInst [lindex $pool 0 0]]
    lassign [$moved getLocation] x y
    $moved setPlacementStatus PLACED
    $moved setLocation [expr {$x + 54}] $y
    foreach line $pool {
        if {[string match NAND2x1* [lindex $line 1]]} {
            [$block findInst [lindex $line 0]] swapMaster [[ord::get_db] findMaster NAND2x2_ASAP7_75t_L]
            break
        }
    }
}
set pool_masters [dict create]
set spare_names [dict create]
foreach line $pool {
    if {[llength $line] != 5} {
        fail "spare pool record line '$line' does not read as name, master, x, y, orientation"
        continue
    }
    lassign $line name master x y orient
    dict incr pool_masters $master
    dict set spare_names $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "spare $name is missing"
        continue
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {$now ne [list $master $x $y $orient]} {
        fail "spare $name is $now, not $master $x $y $orient as the pool script placed it"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "spare $name is [$inst getPlacementStatus], not fixed"
    }
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![dict exists $spare_names [$inst getName]]} {
        fail "[$inst getName] is not in the spare pool record"
    }
}
set counts {}
dict for {master count} $pool_masters {
    lappend counts "$count $master"
}
puts "spare pool: [llength $pool] cells, [join $counts {, }]"
if {[llength $pool] == 0} {
    fail "the spare pool is empty"
}

# Distance from each unit's cells to the nearest cluster: 95 % of them within 15 um.
set clusters [dict create]
foreach line $pool {
    set inst [$block findInst [lindex $line 0]]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    dict lappend clusters [regsub {_[0-9]+$} [lindex $line 0] {}] \
        [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set centres {}
dict for {name points} $clusters {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    lappend centres [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
set reach [dict create]
foreach inst $cells {
    set name [$inst getName]
    set unit [lindex [split $name /] 0]
    if {[string match spare_* $name] || ![regexp {^u_[a-z_]+$} $unit]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest 1e12
    foreach centre $centres {
        set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
    }
    dict lappend reach $unit $nearest
}
dict for {unit distances} $reach {
    set distances [lsort -real $distances]
    set high [lindex $distances [expr {int(0.95 * ([llength $distances] - 1))}]]
    puts [format "spare pool: %s, 95 %% of %d cells within %.1f um of a cluster, farthest %.1f um" $unit \
        [llength $distances] [expr {$high / $dbu}] [expr {[lindex $distances end] / $dbu}]]
    if {$high > 15.0 * $dbu} {
        fail [format "%s has 5 %% of its cells more than %.1f um from a spare cluster" $unit [expr {$high / $dbu}]]
    }
}

# routing layers: signals on M2 to M7 over the cells' M1, supplies no higher than M7
if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne "M7"} {
    fail "signals route on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not M2 to M7"
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in {M8 M9 Pad}} {
                fail "[$net getName] has a special wire on [$layer getName]"
                break
            }
        }
    }
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: passed"
