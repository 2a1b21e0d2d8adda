# Channel partition placement

source $::env(FLOW_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
read_libraries
read_db $::env(RESULTS_DIR)/2_pdn.odb
read_constraints

# Spread the cells for timing
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Stitch the scan chains by location
source $::env(SCAN_DIR)/stitch.tcl

# Move each clock gate to the middle of the registers it clocks
set block [ord::get_db_block]
foreach gate [$block getInsts] {
  if {![string match $::env(CLOCK_GATE_CELLS) [[$gate getMaster] getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$term isInputSignal] || [[$term getMTerm] getSigType] eq "CLOCK"} {
      lassign [[$term getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr sinks
    }
  }
  if {$sinks} {
    $gate setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
  }
}

# Repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design
global_connect
detailed_placement

# Stop on an illegal or overlapping cell or macro
check_placement -verbose

# Stop on a supply pin off the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      error "place: supply pin [$inst getName]/[[$term getMTerm] getName] is not connected"
    }
  }
}

# Stop on an unconstrained endpoint
estimate_parasitics -placement
check_constraints

# Report placed timing at the slow corner
report_tns
report_wns
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1

# Report the worst path of each kind: inside, from the inputs, to the outputs
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -fields {fanout} -digits 1
report_checks -from [all_inputs] -to [all_registers -data_pins] -fields {fanout} -digits 1
report_checks -from [all_registers -clock_pins] -to [all_outputs] -fields {fanout} -digits 1
report_design_area

# Save
write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
