proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file exists $path]} {
        puts "FAIL: no file at $path"
        exit 1
    }
    return $path
}

set step [setting TIC_BREAKDOWN_STEP]
set out [setting TIC_BREAKDOWN_OUT]
set odb [need_file [setting TIC_BREAKDOWN_ODB]]
set spef [need_file [setting TIC_BREAKDOWN_SPEF]]
set libs [setting TIC_BREAKDOWN_LIBS]
foreach lib $libs {
    need_file $lib
}

suppress_message STA 1212
foreach lib $libs {
    read_liberty $lib
}
read_db $odb
read_spef $spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# setup slack at every register and memory input, in this session's corner
if {$step eq "timing"} {
    set ::clock_tree_built 1
    unset -nocomplain ::env(TIC_FREE_SCAN_EN)
    read_sdc [need_file [setting TIC_BREAKDOWN_SDC]]
    set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set table [open $out/endpoints.tsv w]
    puts $table "endpoint\tstartpoint\tslack_ps"
    foreach path $paths {
        puts $table [format "%s\t%s\t%.1f" [get_full_name [get_property $path endpoint]] \
            [get_full_name [get_property $path startpoint]] [get_property $path slack]]
    }
    close $table
    puts "breakdown: [llength $paths] endpoints timed"
    exit 0
}
if {$step ne "power"} {
    puts "FAIL: step $step is neither power nor timing"
    exit 1
}

# port loads and drivers of the sign-off's power run, written in ns and pF
set_cmd_units -time ns -capacitance pF -resistance kOhm
source [need_file [setting TIC_BREAKDOWN_PORTS]]

# workload activity
# The file holds one array entry for each pin and input port, keyed by the flat name with
# dots for slashes. Only those entries are read here, and they are set on the pins below.
set activity_file [open [need_file [setting TIC_BREAKDOWN_ACTIVITY]]]
namespace eval ::so {}
set entries 0
while {[gets $activity_file line] >= 0} {
    if {[string match {set "::so::activity(*} $line]} {
        eval $line
        incr entries
    }
}
close $activity_file
if {$entries == 0} {
    puts "FAIL: no activity entries in [setting TIC_BREAKDOWN_ACTIVITY]"
    exit 1
}

proc activity_key {object} {
    string map {\\ {} / .} [get_full_name $object]
}

foreach port [get_ports *] {
    set key [activity_key $port]
    if {[info exists ::so::activity($key)] && [get_property $port direction] eq "input"} {
        sta::set_power_input_port_activity $port {*}$::so::activity($key)
    }
}
set annotated 0
set missing {}
foreach pin [get_pins -hierarchical *] {
    set key [activity_key $pin]
    if {[info exists ::so::activity($key)]} {
        sta::set_power_pin_activity $pin {*}$::so::activity($key)
        incr annotated
    }
}

# pins of Liberty cells that the workload gave no activity
foreach pin [get_pins -hierarchical *] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [$pin liberty_port] eq "NULL"} {
        continue
    }
    if {[lindex [get_property $pin activity] 2] ne "user"} {
        lappend missing [get_full_name $pin]
    }
}
puts "breakdown: $entries activity entries, $annotated pins annotated, [llength $missing] connected pins without activity"

# clock network
# Every buffer, inverter and clock gate reached from clk is a clock cell, labelled with the
# branch it serves: the clock gate or free-branch buffer above it, or the trunk.
set kinds [dict create]

proc master_kind {master} {
    set name [$master getName]
    if {![dict exists $::kinds $name]} {
        set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
        if {[$master isBlock]} {
            set kind memory
        } elseif {$lib_cell eq ""} {
            set kind other
        } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
            set kind buffer
        } elseif {[string match ICG* $name]} {
            set kind gate
        } else {
            set kind other
        }
        dict set ::kinds $name $kind
    }
    return [dict get $::kinds $name]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

set clock_label [dict create]
set sink_label [dict create]
set free_groups [dict create]
set queue [list [list [[$block findBTerm clk] getNet] trunk]]
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net label
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set kind [master_kind [$inst getMaster]]
        if {$kind eq "buffer"} {
            if {[string match clk_free_buffer* [$inst getName]]} {
                set label "free [$inst getName]"
            }
            dict set clock_label $inst $label
            set next [output_net $inst]
            if {$next ne "NULL"} {
                lappend queue [list $next $label]
            }
        } elseif {$kind eq "gate" && [[$iterm getMTerm] getName] eq "CLK"} {
            dict set clock_label $inst "gate [$inst getName]"
            lappend queue [list [output_net $inst] "gate [$inst getName]"]
        } else {
            dict set sink_label $inst $label
            set group [odb::dbIntProperty_find $inst tic_free_group]
            if {[string match "free *" $label] && $group ne "NULL"} {
                dict set free_groups [lindex $label 1] [$group getValue]
            }
        }
    }
}

