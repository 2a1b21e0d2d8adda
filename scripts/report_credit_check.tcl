# Credit check timing

source $::env(FLOW_DIR)/load.tcl
read_libraries
read_db $::env(ODB_FILE)

# Time a built tree as the stage scripts do: estimate once before the constraints, whose port delays
# time the tree as they are read, then take the routed wires where a SPEF is given
set spef [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]
if {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)} {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_constraints
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  set_propagated_clock [all_clocks]
  set clocks propagated
} else {
  read_constraints
  set clocks ideal
}
if {$spef ne ""} {
  read_spef $spef
  set wires "extracted wires"
} else {
  estimate_parasitics -placement
  set wires "placement parasitics"
}
puts "credit check: $::env(ODB_FILE), $clocks clocks, $wires"

# Group the check's registers: the counters and their zero flags, and the head-of-line select
set counters [get_cells -quiet {u_credit.counter* u_credit.nonzero*}]
set flags [get_cells -quiet {u_credit.nonzero*}]
set selects [get_cells -quiet {u_ingest.beat_select*}]
if {![llength $counters] || ![llength $flags] || ![llength $selects]} {
  error "credit check: registers not found ([llength $counters] counters, [llength $flags] flags, [llength $selects] selects)"
}
puts [format "credit check: %d counter and flag registers, %d select registers" [llength $counters] [llength $selects]]

# Time the update (select, decrement, refill, compare with zero) and the check (select of the flags)
set update_pins [get_pins -of_objects $counters -filter "direction == input"]
set update [lindex [find_timing_paths -to $update_pins -path_delay max] 0]
set check [lindex [find_timing_paths -from [concat $flags $selects] -path_delay max] 0]
if {$update eq "" || $check eq ""} {
  error "credit check: no timed path through the check"
}
set update_slack [expr {[get_property $update slack] * 1.0}]
set check_slack [expr {[get_property $check slack] * 1.0}]
report_checks -to $update_pins -path_delay max -fields {fanout} -digits 1
report_checks -from [concat $flags $selects] -path_delay max -fields {fanout} -digits 1

# Time every other endpoint
set credit_names {}
foreach cell $counters {
  dict set credit_names [get_full_name $cell] 1
}
set other_slack 1e9
set other_pin ""
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
    continue
  }
  if {[get_property $pin is_port] == 0 && [dict exists $credit_names [get_full_name [get_cells -of_objects $pin]]]} {
    continue
  }
  if {$slack < $other_slack} {
    set other_slack $slack
    set other_pin [get_full_name $pin]
  }
}

# Time the control lane's input into its output register
set lane [get_cells -quiet {u_control.u_lane.out_data*}]
if {![llength $lane]} {
  error "credit check: no register u_control.u_lane.out_data"
}
set lane_pins [get_pins -of_objects $lane -filter "direction == input"]
set lane_path [lindex [find_timing_paths -from [get_ports rx_ctl_valid] -to $lane_pins -path_delay max] 0]
set port_path [lindex [find_timing_paths -from [get_ports rx_ctl_valid] -path_delay max] 0]
if {$port_path eq ""} {
  error "credit check: no timed path from rx_ctl_valid"
}
report_checks -from [get_ports rx_ctl_valid] -path_delay max -fields {fanout} -digits 1
puts [format "credit check: rx_ctl_valid %.1f ps at %s" \
  [get_property $port_path slack] [get_full_name [get_property $port_path endpoint]]]

# Where the lane register loads whenever it is free, rx_ctl_valid reaches none of its data pins
if {$lane_path eq ""} {
  puts "credit check: rx_ctl_valid reaches no data pin of the control lane's output register"
} else {
  set bit [get_cells -quiet {u_control.u_lane.out_data\[8\]*}]
  set bit_slack ""
  if {[llength $bit]} {
    set bit_path [lindex [find_timing_paths -from [get_ports rx_ctl_valid] \
      -to [get_pins -of_objects $bit -filter "direction == input"] -path_delay max] 0]
    set bit_slack [format "%.1f ps" [get_property $bit_path slack]]
  }
  puts [format "credit check: rx_ctl_valid to the control lane %.1f ps at %s, to out_data\[8\] %s" \
    [get_property $lane_path slack] [get_full_name [get_property $lane_path endpoint]] $bit_slack]
}

puts [format "credit check: update %.1f ps, check %.1f ps, least %.1f ps" \
  $update_slack $check_slack [expr {min($update_slack, $check_slack)}]]
puts [format "credit check: other endpoints %.1f ps at %s" $other_slack $other_pin]

# Hold placed timing to the floors that the settings give: the check to the 32-slot check's placed
# slack, every other endpoint to its share of the period
if {$clocks eq "ideal" && [info exists ::env(CREDIT_SLACK_FLOOR)] && $::env(CREDIT_SLACK_FLOOR) ne ""} {
  set least [expr {min($update_slack, $check_slack)}]
  set floors_met [expr {$least >= $::env(CREDIT_SLACK_FLOOR) && $other_slack >= $::env(PLACED_SLACK_FLOOR)}]
  set verdict [expr {$floors_met ? "PASS" : "FAIL"}]
  puts [format "credit check: %s, check %.1f ps against at least %s ps, other endpoints %.1f ps against at least %s ps" \
    $verdict $least $::env(CREDIT_SLACK_FLOOR) $other_slack $::env(PLACED_SLACK_FLOOR)]
  if {!$floors_met} {
    error "credit check: placed slack under its floor"
  }
}
