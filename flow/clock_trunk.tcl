source $::env(TIC_ROOT)/flow/clock_common.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# memories
# Their clock pins leave the net here and join the nearest register leaves after the tree
# is built, so that the tree builder makes no separate macro tree for them.
set clk_net [[$block findBTerm clk] getNet]
set ::tic_memory_clock_pins {}
foreach iterm [$clk_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend ::tic_memory_clock_pins [tic_iterm_name $iterm]
        $iterm disconnect
    }
}
puts "clock: [llength $::tic_memory_clock_pins] memory clock pins held back from the tree"

# port buffer and trunk
# One strong buffer at the pin drives the trunk up to the gate level.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set port_y [expr {[$core yMin] / double($dbu) + 1.0}]
set port_buffer [tic_db_inst [insert_buffer -net clk -buffer_cell BUFx16f_ASAP7_75t_L \
    -location [list $pin_x $port_y] -buffer_name clk_port_buffer -net_name clk_trunk]]
set trunk_net [tic_output_net $port_buffer]

# free branches
# The registers without a gate fall into the four groups of equal count that the scan
# stitching split them into by position, each behind a buffer at the gate level. Every
# branch is then about the size of a gated one, sees the same number of stages, and holds
# whole stretches of the scan chains.
set groups {{} {} {} {}}
foreach iterm [$trunk_net getITerms] {
    set inst [$iterm getInst]
    if {[tic_is_register $inst]} {
        set group [odb::dbIntProperty_find $inst tic_free_group]
        if {$group eq "NULL"} {
            utl::error FLW 950 "free register [$inst getName] has no scan group"
        }
        set location [$inst getLocation]
        lset groups [$group getValue] [list {*}[lindex $groups [$group getValue]] \
            [list [tic_iterm_name $iterm] [lindex $location 0] [lindex $location 1]]]
    }
}

set ::tic_free_buffers {}
foreach group $groups {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach sink $group {
        lappend pins [get_pins [lindex $sink 0]]
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
    }
    set x [expr {$sum_x / double([llength $group]) / $dbu}]
    set y [expr {$sum_y / double([llength $group]) / $dbu}]
    lappend ::tic_free_buffers [tic_db_inst [insert_buffer -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_L \
        -location [list $x $y] -buffer_name clk_free_buffer -net_name clk_free]]
    puts [format "clock: free branch of %d registers at %.1f %.1f" [llength $group] $x $y]
}

# gated branches
# The tree builder moves each gate to the middle of its registers.
set branch_nets {}
foreach buffer $::tic_free_buffers {
    lappend branch_nets [[tic_output_net $buffer] getName]
}
foreach iterm [$trunk_net getITerms] {
    set inst [$iterm getInst]
    if {[tic_is_clock_gate $inst]} {
        lappend branch_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
puts "clock: branches $branch_nets"

# The trunk is built here, so the tree builder gets only the branch nets below it. The
# platform's clock wire estimate is far above the upper layers that the tree is routed on.
# Clusters of up to 20 registers keep the leaf level small, and dummy loads are left out
# because the branches are balanced afterwards.
set_wire_rc -clock -layer M5
set ::env(CTS_ARGS) [list -clk_nets $branch_nets -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size 20 -sink_clustering_max_diameter 25 -dont_use_dummy_load \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L]
