# Channel partition ECO figures

source $::env(FLOW_DIR)/common.tcl
read_db $::env(RESULTS_DIR)/final.odb
set block [ord::get_db_block]

# Read the released cells
set start [dict create]
set file [open $::env(RESULTS_DIR)/start_cells.txt]
while {[gets $file line] >= 0} {
  dict set start [lindex $line 0] [lrange $line 1 end]
}
close $file

# Compare cell by cell
set added {}
set resized 0
set moved 0
set area_added 0.0
set hold_area 0.0
set hold_count 0
set cell_area 0.0
set now [dict create]
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    continue
  }
  set name [$inst getName]
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
  }
  dict set now $name 1
  if {![dict exists $start $name]} {
    lappend added $name
    set area_added [expr {$area_added + $area}]
    if {[string match $::env(HOLD_BUFFER_NAMES) $name]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
    continue
  }
  lassign [dict get $start $name] old_master x y orient
  if {$old_master ne [$master getName]} {
    incr resized
  }
  if {[list $x $y $orient] ne [concat [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
set removed 0
set area_removed 0.0
dict for {name record} $start {
  if {![dict exists $now $name]} {
    incr removed
    set master [[ord::get_db] findMaster [lindex $record 0]]
    set area_removed [expr {$area_removed + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}

# Nets that some stage routed afresh
set rerouted [dict create]
foreach path [glob -nocomplain $::env(RESULTS_DIR)/*_nets.txt] {
  set file [open $path]
  foreach name [split [read $file] "\n"] {
    if {$name ne "" && [$block findNet $name] ne "NULL"} {
      dict set rerouted $name 1
    }
  }
  close $file
}

puts [format "eco: cells added %d (%.1f um2), removed %d (%.1f um2), resized %d, moved %d" \
  [llength $added] $area_added $removed $area_removed $resized $moved]
puts [format "eco: net cell area %+.1f um2" [expr {$area_added - $area_removed}]]
puts [format "eco: hold buffers added %d (%.2f um2, %.2f %% of cell area)" $hold_count $hold_area \
  [expr {100.0 * $hold_area / $cell_area}]]
puts "eco: nets rerouted [dict size $rerouted]"

# The cells on the partition's ports keep the cell they had at release, since the top was closed
# against the drive and pin capacitance that they give the partition's timing view
set port_count 0
set port_changed {}
foreach inst [port_cells] {
  set name [$inst getName]
  incr port_count
  if {![dict exists $start $name]} {
    lappend port_changed "$name (new)"
  } elseif {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
    lappend port_changed "$name ([lindex [dict get $start $name] 0] to [[$inst getMaster] getName])"
  }
}
if {[llength $port_changed]} {
  puts "FAIL port_cells: [llength $port_changed] of $port_count cells on the ports changed: [lrange $port_changed 0 9]"
  exit 1
}
puts "PASS port_cells: $port_count cells on the ports, none changed"
