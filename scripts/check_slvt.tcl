# SLVT share check

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 35}]

# Count the standard cells by flavour; taps and fill are no logic
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  error "slvt: no standard cells in $::env(DEF_FILE)"
}

# Judge the share
set share [expr {100.0 * $slvt / $cells}]
puts [format "slvt: %d of %d cells" $slvt $cells]
if {$share <= $limit} {
  puts [format "PASS slvt_share: %.2f %%, limit %s %%" $share $limit]
  exit 0
}
puts [format "FAIL slvt_share: %.2f %%, limit %s %%" $share $limit]
exit 1
