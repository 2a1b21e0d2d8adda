Release 1.1: credit tokens with two slots as an ECO
===================================================

Release 1.1 changes ``age_control`` and ``age_credit`` of the partition so that a credit token
carries the merged credits of two slots of one destination channel (*Ameland-AGE interface*,
section Credit tokens). The change is a patch in ``eco/`` that ``make eco-src`` applies to a copy
of release 1.0's sources, and a scripted ECO stage (``flow/age_channel_eco/``) that patches
release 1.0's routed partition. The top's layout is release 1.0's. This record gives the stage's
figures, the sign-off runs of both 1.1 configurations, the DRC runs with other seeds and the 1.1
views.

The ECO stage
-------------

The stage starts from release 1.0's routed partition (``build/pnr/age_channel/final.odb``) and
the synthesized patched sources (24,178 cells, 6,823 registers, 5,323.5 um2 with macros, against
23,240 cells and 5,235.4 um2 for release 1.0: +88.1 um2). The figures below are those of the ECO
at commit 96d3ee1, in the working build; a fresh clone of that commit gives the same layout (run
below).

==========================================  ============================================
Step                                        Result
==========================================  ============================================
Netlist difference (simulation and proof)   99 registers added, 57 removed; 631 register
                                            inputs differ in simulation, and of 4,548
                                            that agree but differ in structure 4,508
                                            are proved equal and 40 are patched as
                                            changed: 671 in all
Patch                                       2,772 cells removed, 3,762 added, 34 scan
                                            inputs relinked, 99 flops stitched onto the
                                            chains, legalized with every released cell
                                            locked (mean move 0.32 um, largest 5.30 um)
Clock                                       the new flops join 23 leaf nets whose
                                            arrival is within 10 ps of the mean (193.5 ps)
Incremental route and repair on global      2,245 nets changed by the repair
routes
First repair at sign-off's extraction       before: setup -2.6 ps, hold +2.2 ps,
                                            53.35 %; 480 of 588 surplus hold buffers
                                            taken out (28.7 um2), cells sized down:
                                            52.91 %
Second repair at sign-off's extraction      setup +2.7 ps, hold +10.3 ps, no slew or
                                            load miss, 52.92 %: kept as it is
Fill, GDS, views at sign-off's extraction   ``build/pnr/age_channel_eco/``
==========================================  ============================================

Against release 1.0's partition (``make age_channel_eco_report``):

==========================================  ============================================
Figure                                      Release 1.1
==========================================  ============================================
Cells added                                 4,306 (383.8 um2), 38 of them hold buffers
Cells removed                               3,252 (286.5 um2): the old cones and 480
                                            surplus hold buffers
Cells resized, moved                        1,117, none
Net cell area                               +97.4 um2
Nets rerouted                               6,950
Cells on the ports                          1,015, none changed
Routed utilization                          52.92 % (52.28 % at release 1.0)
Hold buffers, SLVT share                    2.91 %, 6.43 % (3.65 %, 3.40 %)
Insertion delay, skew                       195.9 ps, 26.5 ps (195.4 ps, 26.3 ps)
Scan chains                                 seven of 853 flops and one of 852 (847 to
                                            848 before)
Worst path of the credit check              ``own_slot_q`` to ``nonzero``: +91.8 ps
                                            (+90.6 ps before the patch), flow timing at
                                            sign-off's extraction
Equivalence of the final netlist with the   equivalent
synthesized patch
==========================================  ============================================

The credit check keeps its margin because the refill's first stage registers which ring count
each slot takes, so the second stage adds one count through a two-way choice (design review E3).
The partition's worst setup path is the scan output ``scan_out[0]`` from the landing output
register, at +2.7 ps in the flow's timing (+10.4 ps before the patch), where sign-off reads more.

Area (design review E4). The synthesized patch adds 88.1 um2 where the target leaves about 87. After
routing and repair the core stood at 53.35 %. The stage then takes out released hold buffers that
their paths no longer need. A buffer goes when the worst hold path through it keeps 12 ps at both
corners without the buffer's delay, judged one at a time on the timing that the removals before it
leave: 480 of 2,456 went. Cells with setup slack are then sized down, except the cells on the
ports. Utilization ends at 52.92 %, inside 52 +- 1 %.

