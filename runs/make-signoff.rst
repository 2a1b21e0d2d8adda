Sign-off of every level from a clean checkout
=============================================

``make signoff`` builds both levels to GDS from an empty ``build/``, runs the partition's whole
sign-off beside the scan, reset, target, tap and channel checks, then the top's whole sign-off and
flat timing on both levels' sign-off extractions, and ends with a summary
(``build/signoff-run/summary.txt``) that fails on any failed step, verdict or check. Each run below
was started from a fresh clone of its commit.

Run 1, commit 34d8446
---------------------

Started 18:40, with ``SIGNOFF_ARGS=--record``. The clone stood outside the project's usual parent
folder, so the sign-off command's lock check had nothing to compare and read N/A; CI's lock check
passed on the same limits.

=======================  ====  =======  ====================================================
Step                     Exit  Minutes  Result
=======================  ====  =======  ====================================================
layout_age_channel       0     4.8      partition to GDS, floorplan check, targets, views
layout_age_top           0     7.8      top to GDS, flat GDS, picture
scan_check               0     0.9      every chain of both levels, final netlists
reset_check              0     0.5      RTL, synthesized and placed netlists
top_targets              0     7.9      hold buffers, SLVT, taps, channels
signoff_age_channel      0     28.3     SIGNOFF PASS, 27 checks passed
signoff_age_top          1     76.1     SIGNOFF FAIL, 27 passed, electrical failed
=======================  ====  =======  ====================================================

The partition's layout is the same, file for file, as that of commit 3169251 (record *Repeatable
builds*), and so are its sign-off figures: setup +27.1 ps, hold +12.3 ps at FF, drop 0.75 %. The
top's netlist is new, since synthesis no longer reads the partition's view, and it closes with more
setup margin: +60.8 ps against +49.8 ps, hold +9.2 ps at FF, skew 38.1 ps, drop 1.63 %.

The top failed on one pin::

   fail slew/func/SS: 1 pins over; worst remap9204/A2 0.3282 ns (at most 0.32)
   fail slew/shift/SS: 1 pins over; worst remap9204/A2 0.3282 ns (at most 0.32)

The pin is an AOI21 input at the end of a long net from a repeater of the placement stage. The ECO
stage buffers every net whose slew passes a scan limit set ``age_top.ECO_SLEW_SCAN`` ps under the
cells' 320 ps, to cover the gap between its own extraction and sign-off's. At 10 ps it scanned at
310 ps, and the open timer read 310.0 ps at this pin on the stage's own extraction, so the net was
left as it was. Sign-off's extraction read 18 ps more. With the scan at 30 ps under the limit (commit
5d7651b), the ECO buffers 11 nets instead of 6, net9124 and net9125 among them, and a sign-off run
of the electrical check alone on that layout passed, 13 of 13 items. Setup and hold of the ECO stage
stayed at +66.2 ps and +10.0 ps.

Run 1 recorded the main figures in ``runs/signoff.csv`` for later runs to be held to. Flat timing
ran after the top's sign-off, on its extraction.

Run 2, commit 6bbfc81, the release
----------------------------------

Started 20:55 with ``SIGNOFF_ARGS=--release``, from a fresh clone beside the project's usual
folders, so that the lock check compared the limits (2 of 2 files equal). The release runs every
check, every planted fault with the release's own, and holds the record to ``runs/signoff.csv``.

=======================  ====  =======  ====================================================
Step                     Exit  Minutes  Result
=======================  ====  =======  ====================================================
layout_age_channel       0     3.9      partition to GDS, floorplan check, targets, views
layout_age_top           0     5.2      top to GDS, flat GDS, picture
scan_check               0     0.7      every chain of both levels, final netlists
reset_check              0     0.4      RTL, synthesized and placed netlists
top_targets              0     5.7      hold buffers, SLVT, taps, channels
signoff_age_channel      0     26.2     SIGNOFF PASS, 30 passed, faults 5 of 5, record 19
signoff_age_top          0     79.6     SIGNOFF PASS, 31 passed, faults 5 of 5, record 19
flat_timing              0     11.7     every session passes, every budget met
=======================  ====  =======  ====================================================

