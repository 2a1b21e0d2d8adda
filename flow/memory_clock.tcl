# Early memory clocks

# Take the memories' clock pins off a clock net, so that the tree builder balances registers alone
proc hold_memory_clocks {clock_net} {
  set memory_pins {}
  foreach term [$clock_net getITerms] {
    if {[[[$term getInst] getMaster] isBlock]} {
      lappend memory_pins $term
    }
  }
  foreach term $memory_pins {
    $term disconnect
  }
  puts "cts: [llength $memory_pins] memory clock pins held off the tree"
  return $memory_pins
}

# Find the clock net of the register nearest an instance
proc nearest_leaf_net {inst clock_sinks} {
  lassign [$inst getLocation] x y
  set best_net NULL
  set best_distance inf
  foreach sink $clock_sinks {
    lassign [[$sink getInst] getLocation] sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_net [$sink getNet]
    }
  }
  return $best_net
}

# Find the net that feeds the clock tree buffer that drives a net
proc driver_input_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni [concat $::env(CTS_BUFFERS) $::env(CTS_ROOT_BUFFER)]} {
    return NULL
  }
  foreach input [[$driver getInst] getITerms] {
    if {[$input isInputSignal]} {
      return [$input getNet]
    }
  }
  return NULL
}

# Tell whether only tree buffers stand between a net and the root. A memory's clock runs free, so it is
# never hung below a clock gate, whose first input is its enable.
proc free_running {net root_net_name} {
  while {$net ne "NULL" && [$net getName] ne $root_net_name} {
    set net [driver_input_net $net]
  }
  expr {$net ne "NULL"}
}

# Hang each memory on the built tree by a buffer of its own, fed some levels above the leaf net of
# its nearest register but never above the root net, so that the memory is clocked early and its
# 50 ps of hold needs few buffers
proc hang_memory_clocks {memory_pins root_net_name} {
  set clock_sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pin [$inst findITerm CLK]
    if {$pin ne "NULL" && [$inst findITerm SI] ne "NULL" && [$pin getNet] ne "NULL" && [free_running [$pin getNet] $root_net_name]} {
      lappend clock_sinks $pin
    }
  }
  set memories [lsort -unique [lmap term $memory_pins {$term getInst}]]
  foreach memory $memories {
    set net [nearest_leaf_net $memory $clock_sinks]
    for {set level 0} {$level < $::env(MEMORY_CLOCK_LEVELS)} {incr level} {
      set upper [driver_input_net $net]
      if {$upper eq "NULL" || [$upper getName] eq $root_net_name} {
        break
      }
      set net $upper
    }
    set pins {}
    foreach term $memory_pins {
      if {[$term getInst] eq $memory} {
        $term connect $net
        lappend pins [get_pins "[$memory getName]/[[$term getMTerm] getName]"]
      }
    }
    lassign [[lindex $memory_pins [lsearch -exact [lmap term $memory_pins {$term getInst}] $memory]] getAvgXY] found x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    insert_buffer -buffer_cell $::env(MEMORY_CLOCK_BUFFER) -load_pins $pins -location $location \
      -buffer_name memory_clock -net_name memory_clock
    puts "cts: [$memory getName] clocked from [$net getName]"
  }
}
