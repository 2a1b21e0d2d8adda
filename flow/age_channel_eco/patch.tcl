# Channel partition functional patch

source $::env(CHANNEL_FLOW)/load.tcl
source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(ECO_THREADS)

# Read both corners and the released partition
read_corners
read_db $::env(START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_EDITS)

# Record the released cells, which the later stages compare against
remove_fillers
write_cell_record $::env(RESULTS_DIR)/start_cells.txt

# Follow every edit in the global router from here on
time_design
global_route -start_incremental

# Find a net for a reference of the edit list, making new nets on first use
proc eco_net {reference} {
  set block [ord::get_db_block]
  lassign [split_reference $reference] kind name
  switch $kind {
    new {
      set net [$block findNet "eco_$name"]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [db_name "eco_$name"]]
      }
      return $net
    }
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: no net $name in the layout"
      }
      return $net
    }
    term {
      set split [string last ":" $name]
      set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
      set term [$inst findITerm [string range $name [expr {$split + 1}] end]]
      set net [$term getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_[$inst getName]_[[$term getMTerm] getName]"]
        $term connect $net
      }
      return $net
    }
  }
  error "eco: reference $reference is not understood"
}

# Names from the netlist keep their brackets escaped in the database, as the released cells' do
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc split_reference {reference} {
  set split [string first ":" $reference]
  return [list [string range $reference 0 [expr {$split - 1}]] [string range $reference [expr {$split + 1}] end]]
}

# Move a pin to another net and note both nets as touched
proc move_term {term net} {
  set old [$term getNet]
  if {$old ne "NULL"} {
    touch_net $old
    $term disconnect
  }
  $term connect $net
  touch_net $net
}

# Take removed flops out of their scan chains
foreach relink $eco_relinks {
  lassign $relink inst_name pin reference
  set inst [$block findInst $inst_name]
  move_term [$inst findITerm $pin] [eco_net $reference]
}
puts "eco: [llength $eco_relinks] scan inputs relinked"

# Move the changed sinks to their new cones
foreach sink $eco_sinks {
  lassign $sink inst_name pin reference
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no sink $inst_name in the layout"
  }
  move_term [$inst findITerm $pin] [eco_net $reference]
}
puts "eco: [llength $eco_sinks] sinks moved to new cones"

# Remove the dead cells and registers
set removed 0
foreach inst_name [concat $eco_removed_registers $eco_removed_cells] {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no cell $inst_name to remove"
  }
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getMTerm] getSigType] ni {POWER GROUND}} {
      touch_net [$term getNet]
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}
puts "eco: $removed cells removed"

# Map each plain flop of the new netlist to its scan twin
set twins [dict create]
foreach pair $::env(SCAN_FLOPS) {
  lassign [split $pair :] plain scan
  dict set twins $plain $scan
}

# Add the new cells, scan flops for plain flops, unplaced for now
set added {}
foreach cell $eco_cells {
  lassign $cell inst_name master_name connections
  if {[regexp {^([A-Za-z0-9]+)(_ASAP7_75t_.*)$} $master_name -> base suffix] && [dict exists $twins $base]} {
    set master_name "[dict get $twins $base]$suffix"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master [db_name $inst_name]]
  if {$inst eq "NULL"} {
    error "eco: cannot create $inst_name"
  }
  foreach {pin reference} $connections {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
      error "eco: $master_name has no pin $pin"
    }
    move_term $term [eco_net $reference]
  }
  lappend added $inst
}
puts "eco: [llength $added] cells added"

