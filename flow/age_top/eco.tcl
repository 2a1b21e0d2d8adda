# Top timing ECO

source $::env(FLOW_DIR)/corner.tcl
set_thread_count $::env(NUM_CORES)
read_corners $::env(ECO_TYPICAL_CORNER)
read_db $::env(RESULTS_DIR)/5_route.odb
set reports $::env(RESULTS_DIR)/reports

# Time the extracted wires
proc extract_wires {} {
    set spef $::env(RESULTS_DIR)/reports/6_eco.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
}

# Extract before the constraints, whose port delays count from the register that sits nearest the mean
# clock arrival as they are read: chosen on placement estimates, that register came 10.6 ps later at FF
# than on extracted wires, and the worst hold read +9.6 ps here against -6.1 ps at sign-off. Read the wires again after the constraints, whose output loads the first reading misses.
source $::env(SET_RC_TCL)
extract_wires
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/reports/6_eco.spef
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(HTREE_LAYERS)

# Report what is left: setup, hold, slew and load
proc report_left {stage} {
    puts "eco: $stage"
    report_tns -digits 1
    report_wns -digits 1
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_left "before"

# Balance the clock taps on extracted wires. The estimates that matched the arms at the tree stage miss
# the coupling of long M7 runs beside the supply straps (the west arm read 26 ps late once routed), so
# each arm ahead of the latest takes more detour, moved and routed again, round by round. A short move
# can leave the route as it was and read as a flat slope (3.3 ps for 23.5 um on the west arm once, then
# 41.6 ps for the 68.8 um that slope asked for), so a slope is learned only above the first guess.
set block [ord::get_db_block]
proc trunk_inst {name} {
    [ord::get_db_block] findInst [get_full_name [get_cells htree_${name}*]]
}
set arms [dict create \
    south [list [trunk_inst south_arm] -1 0 [list u_ch0/clk u_ch1/clk]] \
    west [list [trunk_inst west_branch] 0 1 [list u_ch2/clk u_ch3/clk]] \
    top [list [trunk_inst top_detour] -1 0 {}]]
proc arm_arrival {arm} {
    lassign [dict get $::arms $arm] inst dx dy pins
    if {![llength $pins]} {
        set net [[[trunk_inst top_tap] findITerm Y] getNet]
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} {
                lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
            }
        }
    }
    set latest 0.0
    foreach pin $pins {
        set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise])}]
    }
    return $latest
}

# Drop the routed wires of an instance's nets, so that the router lays them again
proc unroute {inst} {
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getNet] getWire] ne "NULL" && ![[$term getNet] isSpecial]} {
            odb::dbWire_destroy [[$term getNet] getWire]
        }
    }
}

