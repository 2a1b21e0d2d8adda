# Wires of two extractions compared net by net

lassign $argv tolerance first_file
set other_files [lrange $argv 2 end]
if {![llength $other_files]} {
    puts "views: no extraction to compare $first_file with"
    exit 1
}

# Read one SPEF: its units, and for each net the total capacitance, the sums of its ground and coupling
# capacitances and of its resistances, and the count of each
proc read_spef_nets {path} {
    set in [open $path]
    fconfigure $in -buffersize 1000000
    set names {}
    set units {}
    set nets {}
    set section header
    set net ""
    while {[gets $in line] >= 0} {
        set first [lindex $line 0]
        switch -glob -- $first {
            *_UNIT {
                dict set units $first [lrange $line 1 end]
                continue
            }
            *NAME_MAP {
                set section names
                continue
            }
            *D_NET {
                set index [lindex $line 1]
                set net [expr {[dict exists $names $index] ? [dict get $names $index] : $index}]
                if {[dict exists $nets $net]} {
                    error "views: net $net twice in $path"
                }
                set total [lindex $line 2]
                set ground 0.0
                set coupling 0.0
                set resistance 0.0
                set caps 0
                set resistors 0
                set section net
                continue
            }
            *CAP - *RES - *CONN {
                set section $first
                continue
            }
            *END {
                dict set nets $net [list $total $ground $coupling $resistance $caps $resistors]
                set section between
                continue
            }
        }
        switch -- $section {
            names {
                if {[string match {\**} $first] && [llength $line] == 2} {
                    dict set names $first [lindex $line 1]
                } elseif {$line ne ""} {
                    set section between
                }
            }
            *CAP {
                if {[llength $line] == 3} {
                    set ground [expr {$ground + [lindex $line 2]}]
                } else {
                    set coupling [expr {$coupling + [lindex $line 3]}]
                }
                incr caps
            }
            *RES {
                set resistance [expr {$resistance + [lindex $line 3]}]
                incr resistors
            }
        }
    }
    close $in
    if {![dict size $nets]} {
        error "views: no net in $path"
    }
    return [list $units $nets]
}

# Give the second value's difference from the first in percent
proc percent {first second} {
    set scale [expr {max(abs($first), abs($second))}]
    if {$scale == 0} {
        return 0.0
    }
    expr {100.0 * ($second - $first) / $scale}
}

puts "views: reading $first_file"
lassign [read_spef_nets $first_file] first_units first_nets
set failed 0
set figures {total "total capacitance" ground "ground capacitance" coupling "coupling capacitance" \
    resistance "resistance"}
foreach other_file $other_files {
    puts "views: reading $other_file"
    lassign [read_spef_nets $other_file] other_units other_nets
    set faults {}

    # Require the same units and the same nets
    if {$first_units ne $other_units} {
        lappend faults "units differ: $first_units against $other_units"
    }
    set missing [lmap net [dict keys $first_nets] {
        if {[dict exists $other_nets $net]} continue
        set net
    }]
    set extra [lmap net [dict keys $other_nets] {
        if {[dict exists $first_nets $net]} continue
        set net
    }]
    if {[llength $missing] || [llength $extra]} {
        lappend faults "[llength $missing] nets only in $first_file ([lindex $missing 0] first), [llength $extra] only in $other_file ([lindex $extra 0] first)"
    }

    # Compare each net's sums and counts, and keep the largest difference of each sum
    set largest [dict create total {0.0 -} ground {0.0 -} coupling {0.0 -} resistance {0.0 -}]
    set over 0
    set counts_differ 0
    set shown {}
    dict for {net first} $first_nets {
        if {![dict exists $other_nets $net]} continue
        set other [dict get $other_nets $net]
        foreach key {total ground coupling resistance} position {0 1 2 3} {
            set difference [percent [lindex $first $position] [lindex $other $position]]
            if {abs($difference) > abs([lindex [dict get $largest $key] 0])} {
                dict set largest $key [list $difference $net]
            }
            if {abs($difference) > $tolerance} {
                incr over
                if {[llength $shown] < 10} {
                    lappend shown [format "%s: %s %.6g against %.6g" $net [dict get $figures $key] \
                        [lindex $first $position] [lindex $other $position]]
                }
            }
        }
        if {[lrange $first 4 5] ne [lrange $other 4 5]} {
            incr counts_differ
            if {[llength $shown] < 10} {
                lappend shown "$net: [lindex $first 4] capacitors and [lindex $first 5] resistors against [lindex $other 4] and [lindex $other 5]"
            }
        }
    }
    if {$over} {
        lappend faults "$over net figures differ by more than $tolerance %"
    }
    if {$counts_differ} {
        lappend faults "$counts_differ nets have other counts of capacitors or resistors"
    }

    # Report this pair
    puts "views: [dict size $first_nets] nets of $first_file against $other_file"
    dict for {key entry} $largest {
        puts [format "views: largest %s difference %.4f %% at %s" [dict get $figures $key] {*}$entry]
    }
    foreach line $shown {
        puts "views: $line"
    }
    if {[llength $faults]} {
        foreach fault $faults {
            puts "views: $fault"
        }
        puts "views: FAIL, $other_file differs from $first_file"
        set failed 1
    } else {
        puts "views: PASS, every net of $other_file within $tolerance % of $first_file"
    }
}
exit $failed
