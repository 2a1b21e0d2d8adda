# Functional ECO helpers

set ::touched [dict create]

proc touch_net {net} {
  dict set ::touched [$net getName] 1
}

# Centre of a port's first pin
proc port_location {port} {
  set box [[lindex [$port getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_fill {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE_SPACER" || [string match FILL* [$master getName]]}]
}

# One line a cell: name, cell, place, orientation
proc write_cell_record {path} {
  set out [open $path w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_fill $inst]} {
      continue
    }
    puts $out [concat [list [$inst getName] [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
  }
  close $out
}

# Connections of every net, with the places of the cells on it
proc net_record {} {
  set record [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend pins [concat [$inst getName] [[$term getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set record [$net getName] [lsort $pins]
  }
  return $record
}

# Mark the nets whose pins changed, moved or are new since a record
proc touch_changed_nets {before} {
  set after [net_record]
  set count 0
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      dict set ::touched $name 1
      incr count
    }
  }
  return $count
}

# Remove the routed wires of touched nets, so that the router routes them afresh
proc destroy_touched_wires {} {
  set block [ord::get_db_block]
  set count 0
  foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "eco: wires of $count touched nets removed, [dict size $::touched] nets touched"
}

proc write_touched {path} {
  set out [open $path w]
  foreach name [lsort [dict keys $::touched]] {
    puts $out $name
  }
  close $out
}

# Remove gates whose outputs drive nothing, until none is left
proc sweep_dead_cells {} {
  set block [ord::get_db_block]
  set total 0
  while 1 {
    set dead {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [is_fill $inst]} {
        continue
      }
      set outputs 0
      set loaded 0
      foreach term [$inst getITerms] {
        if {![$term isOutputSignal]} {
          continue
        }
        incr outputs
        set net [$term getNet]
        if {$net eq "NULL"} {
          continue
        }
        if {[llength [$net getBTerms]]} {
          set loaded 1
          break
        }
        foreach other [$net getITerms] {
          if {[$other isInputSignal]} {
            set loaded 1
            break
          }
        }
      }
      if {$outputs && !$loaded} {
        lappend dead $inst
      }
    }
    if {![llength $dead]} {
      break
    }
    foreach inst $dead {
      foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getMTerm] getSigType] ni {POWER GROUND}} {
          touch_net [$term getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    incr total [llength $dead]
  }
  puts "eco: $total dead cells swept"
  return $total
}

# Remove nets that no pin uses any more
proc remove_empty_nets {} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      incr count
    }
  }
  puts "eco: $count empty nets removed"
}

# Legalize only the given cells; every other placed cell is LOCKED around the placer and PLACED again
# after it, since the placer would otherwise shift released cells to make room
proc legalize_patch {movable} {
  set block [ord::get_db_block]
  set free [dict create]
  foreach inst $movable {
    dict set free [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set before [dict create]
  foreach inst $movable {
    dict set before [$inst getName] [$inst getLocation]
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Report how far the legalizer moved the cells
  set total 0.0
  set worst 0.0
  foreach inst $movable {
    lassign [dict get $before [$inst getName]] x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    set total [expr {$total + $distance}]
    set worst [expr {max($worst, $distance)}]
  }
  if {[llength $movable]} {
    puts [format "eco: %d cells legalized, mean move %.2f um, largest %.2f um" [llength $movable] \
      [expr {$total / [llength $movable]}] $worst]
  }
}

# Give every cut layer the kit's via resistance before extraction, as sign-off does; the flow's
# own extraction leaves them at zero. setRC.tcl gives kilo-ohms, the kit Liberty's unit, per via
# layer up to V8; V9 takes V8's value and V0, under M1, stays at zero.
proc set_cut_resistances {} {
  set values [dict create]
  set text [read [set file [open $::env(SET_RC_TCL)]]]
  close $file
  foreach {-> layer value} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(V\d+)\s+-resistance\s+(\S+)} $text] {
    dict set values $layer [expr {$value * 1000.0}]
  }
  if {[dict size $values] == 0} {
    error "eco: no via resistance in $::env(SET_RC_TCL)"
  }
  set tech [ord::get_db_tech]
  set last 0.0
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "CUT"} {
      continue
    }
    set name [$layer getName]
    if {[dict exists $values $name]} {
      set last [dict get $values $name]
    } elseif {$name eq "V0"} {
      set last 0.0
    }
    $layer setResistance $last
    puts [format "eco: cut layer %s at %.1f ohm" $name $last]
  }
}

# Extract at sign-off's settings and time both corners on the result
proc extract_signoff {spef} {
  set_cut_resistances
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Setup, hold, slew and load; the timer gives a net under case analysis no slew, so slew and load
# are read with the scan enable free, as sign-off times its tree in both modes
proc report_left {stage} {
  puts "eco: $stage"
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  report_tns -min
  unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
}

# Worst path overall and on the credit check, which holds the partition's tightest internal logic
proc report_paths {} {
  report_checks -path_delay max -digits 1 -format full_clock_expanded
  report_checks -path_delay min -digits 1
  set from [get_cells -quiet {u_credit.own_slot_q*}]
  set to [get_cells -quiet {u_credit.nonzero*}]
  if {[llength $from] && [llength $to]} {
    report_checks -path_delay max -digits 1 -from $from -to $to
  }
}

# Read both corners, the constraints and the clocks for a database already read
proc time_design {} {
  source $::env(SET_RC_TCL)
  define_process_corner -ext_model_index 0 X
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE)
}

# Cell of every instance, to find what a repair resized or added
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc changed_cells {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Hold the released cells out of the repairs, in size and place, so that only the patch, its
# buffers and the buffers on released nets change
proc hold_released_cells {hold} {
  set names [dict create]
  set file [open $::env(RESULTS_DIR)/start_cells.txt]
  while {[gets $file line] >= 0} {
    dict set names [lindex $line 0] 1
  }
  close $file
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $names [$inst getName]]} {
      continue
    }
    $inst setDoNotTouch $hold
    if {$hold && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      dict set ::locked_cells [$inst getName] 1
    } elseif {!$hold && [dict exists $::locked_cells [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
    incr count
  }
  if {!$hold} {
    set ::locked_cells [dict create]
  }
  puts "eco: [expr {$hold ? {held} : {freed}}] $count released cells"
}
set ::locked_cells [dict create]

# Repair slew, load, setup and hold of the patch. Released cells are held, and setup repair leaves
# the clock tree alone, so the repair may rebuild, swap and move only cells of the patch.
proc repair_patch {setup_margin} {
  hold_released_cells 1
  unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp {*}$::env(SETUP_REPAIR_ARGS)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
    {*}$::env(HOLD_REPAIR_ARGS)
  hold_released_cells 0
}

# Spread the new cells among the released ones, which stay LOCKED, with room for their wires
proc place_patch {movable} {
  set block [ord::get_db_block]
  set free [dict create]
  foreach inst $movable {
    dict set free [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_placement -incremental -routability_driven -keep_resize_below_overflow 0 \
    -density $::env(PLACE_DENSITY)
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  legalize_patch $movable
}

# Stop when the global routes overflow, since detailed routing will not close then
proc route_globally {report} {
  tee -quiet -variable messages "global_route -end_incremental -congestion_report_file $report"
  puts $messages
  if {[regexp [join $::env(OVERFLOW_MESSAGES) |] $messages]} {
    error "eco: the global routes overflow, see $report"
  }
}

# Share of the core that cells, taps and macros take, fill aside, in percent
proc core_utilization {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
      continue
    }
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / ([ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]])}]
}