set slope [dict create south $::env(TAP_SLOPE) west $::env(TAP_SLOPE) top $::env(TAP_SLOPE)]
for {set round 0} {$round <= $::env(TAP_ROUNDS)} {incr round} {
    extract_wires
    set arrivals [dict map {arm entry} $arms {arm_arrival $arm}]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set spread [expr {$latest - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
    puts [format "eco: round %d taps %s, spread %.1f ps" $round \
        [join [dict values [dict map {arm value} $arrivals {format "%s %.1f" $arm $value}]] ", "] $spread]
    if {[info exists moved]} {
        dict for {arm length} $moved {
            set gain [expr {[dict get $arrivals $arm] - [dict get $previous $arm]}]
            if {$length != 0 && $gain / $length > $::env(TAP_SLOPE)} {
                dict set slope $arm [expr {$gain / $length}]
            }
        }
    }
    if {$spread <= $::env(TAP_SPREAD_AIM) || $round == $::env(TAP_ROUNDS)} break

    # Slide each early arm's detour buffer along its row or column, then route its nets again
    global_route -start_incremental
    set moved {}
    dict for {arm entry} $arms {
        lassign $entry inst dx dy
        set length [expr {$::env(TAP_DAMPING) * ([dict get $arrivals $arm] - $latest) / [dict get $slope $arm]}]
        if {$length > -1.0} continue
        set length [expr {-$length}]
        lassign [$inst getLocation] x y
        set step [expr {round($length * [$block getDbUnitsPerMicron])}]
        $inst setLocation [expr {max($x + $dx * $step, 1000)}] [expr {max($y + $dy * $step, 1000)}]
        unroute $inst
        dict set moved $arm $length
        puts [format "eco: %s arm detour %.1f um longer" $arm $length]
    }
    set previous $arrivals
    match_corner
    detailed_placement
    global_route -end_incremental
    set_thread_count $::env(ROUTE_CORES)
    detailed_route -output_drc $reports/6_eco_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    set_thread_count $::env(NUM_CORES)
}

# Give each net that breaks a slew or load limit a strong buffer at its driver, inside an incremental
# route. The resizer's own design repair buffers a thousand nets into the partitions against crosstalk,
# which no limit asks for, crowds the clock entry and costs setup. The timer gives a net under case
# analysis no slew, while sign-off times the scan enable's tree at its real slew in both modes (326 ps
# against 318.7 ps at ch0's pin once), so look with the enable free. Sign-off's extraction and the new
# wires of the repaired nets move a slew by a few ps (320.6 ps against 320 at an inverter once, where
# this stage read less), so look against a limit ECO_SLEW_SCAN ps below Liberty's.
proc limit_violators {scan checks} {
    unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
    set_max_transition [expr {$::env(SLEW_LIMIT) - $scan}] [current_design]
    with_output_to_variable violations {report_check_types {*}$checks -violators}
    set_max_transition 1e6 [current_design]
    set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
    set pins {}
    foreach line [split $violations \n] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name] && [llength [get_pins -quiet $name]]} {
            lappend pins $name
        }
    }
    return $pins
}
global_route -start_incremental
set violators [limit_violators $::env(ECO_SLEW_SCAN) {-max_slew -max_capacitance}]

# Buffer the scan enable's port where the settings ask. The shift constraints time scan_en as a
# switching input, and sign-off wants a buffer between every such port and its logic, while earlier
# repairs may leave a scan flop on the port's net.
if {[info exists ::env(SCAN_ENABLE_BUFFER)]} {
    unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
    buffer_ports -inputs
    set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]

    # Stand the buffer at its port. The resizer puts it among its loads, 140 um from the port at the
    # 64-slot top, and the port's wire then reached it at 323.9 ps against the 320 ps limit.
    set enable_port [[ord::get_db_block] findBTerm $::env(SCAN_ENABLE)]
    set port_box [$enable_port getBBox]
    foreach term [[$enable_port getNet] getITerms] {
        [$term getInst] setLocation [$port_box xMax] [$port_box yMin]
        puts "eco: [[$term getInst] getName] moved to the $::env(SCAN_ENABLE) port"
    }
}
set nets [lmap name $violators {get_full_name [get_nets -of_objects [get_pins $name]]}]

# Step a place out of any partition that holds it, across its nearest edge
proc outside_partitions {x y} {
    set step [expr {[[ord::get_db_block] getDbUnitsPerMicron]}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "age_channel"} continue
        set box [$inst getBBox]
        if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
        set moves [list \
            [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $step}] $y] \
            [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $step}] $y] \
            [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $step}]] \
            [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $step}]]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
    list $x $y
}

foreach name [lsort -unique $nets] {
    set driver [[[ord::get_db_block] findNet $name] getFirstOutput]
    lassign [$driver getAvgXY] found x y
    lassign [outside_partitions $x $y] x y
    insert_buffer -net $name -buffer_cell $::env(ECO_BUFFER) \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_drive -net_name eco_drive
    puts "eco: $name buffered at its driver [[$driver getInst] getName]"
}

