set kit_lists {SS WC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
set checks {SS setup FF hold}

foreach name {TIC_PATHS_ODB TIC_PATHS_SPEF TIC_PATHS_CORNER TIC_PATHS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
set corner $::env(TIC_PATHS_CORNER)
if {![dict exists $kit_lists $corner]} {
    puts "FAIL: corner $corner is not one of [dict keys $kit_lists]"
    exit 1
}
foreach file [list $::env(TIC_PATHS_ODB) $::env(TIC_PATHS_SPEF) $::env(TIC_ROOT)/flow/tic_func.sdc] {
    if {![file exists $file]} {
        puts "FAIL: no file $file"
        exit 1
    }
}
set spef $::env(TIC_PATHS_SPEF)
set out $::env(TIC_PATHS_OUT)
file mkdir $out

# one corner's views
suppress_message STA 1212
foreach lib [concat $::env([dict get $kit_lists $corner]) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(TIC_PATHS_ODB)
set block [ord::get_db_block]

# Sign-off writes its SPEF with '|' between levels, since the flat names hold '/'. The
# timer must split names at the same character.
set stream [open $spef]
set divider /
while {[gets $stream line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
}
close $stream
proc read_parasitics {spef divider} {
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
}
read_parasitics $spef $divider

# func mode, as timed at sign-off
set ::clock_tree_built 1
unset -nocomplain ::env(TIC_FREE_SCAN_EN)
read_sdc $::env(TIC_ROOT)/flow/tic_func.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SDC sets port loads after its arrival query, so the parasitics are read again.
read_parasitics $spef $divider

# Parasitics that name other nets than the database's leave nets bare. The SRAMs' unused
# outputs and the spare cells' open outputs drive nothing and are the only drivers allowed
# without parasitics.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "FAIL: cannot read the parasitic annotation report"
    exit 1
}
set bare 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set iterm [$block findITerm $name]
    # An output on no net (a spare cell's) drives nothing.
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
        continue
    }
    if {$iterm eq "NULL"
        || [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
        incr bare
    }
}
if {$bare > 0 || $partial > 0} {
    puts "FAIL: $bare loaded drivers without parasitics and $partial partly without, from [file tail $spef]"
    exit 1
}
puts "worst_paths: $unannotated drivers without parasitics, none of them loaded"

set check [dict get $checks $corner]
set side [expr {$check eq "setup" ? "max" : "min"}]
set stem $out/func_${corner}_$check
report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $stem.rpt
set worst [format %.2f [sta::worst_slack -$side]]
set stream [open $stem.worst w]
puts $stream $worst
close $stream

# module of each top-level instance
set stream [open $out/units.tsv w]
foreach instance [$block getModInsts] {
    set name [$instance getHierarchicalName]
    if {[string first / $name] >= 0} {
        continue
    }
    if {![regexp {(?:^|\\)(tic\w*)} [[$instance getMaster] getName] -> module]} {
        set module [[$instance getMaster] getName]
    }
    puts $stream "$name\t$module"
}
close $stream

puts "worst_paths: $corner $check, worst slack $worst ps, report in $stem.rpt"
