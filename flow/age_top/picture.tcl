# Picture of the routed top

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS) [list $::env(CHANNEL_LEF)]] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Show the signal wires and the trunk, without the supply mesh and fill
save_image -width 1100 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
