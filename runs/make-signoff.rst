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

Run 4, commit dbf0456
---------------------

A fresh clone of commit dbf0456 ran ``make signoff SIGNOFF_ARGS=--release`` on 24 December from
05:08:28 to 06:21:00 UTC, beside release 1.2's release run. It is the first run of release 1.0
with the shift constraints that hold the scan flops' enables at 1 instead of ``scan_en``, and the
first since the top's ECO stage gained the guarded steps of releases 1.1 and 1.2. The build held
release 1.0's partition from release 1.1's record run and no top, so the top was laid out from
synthesis.

=======================  ====  =======  ====================================================
Step                     Exit  Minutes  Result
=======================  ====  =======  ====================================================
layout_age_channel       0     0.2      partition unchanged, targets, views
layout_age_top           0     3.1      top from synthesis to GDS, flat GDS, picture
signoff_age_channel      0     14.5     SIGNOFF PASS, 34 checks
scan_check               0     0.5      every chain of both levels
reset_check              0     0.3      pass
top_targets              0     3.5      hold buffers, SLVT, taps, channels: pass
signoff_age_top          1     46.8     SIGNOFF FAIL, 30 passed, electrical failed
flat_timing              0     8.0      pass at all four sessions
=======================  ====  =======  ====================================================

Both final DEFs equal release run 2's byte for byte (SHA-256 beginning 6b0710dd8e6044ae for the
partition and d79772e4a61e2985 for the top, as in record *Repeatable builds*), so the guarded
steps leave release 1.0's layout as it was. The partition's figures are run 2's (setup +27.13 ps,
hold +12.35 ps at FF), and so are the top's (setup +60.99 ps, hold +9.11 ps at FF, drop 1.63 %).
Flat timing in shift now times the gated registers: its least setup slack at SS is +1,946.2 ps,
from ``scan_en`` to a clock gate's test enable in ch1, and its hold is the functional mode's
(+21.2 ps at SS, +4.5 ps at FF).

The top failed one item::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

The ``scan_en`` port drives a slew buffer and, beside it, the scan enable of the reset
synchronizer's first flop (``u_reset.first_stage_n``). Under the earlier shift constraints
``scan_en`` was a constant in both modes, which the check passes. Commit 7b4b051 lets release
1.0's top take the ECO stage's existing step that buffers the scan enable's port and stands the
buffer at the port (``SCAN_ENABLE_BUFFER``, which release 1.2 already set).

Run 5, commit 7b4b051
---------------------

A fresh clone of commit 7b4b051, whose build was run 4's, ran ``make signoff SIGNOFF_ARGS=--release``
on 24 December from 06:24:52 to 08:05:24 UTC. The top's layout ran again from its floorplan,
because the file that carries the new setting is an input of every top stage, and its ECO stage
inserted one buffer (``input9996``, BUFx3) on ``scan_en`` and stood it at the port. The top's
sign-off was killed by the kernel for memory after 5 minutes (exit 137), while release 1.1's top
sign-off and release 1.2's flat timing and views ran beside it; it and flat timing were run again
on the same build with the run script's commands, flat timing with two sessions at a time instead
of four, and the summary was written from the run's folder as the script writes it.

=======================  ====  =======  ====================================================
Step                     Exit  Minutes  Result
=======================  ====  =======  ====================================================
layout_age_channel       0     0.2      partition unchanged
layout_age_top           0     3.6      top from floorplan to GDS, one buffer at scan_en
signoff_age_channel      0     15.3     SIGNOFF PASS, 34 checks
scan_check               0     0.6      every chain of both levels
reset_check              0     0.2      pass
top_targets              0     3.4      hold buffers, SLVT, taps, channels: pass
signoff_age_top          0     40.0     again after the kill: SIGNOFF PASS, 34 checks
flat_timing              0     10.5     pass at all four sessions
=======================  ====  =======  ====================================================

The summary ends with ``SIGNOFF RUN PASS: both levels SIGNOFF PASS and every own check passed``.
The partition's layout and figures are run 2's. The top's final DEF is new (SHA-256 beginning
f7edd89abb028424), and its figures moved little: setup +60.76 ps (+60.99 ps in run 2), hold
+8.83 ps at FF (+9.11 ps), skew 38.0 ps, drop 1.63 %, 327.39 mW, mutants 28 of 30 and 19 of 20
control, tap spread 10.6 / 11.5 ps, hold buffers 0.63 %, SLVT 1.52 %. Flat timing gives setup
+53.4 ps at SS, hold +4.2 ps at FF (``cq_ready`` into ``u_completion.fill[1]``), shift setup
+1,676.6 ps at SS from ``scan_en`` to a clock gate's test enable in ch1, and a least port budget
margin of 4.4 ps at ``u_ch0/lnd_data[105]`` (func_FF). The faults check caught all planted faults
of both levels, the release's own included, and the record check passed.

The run drew the top's routed picture again from the new layout (``make age_top_routed_picture``);
it is committed as ``runs/age_top_routed.png``, which the README shows. At its scale the one buffer
at the ``scan_en`` port is not visible.
