# Power of a synthesized partition

set netlist $::env(POWER_NETLIST)
set saif $::env(POWER_SAIF)
set scope $::env(POWER_SCOPE)
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Read the typical corner, logic in three flavours and flops, then the memories
foreach group {AO OA SIMPLE INVBUF} {
    foreach flavour {RVT LVT SLVT} {
        read_liberty [glob $nldm/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib.gz]
    }
}
read_liberty $nldm/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
foreach memory {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x28} {
    read_liberty $nldm/$memory.lib
}

read_verilog $netlist
link_design age_channel

# Set the clock and port loads as the partition's constraints give them
create_clock -name clk -period 941 [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Annotate the workload's activity and report
read_saif -scope $scope $saif
report_activity_annotation
report_power -digits 5
