read_db $::env(TIC_PAIR_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# outline and track grids, in database units
puts "dbu [$tech getDbUnitsPerMicron]"
set die [$block getDieArea]
puts "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach grid [$block getTrackGrids] {
    set layer [$grid getTechLayer]
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
        puts "track [$layer getName] [$layer getDirection] x [$grid getGridPatternX $i]"
    }
    for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
        puts "track [$layer getName] [$layer getDirection] y [$grid getGridPatternY $i]"
    }
}

# Before the tree the clock port drives thousands of register pins, after it a few buffers.
puts "clock_sinks [llength [[[$block findBTerm clk] getNet] getITerms]]"

# pins as placed in the database, to hold the abstract to it
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts "pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}

# A net named like an instance makes its nodes read as that instance's pins in the SPEF, so
# such nets are renamed in this session's netlist and in the copy of the parasitics.
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        set renamed ${name}_net
        while {[$block findNet $renamed] ne "NULL"} {
            append renamed _
        }
        $net rename $renamed
        puts "renamed $name $renamed"
    }
}

# netlist without physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
            }
        }
        if {!$signal} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(TIC_PAIR_NETLIST)

# placement parasitics, unless the flow's extraction is given
if {$::env(TIC_PAIR_SPEF_OUT) ne ""} {
    foreach lib $::env(TIC_PAIR_LIBS) {
        read_liberty $lib
    }
    source $::env(TIC_PAIR_SET_RC)
    estimate_parasitics -placement -spef_file $::env(TIC_PAIR_SPEF_OUT)
}
