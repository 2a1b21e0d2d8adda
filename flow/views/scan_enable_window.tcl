# Window for a change of scan_en

# Read each corner's figures
set figures {}
set corners {}
foreach path $argv {
    set in [open $path]
    gets $in
    while {[gets $in line] >= 0} {
        lassign [split $line \t] corner figure value pin
        dict set figures $corner $figure [list $value $pin]
    }
    close $in
}
if {![dict size $figures]} {
    puts "views: no scan_en figures in $argv"
    exit 1
}

# List the corners side by side
puts "# Change of scan_en from a rising edge at the clk pin, shift mode, flat across both levels, in ps"
puts [format "%-15s %s" figure [join [lmap corner [dict keys $figures] {format "%10s  %-60s" $corner pin}] ""]]
foreach figure {pins first_pin last_pin earliest_clock latest_clock setup_slack hold_slack} {
    set row [format "%-15s" $figure]
    dict for {corner entries} $figures {
        if {![dict exists $entries $figure]} {
            puts "views: no $figure at the $corner corner"
            exit 1
        }
        append row [format "%10s  %-60s" {*}[dict get $entries $figure]]
    }
    puts $row
}

# Place the change after the latest hold requirement and before the earliest setup requirement
set earliest {}
set latest {}
dict for {corner entries} $figures {
    lassign [dict get $entries hold_slack] slack pin
    if {$earliest eq "" || -$slack > [lindex $earliest 0]} {
        set earliest [list [expr {-$slack}] $corner $pin]
    }
    lassign [dict get $entries setup_slack] slack pin
    if {$latest eq "" || $slack < [lindex $latest 0]} {
        set latest [list $slack $corner $pin]
    }
}
puts [format "views: scan_en may change from %.1f ps (hold at %s, %s) to %.1f ps (setup at %s, %s) after a rising edge at the clk pin" \
    {*}$earliest {*}$latest]
if {[lindex $earliest 0] >= [lindex $latest 0]} {
    puts "views: FAIL, no time in the shift period at which scan_en may change"
    exit 1
}
