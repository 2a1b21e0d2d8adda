# Top level with the 64-slot partitions: targets from the specification
kind = "block"
kit = "asap7"
cells = 30000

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

# Transport receive
[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Transport forward
[[timing.port]]
name = "tx*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Landing ports, far from the NoC stop
[[timing.port]]
name = "lnd*"
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Completion port, beside the landing ports
[[timing.port]]
name = "cq*"
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Every other port and mode: clock, reset, scan
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Top share of the 2.5 % static drop per rail
[limits]
ir_drop_pct = 1.7

# The top routes to M7, and M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power estimates
[power]
macro_mw.fakeregfile_128x64 = 1.2
macro_mw.fakeram_256x64 = 1.2

# One beat a cycle in, forwarded and landed on every channel
[[goal]]
figure = "bench_rate_permille"
min = 1000

# Receive to forward, first beat, without contention
[[goal]]
figure = "bench_fwd_latency_cycles"
max = 8

# Outline at the derivative's RTL freeze: the L's bounding box, 432.432 x 404.544 um
[[goal]]
figure = "die_area_um2"
max = 174938
