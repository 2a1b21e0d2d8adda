# Picture of the placed partition

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Show cells, macros, pins and the M5 and M6 straps; hide the rails, which would cover the rows
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M6" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Tracks/*" visible false

# Save the die at 600 pixels across; without an area the offscreen view is still empty
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 600 $::env(IMAGE_FILE)
if {![file exists $::env(IMAGE_FILE)]} {
  error "picture: no image written"
}
exit
