# Wire extraction of a routed level

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Extract with the kit's rules, which hold one corner
puts "views: extracting $::env(DEF_FILE)"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
puts "views: wrote $::env(SPEF_FILE)"