# Size cells down where slack allows while the core stands above its utilization target, less a
# share kept for the later repairs
proc recover_area {} {
  set limit [expr {$::env(CORE_UTILIZATION) + $::env(UTILIZATION_TOLERANCE) - $::env(AREA_RESERVE)}]
  set before [core_utilization]
  if {$before <= $limit} {
    puts [format "eco: utilization %.2f %%, under %.2f %%, no area recovery" $before $limit]
    return
  }
  set port_cells [port_cells]
  remove_surplus_hold_buffers $port_cells $limit
  set masters [cell_masters]
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  }
  # The cells on the partition's ports keep their size: the top was closed against the drive and the
  # pin capacitance that they give the partition's timing view, and a port buffer sized down for the
  # partition's own load breaks the slew of the top's long wires
  foreach inst $port_cells {
    $inst setDoNotTouch 1
  }
  repair_timing -recover_power 100 -skip_vt_swap -setup_margin $::env(AREA_SETUP_MARGIN)
  foreach inst $port_cells {
    $inst setDoNotTouch 0
  }

  # Put the released cells back where they were, and take back what the recovery widened among
  # them, so that only cells of the patch move when the rows are legalized again. A port cell that
  # changed in spite of the hold is put back as well.
  set names [dict create]
  set file [open $::env(RESULTS_DIR)/start_cells.txt]
  while {[gets $file line] >= 0} {
    dict set names [lindex $line 0] 1
  }
  close $file
  set ports [dict create]
  foreach inst $port_cells {
    dict set ports [$inst getName] 1
  }
  set restored 0
  set port_restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $names $name] || ![dict exists $masters $name]} {
      continue
    }
    set old [[ord::get_db] findMaster [dict get $masters $name]]
    if {[[$inst getMaster] getWidth] > [$old getWidth]} {
      $inst swapMaster $old
      incr restored
    } elseif {[dict exists $ports $name] && [[$inst getMaster] getName] ne [$old getName]} {
      $inst swapMaster $old
      incr port_restored
    }
    lassign [dict get $places $name] location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      $inst setOrient $orient
      $inst setLocation {*}$location
    }
  }
  puts [format "eco: utilization %.2f %% before area recovery, %.2f %% after, limit %.2f %%, %d widened released cells restored" \
    $before [core_utilization] $limit $restored]
  puts "eco: [llength $port_cells] port cells held in area recovery, $port_restored of them put back"
}

