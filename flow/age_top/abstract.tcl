# Partition views for the top

set corner $::env(CORNER)
set_thread_count $::env(NUM_CORES)
foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
}
read_db $::env(CHANNEL_ODB)

# Drop the driving cells, because a view counts the clock port's driver into every arc
set source [open $::env(CHANNEL_SDC)]
set sdc [file join $::env(ABSTRACT_DIR) abstract_$corner.sdc]
set copy [open $sdc w]
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $copy $line
    }
}
close $source
close $copy
read_sdc $sdc

# Time the placed or routed partition
source $::env(SET_RC_TCL)
if {[info exists ::env(CHANNEL_SPEF)] && $::env(CHANNEL_SPEF) ne ""} {
    set_propagated_clock [all_clocks]
    read_spef $::env(CHANNEL_SPEF)
} else {
    estimate_parasitics -placement
}

# Write this corner's timing view
write_timing_model -library_name age_channel_$corner -cell_name age_channel \
    [file join $::env(ABSTRACT_DIR) age_channel_$corner.lib]

# Write the outline once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $::env(ABSTRACT_DIR) age_channel.lef]
}