# Time the lockup latches without borrowing, where the settings ask. Flat timing counts a partition's
# output budget on scan_out against the lockup latch's opening edge, so a hop that reaches its latch
# late meets the top's own check by borrowing and still misses the budget (8.7 ps on the 430 um hop from
# ch1 to ch2 at the 64-slot top). Setup repair then speeds such hops up to ECO_SETUP_MARGIN ps ahead of
# the opening edge; the constraint holds in this stage only.
if {[info exists ::env(ECO_LOCKUP_NO_BORROW)]} {
    set latches [get_cells -quiet -filter "ref_name == $::env(LOCKUP_CELL)" *]
    if {![llength $latches]} {
        error "eco: no lockup latch $::env(LOCKUP_CELL) to time without borrowing"
    }
    set_max_time_borrow 0 $latches
    puts "eco: [llength $latches] lockup latches timed without borrowing"
}

# Repair setup and hold ends that miss, once the taps stand where they will stay, since a tap that moves
# later moves hold at the partitions' pins with it
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
    puts "eco: hold repair stopped: $message"
}
# Legalize the changed cells and route their nets in detail
proc route_changes {congestion} {
    global reports
    match_corner
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $reports/$congestion
    set_thread_count $::env(ROUTE_CORES)
    detailed_route -output_drc $reports/6_eco_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    set_thread_count $::env(NUM_CORES)
    check_antennas -report_file $reports/6_eco_antenna.rpt
}
route_changes 6_eco_congestion.rpt

# Ends of the longest straight run of a net's routed wire
proc longest_run {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set longest {}
    set most 0
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set last {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $last]} {
                lassign $point x y
                lassign $last x0 y0
                set length [expr {abs($x - $x0) + abs($y - $y0)}]
                if {$length > $most} {
                    set most $length
                    set longest [list $last $point]
                }
            }
            set last $point
        }
    }
    return $longest
}

# Move the buffer that drives each net still near the slew limit to the near end of the net's longest
# run where that run crosses a partition, if the settings ask. Over a partition only M7 crosses, and
# the router takes a net over by a free column, so a wire from the gap between ch2 and ch3 to the
# corner's logic under ch2 can first run 50 um along the gap to its column (sign-off read 332.5 ps at
# SS at the end of one such net of 218 um for a 117 um span, against the 320 ps limit). At the
# column's near end the buffer drives the column and what follows, and its own input takes the run
# along the gap. This stage's extraction read that net under 290 ps, so nets are taken from
# ECO_SLEW_MOVE_SCAN ps below the limit.
if {[info exists ::env(ECO_SLEW_MOVES)]} {
    extract_wires
    set violators [limit_violators $::env(ECO_SLEW_MOVE_SCAN) -max_slew]
    puts "eco: slews over [expr {$::env(SLEW_LIMIT) - $::env(ECO_SLEW_MOVE_SCAN)}] ps after the route: $violators"
    set moves {}
    foreach name $violators {
        set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [get_pins $name]]]]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set run [longest_run $net]
        if {![llength $run]} continue
        lassign [lindex $run 0] x0 y0
        lassign [lindex $run 1] x1 y1
        set middle [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        if {[outside_partitions {*}$middle] eq $middle} continue
        lassign [$driver getAvgXY] found x y
        set near [lindex [lsort -integer -index 0 [lmap end $run {
            list [expr {abs([lindex $end 0] - $x) + abs([lindex $end 1] - $y)}] {*}$end
        }]] 0]
        dict set moves [[$driver getInst] getName] [outside_partitions [lindex $near 1] [lindex $near 2]]
    }
    global_route -start_incremental
    dict for {name place} $moves {
        set inst [[ord::get_db_block] findInst $name]
        lassign $place x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        unroute $inst
        puts [format "eco: %s moved to the near end of its net's longest run (%.1f, %.1f)" $name \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    route_changes 6_eco_moves_congestion.rpt
}

# Save before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/6_eco.odb
write_def $::env(RESULTS_DIR)/6_eco.def

# Report the repaired top on new extraction
extract_wires
report_left "after"
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/6_eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/6_eco_hold.rpt
report_design_area
