# Top abstract as an L

read_db $::env(DB_FILE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]

# Microns from the die's origin, as the LEF gives them
proc um {value {origin 0}} {
    format %.3f [expr {($value - $origin) / double($::dbu)}]
}
proc rect {x_low y_low x_high y_high} {
    format "RECT %s %s %s %s ;" [um $x_low $::x0] [um $y_low $::y0] [um $x_high $::x0] [um $y_high $::y0]
}

# Find the notch: the hard placement blockage that reaches the outline's northeast corner
set notch {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] || [$box xMax] != [$die xMax] || [$box yMax] != [$die yMax]} continue
    set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $notch]} {
    error "views: no placement blockage reaches the outline's northeast corner"
}
lassign $notch notch_x notch_y
puts "views: notch x [um $notch_x] to [um [$die xMax]], y [um $notch_y] to [um [$die yMax]] um"

# Split the L into the south arm, the whole width below the notch, and the west arm beside it
set arms [list \
    [list $x0 $y0 [$die xMax] $notch_y] \
    [list $x0 $notch_y $notch_x [$die yMax]]]

# A shape reaches into the notch when it passes both of the notch's inner edges
proc in_notch {x_high y_high} {
    expr {$x_high > $::notch_x && $y_high > $::notch_y}
}

# Stop on a cell, pin or wire of the top in the notch
set intruders {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[in_notch [$box xMax] [$box yMax]]} {
        lappend intruders "cell [$inst getName]"
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[in_notch [$box xMax] [$box yMax]]} {
                lappend intruders "pin [$bterm getName]"
            }
        }
    }
}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set walked 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[in_notch [$box xMax] [$box yMax]]} {
                lappend intruders "strap of [$net getName]"
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    if {![in_notch [$box xMax] [$box yMax]]} continue
    incr walked
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[in_notch [$shape xMax] [$shape yMax]]} {
            lappend intruders "wire of [$net getName]"
            break
        }
    }
}
if {[llength $intruders]} {
    error "views: [llength $intruders] objects reach into the notch, first [lindex $intruders 0]"
}
puts "views: no cell, pin or wire of the top in the notch ($walked nets pass around it, shape by shape)"

# Find the pins that face the notch, within a micron of its south or west edge or of its inner corner.
# Each gets a strip on its own layer from the pin to the notch's edge. The corner pin lies beside the
# notch's corner rather than under an edge, so its strip runs on past the corner by the pin's width.
set reach $dbu
set facing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lassign $pin x_low y_low x_high y_high
            set gap_x [expr {$notch_x - $x_high}]
            set gap_y [expr {$notch_y - $y_high}]
            if {$x_low >= $notch_x && $gap_y >= 0 && $gap_y <= $reach} {
                set strip [list $x_low $y_high $x_high $notch_y]
            } elseif {$y_low >= $notch_y && $gap_x >= 0 && $gap_x <= $reach} {
                set strip [list $x_high $y_low $notch_x $y_high]
            } elseif {$gap_x > 0 && $gap_x <= $reach && $gap_y > 0 && $gap_y <= $reach} {
                if {[$layer getDirection] eq "VERTICAL"} {
                    set strip [list $x_low $y_high [expr {$notch_x + $x_high - $x_low}] $notch_y]
                } else {
                    set strip [list $x_high $y_low $notch_x [expr {$notch_y + $y_high - $y_low}]]
                }
            } else {
                continue
            }
            lappend facing [list [$bterm getName] [$layer getName] $pin $strip [[$bterm getNet] getName]]
        }
    }
}
puts "views: [llength $facing] pins face the notch"

# Layers to search in the strips: each pin layer and the cut layers above and below it
set searched {}
foreach entry $facing {
    set layer [$tech findLayer [lindex $entry 1]]
    set around [list [$layer getName]]
    foreach cut [list [$layer getLowerLayer] [$layer getUpperLayer]] {
        if {$cut ne "NULL"} {
            lappend around [$cut getName]
        }
    }
    dict set layers_around [$layer getName] $around
    foreach name $around {
        dict set searched $name 1
    }
}

# Bands along the notch's two edges that hold every strip
set bands [list \
    [list [expr {$notch_x - $reach}] [expr {$notch_y - $reach}] [$die xMax] $notch_y] \
    [list [expr {$notch_x - $reach}] [expr {$notch_y - $reach}] $notch_x [$die yMax]]]
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
proc near_notch {rect} {
    foreach band $::bands {
        if {[overlaps $rect $band]} {
            return 1
        }
    }
    return 0
}

# File the top's metal in the bands by layer and 2 um bin
set bin [expr {2 * $dbu}]
set metal {}
proc add_metal {layer rect what} {
    if {![dict exists $::searched $layer] || ![near_notch $rect]} return
    lassign $rect x_low y_low x_high y_high
    for {set i [expr {$x_low / $::bin}]} {$i <= ($x_high - 1) / $::bin} {incr i} {
        for {set j [expr {$y_low / $::bin}]} {$j <= ($y_high - 1) / $::bin} {incr j} {
            if {[near_notch [list [expr {$i * $::bin}] [expr {$j * $::bin}] [expr {($i + 1) * $::bin}] [expr {($j + 1) * $::bin}]]]} {
                dict lappend ::metal $layer,$i,$j [list $rect $what]
            }
        }
    }
}
proc rect_of {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc add_via {via x y what} {
    foreach box [$via getBoxes] {
        add_metal [[$box getTechLayer] getName] [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]] $what
    }
}

