# Top floorplan

set_thread_count $::env(NUM_CORES)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS) [list $::env(CHANNEL_LEF)]] {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design age_top

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Round up to a multiple of the step, in um
proc snap {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

# Size the L from the partition
set channel [$db findMaster age_channel]
set channel_w [expr {[$channel getWidth] / double($dbu)}]
set channel_h [expr {[$channel getHeight] / double($dbu)}]
puts "Partition outline $channel_w x $channel_h um"

# Snap partition origins so that their M3 and M5 pins stay on x tracks and M4 and M6 pins on y tracks
set x_step 0.144
set y_step 0.192
set notch_x [snap [expr {$channel_w + $::env(NOTCH_STRIP)}] $x_step]
set south_y [snap $::env(SOUTH_STRIP) $y_step]
set notch_y [snap [expr {$south_y + $channel_h + $::env(NORTH_STRIP)}] $y_step]
set ch1_x [snap [expr {$notch_x + $channel_w + $::env(GAP_CH01)}] $x_step]
set ch3_y [snap [expr {$notch_y + $channel_h + $::env(GAP_CH23)}] $y_step]
set die_w [snap [expr {$ch1_x + $channel_w + $::env(EAST_STRIP)}] $x_step]
set die_h [snap [expr {$ch3_y + $channel_h}] $y_step]
puts [format "Die %.3f x %.3f um, notch from (%.3f, %.3f)" $die_w $die_h $notch_x $notch_y]

# Make the die and rows
set margin 0.54
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $margin $margin [expr {$die_w - $margin}] [expr {$die_h - $margin}]]
source $::env(MAKE_TRACKS)

# Place the partitions
set origins [dict create \
    0 [list $notch_x $south_y] \
    1 [list $ch1_x $south_y] \
    2 [list 0 $notch_y] \
    3 [list 0 $ch3_y]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "age_channel"} continue
    regexp {(\d+)$} [$inst getName] -> index
    lassign [dict get $origins $index] x y
    $inst setOrient R0
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    dict set channels $index $inst
}

# Place the memories with their pins facing the corner's logic
set rams [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    $inst getName
}]]
set queue [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    $inst getName
}]
set ram_w [expr {[[$db findMaster fakeram_256x64] getWidth] / double($dbu)}]
set ram_h [expr {[[$db findMaster fakeram_256x64] getHeight] / double($dbu)}]
set ram_x [expr {$notch_x - $ram_w - 0.5}]
set ram_top [expr {$south_y + $channel_h}]
foreach name $rams {
    set ram_top [expr {$ram_top - $ram_h}]
    place_macro -macro_name $name -location [list $ram_x $ram_top] -orientation R0
    set ram_top [expr {$ram_top - 2.0}]
}
place_macro -macro_name [lindex $queue 0] -location [list $margin $south_y] -orientation MY
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Keep the notch free of rows, cells and wires; a row whose top rail comes nearer the notch than the
# clearance is cut too
set site [[lindex [$block getRows] 0] getSite]
set site_w [$site getWidth]
set notch [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
    [expr {round($die_w * $dbu)}] [expr {round($die_h * $dbu)}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] + round($::env(NOTCH_ROW_CLEARANCE) * $dbu) <= [lindex $notch 1]} continue
    set name [$row getName]
    set x [$box xMin]
    set y [$box yMin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set sites [expr {([lindex $notch 0] - $x) / $site_w}]
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $site_w
}
create_blockage -region [list $notch_x $notch_y $die_w $die_h]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer {*}$notch
}

# Swap the flops for scan flops
source $::env(SCAN_DIR)/swap.tcl

# Hold the top's own logic in the corner; port buffers, repeaters and lockups added later may go anywhere
set corner [odb::dbRegion_create $block corner]
odb::dbBox_create $corner 0 0 [lindex $notch 0] [lindex $notch 1]
$corner setRegionType INCLUSIVE
set group [odb::dbGroup_create $corner corner]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        $group addInst $inst
    }
}

