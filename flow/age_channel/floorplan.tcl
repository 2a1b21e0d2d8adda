# Channel partition floorplan

source $::env(FLOW_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)

# Read the kit and the netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints

# Swap flops for scan flops, so that the outline counts their area
source $::env(SCAN_DIR)/swap.tcl

# Sum cell and macro area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core for the planned utilization after placement, tree, hold and repair buffers
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[ord::dbu_to_microns [$tap getWidth]] * $row_height}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set growth [expr {(1.0 + $::env(PLACE_GROWTH) / 100.0) * (1.0 + $::env(CELL_GROWTH) / 100.0)}]
set core_area [expr {($cell_area * $growth + $macro_area) / $utilization}]
set width [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}]
set rows [expr {int(ceil($width * $::env(CORE_ASPECT_RATIO) / $row_height))}]

# Add the taps: two end caps and one tap per distance in every row
set taps [expr {int($rows * (2 + ceil($width / $::env(TAPCELL_DISTANCE))))}]
set core_area [expr {$core_area + $taps * $tap_area / $utilization}]
set sites [expr {int(ceil(sqrt($core_area / $::env(CORE_ASPECT_RATIO)) / $site_width))}]
set rows [expr {int(ceil($sites * $site_width * $::env(CORE_ASPECT_RATIO) / $row_height))}]
puts [format "floorplan: sized core %d rows of %d sites" $rows $sites]

# Keep a frozen outline where the settings give one, so that the top's floorplan stays put
if {$::env(CORE_ROWS) ne "" && $::env(CORE_SITES) ne ""} {
  set rows $::env(CORE_ROWS)
  set sites $::env(CORE_SITES)
}

# Make the die and the rows
set margin $::env(CORE_MARGIN)
set core_x1 [expr {$margin + $sites * $site_width}]
set core_y1 [expr {$margin + $rows * $row_height}]
set die_x1 [expr {$core_x1 + $margin}]
set die_y1 [expr {$core_y1 + $margin}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $margin $margin $core_x1 $core_y1]
source $::env(MAKE_TRACKS)
puts [format "floorplan: cells %.1f um2 after scan, macros %.1f um2, about %d taps" $cell_area $macro_area $taps]
puts [format "floorplan: die %.3f x %.3f um, core %d rows of %d sites" $die_x1 $die_y1 $rows $sites]

