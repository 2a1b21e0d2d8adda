# Channel partition timing ECO

source $::env(FLOW_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)

# Read both corners and the routed partition
read_corners
read_db $::env(RESULTS_DIR)/5_route.odb

# Estimate once before the constraints, whose port delays time the tree as they are read
source $::env(SET_RC_TCL)
define_process_corner -ext_model_index 0 X
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Time the wires that the routing stage extracted
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}
set_dont_use $::env(DONT_USE)

# Report what is left: setup, hold, slew and load
proc report_left {stage} {
  puts "eco: $stage"
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  report_tns -min
  # The timer gives a net under case analysis no slew, while sign-off times the scan enable's tree
  # at its real slew in both modes, so look at slew and load with the enable free
  unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
}
report_left "before"

# Repair slew, load, setup and hold inside an incremental route
global_route -start_incremental

# Buffer again every switching input that earlier repairs left on logic, ahead of this stage's repairs.
# An input that drove one buffer at placement gets none at the clock tree, and setup repair can take
# that buffer out later.
buffer_ports -inputs -buffer_cell $::env(PORT_BUFFER)

# Buffer the scan enable's port as well where the settings ask. The shift constraints time scan_en as a
# switching input, and sign-off wants a buffer between every such port and its logic, while earlier
# repairs may leave a scan flop on the port's net.
if {[info exists ::env(SCAN_ENABLE_BUFFER)]} {
  unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
  buffer_ports -inputs -buffer_cell $::env(PORT_BUFFER)
  set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
}

# Repair slew with the scan enable free, then setup and hold
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/congestion_eco.rpt

# Route the changed nets in detail
set_thread_count $::env(ROUTE_CORES)
detailed_route -output_drc $::env(RESULTS_DIR)/6_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set_thread_count $::env(NUM_CORES)
check_antennas -report_file $::env(RESULTS_DIR)/6_eco_antenna.rpt

# Save before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/6_eco.odb
write_def $::env(RESULTS_DIR)/6_eco.def

# Report the repaired partition on new extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco.spef
}
report_left "after"
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_design_area
