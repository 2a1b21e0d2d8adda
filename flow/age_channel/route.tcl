# Channel partition routing

source $::env(FLOW_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)

# Read both corners and the tree
read_corners
read_db $::env(RESULTS_DIR)/4_cts.odb

# Estimate once before the constraints, whose port delays time the tree as they are read
source $::env(SET_RC_TCL)
define_process_corner -ext_model_index 0 X
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE)

# Route globally on M2 to M6; an overflow stops the run
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt -verbose

# Report timing on the global routes
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# Repair what the routes cost, then route the moved cells again
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
global_route -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_tns -min

# Route in detail only with setup nearly met
set setup_slack [worst_slack -max]
if {$setup_slack < -$::env(ROUTE_SETUP_GATE)} {
  error "route: worst setup slack $setup_slack ps on the global routes, under -$::env(ROUTE_SETUP_GATE) ps"
}

# Repair antennas on the global routes; the kit has no rules, so this should add nothing
repair_antennas -ratio_margin 10

# Route in detail
set_thread_count $::env(ROUTE_CORES)
detailed_route -output_drc $::env(RESULTS_DIR)/5_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set_thread_count $::env(NUM_CORES)
check_antennas -report_file $::env(RESULTS_DIR)/5_route_antenna.rpt

# Save before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def

# Report timing on the extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_clock_latency -digits 1
report_design_area
