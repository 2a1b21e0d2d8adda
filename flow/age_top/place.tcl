# Top placement

source $::env(FLOW_DIR)/corner.tcl
set_thread_count $::env(NUM_CORES)
foreach lib [concat $::env(LIB_FILES) [list $::env(CHANNEL_LIB)]] {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/2_pdn.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $::env(RESULTS_DIR)/reports

# Place globally with the partitions and memories fixed
global_placement -timing_driven -skip_io -density $::env(PLACE_DENSITY)

# Stitch the scan chains through the top and the partitions
source $::env(FLOW_DIR)/scan.tcl
global_connect

# Buffer the ports
buffer_ports -inputs -outputs

# Repair slew, capacitance and fanout, and cut the hops between partitions into repeater chains
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
match_corner

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
match_corner

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report placement timing at the slow corner
set block [ord::get_db_block]
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
puts "Setup violations: [sta::endpoint_violation_count max] endpoints"

# Count the SLVT share of the standard cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "SLVT cells: %d of %d (%.1f %%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout input_pins} -digits 1 \
    > $reports/3_place_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/3_place_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_drv.rpt
check_setup -verbose > $reports/3_place_check_setup.rpt

# List the worst endpoints with their logic levels, repair buffers, wire delay and span
set dbu [$block getDbUnitsPerMicron]
set out [open $reports/3_place_paths.tsv w]
puts $out "slack_ps\tunit\tstart\tend\tlevels\trepair_buffers\twire_ps\tdistance_um"
foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set points [get_property $path_end points]
    set levels 0
    set buffers 0
    set wire 0.0
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set time [get_property $point arrival]
        if {[get_property $pin is_port]} {
            set previous $time
            continue
        }
        if {[get_property $pin direction] eq "output"} {
            if {[string match "*BUF*" [get_property [get_cells -of_objects $pin] ref_name]]} {
                incr buffers
            } else {
                incr levels
            }
        } elseif {$previous ne ""} {
            set wire [expr {$wire + $time - $previous}]
        }
        set previous $time
    }
    set first [get_property [lindex $points 0] pin]
    set last [get_property [lindex $points end] pin]
    set places {}
    foreach pin [list $first $last] {
        if {[get_property $pin is_port]} {
            set box [[$block findBTerm [get_full_name $pin]] getBBox]
        } else {
            set box [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
        }
        lappend places [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    lassign $places x0 y0 x1 y1
    set units [lmap pin [list $first $last] {
        regexp -inline {^[^./$]+(?:\.g_[^.]+)?(?:\.u_[^./$]+)?} [get_full_name $pin]
    }]
    if {[lindex $units 0] eq [lindex $units 1]} {
        set units [lrange $units 0 0]
    }
    puts $out [format "%.1f\t%s\t%s\t%s\t%d\t%d\t%.1f\t%.1f" [get_property $path_end slack] [join $units >] [get_full_name $first] \
        [get_full_name $last] [expr {max($levels - 1, 0)}] $buffers $wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
}
close $out

# Save the stage
write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def

# Route globally to judge the strips, keeping the placed database without guides
global_route -verbose -allow_congestion -congestion_report_file $reports/3_place_congestion.rpt

# Report setup on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
puts "Setup violations on global routes: [sta::endpoint_violation_count max] endpoints"
report_checks -path_delay max -group_path_count 20 -digits 1 > $reports/3_place_grt_setup.rpt
