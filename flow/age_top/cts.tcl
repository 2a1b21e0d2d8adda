# Top clock tree below the top tap

source $::env(FLOW_DIR)/corner.tcl
set_thread_count $::env(NUM_CORES)
read_corners
read_db $::env(RESULTS_DIR)/4_1_htree.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(HTREE_LAYERS)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the trunk's top arm by name
proc trunk_inst {name} {
    set found [get_cells -quiet htree_${name}*]
    if {[llength $found] != 1} {
        error "cts: no single trunk buffer htree_$name"
    }
    [ord::get_db_block] findInst [get_full_name $found]
}
set tap_driver [trunk_inst top_tap]
set detour_buffer [trunk_inst top_detour]
proc tap_net {} {
    [$::tap_driver findITerm Y] getNet
}
set clock_net [tap_net]
puts "cts: top tap net [$clock_net getName], [llength [$clock_net getITerms]] pins"

# Take the memories' clock pins off the tap net, so that the tree balances registers alone
source flow/memory_clock.tcl
set memory_pins [hold_memory_clocks $clock_net]

# Build the register tree below the top tap with bounded skew
lift_corner
clock_tree_synthesis -clk_nets [$clock_net getName] -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    {*}$::env(CTS_ARGS)

# Hang each memory on the tree, clocked early
hang_memory_clocks $memory_pins [[tap_net] getName]

# Legalize the tree's buffers inside the corner
restore_corner
detailed_placement

# Late arrival at the slow corner: the top tap is where the trunk's last wire ends
proc tap_arrival {} {
    set latest 0.0
    foreach term [[tap_net] getITerms] {
        if {![$term isInputSignal]} continue
        set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}

set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend registers $pin
    }
}
proc register_mean {} {
    set sum 0.0
    foreach pin $::registers {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    expr {$sum / [llength $::registers]}
}

# Delay the top's tree by buffers below the tap until it matches the partitions' own insertion delay,
# so that registers on both sides of a partition's edge are clocked together
set tap_place [list [ord::dbu_to_microns [lindex [$tap_driver getLocation] 0]] \
    [ord::dbu_to_microns [lindex [$tap_driver getLocation] 1]]]
set step 15.0
set balance {}
# Take a balance buffer out again. insert_buffer leaves the tap net's name on the buffer's output, so
# the buffer's driver goes onto that net, and the buffer and the net that it was given are removed.
proc remove_balance_buffer {name} {
    set block [ord::get_db_block]
    set inst [$block findInst [get_full_name [get_cells $name]]]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set drivers {}
    foreach term [$input getITerms] {
        if {[$term getInst] != $inst} {
            lappend drivers $term
        }
    }
    set kept [get_nets [$output getName]]
    unset_dont_touch $kept
    foreach term $drivers {
        unset_dont_touch [get_cells [[$term getInst] getName]]
        $term disconnect
        $term connect $output
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $input
    foreach term $drivers {
        set_dont_touch [get_cells [[$term getInst] getName]]
    }
    set_dont_touch $kept
    match_corner
    detailed_placement
}
for {set count 0} {$count <= $::env(TOP_BALANCE_LIMIT)} {incr count} {
    estimate_parasitics -placement
    set below [expr {[register_mean] - [tap_arrival]}]
    set short [expr {$::env(CHANNEL_INSERTION) - $below}]
    puts [format "cts: %d balance buffers, top tree %.1f ps below its tap, %.1f ps short" $count $below $short]
    if {[info exists last_short]} {
        set step [expr {$last_short - $short}]
        # A buffer that overshoots by more than the shortfall it was put in for leaves the tree further
        # from the partitions' insertion than it was: take it out again and keep the count before it
        if {abs($short) > abs($last_short)} {
            remove_balance_buffer [lindex $balance end]
            set balance [lrange $balance 0 end-1]
            estimate_parasitics -placement
            set below [expr {[register_mean] - [tap_arrival]}]
            set short [expr {$::env(CHANNEL_INSERTION) - $below}]
            puts [format "cts: the last balance buffer overshot, %d kept, top tree %.1f ps below its tap, %.1f ps short" \
                [llength $balance] $below $short]
            break
        }
    }
    if {$short < $step / 2 || $count == $::env(TOP_BALANCE_LIMIT)} break
    set last_short $short

    # Free the trunk's tap driver and its net for the insertion, which the H-tree stage keeps untouched
    set tap_cell [get_cells [$tap_driver getName]]
    set tap_wire [get_nets [[tap_net] getName]]
    unset_dont_touch $tap_cell
    unset_dont_touch $tap_wire
    lappend balance [insert_buffer -net [[tap_net] getName] -buffer_cell $::env(TOP_BALANCE_BUFFER) \
        -location $tap_place -buffer_name top_balance -net_name top_balance]
    set_dont_touch $tap_cell
    set_dont_touch $tap_wire
    match_corner
    detailed_placement
}

# Match the top arm to the partitions' taps by its detour: south from the tap, then west
set channel_taps {}
foreach cell [get_cells -filter "ref_name == age_channel" *] {
    lappend channel_taps [get_pins [get_full_name $cell]/clk]
}
proc channel_mean {} {
    set sum 0.0
    foreach pin $::channel_taps {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    expr {$sum / [llength $::channel_taps]}
}
lassign $tap_place tap_x tap_y
proc detour {length} {
    lassign $::tap_place x y
    set south [expr {min($length, $y - 1.0)}]
    set west [expr {min($length - $south, $x - 1.0)}]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $::detour_buffer setLocation [expr {round(($x - $west) * $dbu)}] [expr {round(($y - $south) * $dbu)}]
    $::detour_buffer setPlacementStatus PLACED
    match_corner
    detailed_placement
    estimate_parasitics -placement
    expr {[channel_mean] - [tap_arrival]}
}
set low 0.0
set high [expr {$tap_x + $tap_y - 2.0}]
for {set round 0} {$round < 12} {incr round} {
    set length [expr {($low + $high) / 2}]
    set gap [detour $length]
    puts [format "cts: top detour %.1f um, top tap %.1f ps ahead of the partitions' mean" $length $gap]
    if {$gap > 0} {
        set low $length
    } else {
        set high $length
    }
    if {abs($gap) < 0.5} break
}
foreach inst $balance {
    set_dont_touch $inst
}

# Report the taps and the tree before repair
foreach pin $channel_taps {
    puts [format "cts: tap %s %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
puts [format "cts: tap top %.1f ps, registers %.1f ps on average" [tap_arrival] [register_mean]]

# Read the constraints again on the built tree: port delays now count from the mean register arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
# A repair that reaches the buffer limit stops short and leaves its last misses for the report
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
    puts "cts: hold repair stopped: $message"
}
match_corner
detailed_placement
check_placement -verbose

# Report timing at both corners
estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_design_area

# Save
write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def
