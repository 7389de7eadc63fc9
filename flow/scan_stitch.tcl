# Eight chains by placement. The flops are cut into eight strips of equal count from west to
# east, and each strip runs down its west half and back up its east half, so that both ends
# lie under the north edge, where the scan ports are.
set block [ord::get_db_block]
set chains 8

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 940 "port $name is missing or unconnected"
    }
    return [$bterm getNet]
}

# The net a scan input reaches past its port buffer, if it has one.
proc scan_input_net {name} {
    set net [port_net $name]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [regexp {^BUF} [$master getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $net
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

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set count [llength $flops]
if {$count < $chains} {
    utl::error FLW 941 "only $count scan flops"
}
set flops [lsort -integer -index 1 $flops]

set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 2 [lrange $strip $half end]]

    # A chain must not end on a register that drives an output port, because its output
    # would then also carry the long route to scan_out. The nearest other register ends it.
    set order [concat $down $up]
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![drives_port [lindex $order $index 0]]} {
            break
        }
    }
    if {$index < 0} {
        utl::error FLW 943 "chain $chain has only registers that drive ports"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    set previous [scan_input_net "scan_in\[$chain\]"]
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
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
        set box [[lindex [$sink getBPins] 0] getBBox]
        set core [$block getCoreArea]
        set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 1000)}]
        set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 1000)}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
        $sink connect $port_net
        [$buffer findITerm Y] connect $port_net
    } else {
        $sink connect $previous
    }
    lappend lengths [llength [concat $down $up]]
}
utl::info FLW 942 "stitched $count scan flops into $chains chains of [join $lengths {, }]"
