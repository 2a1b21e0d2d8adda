# Top clock H-tree

set_thread_count $::env(NUM_CORES)
foreach lib [concat $::env(LIB_FILES) [list $::env(CHANNEL_LIB)]] {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_propagated_clock [all_clocks]

# Keep the trunk on M6 and M7; nets that reach a clock pin take the signal layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(HTREE_LAYERS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer $::env(HTREE_BUFFER)

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc centre {box} {
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the entry, the partitions' clock pins and the top's own sinks
set clock_net [[$block findBTerm clk] getNet]
set entry [centre [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]]
set own_sinks {}
foreach term [$clock_net getITerms] {
    set inst [$term getInst]
    if {[[$inst getMaster] getName] eq "age_channel"} {
        regexp {(\d+)$} [$inst getName] -> index
        dict set taps ch$index [get_pins [$inst getName]/[[$term getMTerm] getName]]
        dict set places ch$index [centre [$term getBBox]]
        dict set boxes ch$index [$inst getBBox]
    } else {
        lappend own_sinks [get_pins [$inst getName]/[[$term getMTerm] getName]]
    }
}
puts "htree: entry at $entry, [llength $own_sinks] sinks of the top's own"
dict for {name place} $places {
    puts "htree: $name tap at $place"
}

# Find the strips from the partitions' edges: north strip between the south arm and the notch, g23
# between ch2 and ch3, notch strip between the west arm and the notch
set north_y [expr {([microns [[dict get $boxes ch0] yMax]] + [lindex $entry 1]) / 2}]
set g23_y [expr {([microns [[dict get $boxes ch2] yMax]] + [microns [[dict get $boxes ch3] yMin]]) / 2}]
set notch_x [expr {([microns [[dict get $boxes ch2] xMax]] + [lindex $entry 0]) / 2}]

# Find the top tap at the centre of the top's own registers
set sum_x 0.0
set sum_y 0.0
foreach pin $own_sinks {
    lassign [centre [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set top_tap [list [expr {$sum_x / [llength $own_sinks]}] [expr {$sum_y / [llength $own_sinks]}]]
puts "htree: top tap at $top_tap"

# Root buffer beside the entry, inside the corner
set root_place [list [expr {[lindex $entry 0] - 2.5}] $north_y]
set root [insert_buffer -net [$clock_net getName] -buffer_cell $buffer -location $root_place \
    -buffer_name htree_root -net_name htree_root]
set trunk [list $root]

# Insert one stage ahead of the given pins
proc stage {pins place name} {
    set inst [insert_buffer -load_pins $pins -buffer_cell $::buffer -location $place \
        -buffer_name htree_$name -net_name htree_$name]
    lappend ::trunk $inst
    return $inst
}

# South arm: along the north strip to a branch over g01, then one tap driver above each partition
set pins [list [dict get $taps ch0] [dict get $taps ch1]]
set south_arm [stage $pins $root_place south_arm]
set branch_x [expr {([lindex [dict get $places ch0] 0] + [lindex [dict get $places ch1] 0]) / 2}]
set south_branch [stage $pins [list $branch_x $north_y] south_branch]
foreach name {ch0 ch1} {
    set tap_driver($name) [stage [dict get $taps $name] [list [lindex [dict get $places $name] 0] $north_y] ${name}_tap]
}

# West arm: north up the notch strip to g23, west along g23, then a tap driver between ch2 and ch3
set pins [list [dict get $taps ch2] [dict get $taps ch3]]
set west_arm [stage $pins $root_place west_arm]
set west_branch [stage $pins [list $notch_x $g23_y] west_branch]
foreach name {ch2 ch3} {
    set tap_driver($name) [stage [dict get $taps $name] [list [lindex [dict get $places $name] 0] $g23_y] ${name}_tap]
}

# Top arm: a detour south of the top tap, then the tap driver, whose net the tree builder takes over
set top_arm [stage $own_sinks $root_place top_arm]
set top_detour [stage $own_sinks $top_tap top_detour]
set tap_driver(top) [stage $own_sinks $top_tap top_tap]
set top_tap_net [[[$block findInst [get_full_name $tap_driver(top)]] findITerm Y] getNet]

# Route the trunk at twice the width and spacing, which halves its resistance and keeps the coupling to
# its neighbours low; the arms otherwise differ by what runs beside them
create_ndr -name htree_trunk -width *2 -spacing *2
set trunk_nets [list [$clock_net getName]]
foreach inst [lrange $trunk 0 end-1] {
    lappend trunk_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $inst]/Y]]]
}
foreach name $trunk_nets {
    assign_ndr -ndr htree_trunk -net $name
}

# Move one buffer of an arm along its detour by the given length in um
proc detour {arm length} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    switch $arm {
        south {
            set inst $::south_arm
            set place [list [expr {[lindex $::root_place 0] - $length}] [lindex $::root_place 1]]
        }
        west {
            set inst $::west_branch
            set place [list $::notch_x [expr {$::g23_y + $length}]]
        }
        top {
            set inst $::top_detour
            set place [list [lindex $::top_tap 0] [expr {max([lindex $::top_tap 1] - $length, 1.0)}]]
        }
    }
    set inst [[ord::get_db_block] findInst [get_full_name $inst]]
    $inst setLocation [expr {round([lindex $place 0] * $dbu)}] [expr {round([lindex $place 1] * $dbu)}]
    $inst setPlacementStatus PLACED
}