Two faults of the stage were found on the way, each by a check that now fails on them:

- Area recovery first sized 138 of the 1,015 cells on the partition's ports down (``BUFx2`` to
  ``HB1xp67`` on ``lnd_data`` of the copies that drive the south strip). The partition's own
  timing did not see it, since its output loads are small. The top's sign-off with the changed
  partition's views failed its slew check at 176 pins, worst 519.5 ps against 320 ps at
  ``rebuffer7623/A``. The port cells are now held out of area recovery, and the ECO report fails on
  any port cell that changed (seen to fail on that layout: 138 of 1,015).
- The floorplan check applied its placement rule (placed utilization at most 52 % before the tree)
  to the routed ECO layout. A routed layout is now held to the routed target, 52 +- 1 %; on the
  layout before hold buffers were taken out the item fails at 53.17 %.

Record runs
-----------

The release compares its figures with ``runs/signoff.csv``, so the 1.1 rows were written first by
runs with ``--record`` of the checks that give them, on the layouts of commit 96d3ee1 (working
build): partition setup +7.0 ps, hold +9.9 ps at FF, cell area 4,382.5 um2, power 67.7 mW
(estimate); top setup +55.4 ps, hold +9.1 ps at FF, power 327.4 mW (estimate). The top's slew check passed
there (13 of 13 items).

Sign-off from a fresh clone
---------------------------

A fresh clone of commit ebba865 ran ``make signoff-eco SIGNOFF_ARGS=--release`` on 2026-12-22 from
07:14:45 to 08:02:15 UTC (48 minutes, the machine otherwise idle until 07:20 and then shared with two
DRC runs of three threads each). Its summary, in part:

==========================  =====  =======  ==============================================
Step                        Exit   Minutes  Verdict
==========================  =====  =======  ==============================================
layout_release_1_0          0      2.8      release 1.0 rebuilt; top database sha256
                                            59b9497975af2ae0, release 1.0's
layout_age_channel_eco      0      1.7      ECO stage, views, 1.1 top and flat GDS
frozen_table                0      0.0      the committed frozen table
scan_check                  0      0.2      pass
reset_check                 0      0.1      pass
own_targets                 0      2.7      every own target passed
signoff_age_channel_eco     1      10.1     SIGNOFF FAIL: 30 passed; failed: goals
                                            (crossing 951, pending)
signoff_age_top_eco         1      28.3     SIGNOFF FAIL: 28 passed; failed: frozen,
                                            levels, goals, faults
flat_timing                 0      4.7      pass at all four sessions
==========================  =====  =======  ==============================================

