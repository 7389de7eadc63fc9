set block [ord::get_db_block]
set chains 8

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 940 "port $name is missing or unconnected"
    }
    return [$bterm getNet]
}

# A buffer beside a port, placed at its pin and kept inside the core; legalisation moves it.
proc scan_port_buffer {bterm name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 1000)}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 1000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# The net a scan input reaches past its port buffer. Global placement buffers ports ahead
# of stitching, when the scan inputs still read nothing, so they get their buffer here.
proc scan_input_net {name chain} {
    set net [port_net $name]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [regexp {^BUF} [$master getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    set buffer [scan_port_buffer [[ord::get_db_block] findBTerm $name] "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $net
    set inner [odb::dbNet_create [ord::get_db_block] "scan_in_buffered_$chain"]
    [$buffer findITerm Y] connect $inner
    return $inner
}

# The input pin that drives a scan output: its port buffer's input, or the port itself.
proc scan_output_sink {name} {
    set net [port_net $name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] findITerm A]
        }
    }
    return [[ord::get_db_block] findBTerm $name]
}

# Drops a net and its tie cell once nothing reads it.
proc drop_if_unread {net} {
    if {$net eq "NULL"} return
    set readers 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr readers
        } elseif {[regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
            lappend ties [$iterm getInst]
        }
    }
    if {$readers == 0 && [llength [$net getBTerms]] == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}

# Whether a register's output reaches an output port through buffers and inverters.
proc drives_port {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                return 1
            }
        }
        foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
                lappend nets [[$cell findITerm Y] getNet]
            }
        }
    }
    return 0
}

# clock branches
# Each chain runs through one clock branch at a time: a gate's registers, or one of four
# groups of free registers split by position as the trunk will split them. Shift paths
# inside a branch see little skew, so they need few hold buffers. The free group is kept
# on each register for the trunk script.
set branches [dict create]
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set gate ""
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
            set gate [[$iterm getInst] getName]
        }
    }
    if {$gate eq ""} {
        lappend free $entry
    } else {
        dict lappend branches $gate $entry
    }
}
set free [lsort -integer -index 1 $free]
set half [expr {[llength $free] / 2}]
set group 0
foreach side [list [lrange $free 0 [expr {$half - 1}]] [lrange $free $half end]] {
    set side [lsort -integer -index 2 $side]
    set quarter [expr {[llength $side] / 2}]
    foreach part [list [lrange $side 0 [expr {$quarter - 1}]] [lrange $side $quarter end]] {
        foreach entry $part {
            odb::dbIntProperty_create [lindex $entry 0] tic_free_group $group
        }
        dict set branches "free $group" $part
        incr group
    }
}

# Serpentine through a branch: upright strips, north and south in turn. The strip count
# balances the climbs against the steps across a strip.
proc serpentine {entries} {
    set xs [lmap entry $entries {lindex $entry 1}]
    set ys [lmap entry $entries {lindex $entry 2}]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set strips [expr {max(1, round(sqrt([llength $entries] * $width / (3.0 * $height))))}]
    set entries [lsort -integer -index 1 $entries]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set first [expr {$strip * [llength $entries] / $strips}]
        set last [expr {($strip + 1) * [llength $entries] / $strips - 1}]
        set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
        lappend order {*}[lsort -integer $direction -index 2 [lrange $entries $first $last]]
    }
    return $order
}

proc distance {a b} {
    expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}
}

# Branches follow one another from the north-west, each the nearest to the last one's end,
# and run in whichever direction starts closer.
set remaining [dict create]
dict for {name entries} $branches {
    dict set remaining $name [serpentine $entries]
}
set core [$block getCoreArea]
set here [list {} [$core xMin] [$core yMax]]
set flops {}
set branch_order {}
while {[dict size $remaining] > 0} {
    set best ""
    dict for {name order} $remaining {
        set near [expr {min([distance $here [lindex $order 0]], [distance $here [lindex $order end]])}]
        if {$best eq "" || $near < $best_distance} {
            set best $name
            set best_distance $near
        }
    }
    set order [dict get $remaining $best]
    if {[distance $here [lindex $order end]] < [distance $here [lindex $order 0]]} {
        set order [lreverse $order]
    }
    foreach entry $order {
        lappend flops [list {*}$entry $best]
    }
    lappend branch_order "$best ([llength $order])"
    set here [lindex $order end]
    dict unset remaining $best
}
utl::info FLW 944 "branches in chain order: [join $branch_order {, }]"

set count [llength $flops]
if {$count < $chains} {
    utl::error FLW 941 "only $count scan flops"
}

# Eight chains of equal length cut from that order, so a chain crosses into another branch
# only where the cut doesn't fall on a branch boundary.
set lengths {}
set crossings 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set order [lrange $flops $first $last]

    # A chain must not end on a register that drives an output port, because its output
    # would then also carry the long route to scan_out. The nearest other register ends it.
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![drives_port [lindex $order $index 0]]} {
            break
        }
    }
    if {$index < 0} {
        utl::error FLW 943 "chain $chain has only registers that drive ports"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    for {set index 1} {$index < [llength $order]} {incr index} {
        if {[lindex $order $index 3] ne [lindex $order [expr {$index - 1}] 3]} {
            incr crossings
        }
    }

    set previous [scan_input_net "scan_in\[$chain\]" $chain]
    foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
            [$inst findITerm QN] connect $previous
        }
    }

    set sink [scan_output_sink "scan_out\[$chain\]"]
    set constant [$sink getNet]
    $sink disconnect
    drop_if_unread $constant
    if {[string match "*dbBTerm" $sink]} {
        # The port buffer went with the tied-off output, so the chain gets a new one.
        set buffer [scan_port_buffer $sink "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
        $sink connect $port_net
        [$buffer findITerm Y] connect $port_net
    } else {
        $sink connect $previous
    }
    lappend lengths [llength $order]
}
utl::info FLW 942 "stitched $count scan flops into $chains chains of [join $lengths {, }], $crossings shift paths between clock branches"
