# Port slacks of a routed level under one SDC

set side $::env(SIDE)

# Refuse a resolved SDC that still reaches for another file or the sign-off helper's procedures
if {$side eq "resolved"} {
    set in [open $::env(SDC_FILE)]
    set text [read $in]
    close $in
    if {[regexp -line {^\s*source\s.*$|^[^#]*(/opt/signoff|at_mean_arrival|mean_clock_arrival).*$} $text line]} {
        error "views: $::env(SDC_FILE) is not resolved: $line"
    }
}

# Load the routed level from its DEF, as sign-off does, or from its netlist
foreach lib $::env(LIBS) {
    read_liberty $lib
}
if {[info exists ::env(DEF_FILE)]} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS) $::env(BLOCK_LEFS)] {
        read_lef $lef
    }
    read_def $::env(DEF_FILE)
} else {
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
}
read_spef $::env(SPEF_FILE)

# Read the constraints with the tree built, and the wires again for the loads that they set. A
# resolved SDC is read with source turned into an error.
puts "views: port slacks of $::env(DESIGN) under the $side SDC $::env(SDC_FILE)"
if {$side eq "resolved"} {
    rename source views_source
    proc source {args} {
        error "views: $::env(SDC_FILE) sources [lindex $args end]"
    }
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# Write the worst setup and hold slack from each input and to each output, in ps
set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_full_name $port}] clk]
set outputs [lmap port [all_outputs] {get_full_name $port}]
set out [open $::env(TSV_FILE).partial w]
puts $out "port\tfigure\tps\tendpoint"
foreach {names ends} [list $inputs -from $outputs -to] {
    foreach name $names {
        set port [get_ports $name]
        foreach {delay figure} {max setup min hold} {
            set path [find_timing_paths $ends $port -path_delay $delay]
            if {![llength $path]} {
                puts $out "$name\t$figure\tnone\t-"
                continue
            }
            puts $out [format "%s\t%s\t%.2f\t%s" $name $figure [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
            if {$name in $::env(REPORT_PORTS)} {
                report_checks $ends $port -path_delay $delay -format full_clock_expanded -digits 2
            }
        }
    }
}
close $out
file rename -force $::env(TSV_FILE).partial $::env(TSV_FILE)
puts "views: [llength $inputs] inputs and [llength $outputs] outputs written to $::env(TSV_FILE)"
