# Timing of a change of scan_en across both levels

set corner $::env(CORNER)
set_thread_count $::env(NUM_CORES)
foreach lib $::env(LIBS) {
    read_liberty $lib
}

# Link the top with the partition's gates in every copy
puts "views: scan_en at the $corner corner, linking $::env(TOP_NETLIST) with $::env(CHANNEL_NETLIST)"
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(CHANNEL_NETLIST)
link_design age_top
set partitions [lmap cell [get_cells -quiet -filter "ref_name == age_channel" *] {get_full_name $cell}]
if {[llength $partitions] != 4} {
    error "views: expected four partitions, found [llength $partitions]"
}

# Read the wires of the top and of each partition copy, and stop on a driver of loads that has none
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
    read_spef -path $partition $::env(CHANNEL_SPEF)
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set dangling 0
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) partially} $line -> count] && $count > 0} {
        error "views: $count drivers partly without wires"
    }
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unannotated $name
    } else {
        incr dangling
    }
}
if {[llength $unannotated]} {
    error "views: [llength $unannotated] drivers of loads have no wires, [lindex $unannotated 0] first"
}
puts "views: every driver with loads has its wires, $dangling drivers without loads"

# Read the shift constraints on the built tree. Release the scan flops' enables from their constant and
# launch scan_en at the edge of the clk pin, so that each path from it gives how late or early it may
# change.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
set_input_delay 0 -clock clk [get_ports scan_en]

# Find the late and early clock arrival at every register, in ps. The memories, which the timer also
# counts as registers, are left out.
set earliest_clock {}
set latest_clock {}
set registers 0
set sequential {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_property [$pin instance] ref_name]
    if {![dict exists $sequential $cell]} {
        dict set sequential $cell [get_property [get_lib_cells */$cell] is_sequential]
    }
    if {![dict get $sequential $cell]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
        error "views: no clock arrives at [get_full_name $pin]"
    }
    if {$earliest_clock eq "" || $early < [lindex $earliest_clock 0]} {
        set earliest_clock [list $early [get_full_name $pin]]
    }
    if {$latest_clock eq "" || $late > [lindex $latest_clock 0]} {
        set latest_clock [list $late [get_full_name $pin]]
    }
    incr registers
}
puts [format "views: clock at %d registers from %.1f ps (%s) to %.1f ps (%s)" $registers \
    [lindex $earliest_clock 0] [lindex $earliest_clock 1] [lindex $latest_clock 0] [lindex $latest_clock 1]]

# Time the worst path to every pin that scan_en reaches, late for setup and early for hold
set figures {}
foreach delay {max min} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    if {![llength $paths]} {
        error "views: no $delay path from scan_en"
    }
    set worst [lindex $paths 0]
    dict set figures $delay endpoints [llength $paths]
    dict set figures $delay slack [list [expr {[$worst slack] * 1e12}] [get_full_name [$worst pin]]]
    set arrivals [lsort -real -index 0 [lmap path $paths {
        list [expr {[$path data_arrival_time] * 1e12}] [get_full_name [$path pin]]
    }]]
    dict set figures $delay first [lindex $arrivals 0]
    dict set figures $delay last [lindex $arrivals end]
    report_checks -from [get_ports scan_en] -path_delay $delay -format full_clock_expanded -digits 1
}
if {[dict get $figures max endpoints] != [dict get $figures min endpoints]} {
    error "views: scan_en reaches [dict get $figures max endpoints] pins late and [dict get $figures min endpoints] early"
}

# Write the figures in ps: pins reached, first pin early and last pin late, clock arrivals, and the worst
# setup and hold slack of a change at the clk pin's edge
set out [open $::env(TSV_FILE).partial w]
puts $out "corner\tfigure\tps\tpin"
puts $out "$corner\tpins\t[dict get $figures max endpoints]\t-"
foreach {figure entry} [list \
    first_pin [dict get $figures min first] last_pin [dict get $figures max last] \
    earliest_clock $earliest_clock latest_clock $latest_clock \
    setup_slack [dict get $figures max slack] hold_slack [dict get $figures min slack]] {
    lassign $entry value pin
    puts $out [format "%s\t%s\t%.1f\t%s" $corner $figure $value $pin]
    puts [format "views: %s %.1f ps at %s" $figure $value $pin]
}
close $out
file rename -force $::env(TSV_FILE).partial $::env(TSV_FILE)
puts "views: wrote $::env(TSV_FILE)"
