# Picture of the credit counters

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Show the cells and macros alone
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Tracks/*" visible false

# Mark the counters of slots 0 to 31, of slots 32 to 63, and the decoded slot select, one colour each
# The names keep the DEF's escaped brackets, so each pattern takes one character for the backslash.
set groups {
  0 {u_credit.counter?\[[0-9]?\]* u_credit.counter?\[[0-9][0-9]?\]* u_credit.counter?\[1[0-9][0-9]?\]*
     u_credit.counter?\[2[0-4][0-9]?\]* u_credit.counter?\[25[0-5]?\]*}
  1 {u_credit.counter?\[25[6-9]?\]* u_credit.counter?\[2[6-9][0-9]?\]* u_credit.counter?\[[3-5][0-9][0-9]?\]*}
  2 {u_ingest.beat_select*}
}
foreach {group patterns} $groups {
  foreach pattern $patterns {
    select -type Inst -name $pattern -highlight $group
  }
}

# Save the die
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 600 $::env(IMAGE_FILE)
if {![file exists $::env(IMAGE_FILE)]} {
  error "picture: no image written"
}
exit
