# Write the wiring of the nets that a metal-only ECO routed into the stage's database.
#
# Sourced by the ECO stage. Reads the encoder operations that scripts/eco_held_shapes.py
# --wiring writes from the scratch session's DEF (N net, P layer, T x y [ext], V via,
# R dx1 dy1 dx2 dy2) and builds each net's wire anew, as the DEF reader would.
proc splice_wiring {path} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set encoder [odb::new_dbWireEncoder]
    set open 0
    set nets 0
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        set kind [string index $line 0]
        if {$kind eq "N"} {
            if {$open} {
                $encoder end
            }
            set name [string range $line 2 end]
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net eq "NULL"} {
                utl::error FLW 970 "routed net $name is not in the database"
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            $encoder begin [odb::dbWire_create $net]
            set open 1
            incr nets
            continue
        }
        lassign $line kind a b c d
        switch -- $kind {
            P {
                set layer [$tech findLayer $a]
                if {$layer eq "NULL"} {
                    utl::error FLW 971 "no layer $a"
                }
                $encoder newPath $layer ROUTED
            }
            T {
                # Tcl's overload choice takes a third number as the extension.
                if {$c eq ""} {
                    $encoder addPoint $a $b
                } else {
                    $encoder addPoint $a $b $c
                }
            }
            V {
                set via [$tech findVia $a]
                if {$via eq "NULL"} {
                    utl::error FLW 972 "no via $a"
                }
                $encoder addTechVia $via
            }
            R {
                $encoder addRect $a $b $c $d
            }
            default {
                utl::error FLW 973 "unread line in $path: $line"
            }
        }
    }
    close $channel
    if {$open} {
        $encoder end
    }
    odb::delete_dbWireEncoder $encoder
    return $nets
}
