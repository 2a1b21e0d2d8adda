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

Setup margin of the partition
-----------------------------

Release 1.0's partition signs off with +27.1 ps of setup at SS, on a path from ``tx_ready`` into
the forward output register. Release 1.1 signs off with +7.0 ps, on the path from ``rx_ctl_valid``
into bit 8 of the control lane's output register (``u_control.u_lane.out_data``). Flat timing falls
from +53.4 ps to +25.7 ps, on a path inside the partition from ``u_forward.pending`` to
``u_forward.u_output.out_data[120]``. Two causes add up. The patch rebuilt the load enable of the
lane register with two more stages, and the ECO's area recovery then sized cells down until their
paths had little slack left, released cells among them. Of the partition's 20.1 ps, 12.4 ps went to
area recovery and 7.7 ps to the patch's enable. The flat path lost its margin to area recovery
alone.

The figures come from sessions of OpenROAD's timer on sign-off's own databases and SS extractions,
with the committed functional SDC: release 1.0 from ``make signoff`` run 3 (fresh clone of
27fe578), release 1.1 from the fresh-clone ``make signoff-eco`` of f98989d. Both sessions give
sign-off's figures (+27.1 ps and +7.0 ps, and the same path). Paths were reported with
``report_checks -path_delay max -fields {slew cap input_pins fanout} -format full_clock_expanded``,
and wire lengths were summed from the routed DEFs. The what-if columns below put cell masters back
in the timer (``replace_cell``) on the released wires and extraction, so they are estimates and no
layout. The ECO's own databases after the patch and after the route stage were read with the
place-and-route tool. No script was kept.

The lane register's enable
^^^^^^^^^^^^^^^^^^^^^^^^^^

``u_lane`` is an ``age_skid_buffer``. It loads ``out_data`` when ``out_free && (hold_valid ||
accept)``, with ``accept = in_valid && in_ready`` and ``out_free = !out_valid || out_pop``. The
netlist builds this as one enable net that selects the input of each of the 60 flops through an
OAI22, so ``rx_ctl_valid``, which arrives 560 ps after the mean clock, has to reach 60 loads. At
release 1.1 ``out_pop`` (``head_pop`` of ``age_control``) also carries the merge table's
``table_done``, so the patch's cone ends in the same AND gate, and the ECO rebuilt the whole enable.
The path at both releases, output pins only (input pins and clock paths left out):

.. code-block:: text

   Release 1.0
   Fanout    Cap   Slew  Delay   Time   Description
                         560.0  744.7 v input external delay
        1    1.3   32.1   60.1  807.8 v input4210/Y (HB2xp67_ASAP7_75t_R)
        2    5.2   35.2   21.5  829.5 ^ _25276_/Y (INVx2_ASAP7_75t_SL)
        2    1.4   30.5   11.7  843.2 v _29040_/Y (OAI21x1_ASAP7_75t_SL)
        4    6.9   21.1   30.0  873.3 v _29045_/Y (AND2x4_ASAP7_75t_SL)
       30   15.4   29.0   33.5  907.7 v rebuffer5417/Y (BUFx6f_ASAP7_75t_L)
        1    0.4   52.2   28.2  937.2 ^ _29074_/Y (OAI22xp33_ASAP7_75t_R)
        1    0.5   19.6   41.3  978.6 ^ hold7189/Y (HB1xp67_ASAP7_75t_R)
                               1023.5   data required time
                                 45.0   slack (MET)

   Release 1.1
        1    1.3   32.1   60.1  808.2 v input4210/Y (HB2xp67_ASAP7_75t_R)
        2    5.2   34.9   21.4  829.7 ^ _25276_/Y (INVx2_ASAP7_75t_SL)
        2    1.0   32.0   16.1  847.7 v _29040_/Y (OAI21xp5_ASAP7_75t_SL)
        1    2.2   16.5   27.1  874.9 v eco__30074_/Y (AND2x2_ASAP7_75t_SL)
        7    6.0   25.2   15.2  890.5 ^ eco__30077_/Y (INVx3_ASAP7_75t_SL)
       12    8.0   27.0   16.7  908.6 v rebuffer9144/Y (INVx3_ASAP7_75t_SL)
        9    5.0   34.0   47.6  956.8 v rebuffer8963/Y (BUFx2_ASAP7_75t_R)
        1    0.4   47.3   22.8  980.4 ^ eco__30102_/Y (OAI22xp33_ASAP7_75t_L)
        1    0.6   19.5   40.2 1020.5 ^ hold9187/Y (HB1xp67_ASAP7_75t_R)
                               1027.6   data required time
                                  7.0   slack (MET)

