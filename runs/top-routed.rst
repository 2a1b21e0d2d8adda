Top to GDS and its first whole sign-off
=======================================

The top was taken from placement through its H-tree, the tree below its own tap, routing on M2 to
M7, an ECO stage and fill to GDS, with the four partitions as their routed views (layout of commit
13ee3a6, ``make age_top_gds age_top_flat age_top_taps``). Every tap is reached through four
BUFx12f stages on M6 and M7 at twice the width and spacing. On routed wires the west arm came out
26 ps late, mostly from coupling on its M7 run beside the supply straps, so the ECO stage moves each
early arm's detour buffer and routes it again, in three rounds, on extracted wires.

=====  ==========  ==========
Tap    SS (ps)     FF (ps)
=====  ==========  ==========
ch0    176.4       115.3
ch1    174.0       113.1
ch2    177.4       118.5
ch3    176.9       118.2
top    170.2       111.2
=====  ==========  ==========

The spread is 7.2 ps at SS and 7.3 ps at FF (limit 20). The top's own registers sit 178 ps below
its tap, against the partitions' 176 ps, so no balance buffers were needed. Hold buffers are 0.48 %
of the top's cell area and SLVT cells 2.3 %.

=====================  =======  =====  ======  ========  ======  ==========
Stage                  WNS      TNS    Hold    Overflow  Router  Area (um2)
                                                         DRC
=====================  =======  =====  ======  ========  ======  ==========
Tree, before repair    -16.8    -34.4  -45.6   -         -       -
Tree, repaired         0.0      0      +10.0   -         -       58,894
Route, extracted       0.0      0      +10.7   0         0       58,952
ECO                    0.0      0      +8.3    -         0       58,952
=====================  =======  =====  ======  ========  ======  ==========

The 0.0 ps is time that the scan lockup latches from ch1's chains into ch2 borrow, on a path that
only shifts at 200 MHz.

The whole run ``signoff run signoff/age_top.toml`` on this layout (09:43 to 10:13) passed 25 checks,
slack (setup 0.0 ps at SS at the latch, hold +7.9 ps at FF), clocks, electrical, routing, drc, lvs,
power, mutants, coverage, gatesim and levels among them, and failed five::

    FAIL  structure  32 latches not listed under [[allow]] what = "latch": scan_lockup_0_u_ch0 ...
                     28 constant outputs not listed: lnd0_awburst[0], lnd0_awburst[1], lnd0_awlen[0] ...
    FAIL  equiv      32 of 1932 macro inputs differ from the synthesised netlist: u_ch3/scan_in[0] ...
    FAIL  rtl        32 of 1932 macro inputs differ from the RTL: u_ch3/scan_in[0] ...
    FAIL  ir         drop/VDD: 2.4916 % (at most 1.7), 17.4 mV at u_ch1 (314.226, 73.924)
                     drop/VSS: 2.5953 % (at most 1.7), 18.2 mV at u_ch3 (57.618, 307.588)
    ERROR record     runs/signoff.csv has no row for age_top

The configuration now allows the fixed AXI fields (AWLEN, AWSIZE, AWBURST, WLAST) and the lockup
latches with their reasons, and holds the partitions' scan inputs at 0 in the logic checks, since
the layout feeds them from the lockup latches and they act only in shift. ``--only
structure,equiv,rtl`` then passed on the same layout (commit f4bd811). The drop is the current of
the four partitions and their memories, about 286 mW, fed through the top's M7, M8 and M9 over the
partitions; the worst points are the centres of the far partitions. That remains open.

Flat timing across both levels passed in every session (runs/flat-timing.rst). Figures that rest
on the memories' typical-only views are estimates.

Grid rebuilt for the drop
-------------------------

The drop was traced segment by segment in the run's current files: half of it was the M6 run from
a partition's centre, where sign-off feeds its current, to the nearest top M7 strap, and most of
the rest was M8. Each partition now has M7 straps of its own every 2.7 um with a pair beside its
centre, and M8 straps every 6 um (commit ab713a8). The top was rebuilt from the grid through GDS
(route: 0 violations, setup +24.9 ps, hold +10.5 ps in the flow's own two-corner timer), and the
whole run ``signoff run signoff/age_top.toml --record`` on that layout (11:04 to 11:31) ended::

    PASS  ir           drop/VDD 1.6296 % (at most 1.7), drop/VSS 1.5983 %
    FAIL  slack        hold/func/FF: -0.006116 ns, rx2_ctl_data[44] to u_ch2/rx_ctl_data[44];
                       150 of 22742 endpoints miss, by 0.304 ns in all (hold/shift/FF the same)
    FAIL  electrical   slew/func/SS: u_ch0/scan_en 0.326 ns (at most 0.3187),
                       load_slew4235/A 0.3259 ns (at most 0.32)
    SIGNOFF FAIL age_top: 27 passed; failed: slack, electrical

Setup is +34.9 ps at SS, the skew 36.3 ps and the clock latency 327 ps. The hold misses are on the
paths from the transport ports through the top's port buffers into ch2's and ch3's pins. The top's
ECO repairs hold with the slow and fast corners loaded in one session, so the partition's fast view
takes the slow corner's delays there and the flow saw +9.6 ps where sign-off sees -6.1 ps. The
next step is a hold pass with the fast corner alone, and a stronger driver on the scan enable's
branch into ch0. Both stand in the pending list. The drop margin is small (0.07 points).
