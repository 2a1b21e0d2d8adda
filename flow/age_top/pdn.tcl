# Top power grid

set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails and straps in the top's own area
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 1.0
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset 1.0

# Lay M7 straps over everything, across the partitions' M6 straps
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch $::env(PDN_M7_PITCH) \
    -offset $::env(PDN_M7_OFFSET)

# Lay the M8 mesh, ground first along the south edge, where the port buffers stand in one row
set bump_pitch $::env(BUMP_PITCH)
set bump_offset $::env(BUMP_OFFSET)
set m8_pitch $::env(PDN_M8_PITCH)
set m8_width $::env(PDN_M8_WIDTH)
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] -pitch $m8_pitch \
    -offset [expr {$m8_width / 2}] -starts_with GROUND

# Lay M9 pairs under the bump columns, VDD pads at x = 10 + 40 i and VSS pads 20 um further east
set pair 4.0
foreach shift [list -$pair $pair] {
    add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing [expr {$bump_pitch / 2 - 1.6}] -pitch $bump_pitch \
        -offset [expr {$bump_offset + $shift - $core_x}] -starts_with POWER
}

# Connect the layers
# The cut pitches above M6 keep the deck's via spacing, which the default arrays break.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Land denser M7 straps on the partitions' M6 supply pins, a pair astride each partition's centre
# Sign-off draws a partition's current from its pins at the centre, so every M6 pin there has to climb
# to M7 within a micron. At 5.4 um the M6 run to the nearest strap cost 7.5 mV on either rail.
set channel [[ord::get_db] findMaster age_channel]
set channel_pitch $::env(PDN_CHANNEL_M7_PITCH)
set channel_mid [expr {[$channel getWidth] / 2.0 / $dbu}]
set channel_offset [expr {fmod($channel_mid - 0.544, $channel_pitch)}]
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells age_channel -halo $::env(PDN_CHANNEL_HALO)
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.544 -pitch $channel_pitch -offset $channel_offset \
    -starts_with GROUND
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch 0.078

# Cross the memories' M4 supply pins with M5 straps
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_128x64} \
    -halo {2 2 2 2}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_MACRO_M5_PITCH) -offset 0.5
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# Build and check the grid
pdngen

check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

# List the bumps whose pads lie wholly inside the L, as feed points on the M9 straps under each pad
set tech [[ord::get_db] getTech]
set m9 [$tech findLayer M9]
set die [$block getDieArea]
set die_w [expr {[$die xMax] / double($dbu)}]
set die_h [expr {[$die yMax] / double($dbu)}]
set notch_x $die_w
set notch_y $die_h
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M1"} continue
    set notch_x [expr {[$box xMin] / double($dbu)}]
    set notch_y [expr {[$box yMin] / double($dbu)}]
}
set half [expr {$::env(BUMP_PAD) / 2.0}]
set points [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]

# Stagger the rails so that VSS has the row along the south edge and VDD the column along the west edge
set far [expr {$bump_offset + $bump_pitch / 2}]
foreach {net first_x first_y} [list VDD $bump_offset $far VSS $far $bump_offset] {
    set wires {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [$shape getTechLayer] ne $m9} continue
            lappend wires [list [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}] \
                [expr {[$shape yMin] / double($dbu)}] [expr {[$shape yMax] / double($dbu)}]]
        }
    }
    for {set y $first_y} {$y + $half <= $die_h} {set y [expr {$y + $bump_pitch}]} {
        for {set x $first_x} {$x + $half <= $die_w} {set x [expr {$x + $bump_pitch}]} {
            if {$x - $half < 0 || $y - $half < 0} continue
            if {$x + $half > $notch_x && $y + $half > $notch_y} continue
            set fed 0
            foreach wire $wires {
                lassign $wire strap_x low high
                if {abs($strap_x - $x) > $half} continue
                foreach step {-6 0 6} {
                    set point [expr {$y + $step}]
                    if {$point < $low || $point > $high} continue
                    dict lappend points $net [format {["M9", %.3f, %.3f]} $strap_x $point]
                    set fed 1
                }
            }
            if {!$fed} {
                error "bump $net at ($x, $y) has no M9 strap under its pad"
            }
            dict incr bumps $net
        }
    }
}
set out [open $::env(RESULTS_DIR)/bumps.toml w]
puts $out "# Flip-chip bumps of the top as feed points on the M9 straps under each pad"
puts $out [format "# %d VDD bumps at (%g + %g i, %g + %g j) and %d VSS bumps at (%g + %g i, %g + %g j), %g um pads" \
    [dict get $bumps VDD] $bump_offset $bump_pitch $far $bump_pitch \
    [dict get $bumps VSS] $far $bump_pitch $bump_offset $bump_pitch $::env(BUMP_PAD)]
puts $out "\[power\]"
foreach net {VDD VSS} {
    puts $out "sources.$net = \[\n  [join [dict get $points $net] ",\n  "],\n\]"
}
close $out
puts "Bumps: [dict get $bumps VDD] VDD, [dict get $bumps VSS] VSS, on a $bump_pitch um grid for each rail"

# Save the stage
write_db $::env(RESULTS_DIR)/2_pdn.odb
write_def $::env(RESULTS_DIR)/2_pdn.def
