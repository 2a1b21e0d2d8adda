# Constraints resolved on a routed level

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)

# Read the constraints with the tree built, so that each port delay takes its reference register
puts "views: resolving $::env(SDC_FILE) on $::env(DEF_FILE) at the slow corner"
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Write them back as the timer holds them
write_sdc -no_timestamp -digits 3 $::env(OUT_FILE).partial
file rename -force $::env(OUT_FILE).partial $::env(OUT_FILE)
puts "views: wrote $::env(OUT_FILE)"
