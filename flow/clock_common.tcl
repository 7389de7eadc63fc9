proc tic_is_register {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

proc tic_is_clock_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

proc tic_is_clock_buffer {inst} {
    regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}

proc tic_iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the database instance of an instance that a resizer command returns
proc tic_db_inst {instance} {
    return [[ord::get_db_block] findInst [get_full_name $instance]]
}

proc tic_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# clock pins of registers and memories below a net, through buffers and inverters
proc tic_clock_sinks {net} {
    set sinks {}
    if {$net eq "NULL"} {
        return $sinks
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {[tic_is_register $inst] || [[$inst getMaster] isBlock]} {
            lappend sinks $iterm
        } elseif {[tic_is_clock_buffer $inst]} {
            lappend sinks {*}[tic_clock_sinks [tic_output_net $inst]]
        }
    }
    return $sinks
}

# last buffers before registers, below a net
proc tic_clock_leaves {net} {
    set leaves {}
    if {$net eq "NULL"} {
        return $leaves
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || ![tic_is_clock_buffer $inst]} {
            continue
        }
        set out_net [tic_output_net $inst]
        set below [tic_clock_leaves $out_net]
        if {[llength $below] > 0} {
            lappend leaves {*}$below
            continue
        }

        # the tree builder's dummy loads drive nothing
        if {$out_net ne "NULL" && [llength [tic_clock_sinks $out_net]] > 0} {
            lappend leaves $inst
        }
    }
    return $leaves
}

# smallest and largest late rising arrival over a list of pins, in ps
proc tic_arrival_range {iterms} {
    set low 1e9
    set high -1e9
    foreach iterm $iterms {
        set arrival [get_property [get_pins [tic_iterm_name $iterm]] arrival_max_rise]
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
    }
    return [list $low $high]
}
