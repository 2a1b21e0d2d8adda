# Partition utilization check

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set target $::env(CORE_UTILIZATION)
set tolerance $::env(UTILIZATION_TOLERANCE)

# Sum the standard cells, taps included, and the macros; fill is no logic
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match FILL* [$master getName]]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
if {$cell_area == 0.0 || $core_area == 0.0} {
  error "utilization: no cells or no core in $::env(DEF_FILE)"
}

# Judge the share against the target
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization: %.1f um2 of cells and %.1f um2 of macros in a %.1f um2 core" $cell_area $macro_area $core_area]
if {abs($utilization - $target) <= $tolerance} {
  puts [format "PASS utilization: %.2f %%, target %s +- %s %%" $utilization $target $tolerance]
  exit 0
}
puts [format "FAIL utilization: %.2f %%, target %s +- %s %%" $utilization $target $tolerance]
exit 1
