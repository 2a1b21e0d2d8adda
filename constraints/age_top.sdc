# Top level, functional mode

# Clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros come with a typical view only, so their own delays take 10 % each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# Shift is off in this mode; the clock gates' test enable is the same pin
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports -filter "direction == output" {lnd* cq*}]

# Port groups
set transport_in [get_ports -filter "direction == input" {rx* tx*}]
set transport_out [get_ports -filter "direction == output" {rx* tx*}]
set landing_in [get_ports -filter "direction == input" {lnd* cq*}]
set landing_out [get_ports -filter "direction == output" {lnd* cq*}]
set reset_in [get_ports rst_n]
set scan_in [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]

# Port delays against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Transport
set_input_delay {*}$outside -max 420 $transport_in
set_input_delay {*}$outside -min 0 $transport_in
set_output_delay {*}$outside -max 470 $transport_out
set_output_delay {*}$outside -min 0 $transport_out

# Landing and completion ports, far from the NoC stop
set_input_delay {*}$outside -max 515 $landing_in
set_input_delay {*}$outside -min 0 $landing_in
set_output_delay {*}$outside -max 515 $landing_out
set_output_delay {*}$outside -min 0 $landing_out

# Reset comes from a register beside the transport
set_input_delay {*}$outside -max 420 $reset_in
set_input_delay {*}$outside -min 0 $reset_in

# Scan chains stand still in this mode. They take the transport's budgets so that no endpoint is left untimed.
set_input_delay {*}$outside -max 420 $scan_in
set_input_delay {*}$outside -min 0 $scan_in
set_output_delay {*}$outside -max 470 $scan_out
set_output_delay {*}$outside -min 0 $scan_out
