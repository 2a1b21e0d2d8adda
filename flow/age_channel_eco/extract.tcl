# Channel partition extraction as sign-off's

source $::env(CHANNEL_FLOW)/load.tcl
source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(ECO_THREADS)

read_corners
read_db $::env(EXTRACT_IN)
time_design

# The database is not written here, since extraction drops the router's patches
extract_signoff $::env(SPEF_OUT)
report_left "[file tail $::env(EXTRACT_IN)], extracted"
report_paths
