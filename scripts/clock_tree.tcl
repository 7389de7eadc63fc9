set insertion_limit 350.0
set skew_limit 80.0
set failures 0

proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

if {![info exists ::env(TIC_CLOCK_ODB)] || ![file exists $::env(TIC_CLOCK_ODB)]} {
    puts "FAIL: no database (set TIC_CLOCK_ODB)"
    exit 1
}

# slow corner only
if {[info exists ::env(PLATFORM_TCL)]} {
    source $::env(PLATFORM_TCL)
}
foreach file $::env(WC_LIB_FILES) {
    read_liberty $file
}
read_db $::env(TIC_CLOCK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[sta::unit_scale time] < 0.99e-12 || [sta::unit_scale time] > 1.01e-12} {
    puts "FAIL: the libraries' time unit is not 1 ps"
    exit 1
}

# The flow's environment frees scan_en for repair, and func holds it at 0, so it is unset here.
unset -nocomplain ::env(TIC_FREE_SCAN_EN)
set ::clock_tree_built 1
read_sdc $::env(TIC_ROOT)/flow/tic_func.sdc

# Insertion and skew are delivered delays, so the on-chip variation derates are left out.
unset_timing_derate

if {[info exists ::env(TIC_CLOCK_SPEF)] && $::env(TIC_CLOCK_SPEF) ne ""} {
    read_spef $::env(TIC_CLOCK_SPEF)
    set parasitics "extracted, from [file tail $::env(TIC_CLOCK_SPEF)]"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "estimated from global routing"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "database [file tail $::env(TIC_CLOCK_ODB)], parasitics $parasitics"
puts "corner SS (WC libraries), rising clock edge, late arrival without derating"

if {![get_property [get_clocks clk] is_propagated]} {
    fail "clk is not propagated"
}

# clock sources
# The source of a clock net as {port gate buffers inverters blocker}, found by walking back
# through buffers, inverters and clock gates. A cell of any other kind stops the walk.
set block [ord::get_db_block]
set sources [dict create]
set kinds [dict create]

proc master_kind {master} {
    if {![dict exists $::kinds $master]} {
        set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
        if {$lib_cell eq ""} {
            set kind other
        } elseif {[get_property $lib_cell is_buffer]} {
            set kind buffer
        } elseif {[get_property $lib_cell is_inverter]} {
            set kind inverter
        } elseif {[string match ICG* $master]} {
            set kind gate
        } else {
            set kind other
        }
        dict set ::kinds $master $kind
    }
    return [dict get $::kinds $master]
}

proc clock_source {net} {
    if {[dict exists $::sources $net]} {
        return [dict get $::sources $net]
    }
    set result [list "" "" 0 0 "no driver on [$net getName]"]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set result [list [$bterm getName] "" 0 0 ""]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set kind [master_kind [[$inst getMaster] getName]]
        if {$kind eq "other"} {
            set result [list "" "" 0 0 "[$inst getName] ([[$inst getMaster] getName])"]
            break
        }
        set input NULL
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal] && ($kind ne "gate" || [[$candidate getMTerm] getName] eq "CLK")} {
                set input $candidate
            }
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            set result [list "" "" 0 0 "[$inst getName] has no clock input"]
            break
        }
        lassign [clock_source [$input getNet]] port gate buffers inverters blocker
        if {$kind eq "gate" && $gate eq ""} {
            set gate [$inst getName]
        }
        if {$kind eq "buffer"} {
            incr buffers
        }
        if {$kind eq "inverter"} {
            incr inverters
        }
        set result [list $port $gate $buffers $inverters $blocker]
        break
    }
    dict set ::sources $net $result
    return $result
}

# sinks: register clock pins and SRAM clock pins
set sinks {}
foreach pin [all_registers -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        lappend sinks [list register $pin]
    }
}
set sram_instances 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr sram_instances
    foreach iterm [$inst getITerms] {
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} continue
        set port [$pin liberty_port]
        if {$port ne "NULL" && [get_property $port is_clock]} {
            lappend sinks [list sram $pin]
        }
    }
}