# Signal wires and their vias
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || ![near_notch [rect_of [$wire getBBox]]]} continue
    $walker begin $wire
    while {[$walker next $shape]} {
        if {![$shape isVia]} {
            add_metal [[$shape getTechLayer] getName] [rect_of $shape] "wire of [$net getName]"
            continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        set outline [$via getBBox]
        add_via $via [expr {[$shape xMin] - [$outline xMin]}] [expr {[$shape yMin] - [$outline yMin]}] "via of [$net getName]"
    }
}

# Straps and their vias
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![near_notch [rect_of $box]]} continue
            if {[$box isVia]} {
                foreach part [$box getViaBoxes] {
                    add_metal [[$part getTechLayer] getName] [rect_of $part] "strap via of [$net getName]"
                }
            } else {
                add_metal [[$box getTechLayer] getName] [rect_of $box] "strap of [$net getName]"
            }
        }
    }
}

# Cells' pins and obstructions
foreach inst [$block getInsts] {
    if {![near_notch [rect_of [$inst getBBox]]]} continue
    set transform [$inst getTransform]
    set master [$inst getMaster]
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes $box "pin [$mterm getName] of [$inst getName]"
            }
        }
    }
    foreach box [$master getObstructions] {
        lappend shapes $box "obstruction of [$inst getName]"
    }
    foreach {box what} $shapes {
        if {[$box isVia]} {
            error "views: a via in the layout of [$master getName] is not searched"
        }
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        add_metal [[$box getTechLayer] getName] [rect_of $rect] $what
    }
}

# The block's own obstructions and the other ports' pins; metal fill is not searched, so stop on any
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    add_metal [[$box getTechLayer] getName] [rect_of $box] "obstruction of the block"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            add_metal [[$box getTechLayer] getName] [rect_of $box] "pin [$bterm getName]"
        }
    }
}
if {[llength [$block getFills]]} {
    error "views: the top holds metal fill, which the strips are not searched for"
}

# Open each strip that no metal but the pin and its own net reaches, and list every pin with what stands
# in its strip. A wire of the pin's net that runs past the pin is part of the connection that the chip's
# route makes there, so it leaves the strip open.
set strips {}
set blocked 0
set listing [open $::env(PINS_FILE).partial w]
puts $listing "notch\t[join [lmap value $notch {um $value}] \t]"
puts $listing "pin\tlayer\tpin rectangle\tstrip\tstate"
foreach entry $facing {
    lassign $entry name layer pin strip net
    set found {}
    lassign $strip x_low y_low x_high y_high
    set reported {}
    foreach searched_layer [dict get $layers_around $layer] {
        for {set i [expr {$x_low / $bin}]} {$i <= ($x_high - 1) / $bin} {incr i} {
            for {set j [expr {$y_low / $bin}]} {$j <= ($y_high - 1) / $bin} {incr j} {
                if {![dict exists $metal $searched_layer,$i,$j]} continue
                foreach item [dict get $metal $searched_layer,$i,$j] {
                    lassign $item rect what
                    if {$what in [list "pin $name" "wire of $net" "via of $net"]} continue
                    if {![overlaps $rect $strip] || [dict exists $reported $what]} continue
                    dict set reported $what 1
                    if {$y_low == [lindex $pin 3]} {
                        set depth [expr {min([lindex $rect 3], $y_high) - $y_low}]
                    } else {
                        set depth [expr {min([lindex $rect 2], $x_high) - $x_low}]
                    }
                    lappend found "$what on $searched_layer to [um $depth] um past the pin"
                }
            }
        }
    }
    if {[llength $found]} {
        incr blocked
        puts "views: metal in the strip of $name on $layer: [join $found {, }]"
        set state "closed: [join $found {, }]"
    } else {
        dict lappend strips $layer $strip
        set state open
    }
    puts $listing [join [list $name $layer [join [lmap value $pin {um $value}]] [join [lmap value $strip {um $value}]] $state] \t]
}
close $listing
file rename -force $::env(PINS_FILE).partial $::env(PINS_FILE)
puts "views: [expr {[llength $facing] - $blocked}] of [llength $facing] notch pins open to the edge, $blocked closed by metal"

# Obstruct every routing layer up to the highest that the top draws on, and the implant layers of its cells
set highest 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
            }
        }
    }
}
set implants {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[info exists seen([$master getName])]} continue
    set seen([$master getName]) 1
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "IMPLANT"} {
            dict set implants [$layer getName] 1
        }
    }
}
set obstructed {}
foreach layer [$tech getLayers] {
    set type [$layer getType]
    if {($type eq "ROUTING" && [$layer getRoutingLevel] <= $highest) || ($type eq "IMPLANT" && [dict exists $implants [$layer getName]])} {
        lappend obstructed [$layer getName]
    }
}