# Take out hold buffers that the paths through them no longer need, until the core is within the
# limit. A buffer goes when the hold slack of the worst path through it, less its own delay on that
# path, stays at HOLD_REMOVAL_MARGIN or more at both corners. Each buffer is judged on the
# timing left by the removals before it, so that buffers in one chain are not all counted on the
# same slack; cells on the ports stay.
proc remove_surplus_hold_buffers {port_cells limit} {
  set ports [dict create]
  foreach inst $port_cells {
    dict set ports [$inst getName] 1
  }
  set margin $::env(HOLD_REMOVAL_MARGIN)
  set candidates {}
  foreach cell [get_cells -quiet $::env(HOLD_BUFFER_NAMES)] {
    set name [get_full_name $cell]
    set inst [[ord::get_db_block] findInst $name]
    if {[dict exists $ports $name] || [$inst isDoNotTouch]
        || [[$inst getMaster] getType] ne "CORE" || [$inst findITerm A] eq "NULL" || [$inst findITerm Y] eq "NULL"} {
      continue
    }
    set left [hold_left_without $name]
    if {$left >= $margin} {
      lappend candidates [list $name $left]
    }
  }
  set removed 0
  set area 0.0
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set used [core_utilization]
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    if {$used - 100.0 * $area / $core_area <= $limit} {
      break
    }
    set name [lindex $candidate 0]
    if {[hold_left_without $name] < $margin} {
      continue
    }
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set cell [get_cells $name]
    if {[llength $cell] != 1} {
      error "eco: hold buffer $name not found once"
    }
    remove_buffers $cell
    incr removed
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  puts [format "eco: %d of %d hold buffers with %.0f ps to spare taken out (%.2f um2), utilization %.2f %%" \
    $removed [llength $candidates] $margin $area [core_utilization]]
}

# Hold slack that a buffer's output would keep without the buffer, at the worse of the two corners:
# the slack of the worst hold path through it, less the buffer's delay on that path
proc hold_left_without {name} {
  set left 1e9
  foreach corner {slow fast} {
    set path [find_timing_paths -through [get_pins $name/Y] -path_delay min -corner $corner]
    if {[llength $path] != 1} {
      return -1e9
    }
    set arrival [dict create]
    foreach point [get_property $path points] {
      dict set arrival [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    if {![dict exists $arrival $name/A] || ![dict exists $arrival $name/Y]} {
      return -1e9
    }
    set delay [expr {[dict get $arrival $name/Y] - [dict get $arrival $name/A]}]
    set left [expr {min($left, [get_property $path slack] - $delay)}]
  }
  return $left
}

# Cells with a pin on a net of a partition port, the clock aside, whose tree is held anyway
proc port_cells {} {
  set cells [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      dict set cells [$inst getName] $inst
    }
  }
  return [dict values $cells]
}

# Cells that the patch added, with those whose cell changed since a record
proc patch_cells {before} {
  set names [dict create]
  set file [open $::env(RESULTS_DIR)/start_cells.txt]
  while {[gets $file line] >= 0} {
    dict set names [lindex $line 0] 1
  }
  close $file
  set cells [dict create]
  foreach inst [changed_cells $before] {
    dict set cells [$inst getName] $inst
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $names [$inst getName]]} {
      dict set cells [$inst getName] $inst
    }
  }
  return [dict values $cells]
}
