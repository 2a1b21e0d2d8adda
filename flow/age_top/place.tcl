# Top placement

set_thread_count $::env(NUM_CORES)
foreach lib [concat $::env(LIB_FILES) [list $::env(CHANNEL_LIB)]] {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/2_pdn.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE)
set reports $::env(RESULTS_DIR)/reports

# Place globally with the partitions and memories fixed
global_placement -timing_driven -skip_io -density $::env(PLACE_DENSITY)

# Stitch the scan chains through the top and the partitions
source $::env(FLOW_DIR)/scan.tcl
global_connect

# Buffer the ports
buffer_ports -inputs -outputs

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report placement timing at the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout input_pins} -digits 1 \
    > $reports/3_place_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/3_place_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_drv.rpt

# Save the stage
write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
