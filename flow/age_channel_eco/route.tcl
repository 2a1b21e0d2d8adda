# Channel partition ECO repair and routing

source $::env(CHANNEL_FLOW)/load.tcl
source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(ECO_THREADS)

read_corners
read_db $::env(RESULTS_DIR)/1_patch.odb
time_design

# Time the patch on the global routes
global_route -start_incremental
estimate_parasitics -global_routing
report_left "before repair, on global routes"

# Repair slew, load, setup and hold of the patch; only new and resized cells may move
set nets_before [net_record]
set masters_before [cell_masters]
repair_patch $::env(SETUP_MARGIN)
legalize_patch [changed_cells $masters_before]
puts "eco: [touch_changed_nets $nets_before] nets changed by the repair"

# Route the touched nets globally, then in detail
destroy_touched_wires
route_globally $::env(RESULTS_DIR)/congestion_route.rpt
estimate_parasitics -global_routing
report_left "after repair, on global routes"

# Route in detail only with setup nearly met
set setup_slack [worst_slack -max]
if {$setup_slack < -$::env(ROUTE_SETUP_GATE)} {
  error "eco: worst setup slack $setup_slack ps on the global routes, under -$::env(ROUTE_SETUP_GATE) ps"
}
detailed_route -output_drc $::env(RESULTS_DIR)/2_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $::env(RESULTS_DIR)/2_route_antenna.rpt

# Save before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/2_route.odb
write_touched $::env(RESULTS_DIR)/2_route_nets.txt
