# Port figures of two timings compared

lassign $argv first_file second_file tolerance
set first $::env(FIRST_SIDE)
set second $::env(SECOND_SIDE)

# Read one side's figures by port and figure
proc figures {path} {
    set table {}
    set in [open $path]
    gets $in
    while {[gets $in line] >= 0} {
        lassign [split $line \t] port figure value
        dict set table [list $port $figure] $value
    }
    close $in
    return $table
}
set first_figures [figures $first_file]
set second_figures [figures $second_file]
if {![dict size $first_figures] || [lsort [dict keys $first_figures]] ne [lsort [dict keys $second_figures]]} {
    puts "views: the $first and the $second time different ports"
    exit 1
}

# Compare each figure; a port that one side times and the other does not fails too. A figure listed as
# known must still miss, so that the list stays true.
set known [lmap entry $::env(KNOWN) {split $entry :}]
set rows {}
set misses {}
set known_misses {}
set largest {}
dict for {key value} $first_figures {
    lassign $key port figure
    set other [dict get $second_figures $key]
    if {$value eq "none" || $other eq "none"} {
        set difference [expr {$value eq $other ? 0 : "untimed"}]
    } else {
        set difference [format %.2f [expr {$other - $value}]]
        if {![dict exists $largest $figure] || abs($difference) > abs([lindex [dict get $largest $figure] 1])} {
            dict set largest $figure [list $port $difference]
        }
    }
    set row [format "%-18s %-7s %12s %12s %10s" $port $figure $value $other $difference]
    set missed [expr {$difference eq "untimed" || abs($difference) > $tolerance}]
    if {$key in $known} {
        if {$missed} {
            lappend known_misses $row
        } else {
            lappend misses "$row (listed as known, but within $tolerance ps)"
        }
    } elseif {$missed} {
        lappend misses $row
    }
    if {$port in $::env(REPORT_PORTS)} {
        lappend rows $row
    }
}

# Report the named ports, the largest difference of each figure and every miss
set head [format "%-18s %-7s %12s %12s %10s" port figure "[lindex $first 0] ps" "[lindex $second 0] ps" difference]
puts "views: [dict size $first_figures] figures compared, the named ports:"
puts $head
puts [join $rows \n]
dict for {figure entry} $largest {
    puts [format "views: largest %s difference %s ps at %s" $figure [lindex $entry 1] [lindex $entry 0]]
}
if {[llength $known_misses]} {
    puts "views: known differences over $tolerance ps:"
    puts $head
    puts [join $known_misses \n]
}
foreach entry $known {
    if {![dict exists $first_figures $entry]} {
        lappend misses "[join $entry :] (listed as known, but not timed)"
    }
}
if {[llength $misses]} {
    puts "views: differences over $tolerance ps:"
    puts $head
    puts [join $misses \n]
    puts "views: FAIL, [llength $misses] figures above"
    exit 1
}
puts "views: PASS, every figure of the $second within $tolerance ps of the $first but [llength $known_misses] known"
