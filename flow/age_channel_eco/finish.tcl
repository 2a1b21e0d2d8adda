# Channel partition ECO finish

source $::env(CHANNEL_FLOW)/load.tcl
source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(ECO_THREADS)

read_corners
read_db $::env(RESULTS_DIR)/4_close.odb

# Fill the rows after routing; fillers carry only the rails, so the wires stay clean
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Stop on a supply pin left off its net
foreach inst [[ord::get_db_block] getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      error "finish: supply pin [$inst getName]/[[$term getMTerm] getName] is not connected"
    }
  }
}

# Save the final database, DEF and netlist; the netlist leaves out fill and tap cells
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $::env(RESULTS_DIR)/final.v

# Extract as sign-off does, one file for each corner, and time the result
time_design
extract_signoff $::env(RESULTS_DIR)/final.spef
file mkdir $::env(RESULTS_DIR)/parasitics
foreach corner $::env(SPEF_CORNERS) {
  file copy -force $::env(RESULTS_DIR)/final.spef $::env(RESULTS_DIR)/parasitics/$corner.spef
}
report_left "final"
report_paths
report_design_area
