# Channel partition sign-off, release 1.1: the functional ECO on release 1.0's routed partition
# The [frozen] table lists every cell that the ECO removes and every flop that it adds, and make eco-frozen
# writes it from the layouts
include = ["signoff/age_channel.limits.toml", "signoff/age_channel_eco_frozen.toml"]
design = "designs/age_channel_eco.json"

[files]
synth = "build/eco/synth/age_channel/age_channel.v"
def = "build/pnr/age_channel_eco/final.def"
gds = "build/pnr/age_channel_eco/final.gds"

# Partition port budgets, derived in the plan
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.530]

# Transport: the top's 420 ps in and 470 ps out plus its port buffers and wire, measured in context
[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [-0.020, 0.535]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "tx*"
modes = ["func"]
input_ns = [-0.020, 0.560]
output_ns = [0.0, 0.600]

# Ports registered on both sides
[[timing.port]]
name = "lnd*"
modes = ["func"]
output_ns = [-0.025, 0.700]

[[timing.port]]
name = "lnd_d*"
modes = ["func"]
input_ns = [0.0, 0.580]

[[timing.port]]
name = "lnd_e*"
modes = ["func"]
input_ns = [0.0, 0.580]

[[timing.port]]
name = "sb*"
modes = ["func"]
input_ns = [0.0, 0.580]
output_ns = [-0.025, 0.700]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.580]

# Scan pins in the functional mode, fed from the top's lockup latches
[[timing.port]]
name = "scan*"
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [-0.010, 0.770]

# Functional mode at 1.0625 GHz
[[mode]]
name = "func"
sdc = ["constraints/age_channel.sdc"]

# Scan shift at 200 MHz
[[mode]]
name = "shift"
sdc = ["constraints/age_channel_shift.sdc"]

# Kit memories with the project's own models
[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/src/rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/eco/src/rtl/macros/fakeram7_64x28.sv"]

# The top's context table, present in the bench that tests the partition
[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/rtl/macros/fakeram_256x64.sv"]

# Reserved bits of the beat header and of every control-lane packet
[[allow]]
what = "unread_input"
names = ["rx_hdr[0]", "rx_hdr[1]", "rx_hdr[2]", "rx_hdr[3]", "rx_hdr[4]", "rx_hdr[5]", "rx_hdr[6]", "rx_hdr[7]", "rx_hdr[8]", "rx_hdr[9]", "rx_hdr[10]", "rx_hdr[11]", "rx_hdr[12]", "rx_hdr[13]", "rx_hdr[14]", "rx_hdr[15]", "rx_ctl_data[30]", "rx_ctl_data[31]", "rx_ctl_data[54]", "rx_ctl_data[55]"]
reason = "reserved: the specification has the receiver ignore header bits 15:0 of a first beat and bits 31:30 and 55:54 of every control-lane packet"

# Scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by the layout flow"

# Every channel forwards, lands and receives one beat a cycle when every credit crosses ports
[[goal]]
figure = "bench_crossing_rate_permille"
min = 1000

# Own checks, each on a bad input it must reject

# A routed netlist with one flop of chain 3 held out of shift
[[fault]]
name = "scan_enable_tied_low"
build = "python3 scripts/scan_chains.py build/pnr/age_channel_eco/final.v --top age_channel --break se --out build/pnr/age_channel_eco/final.v"
command = "make -o build/pnr/age_channel_eco/final.odb eco-scan-check"
says = "SCAN FAIL"
needs = ["build/pnr/age_channel_eco/final.v", "build/pnr/age_top_eco/final.def", "build/pnr/age_channel_eco/abstract/age_channel.lef"]

# A staging macro of the right column moved 1.08 um east, which widens the datapath channel to 13.08 um.
# The check's utilization item fails on this layout (a listed miss), so the command judges the channel
# item alone, from the log that the failed check leaves.
[[fault]]
name = "staging_macro_moved"
build = "python3 tests/cases/faults/def_edit.py move build/pnr/age_channel_eco/unfilled.def 'u_stage.g_macro[2].u_ram.u_macro' 1.08 0"
command = "rm -f build/pnr/age_channel_eco/check_floorplan.log*; make -o build/pnr/age_channel_eco/final.odb -o build/pnr/age_channel_eco/unfilled.def build/pnr/age_channel_eco/check_floorplan.log; grep -q '^PASS channels' build/pnr/age_channel_eco/check_floorplan.log*"
says = "FAIL channels: widest plain channel"
needs = ["build/pnr/age_channel_eco/unfilled.def"]

# The busiest leaf clock net's longest straight wire folded into 600 um of teeth
[[fault]]
name = "clock_leaf_detour"
build = "python3 tests/cases/faults/def_edit.py detour build/pnr/age_channel_eco/final.def 600 --busiest-clock"
command = "rm -f build/pnr/age_channel_eco/check_clock_tree.log && make -o build/pnr/age_channel_eco/final.odb build/pnr/age_channel_eco/check_clock_tree.log"
says = "FAIL skew"
needs = ["build/pnr/age_channel_eco/final.def"]

# Every hold buffer a 12x buffer, as a hold repair not kept to the delay cells would leave it. The ECO
# takes out the hold buffers that the paths no longer need, and with the 1,975 left 8x buffers come to
# 7.51 % of the cell area, under the limit, so the fault uses the next larger buffer
[[fault]]
name = "hold_buffers_oversized"
build = "python3 tests/cases/faults/def_edit.py swap build/pnr/age_channel_eco/final.def BUFx12f_ASAP7_75t_R 'hold*'"
command = "rm -f build/pnr/age_channel_eco/check_hold_buffers.log && make -o build/pnr/age_channel_eco/final.odb build/pnr/age_channel_eco/check_hold_buffers.log"
says = "FAIL hold_buffer_area"
needs = ["build/pnr/age_channel_eco/final.def"]

# Logic cells swapped to SLVT until they are 40 % of the partition's cells
[[fault]]
name = "slvt_swapped"
build = "python3 tests/cases/faults/def_edit.py flavour build/pnr/age_channel_eco/final.def --to SL --share 40"
command = "rm -f build/pnr/age_channel_eco/check_slvt.log && make -o build/pnr/age_channel_eco/final.odb build/pnr/age_channel_eco/check_slvt.log"
says = "FAIL slvt_share"
needs = ["build/pnr/age_channel_eco/final.def"]
