# Picture of the placed partition

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Show cells, macros and the pins on M3 and M4; hide the grid and rails, which would cover the rows
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M3" visible true
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true

# Save the die at 600 pixels across, where cells are still drawn; without an area the offscreen view is empty
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 600 $::env(IMAGE_FILE)
if {![file exists $::env(IMAGE_FILE)]} {
  error "picture: no image written"
}
exit
