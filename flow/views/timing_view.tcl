# Timing view of a routed level at one corner

set design $::env(DESIGN)
set corner $::env(CORNER)
set_thread_count $::env(NUM_CORES)
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB_FILE)

# Time the routed level on its extracted wires with the tree built. The wires are read again after the
# constraints, whose output loads the first reading misses.
puts "views: timing $design in the $::env(MODE) mode at the $corner corner"
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the view
write_timing_model -library_name $::env(LIBRARY) -cell_name $design $::env(LIB_FILE)
puts "views: wrote $::env(LIB_FILE)"

# Write the outline where it is asked for
if {[info exists ::env(LEF_FILE)] && $::env(LEF_FILE) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
    puts "views: wrote $::env(LEF_FILE)"
}