# arrivals
set arrivals [dict create gated {} free {} sram {}]
set gates [dict create]
set faults [dict create]
set sink_instances [dict create]
foreach sink $sinks {
    lassign $sink kind pin
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    dict set sink_instances [$iterm getInst] 1
    if {[$iterm getNet] eq "NULL"} {
        dict lappend faults "are not connected" $name
        continue
    }
    lassign [clock_source [$iterm getNet]] port gate buffers inverters blocker
    if {$port ne "clk"} {
        dict lappend faults "are not reached from clk" "$name ($blocker)"
        continue
    }
    if {$inverters % 2} {
        dict lappend faults "receive an inverted clock" $name
    }
    set arrival [get_property $pin arrival_max_rise]
    set clock_names [lmap item [get_property $pin clocks] {get_name $item}]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6 || "clk" ni $clock_names} {
        dict lappend faults "have no propagated arrival of clk" $name
        continue
    }
    if {$buffers + $inverters == 0} {
        dict lappend faults "have no clock buffer between clk and their pin, so the tree is not built" $name
    }
    set group [expr {$kind eq "sram" ? "sram" : ($gate ne "" ? "gated" : "free")}]
    set entry [list $arrival [expr {$buffers + $inverters}] $name]
    dict lappend arrivals $group $entry
    if {$gate ne ""} {
        dict lappend gates $gate $arrival
    }
}
dict for {fault names} $faults {
    fail "[llength $names] sinks $fault, among them [join [lrange $names 0 2] {, }]"
}

# sink count against the sequential instances
set sequential 0
set register_masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr sequential
        continue
    }
    set name [$master getName]
    if {![dict exists $register_masters $name]} {
        set clocked 0
        set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
        if {$lib_cell ne ""} {
            foreach port [get_lib_pins -of_objects $lib_cell] {
                if {[get_property $port is_register_clock]} {
                    set clocked 1
                }
            }
        }
        dict set register_masters $name $clocked
    }
    incr sequential [dict get $register_masters $name]
}
puts [format "sinks: %d pins on %d instances, %d sequential instances by query (%d SRAMs), clock gates are not counted" \
    [llength $sinks] [dict size $sink_instances] $sequential $sram_instances]
if {[dict size $sink_instances] != $sequential} {
    fail "[dict size $sink_instances] sink instances against $sequential sequential instances"
}

# results by group
set all {}
puts ""
puts [format "%-8s %6s %9s %9s %9s %7s" group sinks "min ps" "max ps" "skew ps" buffers]
foreach group {gated free sram} {
    set entries [lsort -real -index 0 [dict get $arrivals $group]]
    if {![llength $entries]} {
        puts [format "%-8s %6d" $group 0]
        continue
    }
    lappend all {*}$entries
    set levels [lsort -integer [lmap entry $entries {lindex $entry 1}]]
    set low [lindex $entries 0 0]
    set high [lindex $entries end 0]
    puts [format "%-8s %6d %9.1f %9.1f %9.1f %3d-%d" $group [llength $entries] $low $high \
        [expr {$high - $low}] [lindex $levels 0] [lindex $levels end]]
}
if {![llength $all]} {
    fail "no sink has an arrival"
} else {
    set all [lsort -real -index 0 $all]
    set insertion [lindex $all end 0]
    set skew [expr {$insertion - [lindex $all 0 0]}]
    puts [format "%-8s %6d %9.1f %9.1f %9.1f" all [llength $all] [lindex $all 0 0] $insertion $skew]
}

puts ""
puts [format "%-32s %6s %9s %9s" "clock gate" sinks "min ps" "max ps"]
dict for {gate times} $gates {
    puts [format "%-32s %6d %9.1f %9.1f" $gate [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# extreme sinks
foreach group {gated free sram} {
    set entries [lsort -real -index 0 [dict get $arrivals $group]]
    if {![llength $entries]} continue
    puts ""
    puts "$group: latest"
    foreach entry [lrange [lreverse $entries] 0 4] {
        puts [format "  %9.1f %3d  %s" {*}[lrange $entry 0 2]]
    }
    puts "$group: earliest"
    foreach entry [lrange $entries 0 4] {
        puts [format "  %9.1f %3d  %s" {*}[lrange $entry 0 2]]
    }
}

puts ""
if {[info exists insertion]} {
    puts [format "insertion delay %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" \
        $insertion $insertion_limit $skew $skew_limit]
    if {$insertion > $insertion_limit} {
        fail [format "insertion delay %.1f ps is over %.0f ps" $insertion $insertion_limit]
    }
    if {$skew > $skew_limit} {
        fail [format "skew %.1f ps is over %.0f ps" $skew $skew_limit]
    }
}
if {$failures} {
    puts "clock_tree: $failures failures"
    exit 1
}
puts "clock_tree: passed"
