# Channel partition clock tree

source $::env(FLOW_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)

# Read the slow and fast corners, memories in both
read_corners
read_db $::env(RESULTS_DIR)/3_place.odb
read_constraints
set_dont_use $::env(DONT_USE)

# Put a buffer between each switching port and its logic
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
detailed_placement

# Estimate clock wires on M5, whose resistance is a third of the platform's clock value
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Take the memories' clock pins off the clock net, so that the tree balances registers alone
source flow/memory_clock.tcl
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set memory_pins [hold_memory_clocks $clock_net]

# Build the register tree with bounded skew
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) {*}$::env(CTS_ARGS)

# Hang each memory on the tree, clocked early
hang_memory_clocks $memory_pins [$clock_net getName]

# Legalize the tree's buffers
detailed_placement

# Read the constraints again on the built tree: port delays now count from the mean register arrival
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree before repair
report_clock_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_checks -path_delay min -to [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "direction == input"] -digits 1

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose

# Report timing at both corners
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_clock_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_design_area

# Save
write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def
