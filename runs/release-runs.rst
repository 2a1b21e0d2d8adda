Release runs after the layout repairs
=====================================

The record runs of 0cfd3b1 (record *Slew at release 1.1's top, the scan hop of release 1.2's, and
the arbiter's mutant*) left four things not run: release runs of releases 1.1 and 1.2, which
compare every figure with the record and add the release's planted faults; a run of release 1.0
with the repaired shift constraints; the DRC of the new layouts on the windows of other seeds; and
release 1.2's views, whose build stopped on a difference at ``cq_ready``. This record gives those
runs. Each ran from a fresh clone whose ``build/`` was a copy of a record run's build, so only the
stages whose inputs changed ran again.

Release 1.2, release run of dbf0456
-----------------------------------

``make signoff-s64 SIGNOFF_ARGS=--release`` from a fresh clone of dbf0456, 05:08:28 to 06:55:48 UTC
on 24 December, beside release 1.0's run. The stages found their inputs unchanged except the top's
ECO, whose script had been refactored (fcaeaae); it gave the record's DEF again (MD5 81b18d61).

=======================  ====  =======  ====================================================
Step                     Exit  Minutes  Result
=======================  ====  =======  ====================================================
layout_age_channel_s64   0     0.0      unchanged
layout_age_top_s64       0     1.8      ECO stage again, same final DEF
signoff_age_channel_s64  1     21.3     SIGNOFF FAIL, 29 passed, goals failed
scan_check               0     0.5      every chain of both levels
reset_check              0     0.3      pass
own_targets              0     4.3      every target passes
signoff_age_top_s64      1     69.3     SIGNOFF FAIL, 29 passed, levels and goals failed
flat_timing              0     15.0     pass at all four sessions
=======================  ====  =======  ====================================================

The only failed items are the crossing goal (948 per mille) at both levels and, at the top, the
levels item, which fails because the partition's report does. Both are on the pending list, which
a release run does not take. The record check passed 19 of 19 items at both levels, every figure
within 2 % of ``runs/signoff.csv``, and the faults check caught all 7 planted faults of the
partition and all 5 of the top, the release's own included. Every figure of the summary equals the
record run's: partition setup +21.31 ps, hold +11.01 ps at FF, 70.07 mW; top setup +34.11 ps, hold
+9.50 ps at FF, 341.21 mW, drop 1.64 %; flat setup +29.4 ps and least port budget margin 11.8 ps
at ``u_ch0/lnd_data[30]``.

Release 1.1, release run of 7b4b051
-----------------------------------

``make signoff-eco SIGNOFF_ARGS=--release`` from a fresh clone of 7b4b051, 06:20:48 to 07:58:08 UTC
on 24 December. Both DEFs equal the record run's (MD5 931b4af2 for the partition, 3b4f26b2 for the
top); the top's ECO stage ran again on the refactored script and gave the same DEF. The top's
sign-off was killed by the kernel for memory after 7 minutes (exit 137), while release 1.0's top
sign-off, release 1.2's flat timing (four sessions of about 4 GB each) and the start of release
1.2's views ran beside it. The top's sign-off and flat timing were then run again on the same
build with the run script's commands, flat timing with two sessions at a time instead of four,
and the summary was written from the run's folder as the script writes it.

=======================  ====  =======  ====================================================
Step                     Exit  Minutes  Result
=======================  ====  =======  ====================================================
layout_release_1_0       0     0.0      unchanged
layout_age_channel_eco   0     0.0      unchanged
layout_age_top_eco       0     1.5      ECO stage again, same final DEF
signoff_age_channel_eco  1     17.3     SIGNOFF FAIL, 30 passed, goals failed
scan_check               0     0.5      every chain of both levels
reset_check              0     0.2      pass
own_targets              0     3.9      every target passes
signoff_age_top_eco      1     45.0     again after the kill: SIGNOFF FAIL, 29 passed, levels and
                                        goals failed
flat_timing              0     12.9     pass at all four sessions
=======================  ====  =======  ====================================================

As for release 1.2, the only failed items are the crossing goal at both levels and the top's
levels item, both pending. The record check passed 19 of 19 items at both levels, and the faults
check caught all 5 planted faults at each level, the top's two release faults
(``west_arm_slowed``, ``transport_budget_unmet``) included. Every figure equals the record run's:
partition setup +6.99 ps, hold +9.89 ps at FF, 67.77 mW; top setup +35.87 ps, hold +10.77 ps at
FF, 332.96 mW, drop 1.64 %; flat hold +1.8 ps at FF and least port budget margin 3.5 ps at
``u_ch0/scan_out[1]``. Flat timing in shift gives a least setup slack of +1,935.1 ps at SS, from
``scan_en`` to a clock gate's test enable in ch1.

Views of release 1.2
--------------------