Partition: setup +6.99 ps (``rx_ctl_valid`` to ``u_control.u_lane.out_data[8]``), hold +33.0 ps
at SS and +9.89 ps at FF, skew 26.4 ps, static drop 0.75 % (estimate), power 67.75 mW (estimate),
mutants 30 of 30 and 19 of 20 control, coverage 873 of 873 lines and 382 of 382 branches, planted
faults 5 of 5, record 19 of 19. Sign-off's frozen check against release 1.0's partition: cells
added 4,306, removed 3,252, resized 1,117, moved 0, nets rerouted 12,469 (sign-off counts every net
whose wiring differs; the ECO report's 6,950 counts the nets that the router was given).

Top: setup +55.36 ps, hold +9.11 ps at FF, skew 38.0 ps, static drop 1.63 % (estimate), power
327.41 mW (estimate), record 19 of 19. Its four failed checks:

- goals: the crossing run's 951 per mille, pending.
- levels: the changed partition's report says FAIL, only for its pending crossing goal; listed as
  pending since (commit 543ce8a).
- frozen: an error, ``frozen.start is the final layout itself``. The top of 1.1 is release 1.0's
  layout byte for byte, and release 1.0's database as the start cannot be read by sign-off's reader
  (schema 0.139 against 0.129). It stands in ``signoff/pending`` as a tool row, and
  ``check_unchanged`` (commit 31fed6a) compares the two DEFs and the database checksum in its place;
  on this layout it passes, and it fails on an edited DEF, a wrong checksum and a missing file.
- faults: ``tx_valid_without_reset`` was not seen, because the fault's patch goes to ``rtl/`` while
  the 1.1 reset check reads the patched copy. The fault now makes the copy again (commit 6552287); a
  run of the faults check alone on the working build then passed 3 of 3 (the two release-only
  faults are planted only with ``--release``).

Flat timing on both levels' sign-off extractions: func SS setup +25.7 ps, func SS hold +20.9 ps, func
FF hold +4.4 ps, shift FF hold +7.3 ps, least partition port budget margin 4.6 ps at
``u_ch0/lnd_data[167]`` (func FF).

A fresh clone of commit a5ca088, which holds those fixes and the pending rows, ran ``make
signoff-eco SIGNOFF_ARGS=--release`` on 2026-12-22 from 16:27:30 to 17:30:17 UTC (63 minutes, the
machine shared from 16:34 to 16:56 with a run of the CI checks). Sign-off was version 1.6d.

==========================  =====  =======  ==============================================
Step                        Exit   Minutes  Verdict
==========================  =====  =======  ==============================================
layout_release_1_0          0      3.1      release 1.0 rebuilt; top database sha256
                                            59b9497975af2ae0, release 1.0's
layout_age_channel_eco      0      2.2      ECO stage, views, 1.1 top and flat GDS
frozen_table                0      0.0      the committed frozen table
scan_check                  0      0.3      pass
reset_check                 0      0.2      pass
own_targets                 0      3.4      every own target passed, check_unchanged too
signoff_age_channel_eco     1      12.5     SIGNOFF FAIL: 30 passed; failed: goals
                                            (crossing 951, pending)
signoff_age_top_eco         1      38.4     SIGNOFF FAIL: 29 passed; failed: frozen
                                            (tool row), levels and goals (both pending)
flat_timing                 0      6.5      pass at all four sessions
==========================  =====  =======  ==============================================

Every failed item is on the pending list; with ``--release`` a pending item still fails the run, so
the verdicts are FAIL and not OPEN. The figures equal those of the run of ebba865 above:

- Partition: setup +6.99 ps, hold +9.89 ps at FF, skew 26.4 ps, static drop 0.75 % (estimate),
  power 67.75 mW (estimate), mutants 30 of 30 and 19 of 20 control, coverage 100 % of lines and
  branches, planted faults 5 of 5, record 19 of 19, DRC 0 violations (25,922 stock markers).
  Frozen against release 1.0's partition: cells added 4,306, removed 3,252, resized 1,117, moved 0,
  nets rerouted 12,469.
- Top: setup +55.36 ps, hold +9.11 ps at FF, skew 38.0 ps, static drop 1.63 % (estimate), power
  327.41 mW (estimate), mutants 28 of 30 and 18 of 20 control, planted faults 5 of 5 (the reset
  fault is now seen), record 19 of 19, DRC 0 violations (548,911 stock markers).
- The top's frozen check still stops with ``frozen.start is the final layout itself`` in sign-off
  1.6d; ``check_unchanged`` passed in its place (the 1.1 top DEF equals release 1.0's, 120,752,050
  bytes, and the database has release 1.0's checksum).
- Own checks: partition insertion 195.9 ps, skew 26.5 ps, floorplan and scan targets 49 of 49,
  widest channel 11.998 um, hold buffers 2.91 %, SLVT 6.43 %, utilization 52.92 %; top channels
  8.160 um, hold buffers 0.63 %, SLVT 1.52 %, tap spread 10.6 ps (SS) and 11.5 ps (FF).
- Flat timing: func SS setup +25.7 ps, func SS hold +20.9 ps, func FF hold +4.4 ps, shift FF hold
  +7.3 ps, least partition port budget margin 4.6 ps at ``u_ch0/lnd_data[167]`` (func FF).

Release 1.1 is not signed off while the crossing goal is open.

The release commit, f98989d, adds to a5ca088 the DRC window listing and a merge run that reaches
every channel's merge table and every entry of it (commits 27fe578, 0f0c634 and f98989d; *Ameland-AGE
plan*, section Mutants). A fresh clone of f98989d ran ``make signoff-eco SIGNOFF_ARGS=--release`` on
2026-12-22 from 18:31:48 to 19:30:16 UTC (58 minutes, the machine shared with ``make signoff`` run 3
and DRC runs):

==========================  =====  =======  ==============================================
Step                        Exit   Minutes  Verdict
==========================  =====  =======  ==============================================
layout_release_1_0          0      3.3      release 1.0 rebuilt
layout_age_channel_eco      0      2.4      ECO stage, views, 1.1 top and flat GDS
frozen_table                0      0.0      the committed frozen table
scan_check                  0      0.4      pass
reset_check                 0      0.2      pass
own_targets                 0      3.5      every own target passed, check_unchanged too
signoff_age_channel_eco     1      11.9     SIGNOFF FAIL: 30 passed; failed: goals
                                            (crossing 951, pending)
signoff_age_top_eco         1      35.2     SIGNOFF FAIL: 29 passed; failed: frozen
                                            (tool row), levels and goals (both pending)
flat_timing                 0      5.7      pass at all four sessions
==========================  =====  =======  ==============================================

Every figure of the run of a5ca088 above is the same (setup, hold, skew, drop, power, utilization,
frozen figures, DRC marker counts, own checks and flat timing), except the mutation and coverage
checks, which read the stronger merge run: the top's draws catch 28 of 30 and 19 of 20 (18 of 20
before), the partition's 30 of 30 and 19 of 20; coverage is 100 % of lines and branches in the
partition and 99.63 % of lines and 99.65 % of branches at the top. The survivors are those of
release 1.0 (*Ameland-AGE plan*, section Mutants). Planted faults 5 of 5 and record 19 of 19 at
both levels. Release 1.1 is not signed off while the crossing goal is open.

