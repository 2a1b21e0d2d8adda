# Ameland-AGE

Ameland-AGE is the ring all-gather engine of a four-port scale-out NIC. Each of its four channels
takes chunks from one port's RDMA transport, forwards them to the next rank of the ring on the
same port and lands them in host memory through two 512-bit AXI4 write ports, one beat of 256 bits
a cycle in, forwarded and landed. It is built in ASAP7 at 1.0625 GHz as four copies of one hardened
channel partition (`age_channel`, 32 step slots, nine SRAM macros) and a top level (`age_top`, an L
around the transport's retransmit buffer, three SRAM macros).

**Status: both levels give SIGNOFF PASS** in whole sign-off runs on the layouts of commit 3169251
(runs/channel-routed.rst, runs/top-routed.rst), and flat timing across both levels passes in every
mode and corner with every partition port budget met (runs/flat-timing.rst). Nothing stands in
`signoff/pending`. Paths into the memories, power and IR drop rest on the memories' typical-only
views and are estimates. Open: four mutants survive the top's check (two shown unable to change an
output, two not caught, see the targets below), and three margins are thin: the top's static drop
(1.63 % against 1.7 %), flat hold at FF (+0.4 ps by the flat timer, +9.8 ps in sign-off) and the tap
spread (14.3 ps against 20). The RTL is frozen at commit 98b5b5c: a later RTL change names the report,
review or failing test that calls for it.

![Routed top level](runs/age_top_routed.png)

## Targets

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Landed, forwarded and received rate | >= 1000 per mille | 1000 | top sign-off, bench test=workload | 3169251 |
| Receive to forward, first beat | <= 8 cycles | 3 | top sign-off, bench test=workload | 3169251 |
| Partition: setup, SS, extracted, 5 % OCV, func and shift | >= 0 | +27.1 ps | partition sign-off, runs/channel-routed.rst | 3169251 |
| Partition: hold, SS and FF | >= 0 | +12.3 ps (FF) | partition sign-off | 3169251 |
| Partition: insertion delay, skew | <= 600 ps, <= 100 ps | 195.4 ps, 26.3 ps | make age_channel_targets | 3169251 |
| Partition: hold buffers, SLVT share | <= 8 %, <= 35 % | 3.65 %, 3.40 % | make age_channel_targets | 3169251 |
| Partition: static IR drop (estimate, typical-only memory views) | <= 0.8 % | 0.75 % VDD, 0.74 % VSS | partition sign-off | 3169251 |
| Partition utilization | 52 % | 49.8 % placed, 52 % with tree and hold allowance | runs/channel-placed.rst | 384ed90 |
| Plain channels, partition | <= 12 um | 11.998 um between memories | make age_channel_check | 384ed90 |
| Plain channels, top | <= 12 um | 8.160 um (ch2 to a context table copy), g23 6.078 um | make age_top_channels | 3169251 |
| Partition: mutants caught, all / control | >= 26 of 30 / 14 of 20 | 30 / 19 | partition sign-off | 3169251 |
| Top: mutants caught, all / control | >= 85 % / >= 70 % | 28 of 30 / 18 of 20 (two read enables shown equivalent, two open: *Ameland-AGE plan*, section Mutants) | signoff run --only mutants | a62eb47 |
| Coverage, lines / branches | >= 90 % | 99.7 / 99.7 % partition, 99.4 / 99.5 % top | sign-off coverage of both levels | 3169251 |
| Top placed setup, SS, ideal clocks | WNS >= -47 ps | 0.0 ps (lockup latch), flops +31.8 ps | runs/top-placed.rst | 6958782 |
| Top: setup, SS, extracted, func and shift | >= 0 | +49.8 ps | top sign-off, runs/top-routed.rst | 3169251 |
| Top: hold, SS and FF | >= 0 | +27.8 ps (SS), +9.8 ps (FF) | top sign-off | 3169251 |
| Top: slew | Liberty's | no pin over, worst 251.4 ps against 320 ps | top sign-off | 3169251 |
| Flat timing, setup SS, hold SS and FF | >= 0 | +53.4 ps, +27.8 ps, +0.4 ps | make flat-timing, runs/flat-timing.rst | 3169251 |
| Partition port budgets in context, func SS and FF | margin >= 0 | 11.1 ps least (rx_hdr into ch1) | make flat-timing | 3169251 |
| Tap arrival spread, SS / FF | <= 20 ps | 14.3 ps / 14.9 ps | make age_top_taps | 3169251 |
| Top insertion delay, skew | <= 600 ps, <= 100 ps | 315.9 ps mean latency, 32.0 ps skew (sign-off's figures) | top sign-off | 3169251 |
| Top hold buffers, SLVT share | <= 8 %, <= 35 % | 0.53 %, 1.92 % | make age_top_targets | 3169251 |
| Top static IR drop (estimate, typical-only memory views) | <= 1.7 % | 1.63 % VDD, 1.60 % VSS | top sign-off | 3169251 |

## Test and build

The test command, run by CI on every landing:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks on both levels, takes the
partition through synthesis, floorplan and placement (the flow stops on an unconstrained endpoint,
an SDC line that matches nothing, an illegal macro or an unconnected supply pin), checks the placed
partition against its floorplan and scan targets, proves it equal to the RTL, and runs the early
sign-off on both levels.

Other targets: `make synth`, `make age_channel_gds` (the partition to GDS), `make age_top_place`,
`make model` (the protocol models, outside CI), `make sim-bench` (the bench in the four-state
simulator), `make scan-check` and `make reset-check` (scan shift through every chain, four-state
reset check), `make age_channel_targets age_top_targets age_top_taps age_top_channels` (the targets
that sign-off doesn't measure) and `make flat-timing` (both levels timed flat). Make takes each
source's date from its last change in content (`scripts/content_times.py`), so a checkout or a touch
alone redoes no stage.

## What you need

- The `signoff` command, which is the project's sign-off; only SIGNOFF PASS is signed off.
- The synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`,
  which also says which tool runs each step.
- Verilator, OpenROAD, KLayout and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
- `rumur` (Debian package) for `make model`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, memory wrappers, `rtl/macros/` memory models |
| `tb/`, `model/` | top-level testbench, reference model, `model/murphi/` protocol models |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, scan, placement, clock tree and routing scripts and settings |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | the plan, interface, design review and integration notes |
| `runs/` | run table, run records and layout pictures |
