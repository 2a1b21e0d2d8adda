# Channel partition finish

set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/6_eco.odb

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

# Save the final database, DEF and netlist; the netlist leaves out fill and tap cells, which have no
# function and no timing view
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $::env(RESULTS_DIR)/final.v

# Extract the routed wires for the partition's timing views; one set of rules serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/final.spef
