source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_0_base.odb 7_0_base.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The base's parasitics come from its final report, extracted in a session of its own,
# because extraction here would rewrite every wire of the database ahead of the edits.
set ::clock_tree_built 1
source $::env(TIC_SDC)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/7_0_base.spef
}
puts "eco: base timing"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# routing state of the base, before any connection changes
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc find_net {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    utl::error FLW 980 "no net $name in the base"
}

# The one instance whose name, read without escapes, starts with the prefix.
proc find_register {prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 981 "[llength $found] registers match $prefix"
    }
    return [lindex $found 0]
}

proc centre {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        set box [$inst getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# base signals
# Register outputs are taken at QN, which holds the inverse of the register's value.
set nets [dict create]
for {set bit 0} {$bit < 8} {incr bit} {
    dict set nets address_$bit [find_net "packet_address\[$bit\]"]
}
dict set nets write_request [find_net write_request]
set registers {}
for {set bit 0} {$bit < 4} {incr bit} {
    set write_data [find_register "u_registers/write_data\[$bit\]\$"]
    set sticky [find_register "u_registers/alarm_sticky\[$bit\]\$"]
    dict set nets write_data_n_$bit [[$write_data findITerm QN] getNet]
    dict set nets sticky_n_$bit [[$sticky findITerm QN] getNet]
    lappend registers $write_data $sticky
}
set eco_centre [centre $registers]

# reset
# Synthesis merges the reset tree's last stage, so the register that feeds tic_registers is
# found as the one in u_reset whose buffer tree reaches it. Each net of that tree is kept
# with its polarity, 1 where it carries the reset inverted.
set tree {}
foreach inst [$block getInsts] {
    if {![string match u_reset/* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set reached {}
    set reaches_registers 0
    set queue [list [list [[$inst findITerm QN] getNet] 1]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net polarity
        lappend reached $item
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[string match u_registers/* [$load getName]]} {
                set reaches_registers 1
            }
            set master [[$load getMaster] getName]
            if {[regexp {^(BUF|HB|INV)} $master] && [[$load findITerm Y] getNet] ne "NULL"} {
                lappend queue [list [[$load findITerm Y] getNet] [expr {[string match INV* $master] ? 1 - $polarity : $polarity}]]
            }
        }
    }
    if {$reaches_registers} {
        lappend tree {*}$reached
    }
}
if {[llength $tree] == 0} {
    utl::error FLW 982 "no register of u_reset reaches tic_registers"
}
set best ""
foreach item $tree {
    foreach iterm [[lindex $item 0] getITerms] {
        if {[$iterm isInputSignal]} {
            set near [distance [centre [list [$iterm getInst]]] $eco_centre]
            if {$best eq "" || $near < $best_distance} {
                set best $item
                set best_distance $near
            }
        }
    }
}
puts [format "eco: reset from %s (polarity %d), %.1f um from the patch" [[lindex $best 0] getName] [lindex $best 1] \
    [expr {$best_distance / double($dbu)}]]

# spares
# A spare is free while its inputs sit on its cluster's tie net. The nearest free one of a
# master to the cells that a gate connects to is taken.
set free [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set pin [expr {[string match SDFH* [[$inst getMaster] getName]] ? "D" : "A*"}]
    set tied 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [string match $pin [[$iterm getMTerm] getName]] &&
            ![string match spare_*_tie_low [[$iterm getNet] getName]]} {
            set tied 0
        }
    }
    if {$tied} {
        dict lappend free [[$inst getMaster] getName] $inst
    }
}

proc take_spare {master target} {
    global free
    set best ""
    foreach inst [dict get $free $master] {
        set near [distance [centre [list $inst]] $target]
        if {$best eq "" || $near < $best_distance} {
            set best $inst
            set best_distance $near
        }
    }
    if {$best eq ""} {
        utl::error FLW 983 "no free spare $master"
    }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    return $best
}

# The cells already on a net, drivers and loads, for the place of a new gate.
proc net_cells {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        if {![string match spare_*_tie_low [$net getName]]} {
            lappend cells [$iterm getInst]
        }
    }
    return $cells
}

set used {}
set touched [dict create]

# Connects a spare of the master with its inputs on the named nets and its output on the
# named net, made here unless the base has it. For a flop the output is its QN, whose net is
# already its scan chain's.
proc place_gate {master output inputs} {
    global nets used touched eco_centre block
    set near {}
    foreach {pin name} $inputs {
        if {[dict exists $nets $name]} {
            lappend near {*}[net_cells [dict get $nets $name]]
        }
    }
    if {[dict exists $nets $output]} {
        lappend near {*}[net_cells [dict get $nets $output]]
    }
    set target [expr {[llength $near] ? [centre $near] : $eco_centre}]
    set spare [take_spare ${master}_ASAP7_75t_L $target]
    lappend used $spare

    foreach {pin name} $inputs {
        if {![dict exists $nets $name]} {
            dict set nets $name [odb::dbNet_create $block eco_$name]
        }
        set iterm [$spare findITerm $pin]
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
        $iterm connect [dict get $nets $name]
        dict set touched [[dict get $nets $name] getName] 1
    }
    set out_pin [expr {$master eq "SDFHx1" ? "QN" : "Y"}]
    set iterm [$spare findITerm $out_pin]
    if {$master eq "SDFHx1"} {
        if {[dict exists $nets $output]} {
            utl::error FLW 984 "flop output $output is already driven"
        }
        dict set nets $output [$iterm getNet]
    } else {
        if {![dict exists $nets $output]} {
            dict set nets $output [odb::dbNet_create $block eco_$output]
        }
        $iterm connect [dict get $nets $output]
    }
    dict set touched [[dict get $nets $output] getName] 1
    puts [format "eco: %s %s -> %s at %.1f %.1f" [$spare getName] $master $output \
        {*}[lmap value [centre [list $spare]] {expr {$value / 1000.0}}]]
}

# Moves a base net's driver onto a new net of the given name, so that a gate can drive the
# base net's loads in its place.
proc split_driver {base new} {
    global nets block touched
    set net [dict get $nets $base]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        utl::error FLW 985 "[$net getName] has no driving cell"
    }
    $driver disconnect
    if {$new ne ""} {
        dict set nets $new [odb::dbNet_create $block eco_$new]
        $driver connect [dict get $nets $new]
    }
    dict set touched [$net getName] 1
}

# reset, active low
if {[lindex $best 1] == 1} {
    dict set nets reset_n [lindex $best 0]
} else {
    dict set nets reset [lindex $best 0]
    place_gate INVx1 reset_n {A reset}
}

# registers first, on the spares nearest the patch
place_gate SDFHx1 strobe_n {D strobe_next}
for {set bit 0} {$bit < 4} {incr bit} {
    place_gate SDFHx1 mask_n_$bit [list D mask_next_$bit]
}

# The read-back path ends at the packet port's output register with the least slack, so its
# gates take the spares nearest their nets ahead of the rest.
for {set bit 0} {$bit < 4} {incr bit} {
    dict set nets read_data_$bit [find_net "read_data\[$bit\]"]
    split_driver read_data_$bit read_data_mux_$bit
    place_gate INVx1 read_data_mux_n_$bit [list A read_data_mux_$bit]
    place_gate NAND2x1 read_data_$bit [list A read_mask_n_$bit B read_data_mux_n_$bit]
    place_gate NAND2x1 read_mask_n_$bit [list A mask_select B mask_$bit]
}

# masked alarm
dict set nets alarm_any [find_net alarm_any]
split_driver alarm_any ""
place_gate NAND2x1 alarm_any {A alarm_none_a B alarm_none_b}
place_gate NOR2x1 alarm_none_a {A alarm_0 B alarm_1}
place_gate NOR2x1 alarm_none_b {A alarm_2 B alarm_3}
for {set bit 0} {$bit < 4} {incr bit} {
    place_gate NOR2x1 alarm_$bit [list A sticky_n_$bit B mask_$bit]
    place_gate INVx1 mask_$bit [list A mask_n_$bit]
}

# address decode, 0x0F
place_gate NOR2x1 mask_select {A address_high_n B address_low_n}
place_gate INVx1 mask_select_n {A mask_select}
place_gate NAND2x1 address_high_n {A address_high_a B address_high_b}
place_gate INVx1 address_low_n {A address_low}
place_gate NOR2x1 address_low {A address_low_a B address_low_b}
place_gate NOR2x1 address_high_a {A address_7 B address_6}
place_gate NOR2x1 address_high_b {A address_5 B address_4}
place_gate NAND2x1 address_low_a {A address_3 B address_2}
place_gate NAND2x1 address_low_b {A address_1 B address_0}

# write strobe, config_write[15]
place_gate NOR2x1 strobe_next {A write_n B mask_select_n}
place_gate NAND2x1 write_n {A write_request B reset_n}
place_gate INVx1 strobe {A strobe_n}

# mask registers
# OAI22 gives (load & data) | (hold & mask), with load and hold both low in reset.
for {set bit 0} {$bit < 4} {incr bit} {
    place_gate OAI22x1 mask_next_$bit [list A1 load_n A2 write_data_n_$bit B1 hold_n B2 mask_n_$bit]
}
place_gate NAND2x1 load_n {A strobe B reset_n}
place_gate NAND2x1 hold_n {A strobe_n B reset_n}

# spares used and left, by master
set counts [dict create]
foreach inst $used {
    dict incr counts [[$inst getMaster] getName]
}
dict for {master count} $counts {
    puts "eco: spares used $count $master, left [llength [dict get $free $master]]"
}
puts "eco: [llength $used] spares used, [dict size $touched] nets touched"

# A metal-only change keeps every base cell's master and place.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        utl::error FLW 986 "$name was added"
    }
    if {[dict get $base_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        utl::error FLW 987 "$name was moved or resized"
    }
}
if {[llength [$block getInsts]] != [dict size $base_cells]} {
    utl::error FLW 988 "cells were removed"
}

source $::env(TIC_ROOT)/eco/alarm_mask/eco_route.tcl