DRC on windows of other seeds
-----------------------------

Sign-off's DRC on ASAP7 checks windows of the layout that its seed draws. ``make drc-seeds-eco``
runs the same check on both 1.1 layouts with seeds 2 and 3 (``signoff run --only drc --seed N``),
and ``scripts/drc_windows.py`` lists the windows that each run checked, as column and row of a
10 um grid on the die. The partition's die is 12 x 11 such cells (132).

==============================  ======  =======  ==========  =============  =============
Layout                          Seed    Verdict  Windows     Violations     Stock markers
==============================  ======  =======  ==========  =============  =============
age_channel_eco                 1 *     pass     36          0              25,922
age_channel_eco                 2       pass     36          0              27,062
age_channel_eco                 3       pass     36          0              26,627
age_top_eco                     1 *     pass     289         0              548,911
age_top_eco                     2       pass     289         0              509,254
age_top_eco                     3       pass     289         0              539,534
==============================  ======  =======  ==========  =============  =============

\* the sign-off run's own draw, in the fresh runs of commits ebba865 and a5ca088 above, which give the
same counts. Seeds 2 and 3 ran first in the working build on the same layouts and again in the build
of the fresh run of a5ca088 (``make -j2 drc-seed-age_top_eco-2 drc-seed-age_top_eco-3
DRC_SEED_THREADS=3``, 35 to 45 minutes each, and the same for the partition with two threads), with
the same counts.

Violations are markers of rules that the check holds the layout to. Stock markers are markers of the
rules that the kit's stock blocks break too, which the check counts apart and does not fail on.

``scripts/drc_windows.py`` (commit 27fe578) gives each window the cell of the grid that the shapes in
its GDS cover most. A window whose shapes fit in less than 1 um2 holds no layout of its own, only a
cell that reaches it from outside, and is listed apart; two windows may share a cell. It fails on a
window that names no single cell, on a window without shapes and on a run without marker counts
(each seen on a made-up run). It ran on the sign-off runs and the seed runs of the fresh build of
commit a5ca088, whose layouts and marker counts equal those in the table. Its output is in
``runs/release-1-1-drc-windows.txt``.

