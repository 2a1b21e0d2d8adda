# Channel partition ECO repair at sign-off's extraction

source $::env(CHANNEL_FLOW)/load.tcl
source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(ECO_THREADS)

read_corners
read_db $::env(CLOSE_IN)
time_design

# Time the wires as sign-off extracted them
set stage [file rootname [file tail $::env(CLOSE_OUT)]]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(CLOSE_SPEF)
}
report_left "$stage, at sign-off's extraction"

# Keep the database when nothing is left to repair and the core is within its target
set setup [worst_slack -max]
set hold [worst_slack -min]
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
set used [core_utilization]
set limit [expr {$::env(CORE_UTILIZATION) + $::env(UTILIZATION_TOLERANCE)}]
puts [format "eco: %s: setup %.1f ps, hold %.1f ps, %d slew and %d load misses, utilization %.2f %%" \
  $stage $setup $hold $slew_misses $cap_misses $used]
if {$setup >= 0 && $hold >= 0 && $slew_misses == 0 && $cap_misses == 0 && $used <= $limit} {
  puts "eco: $stage: clean, database kept"
  file copy -force $::env(CLOSE_IN) $::env(CLOSE_OUT)
  # Date the copy now, to the nanosecond: the copy keeps its source's time in whole seconds, which
  # falls before the source's own, so make would run this round again
  exec touch $::env(CLOSE_OUT)
  exit
}

# Recover area first where the core is over its target, then repair on the extracted wires; nets
# that the repair changes are estimated from placement
set nets_before [net_record]
set masters_before [cell_masters]
global_route -start_incremental
recover_area
repair_patch $::env(CLOSE_SETUP_MARGIN)
legalize_patch [patch_cells $masters_before]
puts "eco: [touch_changed_nets $nets_before] nets changed by the repair"
destroy_touched_wires
route_globally $::env(RESULTS_DIR)/congestion_$stage.rpt
detailed_route -output_drc $::env(RESULTS_DIR)/${stage}_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $::env(RESULTS_DIR)/${stage}_antenna.rpt
write_db $::env(CLOSE_OUT)
write_touched $::env(RESULTS_DIR)/${stage}_nets.txt
