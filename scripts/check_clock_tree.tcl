# Clock tree check

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 600}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 100}]

# Extract the routed wires; the timer takes them only from a SPEF
puts "clock tree: extracting $::env(DEF_FILE)"
set spef [file rootname $::env(DEF_FILE)]_clock.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

# Stop on a driver with loads but without parasitics; unread ports and memory outputs have none
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "clock tree: no annotation report"
}
foreach name [regexp -all -inline -line {^ (\S+)$} $annotation] {
  set name [string trim $name]
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    error "clock tree: $name drives loads without parasitics"
  }
}

# Collect the late arrival at each register's clock pin; memories and clock gates are no registers
set latest -inf
set earliest inf
set registers 0
set sum 0.0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fake* $cell] || [string match ICG* $cell]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    error "clock tree: no clock arrival at [get_full_name $pin]"
  }
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
  if {$arrival < $earliest} {
    set earliest $arrival
    set earliest_pin [get_full_name $pin]
  }
  set sum [expr {$sum + $arrival}]
  incr registers
}
if {$registers == 0} {
  error "clock tree: no register clock pins found"
}
set skew [expr {$latest - $earliest}]
puts [format "clock tree: %d registers, late arrival %.1f to %.1f ps at the slow corner, %.1f ps on average" \
  $registers $earliest $latest [expr {$sum / $registers}]]
puts "clock tree: earliest $earliest_pin, latest $latest_pin"

# Judge both figures
set failures 0
foreach {name value limit} [list insertion_delay $latest $insertion_limit skew $skew $skew_limit] {
  if {$value <= $limit} {
    puts [format "PASS %s: %.1f ps, limit %s ps" $name $value $limit]
  } else {
    puts [format "FAIL %s: %.1f ps, limit %s ps" $name $value $limit]
    incr failures
  }
}
exit [expr {$failures > 0}]
