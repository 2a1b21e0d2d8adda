# Channel partition, functional mode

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
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_64x28}]

# Shift is off in this mode; the clock gates' test enable is the same pin
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port groups
set transport_in_early [get_ports {rx_valid rx_hdr[*]}]
set transport_in [get_ports {rx_data[*] rx_ctl_valid rx_ctl_data[*] tx_ready}]
set transport_out [get_ports {rx_ready rx_ctl_ready tx_valid tx_data[*] tx_hdr[*]}]
set landing_ready [get_ports lnd_ready]
set ring_in [get_ports {lnd_done lnd_error sb_in[*] rst_n}]
set ring_out [get_ports {lnd_valid lnd_data[*] lnd_tag[*] lnd_bad sb_out[*]}]
set scan_in [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]

# Port delays against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Transport, through the top's port buffers. The valid and header inputs start the partition's longest
# transport paths, so they get less of the top's wire than the data.
set_input_delay {*}$outside -max 535 $transport_in_early
set_input_delay {*}$outside -min -20 $transport_in_early
set_input_delay {*}$outside -max 560 $transport_in
set_input_delay {*}$outside -min -20 $transport_in
set_output_delay {*}$outside -max 600 $transport_out
set_output_delay {*}$outside -min 0 $transport_out

# Landing, landing-done, ring and reset, registered in the top
set_input_delay {*}$outside -max 400 $landing_ready
set_input_delay {*}$outside -min 0 $landing_ready
set_input_delay {*}$outside -max 580 $ring_in
set_input_delay {*}$outside -min 0 $ring_in
set_output_delay {*}$outside -max 700 $ring_out
set_output_delay {*}$outside -min -25 $ring_out

# Scan chains stand still in this mode, but their pins are timed so that no endpoint is left untimed.
# The top feeds scan_in from a lockup latch that opens at the falling edge, so it arrives late.
set_input_delay {*}$outside -max 640 $scan_in
set_input_delay {*}$outside -min 0 $scan_in
set_output_delay {*}$outside -max 770 $scan_out
set_output_delay {*}$outside -min -10 $scan_out