# Place a macro on the site grid, and on the nearest row below (above, at the core's foot) where its M4 pins are on track
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_tracks [$m4_grid getGridY]
set m4_origin [expr {int([lindex $m4_tracks 0])}]
set m4_pitch [expr {int([lindex $m4_tracks 1]) - $m4_origin}]
proc snap_x {x} {
  global margin site_width
  return [expr {$margin + floor(($x - $margin) / $site_width + 1e-6) * $site_width}]
}
proc place_on_grid {inst x y orient} {
  global margin row_height m4_origin m4_pitch
  set x [snap_x $x]
  set y [expr {$margin + floor(($y - $margin) / $row_height + 1e-6) * $row_height}]
  set pin_y 1000000000
  foreach term [[$inst getMaster] getMTerms] {
    if {[$term getSigType] eq "SIGNAL"} {
      foreach shape [[lindex [$term getMPins] 0] getGeometry] {
        set pin_y [expr {min($pin_y, ([$shape yMin] + [$shape yMax]) / 2)}]
      }
    }
  }
  set step [expr {-$row_height}]
  while {([ord::microns_to_dbu $y] + $pin_y - $m4_origin) % $m4_pitch != 0 || $y < $margin} {
    if {$y < $margin} {
      set step $row_height
    }
    set y [expr {$y + $step}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-40s %-20s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
  return [list $x $y]
}

# Find the macros by kind, in the order that the settings give
proc find_macros {cell patterns} {
  set found {}
  foreach pattern $patterns {
    foreach inst [[ord::get_db_block] getInsts] {
      set name [string map {\\ ""} [$inst getName]]
      if {[[$inst getMaster] getName] eq $cell && [string match $pattern $name]
          && [lsearch $found $inst] < 0} {
        lappend found $inst
      }
    }
  }
  return $found
}
set staging [find_macros fakeregfile_128x64 $::env(STAGING_MACROS)]
set bitmaps [find_macros fakeregfile_64x64 $::env(BITMAP_MACROS)]
set queues [find_macros fakeram7_64x28 $::env(QUEUE_MACROS)]
if {[llength $staging] != 4 || [llength $bitmaps] < 1 || [llength $bitmaps] > 3 || [llength $queues] != 2} {
  error "floorplan: expected 4 staging, 3 bitmap and 2 queue macros, found [llength $staging], [llength $bitmaps], [llength $queues]"
}
if {[llength $bitmaps] < 3} {
  puts "floorplan: only [llength $bitmaps] of 3 bitmap macros in the netlist"
}
set channel $::env(MACRO_CHANNEL)
set back [expr {2 * $::env(MACRO_HALO)}]
set stage_width [ord::dbu_to_microns [[[lindex $staging 0] getMaster] getWidth]]
set stage_height [ord::dbu_to_microns [[[lindex $staging 0] getMaster] getHeight]]
set bitmap_width [ord::dbu_to_microns [[[lindex $bitmaps 0] getMaster] getWidth]]
set bitmap_height [ord::dbu_to_microns [[[lindex $bitmaps 0] getMaster] getHeight]]
set queue_width [ord::dbu_to_microns [[[lindex $queues 0] getMaster] getWidth]]

# Stand the staging buffer in two columns against the north-west corner, pin edges facing the datapath between them
set x $margin
foreach {lower upper} $staging orient {MY R0} gap [list $channel $back] {
  set top [place_on_grid $upper $x [expr {$core_y1 - $stage_height}] $orient]
  place_on_grid $lower $x [expr {[lindex $top 1] - $stage_height}] $orient
  set x [expr {[lindex $top 0] + $stage_width + $gap}]
}

# Line up the bitmaps along the north edge: the first two face each other, the third faces the ingest logic
# A slot whose bitmap the netlist lacks stays empty.
foreach pattern $::env(BITMAP_MACROS) orient {MY R0 MY} gap [list $channel $back $channel] {
  set bitmap [find_macros fakeregfile_64x64 [list $pattern]]
  if {$bitmap ne ""} {
    place_on_grid $bitmap $x [expr {$core_y1 - $bitmap_height}] $orient
  }
  set x [expr {[snap_x $x] + $bitmap_width + $gap}]
}

# Put the queues back to back on the south edge, east of the landing pins: landing faces west, forward east
set x [expr {$margin + $::env(SOUTH_PIN_SPAN) + $::env(MACRO_HALO_PIN)}]
foreach queue $queues orient {R0 MY} {
  set placed [place_on_grid $queue $x $margin $orient]
  set x [expr {[lindex $placed 0] + $queue_width + $back}]
}

# Cut the rows around the macros, keep the pin-side halo, and tap the rows
tapcell -distance $::env(TAPCELL_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO_PIN) \
  -halo_width_y $::env(MACRO_HALO)

# Put the transport pins on the east edge's north end, the landing, ring, scan and reset pins on the south edge's west end
set transport {}
set south {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[regexp {^(rx|tx)_} $name]} {
    lappend transport $name
  } elseif {$name ne "clk" && [$port getSigType] eq "SIGNAL"} {
    lappend south $name
  }
}
set_io_pin_constraint -pin_names $transport \
  -region [format "right:%.3f-%.3f" [expr {$core_y1 - $::env(TRANSPORT_PIN_SPAN)}] $core_y1]
set_io_pin_constraint -pin_names $south \
  -region [format "bottom:%.3f-%.3f" $margin [expr {$margin + $::env(SOUTH_PIN_SPAN)}]]

# Put the clock pin at the centre on M6, midway between the two M6 straps nearest the centre, for
# the top's M7 to land on
set pitch $::env(PDN_M6_PITCH)
set centre_x [expr {$die_x1 / 2}]
set gap [expr {round(($die_y1 / 2 - $margin - $::env(PDN_OFFSET)) / $pitch - 0.5)}]
set centre_y [expr {$margin + $::env(PDN_OFFSET) + ($gap + 0.5) * $pitch}]
set m6_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M6]] getGridY]
set m6_origin [ord::dbu_to_microns [lindex $m6_tracks 0]]
set m6_pitch [ord::dbu_to_microns [expr {[lindex $m6_tracks 1] - [lindex $m6_tracks 0]}]]
set centre_y [expr {$m6_origin + round(($centre_y - $m6_origin) / $m6_pitch) * $m6_pitch}]
place_pin -pin_name clk -layer M6 -location [list $centre_x $centre_y] -pin_size {0.5 0.032}
place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# Limit the routing layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Report and save
report_design_area
write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
