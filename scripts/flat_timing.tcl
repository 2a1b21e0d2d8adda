# Flat timing across both levels

set corner $::env(CORNER)
set mode $::env(MODE)
set checks $::env(CHECKS)
set report_dir $::env(REPORT_DIR)
set tag ${mode}_$corner
file mkdir $report_dir

# Stop on a missing input
set inputs [concat $::env(LIBS) [list $::env(TOP_NETLIST) $::env(CHANNEL_NETLIST) $::env(TOP_SPEF) \
    $::env(CHANNEL_SPEF) $::env(SDC_FILE)]]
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

# Time shift with scan_en released from its constant. A clock gate whose test enable is held at 1 passes
# no clock edge in this timer, which left the shift paths of every gated register untimed. scan_en itself
# stays high through the whole shift, so no path from it is timed.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}

# Derate the partition's memories as its own constraints do, because the top's name only the top's memories
set partition_memories [get_lib_cells -quiet {*/fakeregfile_64x64 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $partition_memories
set_timing_derate -late -cell_delay 1.10 $partition_memories

# Stop on unconstrained endpoints; in shift the scan enable pins are left out, because no path from
# scan_en is timed there
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
set untimed {}
foreach line [split $unconstrained \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        if {!($mode eq "shift" && [string match */SE $name])} {
            lappend untimed $name
        }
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

# Give the verdict
foreach failure $failures {
    puts "flat: $tag FAIL, $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "flat: $tag PASS"
