# Floorplan and scan check

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc result {name ok text} {
  global failures
  if {$ok} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr failures
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc corners {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Sort the instances
set macros {}
set cells {}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP" || [$master getName] eq $::env(TAP_CELL_NAME)} {
    set tap_area [expr {$tap_area + $area}]
    lappend cells $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set die [$block getDieArea]

# Utilization now, and once tree, hold and repair buffers are in
set placed [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set planned [expr {100.0 * ($cell_area * (1 + $::env(CELL_GROWTH) / 100.0) + $tap_area + $macro_area) / $core_area}]
set target $::env(CORE_UTILIZATION)
if {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)} {
  # A routed layout has its tree, hold and repair buffers already, and is held within the tolerance
  result utilization [expr {abs($placed - $target) <= $::env(UTILIZATION_TOLERANCE)}] \
    [format "routed %.2f %%, target %s +- %s %% (core %.1f x %.1f um)" \
      $placed $target $::env(UTILIZATION_TOLERANCE) [um [$core dx]] [um [$core dy]]]
} else {
  result utilization [expr {abs($planned - $target) <= 2.5 && $placed <= $target}] \
    [format "placed %.1f %%, planned %.1f %% with %s %% growth, target %s %% (core %.1f x %.1f um)" \
      $placed $planned $::env(CELL_GROWTH) $target [um [$core dx]] [um [$core dy]]]
}

# Find each macro's pin side from its signal pins, as placed
proc pin_side {inst} {
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set sum 0.0
  set count 0
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] eq "SIGNAL"} {
      set pin [$term getBBox]
      set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0 - $centre_x}]
      incr count
    }
  }
  return [expr {$sum / $count < 0 ? "west" : "east"}]
}

# Macro orientation: R0 or MY only, pins on a vertical edge, facing room for their logic
set staging_x {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set box [$inst getBBox]
    lappend staging_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  }
}
set staging_centre [expr {([tcl::mathfunc::min {*}$staging_x] + [tcl::mathfunc::max {*}$staging_x]) / 2.0}]
set clearance [ord::microns_to_dbu [expr {2 * $::env(MACRO_HALO_PIN)}]]
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  set side [pin_side $inst]
  set box [$inst getBBox]
  result "orientation $name" [expr {$orient in {R0 MY}}] "$orient, pins $side"

  # Staging pins face the datapath between the two columns
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set inward [expr {$centre < $staging_centre ? "east" : "west"}]
    result "datapath $name" [expr {$side eq $inward}] "pins $side, datapath to the $inward"
  }

  # Nothing stands in front of the pin edge closer than twice the pin-side halo
  if {$side eq "west"} {
    set front [list [expr {[$box xMin] - $clearance}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $clearance}] [$box yMax]]
  }
  set blocked [expr {[lindex $front 0] < [$core xMin] || [lindex $front 2] > [$core xMax]}]
  foreach other $macros {
    if {$other ne $inst && [overlaps [corners $other] $front]} {
      set blocked 1
    }
  }
  result "pin room $name" [expr {!$blocked}] "[um $clearance] um clear in front of the $side edge"
}

# Macros on the site grid and rows, and their M4 pins on track
set row [lindex [$block getRows] 0]
set site [$row getSite]
set m4 [$tech findLayer M4]
set m4_tracks [[$block findTrackGrid $m4] getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]
foreach inst $macros {
  set box [$inst getBBox]
  set on_site [expr {([$box xMin] - [$core xMin]) % [$site getWidth] == 0
                     && ([$box yMin] - [$core yMin]) % [$site getHeight] == 0}]
  set off_track 0
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] eq "SIGNAL"} {
      set pin [$term getBBox]
      if {(([$pin yMin] + [$pin yMax]) / 2 - $m4_origin) % $m4_pitch != 0} {
        incr off_track
      }
    }
  }
  result "grid [$inst getName]" [expr {$on_site && $off_track == 0}] \
    [format "at %.3f %.3f, %d pins off the M4 tracks" [um [$box xMin]] [um [$box yMin]] $off_track]
}

# Keep-outs: no cell within the pin-side halo or the halo elsewhere
foreach inst $macros {
  set box [$inst getBBox]
  set pin [ord::microns_to_dbu $::env(MACRO_HALO_PIN)]
  set other [ord::microns_to_dbu $::env(MACRO_HALO)]
  if {[pin_side $inst] eq "west"} {
    set left $pin
    set right $other
  } else {
    set left $other
    set right $pin
  }
  set halo [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $other}] \
    [expr {[$box xMax] + $right}] [expr {[$box yMax] + $other}]]
  set inside 0
  foreach cell $cells {
    if {[overlaps [corners $cell] $halo]} {
      incr inside
    }
  }
  result "halo [$inst getName]" [expr {$inside == 0}] "$inside cells inside the halo"
}

# Plain channels: two macro edges that face each other along more than their gap stand 12 um apart or less
set widest 0
set limit [ord::microns_to_dbu $::env(MACRO_CHANNEL)]
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    set corridors [list \
      [list [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}] \
            [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}]] \
      [list [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}] \
            [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}]]]
    foreach overlap [list $overlap_y $overlap_x] gap [list $gap_x $gap_y] corridor $corridors {
      set between 0
      foreach third $macros {
        if {$third ne $first && $third ne $second && [overlaps [corners $third] $corridor]} {
          set between 1
        }
      }
      if {$gap > 0 && $overlap > $gap && !$between} {
        set widest [expr {max($widest, $gap)}]
        if {$gap > $limit} {
          result channel 0 [format "%s and %s are %.3f um apart" [$first getName] [$second getName] [um $gap]]
        }
      }
    }
  }
}
result channels [expr {$widest <= $limit}] [format "widest plain channel %.3f um, limit %s um" [um $widest] $::env(MACRO_CHANNEL)]

