# Flat timing across both levels

set corner $::env(CORNER)
set mode $::env(MODE)
set checks $::env(CHECKS)
set report_dir $::env(REPORT_DIR)
set tag ${mode}_$corner
file mkdir $report_dir

# Stop on a missing input
set inputs [concat $::env(LIBS) [list $::env(TOP_NETLIST) $::env(CHANNEL_NETLIST) $::env(TOP_SPEF) \
    $::env(CHANNEL_SPEF) $::env(SDC_FILE) $::env(CHANNEL_SDC_FILE)]]
foreach input $inputs {
    if {![file readable $input] || [file size $input] == 0} {
        error "flat: missing or empty input $input"
    }
}

# Read the corner's libraries; the kit's cells carry timing groups on output pins, which are skipped
suppress_msg 1212
puts "flat: $tag, reading [llength $::env(LIBS)] libraries"
foreach lib $::env(LIBS) {
    read_liberty $lib
}

# Link the top with the partition's gates in every copy
puts "flat: $tag, linking $::env(TOP_NETLIST) with $::env(CHANNEL_NETLIST)"
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(CHANNEL_NETLIST)
link_design -no_black_boxes age_top

set partitions [lsort [lmap cell [get_cells -filter "ref_name == age_channel" *] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
    error "flat: expected four partitions, found [llength $partitions]"
}
foreach partition $partitions {
    if {![llength [get_cells -quiet $partition/*]]} {
        error "flat: $partition has no gates"
    }
}

# Read the extracted wires of the top and of each partition copy
puts "flat: $tag, reading $::env(TOP_SPEF)"
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
    puts "flat: $tag, reading $::env(CHANNEL_SPEF) into $partition"
    read_spef -path $partition $::env(CHANNEL_SPEF)
}

# Count the drivers that no SPEF annotated, leaving out outputs that drive nothing
proc wire_loads {pin} {
    set count 0
    foreach vertex [$pin vertices] {
        if {$vertex eq "NULL"} continue
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                incr count
            }
        }
        $edges finish
    }
    return $count
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set annotation_file [file join $report_dir annotation_$tag.rpt]
set stream [open $annotation_file w]
puts $stream $annotation
close $stream
set section ""
set unannotated {}
set partial {}
set dangling 0
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
        set section unannotated
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
        set section partial
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            error "flat: unknown pin '$name' in $annotation_file"
        }
        if {$section eq "partial"} {
            lappend partial $name
        } elseif {[wire_loads $pin]} {
            lappend unannotated $name
        } else {
            incr dangling
        }
    } elseif {![regexp {^(  \S+)?$} $line]} {
        error "flat: unparsed line '$line' in $annotation_file"
    }
}
if {$section ne "partial"} {
    error "flat: no parasitic annotation summary in $annotation_file"
}
set failures {}
puts "flat: $tag, [llength $unannotated] unannotated and [llength $partial] partially annotated drivers,\
    $dangling without loads"
if {[llength $unannotated] || [llength $partial]} {
    lappend failures "[llength $unannotated] unannotated and [llength $partial] partially annotated drivers\
        ([lindex [concat $unannotated $partial] 0] first), see $annotation_file"
}

# Read the constraints on the built tree
puts "flat: $tag, reading $::env(SDC_FILE)"
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Derate the partition's memories as its own constraints do, because the top's name only the top's memories
set partition_memories [get_lib_cells -quiet {*/fakeregfile_64x64 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $partition_memories
set_timing_derate -late -cell_delay 1.10 $partition_memories

# Stop on unconstrained endpoints
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
set untimed {}
foreach line [split $unconstrained \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        lappend untimed $name
    } elseif {![regexp {^(Warning: There are \d+ unconstrained endpoints\.)?\s*$} $line]} {
        error "flat: unparsed line '$line' from check_setup"
    }
}
if {[llength $untimed]} {
    set setup_file [file join $report_dir check_setup_$tag.rpt]
    set stream [open $setup_file w]
    puts $stream [join $untimed \n]
    close $stream
    lappend failures "[llength $untimed] unconstrained endpoints, see $setup_file"
}

# Group start and end points by level
set top_cells [get_cells -filter "ref_name != age_channel" *]
set top_from [concat $top_cells [all_inputs -no_clocks]]
set top_to [concat $top_cells [all_outputs]]
set contexts {}
foreach partition $partitions {
    set cells [get_cells $partition/*]
    set others [concat $top_cells [get_cells [lmap other $partitions {
        if {$other eq $partition} continue
        string cat $other/*
    }]]]
    lappend contexts "$partition internal" [list -from $cells -to $cells]
    lappend contexts "$partition outbound" [list -from $cells -to [concat $others [all_outputs]]]
    lappend contexts "$partition inbound" [list -from [concat $others [all_inputs -no_clocks]] -to $cells]
}
lappend contexts "top internal" [list -from $top_from -to $top_to]
lappend contexts "all" {}

# Worst path of a group: slack in ps, start and end
proc worst_path {side selection} {
    set ends [find_timing_paths {*}$selection -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return [list none - -]
    }
    set end [lindex $ends 0]
    list [format %.1f [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]
}

# Report the worst slack of every group
set summary_file [file join $report_dir summary_$tag.tsv]
set summary [open $summary_file w]
puts $summary "mode\tcorner\tcheck\tgroup\tslack_ps\tstart\tend"
foreach check $checks {
    set side [dict get {setup max hold min} $check]
    foreach {name selection} $contexts {
        puts "flat: $tag, $check of $name"
        lassign [worst_path $side $selection] slack start end
        puts $summary "$mode\t$corner\t$check\t$name\t$slack\t$start\t$end"
        puts [format "flat: %-6s %-5s %-20s %8s ps  %s -> %s" $tag $check $name $slack $start $end]
        if {$slack ne "none" && $slack < 0} {
            lappend failures "$check of $name at $slack ps"
        } elseif {$slack eq "none" && $name eq "all"} {
            lappend failures "no $check path"
        }
    }

    # Write the worst paths in full
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > [file join $report_dir paths_${tag}_$check.rpt]
}
close $summary

# Read the partition's port budgets from its own constraints of this mode. A child interpreter runs the
# file with the timing commands replaced by recorders, and stops on any command it does not know.
proc read_budgets {file} {
    set reader [interp create]
    $reader hide source
    foreach command {set_timing_derate set_case_analysis set_driving_cell set_load} {
        $reader alias $command budget_ignore
    }
    foreach command {get_clocks get_lib_cells} {
        $reader alias $command budget_echo
    }
    foreach command {get_cells get_pins} {
        $reader alias $command budget_ignore
    }
    $reader alias source budget_source
    $reader alias get_ports budget_ports
    $reader alias all_inputs budget_all input
    $reader alias all_outputs budget_all output
    $reader alias at_mean_arrival budget_reference
    $reader alias create_clock budget_clock
    $reader alias set_clock_uncertainty budget_uncertainty
    $reader alias set_input_delay budget_delay input
    $reader alias set_output_delay budget_delay output
    $reader alias unknown budget_unknown
    set ::budget [dict create period {} setup 0.0 hold 0.0 delays {}]
    $reader invokehidden source $file
    interp delete $reader
    if {[dict get $::budget period] eq "" || ![llength [dict get $::budget delays]]} {
        error "flat: no clock or no port delays in $file"
    }
    return $::budget
}
proc budget_ignore {args} {}
proc budget_echo {args} { return [lindex $args end] }
proc budget_unknown {args} { error "flat: partition constraints use '[lindex $args 0]', which the budget reader does not know" }
proc budget_source {file} {
    if {[file tail $file] ne "sdc.tcl"} {
        error "flat: partition constraints source $file"
    }
}
proc budget_ports {args} {
    if {[llength $args] != 1 || [string match -* [lindex $args 0]]} {
        error "flat: unparsed get_ports $args in the partition constraints"
    }
    return [list ports [lindex $args 0]]
}
proc budget_all {direction args} { return [list all $direction] }
proc budget_reference {args} { return [list -clock [lindex $args 0]] }
proc budget_clock {args} {
    set at [lsearch -exact $args -period]
    dict set ::budget period [lindex $args $at+1]
}
proc budget_uncertainty {args} {
    foreach side {setup hold} {
        if {[lsearch -exact $args -$side] >= 0} {
            dict set ::budget $side [lindex $args end-1]
        }
    }
}
proc budget_delay {direction args} {
    set sides {max min}
    set words {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        switch -- $word {
            -clock - -reference_pin { incr index }
            -max { set sides max }
            -min { set sides min }
            default { lappend words $word }
        }
    }
    if {[llength $words] != 2} {
        error "flat: unparsed set_${direction}_delay $args in the partition constraints"
    }
    lassign $words value ports
    foreach side $sides {
        dict lappend ::budget delays [list $direction $side $value $ports]
    }
}

# Hierarchical pins of a partition that a budget names
proc budget_pins {partition direction ports} {
    lassign $ports kind patterns
    if {$kind eq "all"} {
        return [lmap pin [get_pins $partition/*] {
            if {[get_property $pin direction] ne $direction || [get_full_name $pin] eq "$partition/clk"} continue
            set pin
        }]
    }
    set pins {}
    foreach pattern $patterns {
        set found [get_pins -quiet $partition/$pattern]
        if {![llength $found]} {
            error "flat: no pin $partition/$pattern for a partition budget"
        }
        lappend pins {*}$found
    }
    return $pins
}

# Mean clock arrival at a partition's registers, midway between early and late as the budgets count it
proc mean_register_clock {partition} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {![string match $partition/* [get_full_name $pin]] || [get_property [$pin instance] is_macro]} continue
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} continue
        set sum [expr {$sum + ($late + $early) / 2.0}]
        incr count
    }
    if {!$count} {
        error "flat: no clocked register in $partition"
    }
    expr {$sum / $count}
}

# Latest or earliest data time at leaf pins: arrival, or required time from arrival and slack
proc pin_times {pins side quantity} {
    set times {}
    foreach pin $pins {
        foreach edge {rise fall} {
            set arrival [get_property $pin arrival_${side}_$edge]
            set slack [get_property $pin slack_${side}_$edge]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
            if {$quantity eq "arrival"} {
                lappend times $arrival
            } elseif {[string is double -strict $slack] && abs($slack) < 1e6} {
                lappend times [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
            }
        }
    }
    return $times
}

# Check the partitions' port budgets in this context. An input must reach the partition's first cells
# within its budget after the partition's mean register clock, so the partition's own wire from the pin
# counts against the top. An output must leave the top's side no less time than the partition's
# constraints grant it: the period less the output budget and the setup uncertainty, or for hold the
# hold uncertainty less the minimum budget. The shift mode's budgets are a fifth of the period on every
# port, no split of a path between the levels, so budgets are judged in the functional mode only.
if {$mode ne "func"} {
    puts "flat: $tag, port budgets not judged in this mode"
} else {
    set budget_file [file join $::env(REPORT_DIR) budgets_$tag.tsv]
    set budget_stream [open $budget_file w]
    puts $budget_stream "partition\tdirection\tside\tbudget_ps\tport\tworst_margin_ps\tpin"
    set budget [read_budgets $::env(CHANNEL_SDC_FILE)]
    set sides [concat [expr {"setup" in $checks ? "max" : ""}] [expr {"hold" in $checks ? "min" : ""}]]
    foreach partition $partitions {
        set mean [mean_register_clock $partition]
        puts [format "flat: %s, %s registers' mean clock %.1f ps" $tag $partition $mean]
        foreach entry [dict get $budget delays] {
            lassign $entry direction side value ports
            if {$side ni $sides} continue
            set worst {}
            set worst_pin -
            set used 0
            set unused 0
            set by_port {}
            foreach pin [budget_pins $partition $direction $ports] {
                set name [get_full_name $pin]
                if {$direction eq "input"} {
                    set leaves [lmap leaf [get_pins -quiet -of_objects [get_nets $name]] {
                        if {[get_property $leaf direction] ne "input"} continue
                        set leaf
                    }]
                    set times [pin_times $leaves $side arrival]
                    if {![llength $times]} {
                        incr unused
                        continue
                    }
                    if {$side eq "max"} {
                        set margin [expr {$mean + $value - [tcl::mathfunc::max {*}$times]}]
                    } else {
                        set margin [expr {[tcl::mathfunc::min {*}$times] - ($mean + $value)}]
                    }
                } else {
                    set leaves [lmap leaf [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
                        if {[get_property $leaf direction] ne "input" || [get_property $leaf is_hierarchical]} continue
                        set leaf
                    }]
                    set times [pin_times $leaves $side required]
                    if {![llength $times]} {
                        incr unused
                        continue
                    }
                    if {$side eq "max"} {
                        set granted [expr {$mean + [dict get $budget period] - $value - [dict get $budget setup]}]
                        set margin [expr {[tcl::mathfunc::min {*}$times] - $granted}]
                    } else {
                        set granted [expr {$mean + [dict get $budget hold] - $value}]
                        set margin [expr {$granted - [tcl::mathfunc::max {*}$times]}]
                    }
                }
                incr used
                if {$worst eq "" || $margin < $worst} {
                    set worst $margin
                    set worst_pin $name
                }
                set port [regsub {\[\d+\]$} [string range $name [string length $partition/] end] {}]
                if {![dict exists $by_port $port] || $margin < [lindex [dict get $by_port $port] 0]} {
                    dict set by_port $port [list $margin $name]
                }
            }
            set shown [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
            dict for {port entry} $by_port {
                lassign $entry margin name
                puts $budget_stream [format "%s\t%s\t%s\t%s\t%s\t%.1f\t%s" $partition $direction $side $value $port $margin $name]
            }
            puts [format "flat: %-8s budget %-5s %-6s %-3s %5s ps: %4d pins, %3d without arrival, worst margin %7s ps at %s" \
                $tag $partition $direction $side $value $used $unused $shown $worst_pin]
            if {$worst ne "" && $worst < 0} {
                lappend failures "$direction $side budget of $partition missed by [format %.1f [expr {-$worst}]] ps at $worst_pin"
            }
        }
    }
    close $budget_stream
}

# Give the verdict
foreach failure $failures {
    puts "flat: $tag FAIL, $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "flat: $tag PASS"
