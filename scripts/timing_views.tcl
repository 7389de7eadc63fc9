set root [file dirname [file dirname [file normalize [info script]]]]
set results $root/build/flow/results/asap7/tic/base

# corner of this session
set corner $::env(TIC_VIEW_CORNER)
set kit_lists {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
if {![dict exists $kit_lists $corner]} {
    error "TIC_VIEW_CORNER is $corner, not one of [dict keys $kit_lists]"
}
set kit_list [dict get $kit_lists $corner]
foreach name [list $kit_list ADDITIONAL_LIBS] {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "$name is not set: run this script through the flow's make, which sets the platform's libraries"
    }
}

set out [expr {[info exists ::env(TIC_VIEWS)] ? $::env(TIC_VIEWS) : "$root/build/views"}]
file mkdir $out

# newest database unless one is named
if {[info exists ::env(TIC_VIEW_ODB)] && $::env(TIC_VIEW_ODB) ne ""} {
    set odb $::env(TIC_VIEW_ODB)
} else {
    set odb ""
    foreach stem {6_final 5_route 4_cts 3_place} {
        if {[file exists $results/$stem.odb]} {
            set odb $results/$stem.odb
            break
        }
    }
}
if {$odb eq "" || ![file exists $odb]} {
    error "no database to write views from ($odb)"
}
if {[info exists ::env(TIC_VIEW_SPEF)] && $::env(TIC_VIEW_SPEF) ne ""} {
    set spef $::env(TIC_VIEW_SPEF)
} elseif {[file tail $odb] eq "6_final.odb" && [file exists [file rootname $odb].spef]} {
    set spef [file rootname $odb].spef
} else {
    set spef ""
}

# libraries and database
foreach lib [concat $::env($kit_list) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $odb
set block [ord::get_db_block]

# Before the tree the clock port drives thousands of register pins, after it a few buffers.
set clock_sinks [llength [[[$block findBTerm clk] getNet] getITerms]]
set ::clock_tree_built [expr {$clock_sinks < 100}]

# parasitics
if {$spef ne ""} {
    if {![file exists $spef]} {
        error "no parasitics at $spef"
    }
    read_spef $spef
    set parasitics [file tail $spef]
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# The views are written without the SDC's driving cells, because write_timing_model counts a
# port's driving cell into every arc from that port, and the chip times its own drivers.
set stream [open $root/flow/tic_func.sdc]
set lines [split [read $stream] "\n"]
close $stream
set kept {}
set dropped {}
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\s.*\[(get_ports clk|all_inputs -no_clocks)\]} $line -> ports]} {
        lappend dropped $ports
        continue
    }
    lappend kept $line
}
if {[lsort $dropped] ne [lsort {{get_ports clk} {all_inputs -no_clocks}}]} {
    error "expected set_driving_cell on clk and on the other inputs in flow/tic_func.sdc, found: $dropped"
}
set sdc $out/tic_views_func.sdc
set stream [open $sdc w]
puts $stream [join $kept "\n"]
close $stream

# scan_en is held at 0 by the functional SDC only when the flow's variable is absent
unset -nocomplain ::env(TIC_FREE_SCAN_EN)
read_sdc $sdc

puts [format "view %s: %s, %s, %s clocks" $corner [file tail $odb] $parasitics \
    [expr {$::clock_tree_built ? "propagated" : "ideal"}]]

# insertion delay at this corner, from the registers' active edges as the port budgets count it
if {$::clock_tree_built} {
    lassign [::clock_arrival::measure clk] name registers means
    set arrivals {}
    dict for {pin corners} $registers {
        dict for {analysis seconds} $corners {
            lappend arrivals [sta::time_sta_ui $seconds]
        }
    }
    puts [format "view %s: register clock arrival min %.1f ps, mean %.1f ps, max %.1f ps over %d registers" \
        $corner [tcl::mathfunc::min {*}$arrivals] [mean_clock_arrival clk] [tcl::mathfunc::max {*}$arrivals] \
        [dict size $registers]]
}

# Liberty view
set lib $out/tic_$corner.lib
write_timing_model -library_name tic_$corner -cell_name tic $lib

# insertion delay as the view states it, and where the view came from
set stream [open $lib]
set text [read $stream]
close $stream
set stated [regexp -all -inline {timing_type\s*:\s*"?(min|max)_clock_tree_path"?[^\}]*?values\s*\(\s*"([^"]*)"} $text]
if {[llength $stated] != 6} {
    error "$lib states no min and max clock insertion delay"
}
foreach {match side values} $stated {
    set insertion($side) $values
    puts "view $corner: ${side}_clock_tree_path (rise) $values ps"
}
set comment [format "tic at %s from %s with %s parasitics, clock insertion delay %.1f to %.1f ps" $corner \
    [file tail $odb] $parasitics $insertion(min) $insertion(max)]
if {![regsub {comment\s*:\s*"[^"]*"\s*;} $text "comment : \"$comment\";" text]} {
    error "$lib has no comment to state the insertion delay in"
}
set stream [open $lib w]
puts -nonewline $stream $text
close $stream

# abstract, once
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/tic.lef
}