# Take the supply pins from the straps above the signal routing
set signal_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set supplies {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getRoutingLevel] <= $signal_level} continue
            dict lappend shapes [[$box getTechLayer] getName] [rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![dict size $shapes]} {
        error "views: supply [$net getName] has no strap above $::env(MAX_ROUTING_LAYER)"
    }
    dict set supplies [$net getName] [list [$net getSigType] $shapes]
    puts "views: supply [$net getName] pins: [join [lmap {layer boxes} $shapes {string cat [llength $boxes] " on " $layer}] {, }]"
}

# Write the abstract
set name [$block getName]
set partial $::env(LEF_FILE).partial
set out [open $partial w]
puts $out "VERSION 5.8 ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $out "MACRO $name"
puts $out "  CLASS BLOCK ;"
puts $out "  ORIGIN 0 0 ;"
puts $out "  FOREIGN $name 0 0 ;"
puts $out "  SIZE [um [$die xMax] $x0] BY [um [$die yMax] $y0] ;"

# Signal pins where the floorplan put them
set signals 0
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        dict set pins [$bterm getName] $bterm
    }
}
foreach pin [lsort -dictionary [dict keys $pins]] {
    set bterm [dict get $pins $pin]
    puts $out "  PIN [$bterm getName]"
    puts $out "    DIRECTION [$bterm getIoType] ;"
    puts $out "    USE [$bterm getSigType] ;"
    foreach bpin [$bterm getBPins] {
        puts $out "    PORT"
        foreach box [$bpin getBoxes] {
            puts $out "      LAYER [[$box getTechLayer] getName] ;"
            puts $out "        [rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
        }
        puts $out "    END"
    }
    puts $out "  END [$bterm getName]"
    incr signals
}

# Supply pins on the top's grid
dict for {supply entry} $supplies {
    lassign $entry use shapes
    puts $out "  PIN $supply"
    puts $out "    DIRECTION INOUT ;"
    puts $out "    USE $use ;"
    puts $out "    PORT"
    dict for {layer boxes} $shapes {
        puts $out "      LAYER $layer ;"
        foreach box $boxes {
            puts $out "        $box"
        }
    }
    puts $out "    END"
    puts $out "  END $supply"
}

# Cut the open strips out of one arm, slab by slab across x, and merge slabs that end alike
proc subtract {outer holes} {
    lassign $outer x_low y_low x_high y_high
    set holes [lmap hole $holes {
        if {![overlaps $hole $outer]} continue
        set hole
    }]
    set edges [list $x_low $x_high]
    foreach hole $holes {
        lappend edges [expr {max([lindex $hole 0], $x_low)}] [expr {min([lindex $hole 2], $x_high)}]
    }
    set edges [lsort -integer -unique $edges]
    set holes [lsort -integer -index 0 $holes]
    set next 0
    set active {}
    set slabs {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        while {$next < [llength $holes] && [lindex $holes $next 0] <= $left} {
            lappend active [lindex $holes $next]
            incr next
        }
        set active [lmap hole $active {
            if {[lindex $hole 2] <= $left} continue
            set hole
        }]
        set spans {}
        set bottom $y_low
        foreach hole [lsort -integer -index 1 $active] {
            lassign $hole - hole_low - hole_high
            if {$hole_low > $bottom} {
                lappend spans [list $bottom [expr {min($hole_low, $y_high)}]]
            }
            set bottom [expr {max($bottom, $hole_high)}]
        }
        if {$bottom < $y_high} {
            lappend spans [list $bottom $y_high]
        }
        if {[llength $slabs] && [lindex $slabs end 2] eq $spans} {
            lset slabs end 1 $right
        } else {
            lappend slabs [list $left $right $spans]
        }
    }
    set rects {}
    foreach slab $slabs {
        lassign $slab left right spans
        foreach span $spans {
            lappend rects [list $left [lindex $span 0] $right [lindex $span 1]]
        }
    }
    return $rects
}

# Obstructions over the L alone, so that the notch and the open strips stay free
puts $out "  OBS"
set obstruction_count 0
foreach layer $obstructed {
    puts $out "    LAYER $layer ;"
    set holes {}
    if {[dict exists $strips $layer]} {
        set holes [dict get $strips $layer]
    }
    foreach arm $arms {
        foreach piece [subtract $arm $holes] {
            puts $out "      [rect {*}$piece]"
            incr obstruction_count
        }
    }
}
puts $out "  END"
puts $out "END $name\n\nEND LIBRARY"
close $out
file rename -force $partial $::env(LEF_FILE)

puts "views: $signals signal pins, [dict size $supplies] supply pins, obstructions on [join $obstructed { }]"
foreach arm $arms label {"south arm" "west arm"} {
    puts "views: $label [rect {*}$arm]"
}
puts "views: $obstruction_count obstruction rectangles, the arms less [llength [join [dict values $strips]]] open strips"
puts "views: wrote $::env(LEF_FILE)"
