# every supply pin on its net, and each net one grid that reaches every macro
# (placed cells are judged once they sit on the rows)
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            utl::warn FLW 950 "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
            incr open
        }
    }
}
if {$open > 0} {
    utl::error FLW 951 "$open supply pins are unconnected"
}
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/power_grid_$net.rpt
}