# The tree builder's and the balance step's buffers above a branch root sit on the trunk's
# side of it, so a trunk buffer that leads to one branch alone is counted with that branch.
proc branches_below {inst} {
    if {[info exists ::downstream($inst)]} {
        return $::downstream($inst)
    }
    set found {}
    set net [output_net $inst]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {![$iterm isInputSignal] || ![dict exists $::clock_label $load]} {
                continue
            }
            set label [dict get $::clock_label $load]
            if {$label eq "trunk"} {
                lappend found {*}[branches_below $load]
            } else {
                lappend found $label
            }
        }
    }
    set ::downstream($inst) [lsort -unique $found]
    return $::downstream($inst)
}

dict for {inst label} $clock_label {
    if {$label eq "trunk"} {
        set below [branches_below $inst]
        if {[llength $below] == 1} {
            dict set clock_label $inst [lindex $below 0]
        }
    }
}

proc branch_name {label} {
    if {[string match "free *" $label]} {
        set buffer [lindex $label 1]
        if {![dict exists $::free_groups $buffer]} {
            return "free $buffer"
        }
        return "free group [dict get $::free_groups $buffer]"
    }
    if {[string match "gate *" $label]} {
        return [lindex $label 1]
    }
    return $label
}

# power of each Liberty cell
set scene [sta::cmd_scene]
set powers [dict create]
foreach cell [sta::network_leaf_instances] {
    if {[$cell liberty_cell] ne "NULL"} {
        dict set powers [sta::sta_to_db_inst $cell] [lrange [sta::instance_power $cell $scene] 0 2]
    }
}

# cells
set table [open $out/cells.tsv w]
puts $table "name\tmaster\ttype\tarea_um2\trole\tbranch\tinternal_w\tswitching_w\tleakage_w"
set power_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set role ""
    set branch ""
    if {[dict exists $clock_label $inst]} {
        set role clock
        set branch [branch_name [dict get $clock_label $inst]]
    } elseif {[dict exists $sink_label $inst]} {
        set role sink
        set branch [branch_name [dict get $sink_label $inst]]
    }
    set power {0 0 0}
    if {[dict exists $powers $inst]} {
        set power [dict get $powers $inst]
        incr power_cells
    }
    puts $table [join [list [$inst getName] [$master getName] [$master getType] [format %.6f $area] $role $branch {*}$power] \t]
}
close $table

# buffers and inverters: what drives them and what they drive
set table [open $out/buffers.tsv w]
puts $table "name\tdriver\tloads"
foreach inst [$block getInsts] {
    if {[master_kind [$inst getMaster]] ne "buffer"} {
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [[$other getInst] getName]
                }
            }
            foreach bterm [$net getBTerms] {
                set driver "port [$bterm getName]"
            }
        } elseif {[$iterm isOutputSignal]} {
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    lappend loads "[[$other getInst] getName] [[$other getMTerm] getName]"
                }
            }
            foreach bterm [$net getBTerms] {
                lappend loads "port [$bterm getName]"
            }
        }
    }
    puts $table [join [list [$inst getName] $driver [join $loads " | "]] \t]
}
close $table

# clock share of register power
# Each register is computed once more with its data, scan and output pins still, so that
# its internal power is what the clock pin alone costs.
set registers {}
set clocked [dict create]
foreach cell [sta::network_leaf_instances] {
    set lib_cell [$cell liberty_cell]
    if {$lib_cell eq "NULL" || [[sta::sta_to_db_inst $cell] getMaster] eq "NULL"} {
        continue
    }
    set name [get_name $lib_cell]
    if {![dict exists $clocked $name]} {
        set clock_pin 0
        foreach port [get_lib_pins -of_objects $lib_cell] {
            if {[get_property $port is_register_clock]} {
                set clock_pin 1
            }
        }
        dict set clocked $name $clock_pin
    }
    if {![dict get $clocked $name] || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        continue
    }
    lappend registers $cell
    foreach pin [get_pins -of_objects $cell] {
        if {[$pin is_pwr_gnd] || [$pin liberty_port] eq "NULL"} {
            continue
        }
        if {![get_property [$pin liberty_port] is_register_clock]} {
            sta::set_power_pin_activity $pin 0 0
        }
    }
}
set table [open $out/registers.tsv w]
puts $table "name\tclock_internal_w"
foreach cell $registers {
    puts $table "[[sta::sta_to_db_inst $cell] getName]\t[lindex [sta::instance_power $cell $scene] 0]"
}
close $table

set table [open $out/unannotated.txt w]
foreach pin $missing {
    puts $table $pin
}
close $table
puts "breakdown: [llength [$block getInsts]] instances, $power_cells with power, [dict size $clock_label] clock cells, [dict size $free_groups] free branches"