# Pin sides
set edge_misses {}
set layer_misses {}
set transport 0
set south 0
foreach port [$block getBTerms] {
  set name [$port getName]
  set pin [lindex [$port getBPins] 0]
  set box [$pin getBBox]
  set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
  if {[regexp {^(rx|tx)_} $name]} {
    incr transport
    if {[$box xMax] != [$die xMax] || [um [$box yMin]] < [um [$core yMax]] - $::env(TRANSPORT_PIN_SPAN) - 1} {
      lappend edge_misses $name
    }
    if {$layer ni {M4 M6}} {
      lappend layer_misses "$name $layer"
    }
  } elseif {$name eq "clk"} {
    set dx [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - [$die xMax] / 2.0)}]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - [$die yMax] / 2.0)}]
    result "clock pin" [expr {$layer eq "M6" && $dx < [ord::microns_to_dbu 3] && $dy < [ord::microns_to_dbu 3]}] \
      [format "%s, %.2f um and %.2f um from the centre" $layer [um $dx] [um $dy]]
  } elseif {[$port getSigType] eq "SIGNAL"} {
    incr south
    if {[$box yMin] != [$die yMin] || [um [$box xMax]] > [um [$core xMin]] + $::env(SOUTH_PIN_SPAN) + 1} {
      lappend edge_misses $name
    }
    if {$layer ni {M3 M5}} {
      lappend layer_misses "$name $layer"
    }
  }
}
result "pin sides" [expr {[llength $edge_misses] == 0}] \
  "$transport transport pins east, $south landing, ring, scan and reset pins south-west; misplaced: [lrange $edge_misses 0 9]"
result "pin layers" [expr {[llength $layer_misses] == 0}] "off their layers: [lrange $layer_misses 0 9]"

# Buffers and inverters, by name, since no Liberty is read
set repeaters {^(BUF|HB|CKBUF|INV|CKINV)}

# Search from a net, through buffers and inverters, for the next scan input or a scan output port
proc next_in_chain {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue] && [llength $seen] < 200} {
    set queue [lassign $queue net]
    lappend seen [$net getId]
    foreach port [$net getBTerms] {
      if {[string match "$::env(SCAN_OUT)\\\[*" [$port getName]]} {
        return [list port [$port getName]]
      }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[[$term getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[regexp $::repeaters [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [[$out getNet] getId] ni $seen} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return {}
}

# Follow a net back, through buffers and inverters, to the port that drives it
proc driving_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] && [regexp $::repeaters [[[$term getInst] getMaster] getName]]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        set net [$term getNet]
      }
    }
  }
  return ""
}

# Scan: every flop a scan flop on the enable, in the given number of chains of even length
set flops {}
set plain {}
set off_enable 0
foreach cell $cells {
  set master [$cell getMaster]
  set gate [string match $::env(CLOCK_GATE_CELLS) [$master getName]]
  if {[$cell findITerm SI] ne "NULL"} {
    lappend flops $cell
  } elseif {!$gate && [regexp {^(DFF|DHL|DLL)} [$master getName]]} {
    lappend plain [$cell getName]
  }
  if {[$cell findITerm SI] ne "NULL" || $gate} {
    set net [[$cell findITerm SE] getNet]
    if {$net eq "NULL" || [driving_port $net] ne $::env(SCAN_ENABLE)} {
      incr off_enable
    }
  }
}
result "scan flops" [expr {[llength $plain] == 0}] "[llength $flops] scan flops, [llength $plain] flops without scan: [lrange $plain 0 4]"
result "scan enable" [expr {$off_enable == 0}] "$off_enable scan flops or clock gates off $::env(SCAN_ENABLE)"

set chained 0
set lengths {}
set broken {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set port [$block findBTerm "$::env(SCAN_IN)\[$chain\]"]
  set length 0
  set end ""
  if {$port ne "NULL" && [$port getNet] ne "NULL"} {
    set step [next_in_chain [$port getNet]]
    while {[lindex $step 0] eq "flop" && $length <= [llength $flops]} {
      incr length
      set step [next_in_chain [[[lindex $step 1] findITerm QN] getNet]]
    }
    set end [lindex $step 1]
  }
  lappend lengths $length
  incr chained $length
  if {$end ne "$::env(SCAN_OUT)\[$chain\]"} {
    lappend broken "$chain ends at '$end'"
  }
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result "scan chains" [expr {[llength $broken] == 0 && $chained == [llength $flops] && $spread <= 1}] \
  "$::env(SCAN_CHAINS) chains of $lengths flops, $chained of [llength $flops] chained; broken: $broken"

# Routing layers: the flow's limit, the pins and the grid stay at M6 or below
set top_level [[$tech findLayer M6] getRoutingLevel]
set above {}
if {[[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel] > $top_level} {
  lappend above "setting $::env(MAX_ROUTING_LAYER)"
}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend above "pin [$port getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend above "grid [$net getName] [$layer getName]"
        break
      }
    }
  }
}
result "routing layers" [expr {[llength $above] == 0}] "M1 to M6 only; above: [lrange [lsort -unique $above] 0 9]"

# Verdict
if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
exit 0
