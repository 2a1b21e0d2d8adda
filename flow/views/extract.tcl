# Wire extraction of a routed level

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Read the via resistances of the kit's RC settings, which are in the timer's units once one of the
# kit's libraries is read
read_liberty $::env(UNITS_LIB)
set ohms_per_unit [sta::resistance_ui_sta 1.0]
set reader [interp create]
set named {}
proc record_layer_rc {args} {
    set via [lsearch -exact $args -via]
    set resistance [lsearch -exact $args -resistance]
    if {$via >= 0 && $resistance >= 0} {
        dict set ::named [lindex $args $via+1] [expr {[lindex $args $resistance+1] * $::ohms_per_unit}]
    }
}
$reader alias set_layer_rc record_layer_rc
$reader alias set_wire_rc list
$reader eval [list source $::env(SET_RC_TCL)]
interp delete $reader
if {![dict size $named]} {
    error "views: no via resistance in $::env(SET_RC_TCL)"
}

# Give every cut layer its resistance before extracting, because the extractor takes the via resistance
# from the technology, whose LEF gives none. A cut that the settings leave out takes the value of the
# nearest cut below it (V9 that of V8), and none below V1.
set tech [ord::get_db_tech]
set ohms 0.0
set cuts {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "CUT"} continue
    if {[dict exists $named [$layer getName]]} {
        set ohms [dict get $named [$layer getName]]
    }
    $layer setResistance $ohms
    lappend cuts "[$layer getName] [format %.1f $ohms]"
}
foreach via [dict keys $named] {
    if {[$tech findLayer $via] eq "NULL"} {
        error "views: $::env(SET_RC_TCL) names $via, which the technology lacks"
    }
}
puts "views: via resistance in ohms: [join $cuts {, }]"

# Extract with the kit's rules, which hold one corner
puts "views: extracting $::env(DEF_FILE)"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
puts "views: wrote $::env(SPEF_FILE)"
