# Top level sign-off, release 1.2: the L around four 64-slot partitions, built afresh
include = ["signoff/age_top_s64.limits.toml", "flow/age_top_s64/bumps.toml"]
design = "designs/age_top_s64.json"

[files]
synth = "build/s64/synth/age_top/age_top.v"
def = "build/s64/pnr/age_top/final.def"
gds = "build/s64/pnr/age_top/final.gds"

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
model = ["build/s64/src/rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/s64/src/rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/s64/src/rtl/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/s64/src/rtl/macros/fakeram_256x64.sv"]

# The 64-slot channel partition, with views at sign-off's extraction
[[macro]]
name = "age_channel"
lef = "build/s64/pnr/age_channel/abstract/age_channel.lef"
gds = "build/s64/pnr/age_channel/final.gds"
lib = { slow = "build/s64/pnr/age_channel/abstract/age_channel_slow.lib", typical = "build/s64/pnr/age_channel/abstract/age_channel_typical.lib", fast = "build/s64/pnr/age_channel/abstract/age_channel_fast.lib" }
report = "build/signoff/age_channel_s64/report.json"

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
