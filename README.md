# Ameland-AGE

Ameland-AGE is the ring all-gather engine of a four-port scale-out NIC. Each of its four channels
takes chunks from one port's RDMA transport, forwards them to the next rank of the ring on the
same port and lands them in host memory through two 512-bit AXI4 write ports, one beat of 256 bits
a cycle in, forwarded and landed. It is built in ASAP7 at 1.0625 GHz as four copies of one hardened
channel partition (`age_channel`, 32 step slots, nine SRAM macros) and a top level (`age_top`, an L
around the transport's retransmit buffer, three SRAM macros).

![Placed top level](runs/age_top_placed.png)

**Status: not signed off.** Both levels are synthesized and placed at the 0.941 ns clock, and the
partition has a first clock tree and route. No whole sign-off run has been made yet; the open
items stand in `signoff/pending`.

## Targets

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Landed, forwarded and received rate | >= 1000 per mille | 1000 | bench, test=workload | 3a18402 |
| Receive to forward, first beat | <= 8 cycles | 3 | bench, test=workload | 3a18402 |
| Partition placed setup, SS, ideal clocks | WNS >= -47 ps | +72.1 ps | runs/channel-placed.rst | 384ed90 |
| Top placed setup, SS, ideal clocks | WNS >= -47 ps | 0.0 ps | runs/top-placed.rst | cd12515 |
| Partition utilization | 52 % | 49.8 % placed, 52 % with tree and hold allowance | runs/channel-placed.rst | 384ed90 |
| Plain channels | <= 12 um | 11.998 um (partition) | make age_channel_check | 384ed90 |
| Mutants caught, all / control | >= 85 % / 70 % | see runs/ | signoff --only mutants | |
| Setup and hold, SS and FF, extracted, flat | >= 0 | not run | | |
| Insertion delay, skew, tap spread | 600 / 100 / 20 ps | not run | | |
| Hold buffers, SLVT share | 8 % / 35 % | not run | | |
| Static IR drop, partition / top | 0.8 % / 1.7 % | not run by sign-off | | |

## Test and build

The test command, run by CI on every landing:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks on both levels, takes the
partition through synthesis, floorplan and placement (the flow stops on an unconstrained endpoint,
an SDC line that matches nothing, an illegal macro or an unconnected supply pin), checks the placed
partition against its floorplan and scan targets, proves it equal to the RTL, and runs the early
sign-off on both levels.

Other targets: `make synth`, `make age_channel_place`, `make age_top_place`, `make model` (the
protocol models, outside CI), `make sim-bench` (the bench in the four-state simulator).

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
