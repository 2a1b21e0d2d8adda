# Clock tap arrival report

set corner $::env(CORNER)
set spread_limit [expr {[info exists ::env(SPREAD_LIMIT)] ? $::env(SPREAD_LIMIT) : 20}]
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 600}]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS) [list $::env(CHANNEL_LEF)]] {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_def $::env(DEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Extract the routed wires
puts "taps: extracting $::env(DEF_FILE) at the $corner corner"
set spef [file join $::env(REPORT_DIR) htree_$corner.spef]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

# Find the taps: each partition's clock pin, and the loads of the top tap driver
set taps {}
foreach cell [get_cells -filter "ref_name == age_channel" *] {
    lappend taps [get_full_name $cell] [get_pins [get_full_name $cell]/clk]
}
set drivers [get_cells -quiet htree_top_tap*]
if {[llength $drivers] != 1 || [llength $taps] != 8} {
    error "taps: expected four partitions and one top tap driver, found [expr {[llength $taps] / 2}] and [llength $drivers]"
}
set top_net [get_nets -of_objects [get_pins [get_full_name $drivers]/Y]]
set top_loads [get_pins -of_objects $top_net -filter "direction == input"]
if {![llength $top_loads]} {
    error "taps: the top tap drives nothing"
}
lappend taps top $top_loads

# Stop on a trunk net without parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "taps: no annotation report"
}
set unannotated [lmap line [split $annotation \n] {string trim $line}]
foreach cell [get_cells htree_*] {
    set driver [get_full_name [get_pins [get_full_name $cell]/Y]]
    if {[lsearch -exact $unannotated $driver] >= 0} {
        error "taps: trunk net at $driver has no parasitics"
    }
}

# Report the late arrival at each tap and their spread
set latest -inf
set earliest inf
puts [format "%-8s %-28s %10s %10s" tap pin "arrival ps" "slew ps"]
foreach {name pins} $taps {
    set arrival -inf
    foreach pin $pins {
        set value [get_property $pin arrival_max_rise]
        if {$value eq "" || $value eq "INF"} {
            error "taps: no clock arrival at [get_full_name $pin]"
        }
        if {$value > $arrival} {
            set arrival $value
            set slowest $pin
        }
    }
    puts [format "%-8s %-28s %10.1f %10.1f" $name [get_full_name $slowest] $arrival [get_property $slowest slew_max_rise]]
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
}
set spread [expr {$latest - $earliest}]

# Report the top's own registers below the top tap
set first inf
set last -inf
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fake* $cell] || $cell eq "age_channel"} continue
    set value [get_property $pin arrival_max_rise]
    set first [expr {min($first, $value)}]
    set last [expr {max($last, $value)}]
    incr count
}
puts [format "taps: %d registers of the top from %.1f to %.1f ps, skew %.1f ps" $count $first $last [expr {$last - $first}]]

# Judge
set status 0
foreach {figure value limit} [list spread $spread $spread_limit insertion $last $insertion_limit] {
    if {$value <= $limit} {
        puts [format "PASS %s_%s: %.1f ps, limit %s ps" $figure $corner $value $limit]
    } else {
        puts [format "FAIL %s_%s: %.1f ps, limit %s ps" $figure $corner $value $limit]
        set status 1
    }
}
exit $status
