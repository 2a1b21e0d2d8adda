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

A second fresh clone, of commit 543ce8a with these changes, was started at 15:37 UTC and stopped
within a minute, unfinished, so no run of 543ce8a is on record: sign-off of 1.1 with the fixed fault
and the pending rows has not been run. With ``--release`` a pending item still fails the run, so
release 1.1 is not signed off in any case while the crossing goal is open.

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

\* the sign-off run's own draw (for both levels, the fresh run of commit ebba865 above). Seeds 2 and 3 of the top ran in
the working build on the same layouts (``make -j2 drc-seed-age_top_eco-2 drc-seed-age_top_eco-3
DRC_SEED_THREADS=3``, 35 minutes each).

Violations are markers of rules that the check holds the layout to. Stock markers are markers of the
rules that the kit's stock blocks break too, which the check counts apart and does not fail on. The partition's three draws cover 67 of its 132 cells:

- seed 1: 0,1 0,5 1,2 1,5 2,0 2,1 4,1 4,4 4,6 4,7 5,3 5,6 6,1 6,2 6,4 7,1 7,2 7,5 7,6 7,7 7,8 7,9
  8,1 8,3 8,4 8,5 8,6 8,7 9,3 9,5 9,6 9,7 9,8 10,5 10,6 11,4
- seed 2: 0,0 1,3 1,7 1,8 3,1 3,7 4,2 4,3 4,8 5,1 5,2 5,4 5,7 6,2 6,4 6,6 6,7 7,2 7,5 8,3 8,4 8,5
  8,6 8,7 8,8 9,3 9,4 9,5 9,7 10,3 10,4 10,5 11,2 11,5 11,6 11,8
- seed 3: 1,2 1,3 1,5 1,7 2,1 3,0 3,1 3,5 3,7 4,1 4,2 4,3 5,2 5,4 5,7 5,8 6,2 6,3 6,7 7,2 7,3 7,6
  7,8 8,3 8,5 8,6 9,3 9,4 9,8 10,3 10,6 10,7 11,6 11,7 11,8 11,9

The top's die is 39 x 37 cells (1,443), of which each draw checks 289. ``scripts/drc_windows.py``
places a window on the cell that its layers cover most. It places 250, 239 and 248 windows of seeds
1, 2 and 3; the other 39, 50 and 41 hold only shapes along the edge of the L's empty corner (column
12 and rows 13 and 14), several windows name one cell, and the script lists them and fails. The
union of the top's placed windows was not counted. The window lists are in the runs' ``.windows``
files, which are build output and are not kept.

Views
-----

``make views-eco`` was started in the fresh run's build after its sign-off and was stopped unfinished
when the session's time ran out, so the 1.1 views and their comparison with the routed layouts,
the shift-mode views and the scan-enable timing of 1.1 are not on record. The partition views that
the top's sign-off read are written at sign-off's extraction by the ECO stage
(``age_channel_eco_views``).
