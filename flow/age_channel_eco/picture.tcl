# Picture of the changed partition, with the cells that the ECO added highlighted

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Show cells and macros; hide wires, the grid and the rails, which would cover the rows
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true

# Highlight every cell that is not in the released layout's list
set released [dict create]
set file [open $::env(START_CELLS)]
while {[gets $file line] >= 0} {
  dict set released [lindex $line 0] 1
}
close $file
set added 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $released [$inst getName]] && ![string match FILL* [[$inst getMaster] getName]]
      && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    gui::highlight_inst [$inst getName] 0
    incr added
  }
}
puts "picture: $added added cells highlighted"

# Save the die at 600 pixels across; without an area the offscreen view is empty
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 600 $::env(IMAGE_FILE)
if {![file exists $::env(IMAGE_FILE)]} {
  error "picture: no image written"
}
exit
