# Netlist of a placed DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Write the cells and nets, without supplies
write_verilog $::env(NETLIST_FILE)
puts "netlist: $::env(NETLIST_FILE) from $::env(DEF_FILE)"
