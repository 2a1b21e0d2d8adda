# Channel partition power grid

set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/1_floorplan.odb

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6; the M6 straps are the partition's supply pins
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_OFFSET)
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset $::env(PDN_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Drop vias from the core's M5 straps, which cross every macro, onto its M4 supply pins
define_pdn_grid -name macros -macro -default
add_pdn_connect -grid macros -layers {M4 M5}

# Build the grid
pdngen

# Check that every supply shape and pin is joined
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
foreach inst [[ord::get_db_block] getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      error "pdn: supply pin [$inst getName]/[[$term getMTerm] getName] is not connected"
    }
  }
}
puts "pdn: every supply pin is connected"

# Save
write_db $::env(RESULTS_DIR)/2_pdn.odb
write_def $::env(RESULTS_DIR)/2_pdn.def
