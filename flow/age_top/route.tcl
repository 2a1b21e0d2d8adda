# Top routing

source $::env(FLOW_DIR)/corner.tcl
set_thread_count $::env(NUM_CORES)
read_corners
read_db $::env(RESULTS_DIR)/4_cts.odb
set reports $::env(RESULTS_DIR)/reports

# Estimate once before the constraints, whose port delays time the tree as they are read
source $::env(SET_RC_TCL)
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Open the top's M7 strap that covers a partition's clock pin, from the pin to the partition's edge on the
# trunk's side and a little past it. The trunk can reach the pin only on M7, straight above it, and with the
# strap in place the router enters it on M6 through the partition's obstruction (a short on ch0).
set dbu [$block getDbUnitsPerMicron]
set m7 [$tech findLayer M7]
set clearance [expr {round($::env(CLOCK_PIN_CLEARANCE) * $dbu)}]
set overhang [expr {round($::env(CLOCK_STRAP_OVERHANG) * $dbu)}]
set supplies [lmap net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set net
}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "age_channel"} continue
    set term [$inst findITerm clk]
    set pin [$term getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set driver [[[$term getNet] getFirstOutput] getInst]
    set outline [$inst getBBox]
    if {[lindex [$driver getLocation] 1] > [$pin yMax]} {
        set y0 [expr {[$pin yMin] - $clearance}]
        set y1 [expr {[$outline yMax] + $overhang}]
    } else {
        set y0 [expr {[$outline yMin] - $overhang}]
        set y1 [expr {[$pin yMax] + $clearance}]
    }
    set straps {}
    foreach net $supplies {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $m7} continue
                if {[$box xMin] > $pin_x || [$box xMax] < $pin_x || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
                lappend straps [list $net $swire $box]
            }
        }
    }
    foreach strap $straps {
        lassign $strap net swire box
        set strap_x0 [$box xMin]
        set strap_x1 [$box xMax]
        set shape [$box getWireShapeType]
        odb::dbSBox_create $swire $m7 $strap_x0 [$box yMin] $strap_x1 $y0 $shape
        odb::dbSBox_create $swire $m7 $strap_x0 $y1 $strap_x1 [$box yMax] $shape
        odb::dbSBox_destroy $box

        # Remove the vias that the open part of the strap carried
        set vias {}
        foreach other [$net getSWires] {
            foreach via [$other getWires] {
                if {![$via isVia]} continue
                set via_x [expr {([$via xMin] + [$via xMax]) / 2}]
                set via_y [expr {([$via yMin] + [$via yMax]) / 2}]
                if {$via_x > $strap_x0 && $via_x < $strap_x1 && $via_y > $y0 && $via_y < $y1} {
                    lappend vias $via
                }
            }
        }
        foreach via $vias {
            odb::dbSBox_destroy $via
        }
        puts [format "route: %s strap at x %.3f opened from y %.3f to %.3f over [$inst getName]/clk, %d vias taken off" \
            [$net getName] [ord::dbu_to_microns $strap_x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $y1] [llength $vias]]
    }
}

# Keep M5 off the pin edge of each mirrored memory, so that its pins are left on M4. A via on one of its
# 24 nm pins reaches past the pin to the memory's obstruction and supply rails (432 markers at the
# completion queue, which faces its logic to the south and west).
set m5 [$tech findLayer M5]
set margin [expr {round($::env(MEMORY_PIN_KEEPOUT) * $dbu)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "age_channel" || [$inst getOrient] ne "MY"} continue
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]
    puts "route: M5 kept off the pins of [$inst getName]"
}

# Route globally on M2 to M7, the trunk on M6 and M7; an overflow stops the run
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(HTREE_LAYERS)
global_route -congestion_report_file $reports/5_route_congestion.rpt -verbose

# Report timing on the global routes
proc report_stage {stage} {
    puts "route: $stage"
    report_tns -digits 1
    report_wns -digits 1
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
}
estimate_parasitics -global_routing
report_stage "global routes"

# Repair what the routes cost, then route the changed nets again
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
    puts "route: hold repair stopped: $message"
}
match_corner
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/5_route_congestion.rpt
estimate_parasitics -global_routing
report_stage "repaired global routes"

# Repair antennas on the global routes; the kit has no rules, so this should add nothing
repair_antennas -ratio_margin 10

# Route in detail
set_thread_count $::env(ROUTE_CORES)
detailed_route -output_drc $reports/5_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set_thread_count $::env(NUM_CORES)
check_antennas -report_file $reports/5_route_antenna.rpt

# Save before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def

# Report timing on the extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/5_route.spef
read_spef $reports/5_route.spef
report_stage "extracted"
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/5_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/5_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_route_drv.rpt
report_design_area
