# Static IR estimate of the placed top

set_thread_count $::env(NUM_CORES)
foreach lib [concat $::env(LIB_FILES) [list $::env(CHANNEL_LIB)]] {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Load each partition with its own sign-off's power and each memory with its estimate, which
# their timing views don't carry. Before the partition's first sign-off run, CHANNEL_MW gives its
# power instead.
if {[info exists ::env(CHANNEL_MW)] && $::env(CHANNEL_MW) ne ""} {
    set channel_mw $::env(CHANNEL_MW)
} else {
    set report [open $::env(CHANNEL_REPORT)]
    if {![regexp {"power_mw": ([0-9.]+)} [read $report] -> channel_mw]} {
        error "ir: no power_mw in $::env(CHANNEL_REPORT)"
    }
    close $report
}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "age_channel"} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$channel_mw * 1e-3}]
    } elseif {[string match fake* $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(MEMORY_MW) * 1e-3}]
    }
}
puts [format "Partitions at %.1f mW each, memories at %s mW" $channel_mw $::env(MEMORY_MW)]

# Read the bump points of each rail from the sign-off list
set points [dict create VDD {} VSS {}]
set in [open $::env(BUMPS_FILE)]
while {[gets $in line] >= 0} {
    if {[regexp {^sources\.(\w+) =} $line -> net]} continue
    if {[regexp {\["M9", ([0-9.]+), ([0-9.]+)\]} $line -> x y]} {
        dict lappend points $net [list $x $y]
    }
}
close $in

# Solve each rail from its points, 1.6 um each, at the typical corner's supply, and report its worst drop
set supply 0.7
set out [open $::env(RESULTS_DIR)/reports/3_place_ir.rpt w]
foreach {net volts} [list VDD $supply VSS 0.0] {
    set count [llength [dict get $points $net]]
    if {$count == 0} {
        error "ir: no $net points in $::env(BUMPS_FILE)"
    }
    set sources $::env(RESULTS_DIR)/$net.vsrc
    set file [open $sources w]
    foreach point [dict get $points $net] {
        puts $file "[join $point {, }], 1.6, $volts"
    }
    close $file
    set_pdnsim_net_voltage -net $net -voltage $supply
    analyze_power_grid -net $net -vsrc $sources -voltage_file $::env(RESULTS_DIR)/reports/3_place_ir_$net.csv
    set worst 0.0
    set place {}
    set csv [open $::env(RESULTS_DIR)/reports/3_place_ir_$net.csv]
    gets $csv
    while {[gets $csv line] >= 0} {
        lassign [split $line ,] inst term layer x y voltage
        set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
        if {$drop > $worst} {
            set worst $drop
            set place [list $inst $x $y]
        }
    }
    close $csv
    set line [format "IR %s: %d source points, worst drop %.2f mV (%.2f %%) at %s (%s, %s)" $net $count \
        [expr {$worst * 1000}] [expr {$worst / $supply * 100}] {*}$place]
    puts $line
    puts $out $line
}
close $out
