# Channel partition with 64 step slots: targets from the specification
kind = "block"
kit = "asap7"
cells = 62000

# Scan shift at 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Functional clock, 1.0625 GHz
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

# Partition share of the 2.5 % static drop per rail
[limits]
ir_drop_pct = 0.8

# Partitions route M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power estimates
[power]
macro_mw.fakeregfile_128x64 = 1.2
macro_mw.fakeregfile_64x64 = 0.8
macro_mw.fakeram7_64x28 = 0.5

# One beat a cycle in, forwarded and landed on every channel
[[goal]]
figure = "bench_rate_permille"
min = 1000

# Receive to forward, first beat, without contention
[[goal]]
figure = "bench_fwd_latency_cycles"
max = 8

# Outline at the derivative's RTL freeze: 129.384 x 123.390 um, from 52 % utilization
[[goal]]
figure = "die_area_um2"
max = 15965
