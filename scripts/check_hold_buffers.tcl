# Hold buffer area check

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set limit [expr {[info exists ::env(HOLD_AREA_LIMIT)] ? $::env(HOLD_AREA_LIMIT) : 8}]
set pattern $::env(HOLD_BUFFER_NAMES)

# Sum the standard cells and the hold buffers among them; taps and fill are no logic
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILL* [$master getName]]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match $pattern [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cell_area == 0.0} {
  error "hold buffers: no standard cells in $::env(DEF_FILE)"
}

# Judge the share
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold buffers: %d cells, %.1f of %.1f um2 of cells" $hold_count $hold_area $cell_area]
if {$share <= $limit} {
  puts [format "PASS hold_buffer_area: %.2f %%, limit %s %%" $share $limit]
  exit 0
}
puts [format "FAIL hold_buffer_area: %.2f %%, limit %s %%" $share $limit]
exit 1