# Place each new cell at the mean of the pins it connects to, a few rounds for cells that connect
# only to each other
set places [dict create]
foreach inst $added {
  dict set places [$inst getName] {}
}
for {set round 0} {$round < 12} {incr round} {
  set next [dict create]
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        set other_name [$other_inst getName]
        if {[dict exists $places $other_name]} {
          set place [dict get $places $other_name]
          if {$place eq {}} {
            continue
          }
          lassign $place x y
        } else {
          lassign [$other_inst getLocation] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach port [$net getBTerms] {
        lassign [port_location $port] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      dict set next [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    } else {
      dict set next [$inst getName] [dict get $places [$inst getName]]
    }
  }
  set places $next
}
set core [$block getCoreArea]
foreach inst $added {
  set place [dict get $places [$inst getName]]
  if {$place eq {}} {
    set place [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  }
  lassign $place x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Find the leaf nets of each clock source and their arrival. A leaf qualifies when its arrival is
# within CLOCK_WINDOW of the mean over the source's registers, since the tree also has short branches
# (memory clocks and the like) on which a new flop would be clocked early.
set candidates [dict create]
foreach {source peers} $eco_clock_peers {
  set arrivals [dict create]
  set total 0.0
  set count 0
  foreach peer $peers {
    set inst [$block findInst $peer]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set name [$net getName]
    if {![dict exists $arrivals $name]} {
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver $term
        }
      }
      set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
      dict set arrivals $name [list $arrival {}]
    }
    lassign [dict get $arrivals $name] arrival sinks
    dict set arrivals $name [list $arrival [lappend sinks [$inst getLocation]]]
    set total [expr {$total + $arrival}]
    incr count
  }
  set mean [expr {$total / $count}]
  set leaves_of {}
  dict for {name record} $arrivals {
    lassign $record arrival sinks
    if {abs($arrival - $mean) <= $::env(CLOCK_WINDOW)} {
      lappend leaves_of [list $name $sinks]
    }
  }
  puts [format "eco: %s has %d leaf nets, %d within %s ps of the mean arrival %.1f ps" $source \
    [dict size $arrivals] [llength $leaves_of] $::env(CLOCK_WINDOW) $mean]
  dict set candidates $source $leaves_of
}

# Join each new flop to the qualifying leaf with the nearest register, at most CLOCK_LEAF_GAIN new
# flops a leaf, so that no leaf is loaded much beyond what the tree builder balanced
set leaves [dict create]
foreach clock $eco_clocks {
  lassign $clock inst_name pin reference
  set inst [$block findInst $inst_name]
  lassign [split_reference $reference] kind name
  if {$kind eq "peer"} {
    lassign [$inst getLocation] x y
    set best {}
    foreach leaf [dict get $candidates $name] {
      lassign $leaf leaf_name sinks
      if {[dict exists $leaves $leaf_name] && [llength [dict get $leaves $leaf_name]] >= $::env(CLOCK_LEAF_GAIN)} {
        continue
      }
      foreach place $sinks {
        lassign $place peer_x peer_y
        set distance [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
        if {$best eq {} || $distance < $best} {
          set best $distance
          set nearest $leaf_name
        }
      }
    }
    if {$best eq {}} {
      error "eco: no clock leaf left for $inst_name"
    }
    set net [$block findNet $nearest]
  } else {
    set net [eco_net $reference]
  }
  move_term [$inst findITerm $pin] $net
  dict lappend leaves [$net getName] $inst_name
}
foreach leaf [dict keys $leaves] {
  puts "eco: clock leaf $leaf gains [llength [dict get $leaves $leaf]] registers"
}

# Find the chain of every released scan flop, through any repeaters between them
proc chain_flops {port_name} {
  set flops {}
  set port [[ord::get_db_block] findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "eco: scan input $port_name is not connected"
  }
  set net [$port getNet]
  while {1} {
    set next {}
    set queue [list $net]
    set seen {}
    while {$next eq {} && [llength $queue] && [llength $seen] < 200} {
      set queue [lassign $queue net]
      lappend seen [$net getId]
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set inst [$term getInst]
        if {[[$term getMTerm] getName] eq "SI"} {
          set next $inst
          break
        }
        if {[regexp {^(BUF|HB|CKBUF|INV|CKINV)} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [[$out getNet] getId] ni $seen} {
              lappend queue [$out getNet]
            }
          }
        }
      }
    }
    if {$next eq {}} {
      return $flops
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "eco: scan flop [$next getName] drives no net"
    }
  }
}

set new_flops {}
foreach inst_name $eco_added_registers {
  if {[[$block findInst $inst_name] findITerm SI] ne "NULL"} {
    lappend new_flops $inst_name
  }
}
set chain_of [dict create]
set lengths {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set flops [chain_flops "$::env(SCAN_IN)\[$chain\]"]
  foreach inst $flops {
    dict set chain_of [$inst getName] $chain
  }
  lappend lengths [llength $flops]
}

# Share the new flops out so that the chains end within one flop of each other
set total [expr [join [concat $lengths [llength $new_flops]] +]]
set chains $::env(SCAN_CHAINS)
set room {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set target [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
  if {[lindex $lengths $chain] > $target} {
    error "eco: chain $chain holds [lindex $lengths $chain] flops, over its share of $target"
  }
  lappend room [expr {$target - [lindex $lengths $chain]}]
}
puts "eco: chains of $lengths flops before, room for $room new flops"

# Stitch each new flop into the chain just ahead of the nearest released scan flop of a chain that has
# room, and give it that flop's scan enable
set scan_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $chain_of [$inst getName]]} {
    lappend scan_flops [concat [$inst getLocation] [list $inst [dict get $chain_of [$inst getName]]]]
  }
}
foreach inst_name [lsort $new_flops] {
  set inst [$block findInst $inst_name]
  lassign [$inst getLocation] x y
  set best {}
  foreach place $scan_flops {
    lassign $place peer_x peer_y peer chain
    if {[lindex $room $chain] == 0} {
      continue
    }
    set distance [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
    if {$best eq {} || $distance < $best} {
      set best $distance
      set nearest $peer
      set nearest_chain $chain
    }
  }
  lset room $nearest_chain [expr {[lindex $room $nearest_chain] - 1}]
  set next_in [$nearest findITerm SI]
  move_term [$inst findITerm SI] [$next_in getNet]
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    move_term $output [odb::dbNet_create $block "[$inst getName]_scan"]
  }
  move_term $next_in [$output getNet]
  move_term [$inst findITerm SE] [[$nearest findITerm SE] getNet]
}
puts "eco: [llength $eco_added_registers] flops stitched into the scan chains"

# Sweep gates left without a load
sweep_dead_cells
remove_empty_nets

# Spread the new cells with every other cell held in place
place_patch $added

# Route the touched nets globally around the released wires
destroy_touched_wires
route_globally $::env(RESULTS_DIR)/congestion_patch.rpt

# Report timing on the global routes
estimate_parasitics -global_routing
report_left "patched, on global routes"
report_paths
report_design_area

write_db $::env(RESULTS_DIR)/1_patch.odb
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(RESULTS_DIR)/1_patch.v
write_touched $::env(RESULTS_DIR)/1_patch_nets.txt