# Insert taps and cut rows around the blocks
tapcell -distance $::env(TAPCELL_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x 2 -halo_width_y 2

# Lay out ports in a line on alternating layers, each pin on a track and inside the L
proc line_up {ports layers x0 y0 x1 y1 side} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]
    set count [llength $ports]
    set length 0.24
    for {set k 0} {$k < $count} {incr k} {
        set fraction [expr {($k + 0.5) / $count}]
        set x [expr {$x0 + ($x1 - $x0) * $fraction}]
        set y [expr {$y0 + ($y1 - $y0) * $fraction}]
        set layer [$tech findLayer [lindex $layers [expr {$k % [llength $layers]}]]]
        set grid [$block findTrackGrid $layer]
        set width [expr {[$layer getMinWidth] / double($dbu)}]
        if {[$layer getDirection] eq "VERTICAL"} {
            lassign [$grid getGridPatternX 0] origin lines step
            set x [expr {($origin + round(($x * $dbu - $origin) / $step) * $step) / double($dbu)}]
            set y [expr {$y - $side * $length / 2}]
            set size [list $width $length]
        } else {
            lassign [$grid getGridPatternY 0] origin lines step
            set y [expr {($origin + round(($y * $dbu - $origin) / $step) * $step) / double($dbu)}]
            set x [expr {$x - $side * $length / 2}]
            set size [list $length $width]
        }
        place_pin -pin_name [lindex $ports $k] -layer [$layer getName] -location [list $x $y] -pin_size $size
    }
}

# Find the partition pin behind each transport port: its layer and centre in um
proc channel_pin {port} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne "age_channel"} continue
        set box [$iterm getBBox]
        set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        return [list [[$shape getTechLayer] getName] \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    error "port $port reaches no partition pin"
}

# Sort one channel's transport ports by the height of their partition pins, highest first
proc transport_ports {index} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {![regexp "^(rx|tx)${index}_" $name]} continue
        lappend ports [list $name [lindex [channel_pin $name] 2]]
    }
    lmap entry [lsort -real -decreasing -index 1 $ports] { lindex $entry 0 }
}

# Transport of ch0 and ch1 on the notch's south edge, over g01 and the east strip.
# Pins stop short of the notch's blockage, which the pin placer counts as metal.
set span 28
set south_edge [expr {$notch_y - $::env(NOTCH_PIN_GAP)}]
set g01_x [expr {$ch1_x - 0.5}]
line_up [transport_ports 0] {M3 M5 M7} [expr {$g01_x - $span}] $south_edge $g01_x $south_edge 1
set east_x [expr {$die_w - 0.5}]
line_up [transport_ports 1] {M3 M5 M7} [expr {$east_x - $span}] $south_edge $east_x $south_edge 1

# Transport of ch2 and ch3 on the notch's west edge, each on the layer and level of its partition pin
set west_edge [expr {$notch_x - 0.2}]
foreach index {2 3} {
    foreach port [transport_ports $index] {
        lassign [channel_pin $port] layer x y
        line_up [list $port] [list $layer] $west_edge $y $west_edge $y 1
    }
}

# Landing and completion ports on the south edge of the corner
proc ports_like {pattern} {
    lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name]} continue
        set name
    }]
}
line_up [ports_like cq_*] {M3 M5 M7} 1.0 0 9.0 0 -1
line_up [ports_like lnd1_*] {M3 M5 M7} 10.0 0 55.0 0 -1
line_up [ports_like lnd0_*] {M3 M5 M7} 57.0 0 [expr {$notch_x - 1.0}] 0 -1

# Reset and scan on the corner's west edge, above the completion queue
set others [concat [ports_like rst_n] [ports_like scan_en] [ports_like scan_in*] [ports_like scan_out*]]
line_up $others {M4 M6} 0 60.0 0 100.0 -1

# Clock at the notch's inner corner
line_up [list clk] {M7} [expr {$notch_x - 0.2}] $south_edge [expr {$notch_x - 0.2}] $south_edge 1

# Stop on a port without a pin
set unplaced [lmap bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
    $bterm getName
}]
if {[llength $unplaced]} {
    error "floorplan: [llength $unplaced] ports have no pin, first [lindex $unplaced 0]"
}

# Report the outline
puts [format "Outline: die %.3f x %.3f um, notch x %.3f..%.3f y %.3f..%.3f" \
    $die_w $die_h $notch_x $die_w $notch_y $die_h]
foreach index [lsort [dict keys $channels]] {
    set box [[dict get $channels $index] getBBox]
    puts [format "ch%d at x %.3f..%.3f y %.3f..%.3f" $index [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "age_channel"} continue
    set box [$inst getBBox]
    puts [format "%s (%s, %s) at x %.3f..%.3f y %.3f..%.3f" [$inst getName] [$master getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Save the stage
write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
