# Top level sign-off, release 1.1: the top synthesized from the patched sources and laid out afresh around
# the changed partition, so it is no longer an ECO of release 1.0's top and has no frozen table
include = ["signoff/age_top.limits.toml", "flow/age_top/bumps.toml"]
design = "designs/age_top_eco.json"

[files]
synth = "build/eco/synth/age_top/age_top.v"
def = "build/pnr/age_top_eco/final.def"
gds = "build/pnr/age_top_eco/final.gds"

# Reset from the chip, timed like the transport
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.420]

# Scan ports in functional mode, timed like the transport
[[timing.port]]
name = "scan*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.470]

# Every port in shift mode: a fifth of the 5 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Functional mode at 1.0625 GHz
[[mode]]
name = "func"
sdc = ["constraints/age_top.sdc"]

# Scan shift at 200 MHz
[[mode]]
name = "shift"
sdc = ["constraints/age_top_shift.sdc"]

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

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/rtl/macros/fakeram_256x64.sv"]

# The changed channel partition, with views at sign-off's extraction
[[macro]]
name = "age_channel"
lef = "build/pnr/age_channel_eco/abstract/age_channel.lef"
gds = "build/pnr/age_channel_eco/final.gds"
lib = { slow = "build/pnr/age_channel_eco/abstract/age_channel_slow.lib", typical = "build/pnr/age_channel_eco/abstract/age_channel_typical.lib", fast = "build/pnr/age_channel_eco/abstract/age_channel_fast.lib" }
report = "build/signoff/age_channel_eco/report.json"

# AXI fields that the specification fixes: single-beat INCR writes of 64 bytes
[[allow]]
what = "constant_output"
names = ["lnd0_awburst", "lnd0_awlen", "lnd0_awsize", "lnd0_wlast", "lnd1_awburst", "lnd1_awlen", "lnd1_awsize", "lnd1_wlast"]
reason = "every landing write is one 64-byte beat: AWLEN 0, AWSIZE 6, AWBURST INCR and WLAST 1 by the specification"

# Lockup latches where a scan chain enters a partition
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the layout flow puts a lockup latch at each partition boundary of a scan chain, so that shift holds across the clock taps"

# Scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0, "u_ch*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by the layout flow, which also feeds each partition's scan inputs from a lockup latch; they act only in shift"

# Every channel forwards, lands and receives one beat a cycle when every credit crosses ports
[[goal]]
figure = "bench_crossing_rate_permille"
min = 1000

# Own checks, each on a bad input it must reject

# Every channel's tx_valid left unknown in reset
[[fault]]
name = "tx_valid_without_reset"
patch = "tests/cases/faults/tx_valid_reset.patch"
# The planted fault is in rtl/, so the patched copy is made again from it before the check
command = "rm -f build/eco/src/applied && make eco-src eco-reset-check"
says = "RESET FAIL"
needs = ["build/eco/synth/age_channel/age_channel.v", "build/eco/synth/age_top/age_top.v", "build/pnr/age_channel_eco/final.v", "build/pnr/age_top_eco/final.def", "build/pnr/age_channel_eco/abstract/age_channel.lef"]

# ch2 placed 6.48 um low, which opens g23 to 12.56 um
[[fault]]
name = "partition_moved"
build = "python3 tests/cases/faults/def_edit.py move build/pnr/age_top_eco/final.def u_ch2 0 -6.48"
command = "rm -f build/pnr/age_top_eco/check_channels.log && make -o build/pnr/age_top_eco/final.odb age_top_eco_channels"
says = "FAIL plain_channels"
needs = ["build/pnr/age_top_eco/final.def", "build/pnr/age_channel_eco/abstract/age_channel.lef"]

# Logic cells swapped to SLVT until they are 40 % of the top's cells
[[fault]]
name = "slvt_swapped"
build = "python3 tests/cases/faults/def_edit.py flavour build/pnr/age_top_eco/final.def --to SL --share 40"
command = "rm -f build/pnr/age_top_eco/check_hold_buffers.log build/pnr/age_top_eco/check_slvt.log && make -o build/pnr/age_top_eco/final.odb age_top_eco_targets"
says = "FAIL slvt_share"
needs = ["build/pnr/age_top_eco/final.def", "build/pnr/age_channel_eco/abstract/age_channel.lef"]

# The west arm's trunk buffers and ch3's tap driver swapped from LVT to RVT, which makes ch2 and ch3 late
[[fault]]
name = "west_arm_slowed"
build = "python3 tests/cases/faults/def_edit.py swap build/pnr/age_top_eco/final.def BUFx12f_ASAP7_75t_R 'htree_west_*' 'htree_ch3_tap*'"
command = "rm -f build/pnr/age_top_eco/reports/htree_slow.rpt build/pnr/age_top_eco/reports/htree_fast.rpt && make -o build/pnr/age_top_eco/final.odb age_top_eco_taps"
says = "FAIL spread_slow"
needs = ["build/pnr/age_top_eco/final.def", "build/pnr/age_channel_eco/abstract/age_channel.lef", "build/pnr/age_channel_eco/abstract/age_channel_slow.lib", "build/pnr/age_channel_eco/abstract/age_channel_fast.lib"]
release = true

# The partition's transport valid and header inputs budgeted at the top's own 420 ps. Only the functional
# session at the slow corner runs, since it judges every input budget's maximum. It times the flow's own
# extractions, because this run is still writing its own.
[[fault]]
name = "transport_budget_unmet"
patch = "tests/cases/faults/transport_budget.patch"
command = "make eco-flat-timing FLAT_TIMING_SESSIONS=func_SS FLAT_TIMING_THREADS=4 ECO_FLAT_TIMING_FROM=flow"
says = "input max budget of u_ch"
needs = ["build/pnr/age_top_eco/final.v", "build/pnr/age_top_eco/final.spef", "build/pnr/age_channel_eco/final.v", "build/pnr/age_channel_eco/final.spef"]
release = true
