Landing repair, shift constraints and release 1.2's outline goals
=================================================================

Three faults of releases 1.1 and 1.2 were mended together, and both releases were laid out and
signed off again.

- The W of a landing write entered a two-entry skid at its grant, and its address left five stages
  later. Behind a slave that waits for ``AWVALID`` before ``WREADY`` each channel landed 250 beats
  per 1,000 cycles. Each port now keeps AW and W queues of four and five places, taken at the pick
  and given back a cycle after the handshake, and the address takes one stage after the grant.
- Each copy of the context table served a fixed pair of channels, so a channel whose partner used
  the other port lost pairs to read collisions (668 per mille alone on a port). Copy k now serves
  the channels of port k.
- The shift constraints held ``scan_en`` at 1, so every register behind a clock gate went untimed
  in shift (4,862 unconstrained endpoints in the routed 64-slot partition). The constant now goes
  on the scan flops' enable pins alone.

The bench runs landing_order and landing_map fail on the sources before the repair (250 per mille,
and 668 for the lone channel) and pass after it. Release 1.2's locked limits gained its outlines as
goals (15,965 and 174,938 um2).

What failed on the way
----------------------

=====================================  ==============================================================
Try                                    Result
=====================================  ==============================================================
Nine W and eight AW places, address    64-slot top placed at -956 ps, 18,075 registers, global route
five stages behind (5394b40)           overflow on 461,713 gcell edges: stopped
Address in one stage, five and four    routed, but each gated clock drove 514 flops unbuffered: hold
places, a clock gate an entry          -345 ps at 9,199 endpoints, setup -97.5 ps (64-slot top); the
(b5e698e)                              1.1 top the same (runs/top-eco.rst)
Entries on enables (0d13eca)           64-slot top: cells left outside the corner region at density
                                       0.45, legalizing moved them up to 347 um, route overflowed;
                                       density 0.62 (dd67e06) routes clean with no violation left
Record run of 6b101fc                  partition: port_buffers failed on ``scan_en``, which now
                                       switches in shift and drove a scan flop from the port; top the
                                       same
Record run of 18fd2e5                  partition OPEN; top slew 323.9 ps at the new ``scan_en``
                                       buffer, 140 um from its port (c6dac48 stands it at the port)
First record run of ca3f04c (1.1)      partition's fault scan_enable_tied_low named release 1.0's top
                                       DEF (ca3f04c mends it); the top's sign-off was killed for
                                       memory beside two other runs and was run again by hand with
                                       the same command
=====================================  ==============================================================

Release 1.1, record run of ca3f04c
----------------------------------

``make signoff-eco SIGNOFF_ARGS=--record`` from a fresh clone of ca3f04c, 20:24 to 21:38 UTC on
23 December. The top's sign-off step was killed by the kernel for memory at 20:46 while another
release's sign-off ran beside it; it and flat timing were then run by hand with the script's
commands on the same build. Summary::

    age_channel_eco: SIGNOFF OPEN, 34 checks, not passed: goals
      setup WNS 6.99 ps, hold WNS 9.89 ps, static IR drop 0.75 %, power 67.77 mW,
      utilisation 52.92 %, mutants 100 % / 95 %, crossing rate 948 per mille
    age_top_eco: SIGNOFF FAIL, 34 checks, not passed: electrical levels goals
      setup WNS 52.32 ps, hold WNS 10.01 ps, static IR drop 1.63 %, power 332.68 mW,
      die area 142029.88 um2, mutants 90 % / 95 %, crossing rate 948 per mille
    flat: func FF hold +0.8 ps, scan_in[6] -> u_xbar.g_lane[3].u_lane.spare_data[61]
    flat: func SS setup +25.7 ps; least port budget margin 6.7 ps at u_ch0/scan_out[0] (func_FF)

The top's electrical check fails on slew (``signoff/pending``)::

    fail slew/func/SS: 8 pins over; worst _56391_/A2 0.3421 ns (at most 0.32), remap10165/A2 0.3412 ns
    fail slew/func/TT: 2 pins over; worst remap10165/A2 0.3234 ns (at most 0.32)