=============================================  =======================  =======================
``rx_ctl_valid`` to ``out_data[8]``            Release 1.0              Release 1.1
=============================================  =======================  =======================
Cells from the port to the D pin               7                        9
Stages from ``accept`` (``_29040_``) to the    2: AND2x4 (4 loads),     4: AND2x2 (1), INVx3
flop's input mux                               BUFx6f (30)              (7), INVx3 (12), BUFx2
                                                                        (9)
Delay of those stages, wires included          65.8 ps                  109.9 ps
Routed length of the path's nets               72.5 um                  80.2 um
Time from the port to the D pin                233.9 ps                 275.5 ps
Time the budget leaves for it                  278.8 ps                 282.5 ps
Slack                                          +45.0 ps                 +7.0 ps
=============================================  =======================  =======================

Of the 42.0 ps of added arrival, 44.1 ps are the two added stages and 4.5 ps the OAI21 sized down
from x1 to xp5, less 6.6 ps gained at the input mux and hold buffer. The capture clock comes 2.0 ps
later and the setup time is 2.0 ps shorter. The synthesized patch drove the 60 loads with an
AND2x4 and an INVx6, two stages as at release 1.0. The route stage's repairs, which may change only
the patch and aim for 0 ps on global routes, turned that into AND2x2, INVx4, INVx3 and a BUFx2 of
SLVT. The close step then sized the INVx4 to INVx3, the BUFx2 from SLVT to RVT and the released
OAI21 down. A repair that stops at its margin leaves the path near it.

Placement was not a cause. The port is on the east edge at (115.2, 55.4) um, with its input buffer
and inverter beside it, and a 29.6 um net (29.8 um at 1.1) runs to ``_29040_`` at (95.0, 42.8). The
patch's cells on the path stand between (93.7, 39.8) and (101.7, 43.1), within 4 um of
``out_data[8]`` at (98.3, 40.4) and within 1 um of the cells they replace (``_29045_`` at (94.8,
42.5)). The 4,306 added cells have their centroid at (95.0, 49.5), with 80 % of them between x = 83
and 106 um and y = 30 and 70 um. That is the green area on the east side of
``runs/age_channel_eco_routed.png``. Its lower part holds the merge table (84 entry flops around
(88.6, 37.7)) and the lane register (60 flops around (99.2, 42.2)), and its upper part the credit
unit's 80 new flops around (92.5, 57.3).

The SDC gives ``rx_ctl_valid`` a maximum input delay of 560 ps, with the transport data.
The 535 ps of ``signoff/age_channel_eco.toml`` is the floor under the SDC's value for every rx port,
and the SDC uses it for ``rx_valid`` and ``rx_hdr`` only. Of the 941 ps period, 381 ps remain after
the budget. Less the 30 ps uncertainty and the 33.4 ps setup time, and with the lane register's
clock 35.1 ps earlier than the mean arrival that the budget counts from (150.0 against 185.1 ps),
the path from the port has 282.5 ps. Release 1.0 used 233.9 ps of it, release 1.1 275.5 ps.

Area recovery
^^^^^^^^^^^^^

The close step takes out surplus hold buffers and then sizes cells down (``repair_timing
-recover_power 100``) to a setup margin of 2 ps at the flow's own extraction
(``AREA_SETUP_MARGIN``), until the core is under 52.80 %. Between the route stage and the final
layout it resized 1,488 cells, 1,455 of them to a weaker drive, and 876 of them released cells.
Against release 1.0, 1,117 released cells changed master, each to a weaker drive of the same
threshold voltage, and 293 of them kept their width, which frees no area. The resizing freed
24.2 um2 in all.

