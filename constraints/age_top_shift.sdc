# Top level, scan shift mode

# Clock
create_clock -name clk -period 5000 [get_ports clk]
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

# Every scan flop takes its scan input in this mode. The constant goes on the scan flops' own enable
# pins, never on scan_en, because a clock gate whose test enable is constant passes no clock in the
# timer, and every register behind it would go untimed. The gates' test enables are timed from scan_en
# below. A synthesized netlist has no scan flops yet.
set scan_flop_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
if {[llength $scan_flop_enables]} {
  set_case_analysis 1 $scan_flop_enables
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports -filter "direction == output" {lnd* cq*}]

# Port groups
set scan_in [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set other_in [get_ports -filter "direction == input" {rx* tx* lnd* cq* rst_n}]
set other_out [get_ports -filter "direction == output" {rx* tx* lnd* cq*}]

# Port delays against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan enable, high through the whole shift, in the same window as the scan chains
set_input_delay {*}$outside -max 1000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Scan chains, a fifth of the shift period each way
set_input_delay {*}$outside -max 1000 $scan_in
set_input_delay {*}$outside -min 0 $scan_in
set_output_delay {*}$outside -max 1000 $scan_out
set_output_delay {*}$outside -min 0 $scan_out

# Functional ports carry nothing during shift. They keep the same window so that no endpoint is left untimed.
set_input_delay {*}$outside -max 1000 $other_in
set_input_delay {*}$outside -min 0 $other_in
set_output_delay {*}$outside -max 1000 $other_out
set_output_delay {*}$outside -min 0 $other_out
