# Reach of the notch pins in the top's LEF

lassign $argv lef_file pins_file known_file

# Microns to database units
proc dbu {value} {
    expr {round($value * $::units)}
}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
proc touches {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

# Read the pins and obstructions of the LEF
set units 1000
set pins {}
set supplies {}
set obstructions {}
set in [open $lef_file]
set section ""
while {[gets $in line] >= 0} {
    set words [string trim [string map {";" ""} $line]]
    switch -glob -- $words {
        "DATABASE MICRONS *" { set units [lindex $words 2] }
        "PIN *" { set section pin; set pin [lindex $words 1] }
        "USE POWER" - "USE GROUND" { dict set supplies $pin 1 }
        "OBS" { set section obstruction }
        "END*" {
            if {$section eq "obstruction" && $words eq "END"} {
                set section ""
            }
        }
        "LAYER *" { set layer [lindex $words 1] }
        "RECT *" {
            set rect [lmap value [lrange $words 1 4] {dbu $value}]
            if {$section eq "pin"} {
                dict lappend pins $pin [list $layer $rect]
            } elseif {$section eq "obstruction"} {
                dict lappend obstructions $layer $rect
            }
        }
    }
}
close $in
if {![dict size $pins] || ![dict size $obstructions]} {
    puts "views: no pins or no obstructions in $lef_file"
    exit 1
}

# Read the listing of notch pins and the pins known to stay closed
set in [open $pins_file]
set notch [lmap value [lrange [split [gets $in] \t] 1 end] {dbu $value}]
gets $in
set listed {}
while {[gets $in line] >= 0} {
    lassign [split $line \t] name layer pin strip state
    dict set listed $name [list $layer [lmap value $pin {dbu $value}] [lmap value $strip {dbu $value}] $state]
}
close $in
set known {}
set in [open $known_file]
while {[gets $in line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lappend known [string trim $line]
}
close $in
lassign $notch notch_x notch_y notch_right notch_top
puts "views: [dict size $listed] notch pins listed, [llength $known] known to stay closed"

# Every LEF pin within a micron of the notch must be listed
set faults {}
dict for {name shapes} $pins {
    if {[dict exists $supplies $name]} continue
    foreach shape $shapes {
        lassign [lindex $shape 1] x_low y_low x_high y_high
        set gap_x [expr {$notch_x - $x_high}]
        set gap_y [expr {$notch_y - $y_high}]
        set near [expr {($x_low >= $notch_x && $gap_y >= 0 && $gap_y <= $units) || \
            ($y_low >= $notch_y && $gap_x >= 0 && $gap_x <= $units) || \
            ($gap_x > 0 && $gap_x <= $units && $gap_y > 0 && $gap_y <= $units)}]
        if {$near && ![dict exists $listed $name]} {
            lappend faults "$name faces the notch but is not listed"
        }
    }
}

# Judge each listed pin: its shape as listed, a strip from the pin to the notch's edge, and no
# obstruction in an open strip
set notch_edges [list \
    [list $notch_x $notch_y $notch_right $notch_y] \
    [list $notch_x $notch_y $notch_x $notch_top]]
set counts {}
dict for {name entry} $listed {
    lassign $entry layer pin strip state
    if {![dict exists $pins $name] || [list $layer $pin] ni [dict get $pins $name]} {
        lappend faults "$name has no pin on $layer at the listed place"
        continue
    }
    if {![touches $strip $pin]} {
        lappend faults "$name: the strip does not join the pin"
    }
    lassign $strip x_low y_low x_high y_high
    set reaches [expr {($y_high == $notch_y && min($x_high, $notch_right) > max($x_low, $notch_x)) || \
        ($x_high == $notch_x && min($y_high, $notch_top) > max($y_low, $notch_y))}]
    if {!$reaches} {
        lappend faults "$name: the strip does not reach the notch's edge"
    }
    set covered 0
    set rects {}
    if {[dict exists $obstructions $layer]} {
        set rects [dict get $obstructions $layer]
    }
    foreach rect $rects {
        if {[overlaps $rect $strip]} {
            set covered 1
            break
        }
    }
    set open [expr {$state eq "open"}]
    if {$open && $covered} {
        lappend faults "$name: the open strip on $layer lies under an obstruction"
    } elseif {!$open && !$covered} {
        lappend faults "$name: metal stands in the strip on $layer but no obstruction covers it"
    } elseif {!$open && $name ni $known} {
        lappend faults "$name is closed, $state"
    } elseif {$open && $name in $known} {
        lappend faults "$name is listed as known to stay closed, but its strip is open"
    }
    dict incr counts "$layer [expr {$open ? "open" : "closed"}]"
}

# Report by layer, then every closed pin and every fault
foreach key [lsort [dict keys $counts]] {
    puts "views: $key [dict get $counts $key]"
}
dict for {name entry} $listed {
    if {[lindex $entry 3] ne "open"} {
        puts "views: closed $name on [lindex $entry 0], [lindex $entry 3]"
    }
}
if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
        puts "views: $fault"
    }
    puts "views: FAIL, [llength $faults] faults in the notch pins of $lef_file"
    exit 1
}
set open [llength [lsearch -all -index 3 -exact [dict values $listed] open]]
puts "views: PASS, $open of [dict size $listed] notch pins open to the edge, the other [expr {[dict size $listed] - $open}] closed by metal as known"
