# Synthesis of one level

lassign $argv top out sdc step_slots
set sources [lrange $argv 4 end]
set platform $env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
file mkdir $out
set_thread_count 4

# Read the slow corner, logic in three flavours and flops in one
foreach group {AO OA SIMPLE INVBUF} {
    foreach flavour {RVT LVT SLVT} {
        read_liberty [glob $nldm/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]
    }
}
read_liberty $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# Read the memories last, since their units are ns and pF
foreach memory {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x28 fakeram_256x64} {
    read_liberty $nldm/$memory.lib
}

# Read the layout views for wire estimates
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach memory {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x28 fakeram_256x64} {
    read_lef $platform/lef/$memory.lef
}

# Keep out flops that scan can't replace, and cells that scan adds later
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* SDFH* SDFL* DHLx* DLLx*}

# Keep every register of the source, stored as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# Read the source
if {$top eq "age_channel"} {
    read_rtl -top $top -parameter STEP_SLOTS=$step_slots $sources
} else {
    read_rtl -top $top -blackbox age_channel $sources
}
link_design $top

# Keep clock gates of the source, also those that are always open
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Read the constraints
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the registers' own clock arrival, as the sign-off helper sets them once
# the tree is built, so the clock tree's depth must not be charged to the ports here
set_clock_latency 0 [get_clocks clk]

# Build
synthesize -stages $out/stages

# Write the netlist and reports
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/design_rules.txt
report_estimate -path_count 4 > $out/estimate.txt
report_results
