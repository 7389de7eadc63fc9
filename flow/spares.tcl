set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# cluster
# Two rows of cells, each row packed from the cluster's west edge. The flops are the
# design's own scan type, so that an ECO register joins a chain without new scan wiring.
set cluster_rows {
    {SDFHx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L
        AOI22x1_ASAP7_75t_L INVx1_ASAP7_75t_L}
    {SDFHx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
        OAI22x1_ASAP7_75t_L INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
}
set pitch [expr {round(18.5 * $dbu)}]
set pin_channel [expr {round(5.0 * $dbu)}]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 970 "no master $name for the spare pool"
    }
    return $master
}

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# keep-outs
# Each macro with its row halo, and a pin channel on the side that its pins face, which is
# left to the hold buffers of the macro's inputs.
set keep_outs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set pins_x 0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            set pin_box [$iterm getBBox]
            incr pins_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            incr pins
        }
    }
    set west [expr {[$box xMin] - $halo_x}]
    set east [expr {[$box xMax] + $halo_x}]
    if {$pins > 0 && $pins_x / $pins > ([$box xMin] + [$box xMax]) / 2} {
        incr east $pin_channel
    } else {
        incr west -$pin_channel
    }
    lappend keep_outs [list $west [expr {[$box yMin] - $halo_y}] $east [expr {[$box yMax] + $halo_y}]]
}

# rows and taps
set row_height 0
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    set row_height [[$row getSite] getHeight]
}
set fixed [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
}

# The next free site at or after x in the row at y that holds width, past fixed cells.
proc free_site {rows fixed x y width} {
    if {![dict exists $rows $y]} {
        return ""
    }
    foreach row [dict get $rows $y] {
        lassign $row row_west row_east orient site
        if {$x < $row_west || $x >= $row_east} {
            continue
        }
        set x [expr {$row_west + (($x - $row_west + $site - 1) / $site) * $site}]
        set moved 1
        while {$moved} {
            set moved 0
            if {$x + $width > $row_east} {
                return ""
            }
            if {[dict exists $fixed $y]} {
                foreach cell [dict get $fixed $y] {
                    if {$x < [lindex $cell 1] && [lindex $cell 0] < $x + $width} {
                        set x [expr {$row_west + (([lindex $cell 1] - $row_west + $site - 1) / $site) * $site}]
                        set moved 1
                    }
                }
            }
        }
        return [list $x $orient]
    }
    return ""
}

# grid
# Cluster centres on an even grid of about the pitch over the core. A cluster that would touch
# a keep-out moves just outside it, to the nearest side, if that is less than half a pitch
# away, so that the logic along the macros' pin channels keeps a cluster near it. Otherwise the
# grid point is left out.
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {max(1, round(double($core_width) / $pitch))}]
set grid_rows [expr {max(1, round(double($core_height) / $pitch))}]
set widths {}
foreach cells $cluster_rows {
    set width 0
    foreach name $cells {
        incr width [[spare_master $name] getWidth]
    }
    lappend widths $width
}
set cluster_width [expr {[tcl::mathfunc::max {*}$widths] + 8 * 54}]
set cluster_height [expr {[llength $cluster_rows] * $row_height}]

proc blocked {box keep_outs core} {
    if {[lindex $box 0] < [$core xMin] || [lindex $box 1] < [$core yMin] ||
        [lindex $box 2] > [$core xMax] || [lindex $box 3] > [$core yMax]} {
        return 1
    }
    foreach keep_out $keep_outs {
        if {[overlaps $box $keep_out]} {
            return 1
        }
    }
    return 0
}

set tie_low [spare_master TIELOx1_ASAP7_75t_L]
set clock [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set record [open $::env(RESULTS_DIR)/spares.txt w]
set clusters 0
set moved 0
set count 0
set taken {}
for {set row_index 0} {$row_index < $grid_rows} {incr row_index} {
    for {set column 0} {$column < $columns} {incr column} {
        set centre_x [expr {[$core xMin] + round(($column + 0.5) * $core_width / $columns)}]
        set centre_y [expr {[$core yMin] + round(($row_index + 0.5) * $core_height / $grid_rows)}]
        set west [expr {$centre_x - $cluster_width / 2}]
        set south [expr {$centre_y - $cluster_height / 2}]
        set box [list $west $south [expr {$west + $cluster_width}] [expr {$south + $cluster_height}]]
        if {[blocked $box $keep_outs $core]} {
            set best ""
            foreach keep_out $keep_outs {
                if {![overlaps $box $keep_out]} continue
                foreach candidate [list \
                    [list [expr {[lindex $keep_out 0] - $cluster_width}] $south] \
                    [list [lindex $keep_out 2] $south] \
                    [list $west [expr {[lindex $keep_out 1] - $cluster_height}]] \
                    [list $west [lindex $keep_out 3]]] {
                    lassign $candidate x y
                    set shifted [list $x $y [expr {$x + $cluster_width}] [expr {$y + $cluster_height}]]
                    set shift [expr {abs($x - $west) + abs($y - $south)}]
                    if {![blocked $shifted $keep_outs $core] && ($best eq "" || $shift < $best_shift)} {
                        set best $candidate
                        set best_shift $shift
                    }
                }
            }
            if {$best eq "" || $best_shift > 3 * $pitch / 4} {
                continue
            }
            lassign $best west south
            incr moved
        }
        set south [expr {[$core yMin] + (($south - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
        set box [list $west $south [expr {$west + $cluster_width}] [expr {$south + $cluster_height}]]
        set blocked [blocked $box $keep_outs $core]
        foreach other $taken {
            if {[overlaps $box $other]} {
                set blocked 1
            }
        }
        if {$blocked} {
            continue
        }

        # places first, so that a cluster is made whole or not at all
        set places {}
        set y $south
        foreach cells $cluster_rows {
            set x $west
            foreach name $cells {
                set width [[spare_master $name] getWidth]
                set site [free_site $rows $fixed $x $y $width]
                if {$site eq ""} {
                    set blocked 1
                    break
                }
                lappend places [list $name {*}$site $y]
                set x [expr {[lindex $site 0] + $width}]
            }
            incr y $row_height
        }
        if {$blocked} {
            utl::warn FLW 971 "no room for the spare cluster at column $column, row $row_index"
            continue
        }

        set prefix "spare_${column}_${row_index}"
        set low [odb::dbNet_create $block "${prefix}_tie_low"]
        set index 0
        foreach place $places {
            lassign $place name x orient y
            set inst [odb::dbInst_create $block [spare_master $name] "${prefix}_$index"]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus LOCKED
            dict lappend fixed $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
            puts $record [format "%s %s %d %d %s" [$inst getName] $name $x $y $orient]
            incr index
            incr count

            # tie low drives every input but the flops' clock and scan pins
            if {[$inst getMaster] eq $tie_low} {
                [$inst findITerm L] connect $low
                continue
            }
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                switch [[$iterm getMTerm] getName] {
                    CLK { $iterm connect $clock }
                    SE { $iterm connect $scan_enable }
                    SI { }
                    default { $iterm connect $low }
                }
            }
        }
        lappend taken $box
        incr clusters
    }
}
close $record
utl::info FLW 972 "spare pool: $count cells in $clusters clusters on a grid of $columns by $grid_rows, $moved moved off a keep-out"
