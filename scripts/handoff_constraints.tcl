set root [file dirname [file dirname [file normalize [info script]]]]
set mode $::env(TIC_HANDOFF_MODE)
set odb $::env(TIC_HANDOFF_ODB)
set spef $::env(TIC_HANDOFF_SPEF)
set out $::env(TIC_HANDOFF_SDC)
set source $root/flow/tic_$mode.sdc

foreach name {WC_NLDM_LIB_FILES ADDITIONAL_LIBS} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "$name is not set: run this script through the flow's make, which sets the platform's libraries"
    }
}
foreach path [list $odb $spef $source] {
    if {![file exists $path]} {
        error "no file at $path"
    }
}

# slow corner, libraries and routed design
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $odb
read_spef $spef

# Before the tree the clock port drives thousands of register pins, after it a few buffers.
set block [ord::get_db_block]
set clock_sinks [llength [[[$block findBTerm clk] getNet] getITerms]]
if {$clock_sinks >= 100} {
    error "clk drives $clock_sinks pins in $odb, so it has no clock tree"
}
set ::clock_tree_built 1

# The flow sets TIC_FREE_SCAN_EN to leave scan_en free for repair. The hand-off holds it at 0
# in func, as sign-off does.
unset -nocomplain ::env(TIC_FREE_SCAN_EN)
read_sdc $source

set mean [mean_clock_arrival clk]
puts [format "handoff %s: mean register clock arrival %.1f ps at SS" $mode $mean]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# constraints as the timer holds them, with a few lines on where they came from
set written $out.write_sdc
write_sdc -no_timestamp $written
set stream [open $written]
set text [read $stream]
close $stream
file delete $written

set stream [open $out w]
puts $stream "# tic, mode $mode: written by scripts/handoff.py (scripts/handoff_constraints.tcl) with write_sdc"
puts $stream "# from flow/tic_$mode.sdc on [file tail $odb] with [file tail $spef] at SS, units ps and fF"
puts $stream [format "# Port delays count from the clock arrival at the reference pin, the register nearest the mean\
arrival (%.1f ps at SS)." $mean]
puts -nonewline $stream $text
close $stream
