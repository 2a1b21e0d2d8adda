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
paths from the transport ports through the top's port buffers into ch2's and ch3's pins. The
ECO stage read +9.6 ps on them where sign-off read -6.1 ps. The drop margin is small (0.07 points).

Hold at the partitions' pins, slew margins and the whole sign-off
-----------------------------------------------------------------

The ECO stage had read +9.6 ps on the transport inputs of ch2 and ch3 where sign-off read -6.1 ps.
The port delays count from a reference register that is picked when the SDC is read, and the
stage read the SDC on placement estimates, so it picked a register whose clock came 10.6 ps late
at FF on the extracted wires. A session with both corners loaded reads the same -6.1 ps, so the
corners were not the cause. The stage now extracts first and then reads the SDC and the SPEF
(commit bcf5480). It also balances the taps before it repairs, keeps 2 ps of hold margin, and
looks for slew misses with the scan enable free of its case analysis, since the timer gives a
constant net no slew (326 ps at ch0's ``scan_en`` in sign-off). On the next layout sign-off read
320.6 ps against 320 ps at an inverter that the stage had read under the limit, so the stage now
looks 10 ps below the limit (commit 3a67cf9).

The partition was rebuilt on its re-split budgets (record Partition to GDS, section Re-split port
budgets) and the top with it. The whole run ``signoff run signoff/age_top.toml --record`` on that
layout (15:04 to 16:05, committed as 3169251) ended::

    PASS  slack        setup/func/SS  0.049773 ns, rx1_hdr[27] to u_ch1/rx_hdr[27]
                       hold/func/FF   0.009779 ns, scan_in[7] to u_reset.partition_reset_n[3]/SI
    PASS  electrical   slew/func/SS   0 pins over; worst _47551_/A 0.2514 ns (at most 0.32)
    PASS  clocks       port skew 4.4 ps at SS, clock slew 28.6 ps at TT (at most 60)
    PASS  ir           drop/VDD 1.6327 % (at most 1.7), drop/VSS 1.6017 %
    PASS  power        327.7 mW on test=workload, mode func, corner TT
    PASS  mutants      all 28 of 30, control 15 of 20
    PASS  drc          deck ran 258 rules on 289 of 1443 windows
    PASS  levels       age_channel build/signoff/age_channel/report.json says PASS
    SIGNOFF PASS age_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

===========================  ===========  ===========
Figure                       ab713a8      3169251
===========================  ===========  ===========
Setup, SS                    +34.9 ps     +49.8 ps
Hold, FF                     -6.1 ps      +9.8 ps
Slew pins over the limit     2            0
Clock latency, skew          327, 36.3    315.9, 32.0 ps
Tap spread, SS / FF          7.2 / 7.3    14.3 / 14.9 ps
Static drop, VDD             1.63 %       1.63 %
Hold buffers, SLVT share     0.48, 2.3    0.53, 1.92 %
===========================  ===========  ===========

An earlier whole run on the layout before the last budget change (14:08 to 14:32) stopped power and
ir with ``macro.report: there is no file build/signoff/age_channel/report.json``, because it was
started while the partition's run that writes that file was still going. It was stopped, and whole
runs of the two levels are now run one after the other.

The tap spread, the insertion delay (335.7 ps at SS, 206.8 ps at FF for the top's registers) and
the widest plain channel (8.160 um, ch2 to the first context table copy) are from ``make
age_top_taps age_top_channels``, and the hold buffers and SLVT share from ``make age_top_targets``
on the final DEF. The tap spread doubled because the partition's clock pin load changed with its
rebuild, and the ECO stage saw 9.1 ps, under its 10 ps aim, so it moved no detour. The drop margin
is still small (0.07 points), and it and the power rest on the memories' typical-only views, so
they are estimates. The mutation check left seven survivors at this level, two memory read
enables held at 1 and five in the control draw. Tests added after the run (commit a62eb47) catch
three of the five, and the plan's section Mutants says what stands of the other four.
