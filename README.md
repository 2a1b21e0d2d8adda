# Ameland-AGE

Ameland-AGE is the ring all-gather engine of a four-port scale-out NIC. Each of its four channels
takes chunks from one port's RDMA transport, forwards them to the next rank of the ring on the
same port and lands them in host memory through two 512-bit AXI4 write ports, one beat of 256 bits
a cycle in, forwarded and landed. It is built in ASAP7 at 1.0625 GHz as four copies of one hardened
channel partition (`age_channel`, 32 step slots, nine SRAM macros) and a top level (`age_top`, an L
around the transport's retransmit buffer, three SRAM macros).

**Status: release 1.0, signed off; release 1.1 built, not signed off; release 1.2 (64 step slots)
built, not signed off.**

Release 1.0 is commit 5081313, which records its release run (run 2 in runs/make-signoff.rst, a
fresh clone of 6bbfc81 with SIGNOFF PASS at both levels). Since then its shift constraints time the
registers behind clock gates, which made sign-off require a buffer at the top's `scan_en` port, and
its top's ECO stage now inserts one there (commit 7b4b051). The partition and the top up to its
clock tree are as released (same DEFs); the top's ECO stage and the stages after it differ. `make
signoff SIGNOFF_ARGS=--release` from a fresh clone of 7b4b051 gave SIGNOFF PASS at both levels, with
the release's planted faults caught and every own check passing (run 5 in runs/make-signoff.rst, 24
December). Two clean builds of one commit give identical netlists, DEFs and extractions at both
levels (runs/repeatable-builds.rst). Paths into the memories, power and IR drop rest on the
memories' typical-only views and are estimates. The RTL of release 1.0 is frozen at commit 98b5b5c.

Release 1.1 lets a credit token carry the credits of two slots, so that forwarding with every credit
crossing ports rises from 721 to about 950 beats per 1,000 cycles. Its partition is a functional ECO
of release 1.0's routed partition: the RTL and bench changes are patches in `eco/`, and `make
signoff-eco` rebuilds release 1.0's partition, applies the patches and the ECO stage, lays out
release 1.1's top afresh on release 1.0's outline (`flow/age_top_eco`), and signs off both levels
with configurations of their own (`signoff/age_channel_eco.toml`, `signoff/age_top_eco.toml`).
Release 1.1 and release 1.2 carry the landing repair, `eco/landing.patch`: each landing port keeps
AW and W queues of its own, so that a slave that waits for one valid before the other ready still
takes one write a cycle, as long as it takes each W no later than the cycle after its AW handshake
and each AW no later than the cycle after its W handshake, and each copy of the context table serves
the channels of one port. The shift constraints of both levels hold the scan flops' enables at 1
instead of `scan_en`, so that the registers behind clock gates are timed in shift. Release 1.1 was
commit f98989d before the repair, with release 1.0's top layout unchanged;
`scripts/check_unchanged.sh`, which compared the two, runs in `make eco-top-targets` at commit
aabdaa4. Release 1.1 is not signed off: the crossing run's target of 1000 per mille is not met. The
section Release 1.1 below gives its figures.

Release 1.2 is a derivative with 64 step slots laid out afresh at both levels (`make signoff-s64`,
configurations `signoff/age_channel_s64.toml` and `signoff/age_top_s64.toml`), with the landing
repair and the outlines of its RTL freeze among its locked limits. It was commit 220dd7a before the
repair. Release 1.2 is not signed off, because the crossing run forwards 948 beats per 1,000
cycles against a target of 1000. Both levels fail only on that goal, which is pending, and the
top's levels item fails only because the partition's report does; every other check of both
sign-offs and every own check passes. The section Release 1.2 below gives its figures.

![Routed top level](runs/age_top_routed.png)

## Targets

Every figure is from `make signoff` run 5 of commit 7b4b051 (runs/make-signoff.rst) unless the row
names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Landed, forwarded and received rate | >= 1000 per mille | 1000 | bench run workload, both sign-offs |
| Receive to forward, first beat | <= 8 cycles | 3 | bench run workload, both sign-offs |
| Partition: setup, SS, extracted, 5 % OCV, func and shift | >= 0 | +27.1 ps | partition sign-off |
| Partition: hold, SS and FF | >= 0 | +35.0 ps (SS), +12.3 ps (FF) | partition sign-off |
| Partition: insertion delay, skew | <= 600 ps, <= 100 ps | 195.4 ps, 26.3 ps | make age_channel_targets |
| Partition: hold buffers, SLVT share | <= 8 %, <= 35 % | 3.65 %, 3.40 % | make age_channel_targets |
| Partition utilization, routed | 52 % | 52.28 % (cells, taps and macros over the core) | make age_channel_targets |
| Partition outline | <= 12,664 um2 | 12,663 um2 (115.236 x 109.890 um) | partition sign-off |
| Partition: static IR drop (estimate) | <= 0.8 % | 0.75 % VDD, 0.74 % VSS | partition sign-off |
| Plain channels, partition | <= 12 um | 11.998 um between memories | make age_channel_check |
| Plain channels, top | <= 12 um | 8.160 um (ch2 to a context table copy) | make age_top_channels |
| Top: setup, SS, extracted, func and shift | >= 0 | +60.8 ps | top sign-off |
| Top: hold, SS and FF | >= 0 | +36.3 ps (SS), +8.8 ps (FF) | top sign-off |
| Top: slew | Liberty's 320 ps | no pin over, worst 282.2 ps at SS at the scan enable's port buffer | top sign-off |
| Top insertion delay, skew | <= 600 ps, <= 100 ps | 320.5 ps mean latency at SS, 38.0 ps skew | top sign-off |
| Tap arrival spread, SS / FF | <= 20 ps | 10.6 ps / 11.5 ps (runs/taps.rst) | make age_top_taps |
| Top hold buffers, SLVT share | <= 8 %, <= 35 % | 0.63 %, 1.52 % | make age_top_targets |
| Top outline | <= 142,030 um2 | 142,030 um2 bounding box, an L of 81,763 um2 | top sign-off |
| Top static IR drop (estimate) | <= 1.7 % | 1.63 % VDD, 1.60 % VSS | top sign-off |
| Flat timing, setup SS, hold SS and FF | >= 0 | +53.4 ps, +21.5 ps, +4.2 ps | make flat-timing |
| Partition port budgets in context | margin >= 0 | 4.4 ps least (u_ch0/lnd_data[105], func_FF) | make flat-timing |
| Scan shift through every chain, four-state reset | pass | pass, 10,481 of 10,481 flops of the routed top on its chains | make scan-check, make reset-check |
| Mutants caught, partition, all / control | >= 85 % / >= 70 % | 30 of 30 / 19 of 20 (the survivor shown unable to change an output) | partition sign-off |
| Mutants caught, top, all / control | >= 85 % / >= 70 % | 28 of 30 / 19 of 20 | top sign-off |
| Coverage, lines / branches | >= 90 % | 99.75 / 99.73 % partition, 99.45 / 99.45 % top | both sign-offs |

### Open

- Forwarding with every credit crossing ports settles at 721 beats per 1,000 cycles with two-beat
  chunks (bench run crossing). Each node injects one ring token in five cycles and a token carries
  about two credits, which bounds the rate at 738 per mille on average. No local change that keeps
  every node's share of the ring reaches one beat a cycle with this traffic. *Ameland-AGE plan*,
  section Rate with crossing credits, gives the arithmetic, and *Ameland-AGE interface*, section
  Sideband ring, the bound for integrators.
- Mutants: two read enables held at 1 and lane 2's `lnd_ready` without its reset survive at the
  top, and `!in_chunk` stuck at 1 in the partition. *Ameland-AGE plan*, section Mutants, shows that
  none can change a port. The last needs a reset of at least four cycles, which the interface
  requires.
- Thin margins, each explained in *Ameland-AGE plan*, section Margins: the top's static drop
  (1.63 % against 1.7 %), flat hold at FF (+4.2 ps) and the least port budget margin
  (4.4 ps).

## Release 1.1

Figures of the fresh-clone `make signoff-eco SIGNOFF_ARGS=--record` run of commit 0cfd3b1
(runs/layout-repairs.rst) unless the row names another run. Both levels are SIGNOFF OPEN on items
of the pending list only: the crossing goal and, at the top, the levels item, which fails only on
that goal of the partition. `make signoff-eco SIGNOFF_ARGS=--release` from a fresh clone of 7b4b051
(runs/release-runs.rst, 24 December) built the same DEFs, met every figure of the record within its
bar and caught the release's planted faults; its verdicts are SIGNOFF FAIL on the same two items,
since a release run takes no pending item.

| Figure | Limit | Release 1.1 | Run |
|---|---|---|---|
| Crossing run: forwarded, landed, received | >= 1000 per mille | 948 (not met, pending) | bench run crossing, both sign-offs |
| Other bench goals (rate, latency, recovered, config) | as release 1.0 | 1000, 3 cycles, 1000, 1000 | both sign-offs |
| Landing behind AXI4 dependencies, lone channel on a port | 1000 per mille | 1000, 1000 | bench runs landing_order, landing_map |
| Partition cells added, removed, resized, moved | only the patch | 4,306, 3,252, 1,117, 0 | partition sign-off, frozen |
| Partition utilization, routed | 52 +- 1 % | 52.92 % | own targets |
| Partition setup SS, hold FF, func and shift | >= 0 | +7.0 ps, +9.9 ps (shift +10.4 ps with the gated registers timed) | partition sign-off |
| Partition hold buffers, SLVT share | <= 8 %, <= 35 % | 2.91 %, 6.43 % | own targets |
| Partition insertion delay, skew | <= 600 ps, <= 100 ps | 195.9 ps, 26.5 ps | own targets |
| Top: cells, registers at synthesis | - | 38,540, 12,891 | top sign-off |
| Top setup SS, hold SS and FF | >= 0 | +35.9 ps, +31.3 ps, +10.8 ps | top sign-off |
| Top slew | Liberty's 320 ps | no pin over, worst 305.9 ps at SS | top sign-off |
| Top insertion delay, tap spread SS / FF | <= 600 ps, <= 20 ps | 340.9 ps, 14.9 / 14.8 ps | own targets |
| Top hold buffers, SLVT share, plain channels | <= 8 %, <= 35 %, <= 12 um | 0.43 %, 4.74 %, 8.160 um | own targets |
| Flat timing: setup SS, hold FF, least port budget margin | >= 0 | +25.7 ps, +1.8 ps, 3.5 ps (u_ch0/scan_out[1], func_FF) | flat timing |
| Power, partition and top (estimates) | - | 67.78 mW, 332.96 mW | both sign-offs |
| Static IR drop, partition and top (estimates) | <= 0.8 %, <= 1.7 % | 0.752 %, 1.635 % | both sign-offs |
| Mutants, partition and top, all / control | >= 85 % / >= 70 % | 30 of 30 / 19 of 20, 28 of 30 / 19 of 20 | both sign-offs |
| Coverage, lines and branches | >= 90 % | 100 % at both levels | both sign-offs |
| Scan shift, four-state reset | pass | pass, 12,891 of 12,891 top flops on the chains | own checks |

![Routed top of release 1.1](runs/age_top_eco_routed.png)

`make drc-seeds-eco` on the build of the release run of 7b4b051 passed: sign-off's DRC with seeds 2
and 3 finds 0 violations on both layouts (runs/release-runs.rst). `make views-eco` on the
record run's build passed: the views' extractions equal sign-off's within 0.1 %, and every Liberty
view, shift views included, times its ports within 2 ps of the routed layout (largest 1.84 ps).

Open items of release 1.1:

- The crossing run forwards 948 beats per 1,000 cycles, not 1000, where its next rank merges the due
  credits of one slot and step into one packet while its lane is busy. It misses the target after
  three attempts: larger injection shares and merge tables at release 1.0, the two-slot token of
  release 1.1, and runs of the injection share and initial credit on scratch copies of 1.1
  (runs/crossing-attempts.rst). A slot stalls at the head-of-line check when all 12 of its credits,
  as many as five open steps may hold in the next rank's 128-beat buffer, are out on a round trip of
  about 59 cycles (*Ameland-AGE plan*, section Rate with crossing credits).
- Flat hold at FF is +1.8 ps (`rst_n` into the reset synchronizer's first stage), and the least
  port budget margin 3.5 ps (ch0's `scan_out[1]` at FF).
- The partition's setup margin is +7.0 ps, on the path from `rx_ctl_valid` into the control lane's
  output register (runs/release-1-1.rst, section Setup margin of the partition).

## Release 1.2

Release 1.2 is a derivative of release 1.1 with 64 step slots (`age_channel_s64`, `age_top_s64`),
for rings with more overlapping steps, laid out afresh at both levels on larger outlines
(*Ameland-AGE plan*, section Derivative with 64 step slots). Its sources are release 1.0's with the
patches of `eco/` and the derivative's own patch, `derivative/s64.patch`, applied by `make
s64-src`. Beyond the parameter, its RTL leaves out the slot range checks at 64 slots, sends waiting
closed slots oldest first through a 64-entry queue, and loads the skid buffers' output register
whenever it is free, which takes `rx_ctl_valid` off the lane register's enable. The derivative's RTL
is frozen at commit b0df752, the last change to its RTL (then in `derivative/rtl.patch`, since
joined with the bench's patch into `derivative/s64.patch`); an RTL change after it needs a reason
from a report, a review or a failing test. The landing repair is such a change: bench runs that fail
before it and pass after it. The outlines that go with it are the partition's die of
129.384 x 123.390 um (15,965 um2) and the top's L, a 432.432 x 404.544 um box (174,938 um2) less a
294.912 x 252.864 um notch, which leaves 100,365 um2.

Release 1.2 carries the landing repair and is not signed off, because the crossing run's target of
1000 per mille is not met. A fresh clone of 0cfd3b1 ran `make signoff-s64 SIGNOFF_ARGS=--record`
(runs/layout-repairs.rst, 01:25 to 02:42 UTC on 24 December): both levels are SIGNOFF OPEN on items
of the pending list only, the crossing goal and, at the top, the levels item, which fails only on
that goal of the partition. The locked outline goals pass (15,965 and 174,938 um2), and every own
check and all four sessions of flat timing pass. `make signoff-s64 SIGNOFF_ARGS=--release` from a
fresh clone of dbf0456 (runs/release-runs.rst, 05:08 to 06:56 UTC on 24 December) built the same
DEFs, met every figure of the record within its bar and caught the release's planted faults; its
verdicts are SIGNOFF FAIL on the same two items, since a release run takes no pending item. The
figures below are the record run's unless the row names another.

Closed for release 1.2: every target in the table below except the crossing run. Open: the crossing
run (pending, so release 1.2 is not signed off) and the items listed after the table.

![Routed top of release 1.2](runs/age_top_s64_routed.png)

| Target | Limit | Release 1.2 | Run |
|---|---|---|---|
| Landed, forwarded and received rate | >= 1000 per mille | 1000 | bench run workload, both sign-offs |
| Landing behind AXI4 dependencies, lone channel on a port | 1000 per mille | 1000, 1000 | bench runs landing_order, landing_map |
| Crossing run | >= 1000 per mille | 948 (not met, pending) | bench run crossing, both sign-offs |
| Receive to forward, first beat | <= 8 cycles | 3 | bench run workload, both sign-offs |
| Partition outline | <= 15,965 um2 | 15,965 um2 (129.384 x 123.390 um) | partition sign-off |
| Partition setup SS, func and shift | >= 0 | +21.3 ps (shift +2,886 ps) | partition sign-off |
| Partition hold, SS and FF, func and shift | >= 0 | +28.4 ps (SS), +11.0 ps (FF) | partition sign-off |
| Partition insertion delay, skew | <= 600 ps, <= 100 ps | 205.1 ps, 27.5 ps | own targets |
| Partition hold buffers, SLVT share | <= 8 %, <= 35 % | 3.71 %, 5.86 % | own targets |
| Partition utilization, routed | 52 +- 1 % | 52.12 % | partition sign-off |
| Partition static IR drop (estimate) | <= 0.8 % | 0.752 % VDD, 0.745 % VSS | partition sign-off |
| Top outline | <= 174,938 um2 | 174,938 um2 bounding box | top sign-off |
| Top setup SS | >= 0 | +34.1 ps, at a scan lockup latch before ch2; +141.3 ps at TT | top sign-off |
| Top hold, SS and FF | >= 0 | +37.6 ps (SS), +9.5 ps (FF) | top sign-off |
| Top slew | Liberty's 320 ps | no pin over, worst 299.8 ps at the scan enable's port buffer | top sign-off |
| Top insertion delay, tap spread SS / FF | <= 600 ps, <= 20 ps | 343.9 ps, 11.8 / 12.4 ps | own targets |
| Top hold buffers, SLVT share, plain channels | <= 8 %, <= 35 %, <= 12 um | 0.51 %, 0.52 %, 8.112 um | own targets |
| Top static IR drop (estimate) | <= 1.7 % | 1.637 % VDD, 1.415 % VSS | top sign-off |
| Power, partition and top (estimates) | - | 70.07 mW, 341.21 mW | both sign-offs |
| Flat setup SS, hold SS and FF | >= 0 | +29.4 ps at the same lockup latch, +28.4 ps, +9.5 ps | flat timing |
| Partition port budgets in context | margin >= 0 | 11.8 ps least (u_ch0/lnd_data[30], func_FF), 13.4 ps on ch1's scan_out at SS | flat timing |
| Scan shift, four-state reset | pass | pass, 12,891 top flops and 8,981 a partition on the chains | own checks |
| Mutants, partition and top, all / control | >= 85 % / >= 70 % | 30 of 30 / 19 of 20, 28 of 30 / 19 of 20 | both sign-offs |
| Coverage, lines and branches | >= 90 % | 100 % at both levels | both sign-offs |
| Views against the routed layouts | within 2 ps | every figure but one known miss of the view writer: cq_ready setup in the top's two fast views, 3.33 ps optimistic; largest other 1.89 ps; SPEF within 0.1 % | make views-s64 on the release run's build of dbf0456 |
| DRC, seeds 2 and 3 | 0 | 0 at both levels | make drc-seeds-s64 on the release run's build of dbf0456 |

Open items and known limits of release 1.2:

- The crossing run gives 948 per mille, as release 1.1, with the same next rank, which merges the
  due credits of one slot and step into one packet while its lane is busy. More slots widen
  neither the next rank's window nor the injection share, so release 1.1's three attempts and
  cause hold (`signoff/pending`).
- The top's Liberty views at the fast corner, in func and shift, read the setup of `cq_ready` 3.33
  ps better than the routed top (-4.08 against -0.75 ps). The worst path from that port runs through
  a full adder's arc from `CON` to `SN`, which the view writer leaves out: with those arcs disabled
  the routed top gives the view's figure. `make views-s64` lists the two figures as known
  (`S64_VIEWS_KNOWN` in `flow/s64_targets.mk`) and fails if they come within 2 ps, and the
  integration notes, section Derivative with 64 step slots, give the integrator the margin to take.
- The scan hop from ch1 to the lockup latches before ch2 runs about 430 um. It meets ch1's output
  budget only because the top's ECO times those latches without borrowing and repairs setup to
  35 ps (`ECO_LOCKUP_NO_BORROW`, `ECO_SETUP_MARGIN` in `flow/age_top_s64/config.mk`), with 13.4 ps
  of margin left.

Open items of both releases:

- Both tops' general draws leave the two memory read enables of release 1.0 alive, and the control
  draw leaves port 0's AW queue reset (`rtl/age_lane.sv`, lane 2's `lnd_ready`). The context-table
  arbiter's mutant that survived the record runs of ca3f04c and c6dac48 is now caught by
  landing_map, which visits all 16 port maps (runs/layout-repairs.rst).
- The bench's traffic engine opens a slot only when another stops sending, so when the five slots
  it sends from end within an open's settle time, rx idles: seen in the four-state simulator as 999
  per mille in the workload run at seed 1 with the repaired sources (rx_ready high throughout),
  while the sign-off bench gives 1000. A change that opens slots earlier was tried on a scratch
  copy (1000 in both simulators, crossing figures up by 20 to 26 per mille, since the old engine
  also starved the crossing run) and is not in the bench, because it changes every recorded
  crossing figure.

## Test and build

The test command, run by CI on every landing:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks on both levels, the bench,
coverage and mutants of release 1.1's partition on the patched sources, and those of both release
1.2 levels on the derivative's sources (`make s64-bench`). It takes the
partition through synthesis, floorplan and placement (the flow stops on an unconstrained endpoint,
an SDC line that matches nothing, an illegal macro or an unconnected supply pin), checks the placed
partition against its floorplan and scan targets, proves it equal to the RTL, and runs the early
sign-off on both levels and on both release 1.2 levels' synthesized netlists (`make early-s64`). From a clean checkout of commit 4bc94f3, with an empty HOME, `.ci/run` passed in
17.6 minutes on this 15-core machine while other runs used about eight of its cores. A clean
checkout of a5ca088 failed once in the sign-off command's mutation check, which could not start a
bench ("Text file busy") while a release run loaded the machine, and passed when run again. A
clean checkout of de3556f passed in 10 minutes on the otherwise idle machine. With release 1.2's
checks, a clean checkout of bc6a44b passed in 20.6 minutes on the nearly idle machine, of which the
derivative top's mutants take about six; all of it runs on every landing. A clean checkout of
6d2daee, with the derivative's two patches joined into one, passed in 24.1 minutes while a sign-off
run used six to eight of the cores beside it. With the landing repair and the layout repairs, a clean checkout of
0f73d85 passed in 22 minutes on the otherwise idle machine, and one of 3fec607 in 21 minutes.

The sign-off of every level, outside CI:

    make signoff

From a clean checkout it builds both levels to GDS with their ECOs, runs the sign-off command's
whole run on the partition and then on the top, runs the project's own checks (scan shift through
every chain, the four-state reset check, flat timing with the partition port budgets, and the
floorplan, insertion delay, skew, hold buffer, SLVT, utilization, tap spread and channel width
targets), and ends with a summary in `build/signoff-run/summary.txt`. It fails on any failed step,
verdict or check. `SIGNOFF_ARGS=--release` or `--record` is passed to both sign-off runs (one of
the two, since a release compares its figures with the record). A run takes
between one and two hours on a 15-core machine, depending on its load (55 minutes to 2 h 6 min in
the recorded runs). `make views` then builds the hand-off views from the routed
databases into `build/views/` (GDS, LEF, Liberty at three corners, netlists, SPEF and SDC by mode),
as *Ameland-AGE integration notes*, section Views, describes.

Release 1.1, outside CI:

    make signoff-eco SIGNOFF_ARGS=--release

From a clean checkout it rebuilds release 1.0's partition, applies the patches in `eco/` to a copy
of the sources (`make eco-src`, into `build/eco/src/`), synthesizes the patched partition and top,
runs the ECO stage on release 1.0's routed partition (`make age_channel_eco_gds`, into
`build/pnr/age_channel_eco/`), writes the changed partition's views, lays out the 1.1 top around
them to GDS and the flat GDS (`make eco-top-gds`, into `build/pnr/age_top_eco/`), signs off both
1.1 configurations, runs the own checks on the 1.1 layouts and flat timing on both levels'
sign-off extractions, and ends with a summary in `build/signoff-run-eco/summary.txt`. The
fresh-clone run of 0cfd3b1 took 62 minutes beside another release's run (runs/layout-repairs.rst).
`make views-eco` then builds the 1.1 views into `build/views_eco/`, and `make drc-seeds-eco` runs
sign-off's DRC of both 1.1 layouts on the windows of seeds 2 and 3.

Release 1.2, outside CI:

    make signoff-s64 SIGNOFF_ARGS=--release

From a clean checkout it builds both 64-slot levels to GDS and the flat GDS (`build/s64/`), signs
off `signoff/age_channel_s64.toml` while the own checks run beside it, then
`signoff/age_top_s64.toml`, then flat timing on both sign-off extractions, and ends with a summary
in `build/signoff-run-s64/summary.txt` (73 to 93 minutes in runs/release-1-2.rst, 77 in
runs/layout-repairs.rst, 107 beside release 1.0's run in runs/release-runs.rst). `make views-s64`
and `make drc-seeds-s64` then build the 1.2 views into `build/views_s64/` and run sign-off's DRC on
the windows of seeds 2 and 3.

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
| `runs/` | run table, run records and layout pictures (a build draws its pictures in `build/pictures/`, and `make record-pictures` copies them here for a record) |