# Give the trunk's buffers the corner's group where they stand in the corner, since the legalizer keeps
# other cells out of it, then legalize
proc legalize_trunk {} {
    set block [ord::get_db_block]
    set region [lindex [$block getRegions] 0]
    set box [lindex [$region getBoundaries] 0]
    set group [lindex [$region getGroups] 0]
    foreach inst $::trunk {
        set inst [$block findInst [get_full_name $inst]]
        lassign [$inst getLocation] x y
        set inside [expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}]
        if {$inside && [$inst getGroup] eq "NULL"} {
            $group addInst $inst
        } elseif {!$inside && [$inst getGroup] ne "NULL"} {
            $group removeInst $inst
        }
    }
    detailed_placement
}

# Late arrival in ps at the slowest of the given pins
proc arrival {pins} {
    set latest 0.0
    foreach pin $pins {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}

proc pair_arrival {arm} {
    switch $arm {
        south { arrival [list [dict get $::taps ch0] [dict get $::taps ch1]] }
        west { arrival [list [dict get $::taps ch2] [dict get $::taps ch3]] }
    }
}

# Start the top arm's detour at the length that matches the south arm's wire; the clock tree stage
# sets it from the arrivals once the top's own tree stands
set south_wire [expr {abs($branch_x - [lindex $root_place 0]) + $branch_x - [lindex [dict get $places ch0] 0] \
    + $north_y - [lindex [dict get $places ch0] 1]}]
set top_direct [expr {abs([lindex $root_place 0] - [lindex $top_tap 0]) + abs([lindex $root_place 1] - [lindex $top_tap 1])}]
detour top [expr {max(($south_wire - $top_direct) / 2, 0)}]

# Match the two partition arms: the faster one takes a detour, found by halving
legalize_trunk
estimate_parasitics -placement
set south [pair_arrival south]
set west [pair_arrival west]
puts [format "htree: without detours south arm %.1f ps, west arm %.1f ps" $south $west]
if {$south < $west} {
    set arm south
    set other west
} else {
    set arm west
    set other south
}
set low 0.0
set high $::env(HTREE_MAX_DETOUR)
for {set round 0} {$round < 12} {incr round} {
    set length [expr {($low + $high) / 2}]
    detour $arm $length
    legalize_trunk
    estimate_parasitics -placement
    set gap [expr {[pair_arrival $other] - [pair_arrival $arm]}]
    puts [format "htree: %s detour %.1f um, %.1f ps behind the %s arm" $arm $length $gap $other]
    if {$gap > 0} {
        set low $length
    } else {
        set high $length
    }
    if {abs($gap) < 0.5} break
}

# Keep the trunk as built: repair and the tree builder leave these cells and nets alone
foreach inst $trunk {
    set_dont_touch $inst
}
foreach name $trunk_nets {
    set_dont_touch [get_nets $name]
}

# Check the legal trunk
check_placement -verbose

# Report where each stage stands and the arrival at each partition's tap
foreach inst $trunk {
    set db_inst [$block findInst [get_full_name $inst]]
    puts [format "htree: %-24s %-22s at (%.1f, %.1f)" [$db_inst getName] [[$db_inst getMaster] getName] \
        {*}[centre [$db_inst getBBox]]]
}
estimate_parasitics -placement
foreach name {ch0 ch1 ch2 ch3} {
    puts [format "htree: %s tap arrival %.1f ps (slow, placed)" $name [arrival [list [dict get $taps $name]]]]
}
puts "htree: top tap net [$top_tap_net getName], [llength [$top_tap_net getITerms]] pins"

# Save
write_db $::env(RESULTS_DIR)/4_1_htree.odb
write_def $::env(RESULTS_DIR)/4_1_htree.def
