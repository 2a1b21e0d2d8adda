# Scan chains by location

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set count [llength $flops]
if {$count < $chains} {
  error "scan: $count scan flops for $chains chains"
}

# Find a port's net, or give the port one
proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Find the net on a flop's output, or make one
proc output_net {inst} {
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $term connect $net
  }
  return $net
}

# End each chain on the free flop nearest its scan output pin, so that the port's path stays short
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "$::env(SCAN_OUT)\[$chain\]"]
  if {$port eq "NULL"} {
    error "scan: no port $::env(SCAN_OUT)\[$chain\]"
  }
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest 0
  set best ""
  for {set index 0} {$index < [llength $flops]} {incr index} {
    lassign [lindex $flops $index] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $index
    }
  }
  lappend tails [lindex $flops $nearest 2]
  set flops [lreplace $flops $nearest $nearest]
}
set count [llength $flops]

# Cut the die into equal vertical stripes, one chain each, west to east
set flops [lsort -integer -index 0 $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set stripe [lrange $flops $first $last]

  # Run north through the west half and back south through the east half, so both ends are near the south edge
  set half [expr {[llength $stripe] / 2}]
  set west [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
  set order {}
  foreach part [list $west $east] {
    foreach flop $part {
      lappend order [lindex $flop 2]
    }
  }
  lappend order [lindex $tails $chain]

  # Link scan_in, each flop's output to the next flop's scan input, and the last output to scan_out
  set previous [port_net "$::env(SCAN_IN)\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  set out_port [$block findBTerm "$::env(SCAN_OUT)\[$chain\]"]

  # Drop the tie that held scan_out until now
  set old [$out_port getNet]
  if {$old ne "NULL"} {
    $out_port disconnect
    if {[llength [$old getBTerms]] == 0} {
      set sinks 0
      foreach term [$old getITerms] {
        if {[$term isInputSignal]} {
          incr sinks
        }
      }
      if {$sinks == 0} {
        foreach term [$old getITerms] {
          odb::dbInst_destroy [$term getInst]
        }
        odb::dbNet_destroy $old
      }
    }
  }
  $out_port connect $previous
  puts "scan: chain $chain has [llength $order] flops"
}