The two worst nets are driven by BUFx8 buffers that the timing ECO put in g23 (at y = 251 um) and
reach loads under ch2's south edge (y = 135 um), about 116 um across ch2, where no row takes a
repeater. u_ch3/rst_n (324.3 ps) crosses ch2 in the same way. The fix, the wires on M7 or the loads
pulled to the corner's north edge, was not tried. Both DEFs of this run equal those of the working
build at c6dac48 byte for byte (partition e75fcc8972083fe9, top 8aa3da33f7883e9a), so the later
flow changes, which only release 1.2 switches on, leave release 1.1 as it is. Views and the DRC
seeds were not run on these layouts. The partition's shift hold at FF, now with the gated
registers, is +10.4 ps.

Release 1.2, record run of c6dac48
----------------------------------

``make signoff-s64 SIGNOFF_ARGS=--record`` from a fresh clone of c6dac48, 20:50 to 22:12 UTC on
23 December, beside release 1.1's run. The clone and its build were those of the stopped run of
18fd2e5, pulled forward, so only the top's ECO stage and what follows it were redone, and the
summary counts the earlier run's ``runs/signoff.csv`` as an uncommitted change. Both levels are
SIGNOFF OPEN on pending items only::

    SIGNOFF OPEN age_channel_s64 (not signed off): 28 passed; open: goals
    SIGNOFF OPEN age_top_s64 (not signed off): 28 passed; open: levels, goals
    figures (top): bench_crossing_rate_permille=948 synth_cells=38540 die_area_um2=1.7494e+05

=====================================  ======================  ==========================
Figure                                 Before (220dd7a)        With the repair (c6dac48)
=====================================  ======================  ==========================
Partition setup SS, hold FF            +21.3 ps, +11.0 ps      +21.3 ps, +11.0 ps
Partition power, IR drop (estimates)   70.20 mW, 0.752 %       70.07 mW, 0.752 %
Top setup SS                           +48.4 ps                0.0 ps at a lockup latch
                                                               that borrows; +128.8 at TT
Top hold SS, FF                        +14.0 ps, +8.1 ps       +37.6 ps, +9.5 ps
Top power, IR drop (estimates)         338.23 mW, 1.641 %      341.21 mW, 1.637 %
Top slew, worst                        below 320 ps            295.3 ps
Top mutants, all / control             28 of 30, 19 of 20      27 of 30, 19 of 20
Crossing run                           952                     948
=====================================  ======================  ==========================

The new survivor of the top's general draw holds bit 0 of a rotated candidate index of the context
table's arbiter at 1; the control draw's survivor is now port 0's AW queue reset. The top's own
checks: hold buffers 0.51 %, SLVT 0.50 %, plain channels 8.112 um, tap spread 11.8 / 12.4 ps,
insertion 343.9 / 217.0 ps. The partition's: insertion 205.1 ps, skew 27.5 ps, hold buffers
3.71 %, SLVT 5.86 %, utilization 52.12 %. Views and the DRC seeds were not run on these layouts.

Flat timing on both sign-off extractions passes in shift at SS and FF and in func at FF, and fails
in func at SS on one port budget (``flat_timing_s64`` in ``signoff/pending``)::

    flat: func_SS  budget u_ch1 output max   770 ps:    8 pins,   0 without arrival, worst margin    -8.7 ps at u_ch1/scan_out[3]
    flat: func_SS FAIL, output max budget of u_ch1 missed by 8.7 ps at u_ch1/scan_out[3]
    func FF hold +9.5 ps; func SS setup +0.0 ps (u_ch1 -> scan_lockup_5_u_ch2/D, a latch that borrows)

ch1's chains leave it at the east end of the south arm for the lockup latches before ch2 in the west
arm (scan_lockup_*_u_ch2 at x = 8 um), about 350 um away; the other partitions' scan outputs keep
137 to 190 ps of margin. Before the repair the least margin was 8.1 ps at u_ch3/rx_hdr[25]. No
repair of this hop was tried.
