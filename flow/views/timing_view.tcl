# Top timing view at one corner

set corner $::env(CORNER)
set_thread_count $::env(NUM_CORES)
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB_FILE)

# Time the routed top on its extracted wires with the tree built. The wires are read again after the
# constraints, whose output loads the first reading misses.
puts "views: timing age_top at the $corner corner"
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the view
write_timing_model -library_name age_top_$corner -cell_name age_top $::env(LIB_FILE)
puts "views: wrote $::env(LIB_FILE)"