**Cause of the difference at cq_ready.** On the record build, the top's fast views read the setup
of ``cq_ready`` as -4.08 ps, where the routed top needs -0.75 ps. The routed top's worst path from
that port runs through the arc from ``CON`` to ``SN`` of a full adder (``_63451_``) in
``u_completion``'s buffer count; the second worst runs through the same arc with opposite edges.
With that arc disabled on all 60 full adders of the top (``set_disable_timing -from CON -to SN``)
in a session that loads the routed top as ``flow/views/port_timing.tcl`` does, the worst setup slack
from ``cq_ready`` at FF is 945.08 ps, which is the view's -4.08 ps. The view writer leaves out
paths through an arc between two outputs of one cell, as the note in ``flow/views.mk`` says, so the
view is 3.33 ps optimistic there. Commit dbf0456 lists the two fast figures as known for release
1.2 (``S64_VIEWS_KNOWN``); the comparison fails if a known figure comes within 2 ps.

``make -k -j3 views-s64`` on the build of the release run of dbf0456, 06:58 to 07:14 UTC, passed:

- all 33 views written and listed in the manifest with size and checksum;
- both levels' extractions equal sign-off's within 0.1 % at SS, TT and FF;
- the resolved SDC files give every port the source SDC's slack within 0.01 ps;
- every Liberty figure within 2 ps of the routed layout but the two known ones::

      views: known differences over 2 ps:
      port               figure     routed ps      view ps difference
      cq_ready           setup          -0.75        -4.08      -3.33
      views: PASS, every figure of the view within 2 ps of the routed age_top (func, fast) but 1 known

  The largest other difference is 1.89 ps (``cq_ready`` setup at SS, through the same arc);

- ``scan_en`` may change from 148.0 ps to 2,994.8 ps after a rising edge at the clk pin at SS. Its
  first pin is ``u_reset.first_stage_n``'s scan enable (204.6 ps at SS, 133.5 ps at FF), which sets
  the earliest time by hold; the latest is set by setup at a scan enable in ch1's sideband.

Views of release 1.0
--------------------

``make -k -j2 views views-spef scan-enable`` on the build of release 1.0's run 5 (commit 7b4b051,
record *Sign-off of every level from a clean checkout*), 08:19 to 08:45 UTC, rebuilt every view of
release 1.0 from the new top layout, the shift views from the repaired shift constraints. Every
comparison passed: both levels' extractions equal sign-off's within 0.1 % at all three corners,
the resolved SDC files give the source's slack within 0.01 ps, and each of the twelve Liberty views
times its ports within 2 ps of the routed layout, the largest difference 0.73 ps (late
clock-to-output at ``tx0_data[1]``). ``scan_en`` may change from 161.5 ps to 3,005.9 ps after a
rising edge at the clk pin at SS; the scan enable of the top's first reset stage sets the earliest
time by hold, and a clock gate's test enable in ch1 the latest by setup.

DRC on windows of other seeds
-----------------------------

``make -k -j2 drc-seeds-eco DRC_SEED_THREADS=3`` on the build of release 1.1's release run and
``make -k -j2 drc-seeds-s64 DRC_SEED_THREADS=3`` on that of release 1.2's, side by side from 07:52
to 08:58 UTC, ran sign-off's DRC with seeds 2 and 3 on the four layouts of the two releases.
``scripts/drc_windows.py`` mapped each run's windows to the 10 um grid and joined them with the
release run's own draw (seed 1). Every window of every run had 0 violations.

================  ====  =======  =======  ==========  =============  ===================
Layout            Seed  Verdict  Windows  Violations  Stock markers  Grid cells covered
================  ====  =======  =======  ==========  =============  ===================
age_channel_eco   1     pass     36       0           25,922         36
age_channel_eco   2     pass     36       0           27,062         36
age_channel_eco   3     pass     36       0           26,627         36
age_top_eco       1     pass     289      0           560,230        252
age_top_eco       2     pass     289      0           511,680        241
age_top_eco       3     pass     289      0           548,368        252
age_channel_s64   1     pass     36       0           26,962         36
age_channel_s64   2     pass     36       0           25,198         36
age_channel_s64   3     pass     36       0           26,366         36
age_top_s64       1     pass     361      0           657,826        294
age_top_s64       2     pass     361      0           614,133        283
age_top_s64       3     pass     361      0           635,347        285
================  ====  =======  =======  ==========  =============  ===================

The three draws together cover 68 grid cells of release 1.1's partition, 369 of its top, 79 of
release 1.2's partition and 474 of its top. Windows over the L's empty corner hold only a small
cell at its edge and count no grid cell of their own, so a top's draw covers fewer cells than it
has windows. Seed 1 is the release run's own draw, in the sign-off folders of the two runs above.