=========================================  ====================  ====================
Figure                                     age_channel           age_top
=========================================  ====================  ====================
Setup, SS, func and shift                  +27.1 ps              +61.0 ps
Hold, SS / FF                              +35.0 / +12.3 ps      +36.5 / +9.1 ps
Worst slew (limit 320 ps)                  234.4 ps              278.9 ps
Clock skew                                 26.3 ps               38.0 ps
Static IR drop, VDD / VSS (estimate)       0.75 / 0.74 %         1.63 / 1.60 %
Power (estimate)                           67.7 mW               327.4 mW
Die area                                   12,663 um2            142,030 um2
Mutants caught, all / control              30 of 30 / 19 of 20   28 of 30 / 19 of 20
Coverage, lines / branches                 99.75 / 99.73 %       99.45 / 99.45 %
=========================================  ====================  ====================

Flat timing on both levels' sign-off extractions: setup +53.4 ps at SS, hold +21.2 ps at SS and
+4.5 ps at FF (``cq_ready`` into the completion queue), shift setup +2,139.4 ps and hold +7.1 ps at
FF, least partition port budget margin 4.3 ps (``lnd_data`` of ch0 against its -25 ps minimum at
FF). Own checks: floorplan and scan targets 49 of 49, channels 11.998 um in the partition and
8.160 um at the top, insertion 195.4 ps and skew 26.3 ps in the partition, hold buffers 3.65 % and
0.63 %, SLVT 3.40 % and 1.52 %, utilization 52.28 %, tap spread 10.6 ps at SS and 11.5 ps at FF,
every chain of the routed top shifted (10,481 flops), and the reset check on the RTL, synthesized
and placed netlists.

The planted faults of the top include the release's two: the slowed west arm of the H-tree
(``make age_top_taps`` fails on the spread) and the transport budget that the top cannot give
(``make flat-timing`` fails on the budget), both caught in copies of this run's build.

The layouts of run 2 are the same, file for file, as those of a second clean build of 6bbfc81
(record *Repeatable builds*), and the figures lie within the record check's 2 % of run 1's.

The release commit, 5081313, adds the view target, run records and documents to 6bbfc81. In run 2's
clone brought to that commit, ``make age_channel_gds age_channel_check age_channel_targets
age_top_abstract age_top_gds age_top_flat age_top_routed_picture`` found nothing to redo and ran no
stage (1 s), because no file that a stage reads changed. ``make signoff`` itself was not run again
on the release commit.

Run 3, commit 27fe578
---------------------

A fresh clone of commit 27fe578, after release 1.1's changes, ran ``make signoff
SIGNOFF_ARGS=--release`` on 2026-12-22 from 17:57:02 to 18:52:10 UTC (55 minutes, the machine shared
with release 1.1's view and DRC runs and a ``make signoff-eco`` run). It shows that ``make signoff``
still rebuilds and signs off release 1.0.

=======================  ====  =======  ====================================================
Step                     Exit  Minutes  Result
=======================  ====  =======  ====================================================
layout_age_channel       0     1.7      partition to GDS, floorplan check, targets, views
layout_age_top           0     2.2      top to GDS, flat GDS
signoff_age_channel      0     11.4     SIGNOFF PASS, 34 checks
scan_check               0     0.4      every chain of both levels
reset_check              0     0.2      pass
top_targets              0     2.5      hold buffers, SLVT, taps, channels: pass
signoff_age_top          0     33.8     SIGNOFF PASS, 34 checks
flat_timing              0     6.0      pass at all four sessions
=======================  ====  =======  ====================================================

The summary ends with ``SIGNOFF RUN PASS: both levels SIGNOFF PASS and every own check passed``. The
figures are run 2's: partition setup +27.13 ps, hold +12.35 ps at FF, utilization 52.28 %, mutants
30 of 30 and 19 of 20 control; top setup +60.99 ps, hold +9.11 ps at FF, static drop 1.63 %
(estimate), mutants 28 of 30 and 19 of 20 control; flat timing setup +53.4 ps, hold +4.5 ps at FF,
least port budget margin 4.3 ps at ``u_ch0/lnd_data[167]``. The routed top's database has sha256
59b9497975af2ae0..., and the partition's and the top's final DEFs equal those that release 1.1's
fresh run of commit a5ca088 rebuilt (record *Release 1.1: credit tokens with two slots as an ECO*).
The run rewrote the two committed layout pictures (``runs/age_channel_routed.png``,
``runs/age_top_routed.png``) with files that differ in bytes from the committed ones; they were not
compared further and are not committed again.
