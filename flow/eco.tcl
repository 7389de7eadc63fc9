source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]

# parasitics of the routed wires at both corners
proc read_routed_parasitics {spef} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_input.spef
write_spef $spef
read_routed_parasitics $spef

# The port budgets count from the mean clock arrival, which moved with routing. The SDC
# sets the port loads again, so the parasitics are read once more after it.
set ::clock_tree_built 1
source $::env(TIC_SDC)
read_routed_parasitics $spef

puts "eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Routed, the scan enable tree's last nets came out up to 16 ps over the 320 ps slew limit at
# SS (commit of the scan stitching by branch), so slews are repaired on the extracted wires
# with a margin.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 8 -verbose
repair_timing -setup -setup_margin 0 -verbose
detailed_placement

# nets on new, resized or moved cells
set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        incr touched
    }
}
puts "eco: $touched cells new, resized or moved"

# The router stops on untouched nets when only the touched ones are routed again, so every
# signal wire is routed again along its guide.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
    utl::error FLW 960 "the ECO left unrouted nets"
}

# second round
# Routing every net again moves hold slack by a few ps from what the repair saw (8.0 to
# 3.0 ps at FF, commit 4a762f4). The endpoints left under the margin are repaired once more
# on the new routes, and only their nets are routed.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_routed_parasitics $spef
puts "eco: after the first round"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {[sta::worst_slack -min] < 8.0} {
    global_route -start_incremental
    repair_timing -hold -hold_margin 8 -verbose
    detailed_placement
    global_route -end_incremental
    if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1} message]} {
        # A net whose pins lost their access points stops the router; then every wire is
        # routed again, as in the first round.
        puts "eco: the routing of the second round stopped: $message"
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -start_incremental
        global_route -end_incremental
        detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
    }
    if {![design_is_routed]} {
        utl::error FLW 961 "the second round left unrouted nets"
    }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database is written ahead of extraction, which drops the router's patch wires.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc

# timing after the new routes
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_routed_parasitics $spef
puts "eco: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
