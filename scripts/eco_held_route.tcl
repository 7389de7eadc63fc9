# Route the nets that a metal-only ECO touched, with every other wire held as it is.
#
# A scratch session, started by the ECO stage: it reads the DEF that the stage wrote after its
# edits, removes the wires of every other routed net and puts each of their shapes, via cuts
# and enclosures included, back as an obstruction (scripts/eco_held_shapes.py), and marks those
# nets special, so that the router routes none of them and keeps every rule, corner spacing
# included, against their shapes. Held as special wires instead, the router kept its minimum
# spacing but not the corner spacing against them. It then routes the touched nets and writes
# the DEF; the stage copies the touched nets' wiring from it into its database.
#
# Environment: TIC_HELD_DEF (input), TIC_HELD_SHAPES, TIC_HELD_TOUCHED, TIC_HELD_OUT (DEF
# written), TIC_HELD_DRC (the router's report), TIC_HELD_TOP_LAYER (the highest layer that the
# touched nets may use, so that the masks above it stay those of the base), and the platform's
# TECH_LEF, SC_LEF, ADDITIONAL_LEFS and MIN_ROUTING_LAYER.

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(TIC_HELD_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set touched [dict create]
set channel [open $::env(TIC_HELD_TOUCHED)]
foreach name [split [string trim [read $channel]] "\n"] {
    if {[$block findNet $name] eq "NULL"} {
        utl::error FLW 995 "touched net $name is not in the DEF"
    }
    dict set touched $name 1
    # a net that an earlier round routed is routed again
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
close $channel

# held nets: special and without wires, their shapes obstructions
set held 0
set boxes 0
set channel [open $::env(TIC_HELD_SHAPES)]
while {[gets $channel line] >= 0} {
    set kind [string index $line 0]
    if {$kind eq "N"} {
        # the name is taken as written, backslashes and all, as the DEF reader stored it
        set name [string range $line 2 end]
        set net [$block findNet $name]
        if {$net eq "NULL" || [dict exists $touched $name]} {
            utl::error FLW 996 "held net $name is missing or touched"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $net setSpecial
        incr held
    } elseif {$kind eq "R"} {
        lassign $line kind layer x1 y1 x2 y2
        odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
        incr boxes
    } elseif {$kind eq "V"} {
        lassign $line kind via x y
        set tech_via [$tech findVia $via]
        if {$tech_via eq "NULL"} {
            utl::error FLW 997 "no via $via in the technology"
        }
        foreach box [$tech_via getBoxes] {
            set layer [$box getTechLayer]
            odb::dbObstruction_create $block $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }
        incr boxes
    } else {
        utl::error FLW 998 "unread line in $::env(TIC_HELD_SHAPES): $line"
    }
}
close $channel

# Every net left to route must be a touched one.
set to_route 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {![dict exists $touched [$net getName]]} {
        utl::error FLW 999 "net [$net getName] has no wires and was not touched"
    }
    incr to_route
}
puts "held: $held nets held as obstructions ($boxes shapes), $to_route touched nets to route"

set top $::env(TIC_HELD_TOP_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top
global_route -verbose
# the router takes its layers from set_routing_layers
detailed_route -output_drc $::env(TIC_HELD_DRC) -verbose 1
if {![design_is_routed]} {
    utl::error FLW 994 "the touched nets are not all routed"
}
write_def $::env(TIC_HELD_OUT)