- Partition (12 x 11 cells, 132): each draw covers 36 cells, and the three together cover 68. Seed
  2's list differs by one window from the one that the script's earlier mapping gave (cell 2,7 for
  1,7).
- Top (39 x 37 cells, 1,443, of which 871 touch the L): seed 1's windows cover 248 cells, seed 2's
  240 and seed 3's 247, and the three together cover 374. Of each draw's 289 windows, 39, 48 and 42
  lie over the L's empty corner and hold only one small cell (0.11 x 0.31 um) at its edge, at x = 123.2 um or
  y = 137.8 um; two cells of seed 1 and one of seed 2, each at the corner's edge, hold shapes of
  two windows.
- Every window of every run had 0 violations.

Views
-----

``make -j3 views-eco`` ran in the build of the fresh run of commit a5ca088 above, from 17:32:38 to
17:47 UTC, after its sign-off (exit 0). It writes the 1.1 hand-off views to ``build/views_eco``:
GDS of both levels and the flat GDS, LEF, netlists, SDC, SPEF at three corners, and Liberty views
of both levels in the func and shift modes at the slow, typical and fast corners, each corner in a
session of its own. The manifest names release 1.1's partition database and release 1.0's top
database (sha256 59b9497975af2ae0), whose views are made with the changed partition's.

Extraction. ``make views-spef`` compares the extractions that the views are made from with
sign-off's parasitics of the same run, net by net, at all three corners: the partition's 31,894
nets and the top's 44,344 nets differ by 0.0000 % in total, ground and coupling capacitance and in
resistance (limit 0.1 %). The views are therefore at sign-off's extraction.

Liberty against the routed layouts. Each view is timed at its ports in the static timer and compared
with the routed layout timed on the same extraction and constraints (limit 2 ps, no port on the
known list). All twelve pass:

=============  ======  ========  ============  ===========  ===========  ============
Level          Mode    Corner    Setup (ps)    Hold (ps)    Late (ps)    Early (ps)
=============  ======  ========  ============  ===========  ===========  ============
age_channel    func    slow      0.17          0.01         0.54         -0.32
age_channel    func    typical   0.15          0.00         0.30         -0.23
age_channel    func    fast      0.08          0.00         0.33         -0.17
age_channel    shift   slow      0.17          0.01         0.54         -0.32
age_channel    shift   typical   0.15          0.00         0.30         -0.23
age_channel    shift   fast      0.08          0.00         0.33         -0.17
age_top        func    slow      0.05          0.01         0.76         -0.46
age_top        func    typical   0.04          0.00         0.66         -0.32
age_top        func    fast      0.04          -0.01        0.61         -0.25
age_top        shift   slow      0.05          0.01         0.76         -0.46
age_top        shift   typical   0.04          0.00         0.66         -0.32
age_top        shift   fast      0.04          -0.01        0.61         -0.25
=============  ======  ========  ============  ===========  ===========  ============

The figures are the largest differences over the ports: setup and hold slack at the inputs, late and
early arrival at the outputs. The partition's largest setup difference is at ``rx_hdr[27]``; the
top's at ``lnd0_bresp[0]``. The resolved SDC of each level gives the same port slacks as its source
SDC within 0.01 ps (2,062 figures of the partition; the partition's worst, ``rx_ctl_valid``, has
+6.99 ps of setup in both, sign-off's figure).

Scan enable (``make scan-enable``, ``build/views_eco_work/scan_enable.rpt``). In shift mode, timed
flat across both levels on the 1.1 layouts, a change of ``scan_en`` reaches its 38,181 pins from a
rising edge at the clk pin between 5.3 and 1,885.4 ps at the slow corner (3.0 and 969.9 ps at the
fast). It may change from 362.9 ps after the edge (hold at the slow corner, at the reset
synchronizer's first stage) to 3,273.1 ps (setup at the slow corner, at the clock gate of ch1's
control lane). Paths into the memories rest on their typical-only views, so these figures are
estimates.
