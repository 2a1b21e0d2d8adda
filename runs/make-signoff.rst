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