The flat path shows it best. It runs through released cells only, between x = 16 and 95 um and y =
47 and 79 um, with no cell of the patch, and it lost 153.6 ps (+179.3 to +25.7 ps in the partition's
timing, which equals flat timing's for a path inside one partition). Five of its cells were sized
down, and the worst branch moved to the buffer that lost most:

.. code-block:: text

   Release 1.0
        1    8.0   31.8   42.7  391.7 v rebuffer2897/Y (BUFx3_ASAP7_75t_L)
       48   29.4   79.3   42.4  437.3 ^ _25434_/Y (INVx5_ASAP7_75t_L)
       36   21.5   82.7   54.5  496.2 v rebuffer3441/Y (INVx3_ASAP7_75t_L)
        1    0.7   58.3   47.5  547.6 ^ _26194_/Y (OAI22xp33_ASAP7_75t_R)
        1    4.1   54.6   45.5  593.2 v rebuffer6897/Y (INVx1_ASAP7_75t_R)
        3    7.1  113.8   71.2  665.5 ^ rebuffer6898/Y (INVx1_ASAP7_75t_R)
        1    2.9   76.5   62.4  731.4 v _26196_/Y (AOI21xp5_ASAP7_75t_R)
                                179.3   slack (MET)

   Release 1.1
        1    7.4   40.1   48.2  394.0 v rebuffer2897/Y (BUFx2_ASAP7_75t_L)
       48   26.2   87.9   48.2  445.1 ^ _25434_/Y (INVx4_ASAP7_75t_L)
       45   23.2  124.1   95.2  541.4 ^ rebuffer2801/Y (BUFx3_ASAP7_75t_R)
        1    0.3   41.8   37.3  580.6 v _26194_/Y (OAI22xp33_ASAP7_75t_R)
        1    4.1  187.4  102.6  683.2 ^ rebuffer6897/Y (INVxp33_ASAP7_75t_R)
        3    7.0  116.4  101.5  785.9 v rebuffer6898/Y (INVx1_ASAP7_75t_R)
        1    2.9  148.3   99.3  888.6 ^ _26196_/Y (AOI21xp33_ASAP7_75t_R)
                                 25.7   slack (MET)

``rebuffer2801`` went from BUFx6f to BUFx3. ``rebuffer6897`` (INVx1 to INVxp33) and ``_26196_``
(AOI21xp5 to AOI21xp33) kept their width, freed no area and added 57.1 and 36.9 ps. The routed
lengths of the path's nets are those of release 1.0 (235.5 um, 248.2 um through the other branch).

The what-ifs separate the two causes. The column "Close undone" puts back the masters of the
1,488 cells that the close step resized, patch cells included. The column "Released at 1.0" puts
back release 1.0's masters of the 1,117 released cells only. Neither restores wires, clock loads or
the hold buffers that the ECO took out.

=====================================================  =======  =======  ============  ===============
Path, setup slack in ps (SS, sign-off's extraction)    1.0      1.1      Close undone  Released at 1.0
=====================================================  =======  =======  ============  ===============
Partition worst                                        +27.1    +7.0     +19.4         +12.2
``rx_ctl_valid`` to the lane register, worst bit       +32.6    +7.0     +19.4         +12.2
``rx_ctl_valid`` to ``out_data[8]``                    +45.0    +7.0     +30.3         +12.2
``tx_ready`` to the forward output register            +27.1    +17.6    +57.1         +57.7
``u_forward.pending`` to ``out_data[120]``             +179.3   +25.7    +180.2        +180.2
Merge table and other registers to the lane register   +94.8    +33.4    +32.8         +33.4
``u_sideband.incoming[32]`` to ``sb_out[30]``          +53.4    +42.7    +44.0         +44.0
=====================================================  =======  =======  ============  ===============

On the lane register the patch's enable cost 13.2 ps (+32.6 to +19.4 ps on the worst bit) and area
recovery 12.4 ps more (to +7.0 ps), 5.2 ps of that on the released OAI21. With the close step
undone the partition's worst would be +19.4 ps, still under release 1.0's +27.1 ps, so the patch's
enable alone would have cost 7.7 ps. ``tx_ready``'s paths gained about 30 ps, mostly from a surplus
hold buffer that the ECO took out of them (``hold8354``, 33.6 ps at release 1.0), and then lost
39.5 ps to area recovery. The sideband path, flat timing's worst at release 1.0, lost 9.4 ps that neither
what-if gives back, and was not traced further. Flat timing was not rerun on the what-ifs.

Of the 1,488 cells that the close step resized, the worst path through each now keeps 7.0 ps for 3
(``_29040_``, ``eco__30077_`` and ``rebuffer8963``), less than 20 ps for 5, less than the release's
+27.1 ps for 12, less than 30 ps for 24 and less than 50 ps for 173. The flow's extraction reads
lower than sign-off's on these paths (4.8 against 7.0 ps, 7.8 against 25.7 ps), so the 2 ps
margin ended at 7 to 30 ps in sign-off's timing. The 12 cells below +27.1 ps freed 0.2 um2 of the
24.2 um2, and six of them kept their width. In a later ECO area recovery must keep every path that
it sizes at or above the released layout's own sign-off slack (+27.1 ps here, so
``AREA_SETUP_MARGIN = 27``, which the flow's lower reading keeps on the safe side), and take only
swaps that free area. On this ECO that floor would have cost about 0.2 um2 (an estimate, since a
floor also changes the order in which cells are taken) and left the core at 52.92 %.

Fix in the 64-slot derivative
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The derivative is synthesized, placed and routed afresh, so it has no area recovery on a finished
layout and no repair confined to a patch. The flat path and ``tx_ready``'s paths go back to their
full-flow sizing (+180.2 and +57.1 ps with the close step undone). The lane register's enable is a
matter of the RTL and stays. At 64 slots ``u_ingest.u_receive``, the other ``age_skid_buffer``,
has the same form with ``rx_valid`` at 535 ps and a 352-bit register (320 bits at 32 slots), and
``rx_valid``'s worst path fell from +35.8 ps at release 1.0 to +28.0 ps at 1.1 through area recovery
(+42.1 ps with the close step undone).

The change is in ``age_skid_buffer`` (``rtl/age_skid_buffer.sv``), for both instances. The output
register loads whenever it is free, and no longer waits for a transfer:

.. code-block:: systemverilog

   always_ff @(posedge clk) begin
     if (out_free) begin
       out_data <= hold_valid ? hold_data : in_data;
     end
   end

This replaces the condition ``out_free && (hold_valid || accept)``. Nothing else in the module
changes. In every cycle ``in_ready``, ``out_valid``, ``hold_valid`` and the skid entry are as
before, and ``out_data`` is as before in every cycle in which ``out_valid`` is 1. When the register
is freed with nothing to load, ``out_valid`` falls and ``out_data`` takes that cycle's ``in_data``
instead of keeping the last packet. No port sees this. ``age_control`` acts on ``head_data`` only
through ``head_pop``, ``clear_start`` and loads that need ``head_valid``, and ``age_ingest`` only
through ``decode_load`` and ``arrival_read_enable``, which need ``head_valid`` too. The exception is
``arrival_read_slot``, which follows the header while the bitmap's read enable is low, so the
macro's read address moves in idle cycles. ``age_skid`` already loads its spare entry this way.

A k-induction proof (SymbiYosys) on scratch copies of the old and the changed module, 4 bits wide
and with the clock gate modelled as an enable, shows exactly these equalities. A variant that loads
only while ``in_valid`` is low fails it at step 3. The derivative's bench, its four-state reset check
(rx data may be unknown between packets, and no control output may become unknown) and the proof of
its netlist against its RTL remain the checks of the change.

With the change ``rx_ctl_valid`` reaches only ``in_ready``, ``hold_valid``, ``out_valid`` and the
skid entry's clock gate, which had 77.4 to 108.0 ps at release 1.1, and ``rx_valid`` only the same
four of ``u_receive``, with 112.4 to 148.1 ps. The lane register's enable is then ``out_free``
alone, fed by the merge table through ``head_pop``, which had +33.4 ps at release 1.1, above release
1.0's +27.1 ps. These figures are read on release 1.1's layout and are estimates for the
derivative. If the derivative's placed timing shows the merge table to the lane register below the
partition's other paths, the next step is in ``age_control``, not tried. ``table_done`` takes the
carry of ``merged_count`` after ``entry_sending``, which the token's selection of its two entries
sets late (460 ps of the path from ``entry_slot`` lie before the adder). Computing the carry for
each entry for the two counts that it can leave (its count, and its count less 31 where it is over
31, since a sent entry that is not over 31 leaves nothing) and selecting by ``entry_sending[j]``
last takes the adder's carry off the end of the path without a change in any cycle. On the 1.1 path
that is a full adder, an AO21 and an AND2, 84.8 ps.

The floorplan needs no change for this path, since the port's net is 29.6 um at both releases and
the patch sat where the cone it replaced had been. Two further places hold time, neither tried. Each
lane D pin carries a hold buffer (HB1xp67, 40.2 ps at SS), which the hold repair put after the
input mux for ``rx_ctl_data``'s hold at FF (+17.0 ps with it at 1.1), so the enable passes through
it at both releases. A hold delay on the ``rx_ctl_data`` side of the mux would take it off. Flat
timing at 1.1 leaves 66.4 to 80.9 ps of ``rx_ctl_valid``'s 560 ps unused at the top, so moving
``rx_ctl_valid`` into the 535 ps group would give the partition 25 ps within the sign-off floor,
but the derivative's top moves the transport ports and that margin has to be measured on its first
top layout.

Not checked: the what-ifs in flat timing and at FF, the shift mode (every figure here is of the
functional mode), and the RTL change in the bench or in synthesis.
