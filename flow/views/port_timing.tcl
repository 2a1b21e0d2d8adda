# Port timing of a routed level or of its view

set side $::env(SIDE)
set design $::env(DESIGN)
foreach lib $::env(LIBS) {
    read_liberty $lib
}

# Load the routed level on its extracted wires
if {$side eq "layout"} {
    set_thread_count $::env(NUM_CORES)
    read_db $::env(DB_FILE)
    read_spef $::env(SPEF_FILE)
}

# Load the view inside a wrapper with the level's ports, declared as in the netlist
if {$side eq "view"} {
    set netlist [open $::env(NETLIST)]
    set names {}
    set declarations {}
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([^\s;]+)\s*;} $line -> direction range name]} {
            lappend names $name
            lappend declarations "  $direction $range$name;"
        } elseif {[llength $names] && [string trim $line] ne ""} {
            break
        }
    }
    close $netlist
    if {![llength $names]} {
        error "views: no port declarations in $::env(NETLIST)"
    }
    set wrapper [file rootname $::env(TSV_FILE)]_wrapper.v
    set out [open $wrapper w]
    puts $out "module ${design}_view ([join $names {, }]);"
    puts $out [join $declarations \n]
    puts $out "  $design u_view ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $wrapper
    link_design ${design}_view
}

# Read the constraints as the view was written from them
puts "views: port timing of the $side of $design"
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {$side eq "layout"} {
    read_spef $::env(SPEF_FILE)
}

# Time every port against the clock at the clk port alone, because the SDC's reference register for
# port delays has no counterpart outside the layout. An input gives the setup and hold that it needs
# at the port, an output its late and early clock-to-output time, all in ps.
set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_full_name $port}] clk]
set outputs [lmap port [all_outputs] {get_full_name $port}]
set_input_delay 0 -clock clk [get_ports $inputs]
set_output_delay 0 -clock clk [get_ports $outputs]
set period [get_property [get_clocks clk] period]
puts "views: timing [llength $inputs] inputs and [llength $outputs] outputs"

# Write each port's figures, and the whole paths of the ports named for the record
set out [open $::env(TSV_FILE).partial w]
puts $out "port\tfigure\tps\tendpoint"
foreach {names ends figures} [list $inputs -from {max setup min hold} $outputs -to {max late min early}] {
    foreach name $names {
        set port [get_ports $name]
        foreach {delay figure} $figures {
            set path [find_timing_paths $ends $port -path_delay $delay]
            if {![llength $path]} {
                puts $out "$name\t$figure\tnone\t-"
                continue
            }
            set slack [expr {[$path slack] * 1e12}]
            switch $figure {
                setup { set value [expr {$period - $slack}] }
                hold { set value [expr {-$slack}] }
                default { set value [expr {[$path data_arrival_time] * 1e12}] }
            }
            puts $out [format "%s\t%s\t%.2f\t%s" $name $figure $value [get_full_name [$path pin]]]
            if {$name in $::env(REPORT_PORTS)} {
                report_checks $ends $port -path_delay $delay -format full_clock_expanded -digits 2
            }
        }
    }
}
close $out
file rename -force $::env(TSV_FILE).partial $::env(TSV_FILE)
puts "views: wrote $::env(TSV_FILE)"
