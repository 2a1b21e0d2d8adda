# Channel partition clock tree

source $::env(FLOW_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)

# Read the slow and fast corners, memories in both
define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_constraints
set_dont_use $::env(DONT_USE)

# Put a buffer between each switching port and its logic
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
detailed_placement

# Estimate clock wires on M5, whose resistance is a third of the platform's clock value
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Take the memories' clock pins off the clock net, so that the tree balances registers alone
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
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

# Build the register tree with bounded skew
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) {*}$::env(CTS_ARGS)

# Hang each memory on the tree by a buffer of its own, fed some levels above the leaf net of its
# nearest register, so that the memory is clocked early and its 50 ps of hold needs few buffers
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

proc driver_input_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  foreach input [[$driver getInst] getITerms] {
    if {[$input isInputSignal]} {
      return [$input getNet]
    }
  }
  return NULL
}

set clock_sinks {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm CLK]
  if {$pin ne "NULL" && [$inst findITerm SI] ne "NULL" && [$pin getNet] ne "NULL"} {
    lappend clock_sinks $pin
  }
}
set memories [lsort -unique [lmap term $memory_pins {$term getInst}]]
foreach memory $memories {
  set net [nearest_leaf_net $memory $clock_sinks]
  for {set level 0} {$level < $::env(MEMORY_CLOCK_LEVELS)} {incr level} {
    set upper [driver_input_net $net]
    if {$upper eq "NULL" || [$upper getName] eq [$clock_net getName]} {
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

# Legalize the tree's buffers
detailed_placement

# Read the constraints again on the built tree: port delays now count from the mean register arrival
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree before repair
report_clock_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_checks -path_delay min -to [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "direction == input"] -digits 1

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose

# Report timing at both corners
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_clock_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_design_area

# Save
write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def
