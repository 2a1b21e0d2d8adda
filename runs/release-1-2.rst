Release 1.2: sign-off of the 64-slot derivative
===============================================

Three whole sign-off runs of release 1.2 were made, each from a fresh clone with an empty
``build/`` under /var/cache: ``make signoff-s64 SIGNOFF_ARGS=--record`` of 4be38aa, the same of
6d2daee after the top's clock tree fix, and ``make signoff-s64 SIGNOFF_ARGS=--release`` of 220dd7a,
which holds the second run's figures in ``runs/signoff.csv``. Each built both derivative levels to
GDS and the flat GDS, signed off ``age_channel_s64`` and ``age_top_s64`` with their own
configurations, and ran the own checks and flat timing on sign-off's extractions.

Release run (220dd7a)
---------------------

``make signoff-s64 SIGNOFF_ARGS=--release`` ran from 05:16 to 06:49 UTC on 23 December (93
minutes; ``make views-s64`` and ``make drc-seeds-s64`` on the record run's build shared the
machine). ``git status`` of the clone was clean (``changes.txt`` empty). Both levels' routed DEFs
are the record run's byte for byte (MD5 1b4f301c of the partition, 81a0300b of the top), and the
partition's picture is the committed one byte for byte; the top's picture replaces the first run's.
The summary::

    layout_age_channel_s64      0      3.0
    layout_age_top_s64          0      3.2
    signoff_age_channel_s64     1     18.2
    signoff_age_top_s64         1     55.0
    flat_timing                 0     13.8
    age_channel_s64: SIGNOFF FAIL, 34 checks, not passed: goals
    age_top_s64: SIGNOFF FAIL, 34 checks, not passed: levels goals

``--release`` fails a pending item, so both levels end FAIL on exactly the items that the record
runs left open. From the two sign-off logs::

    FAIL  goals        2 of 3 items passed, 0 s
            fail bench_crossing_rate_permille: 952 (at least 1000) [open: ...]
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL age_channel_s64 (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels

    FAIL  levels       0 of 1 items passed, 0 s
    FAIL  goals        2 of 3 items passed, 0 s
    SIGNOFF FAIL age_top_s64 (not signed off): 29 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt

The record check passes at both levels, and every figure of the release run equals the second
record run's below (setup +21.3 and +48.4 ps, hold at FF +11.0 and +8.1 ps, IR drop 0.752 % and
1.641 %, power 70.20 and 338.23 mW, mutants 30 of 30 and 19 of 20 in the partition, 28 of 30 and
19 of 20 in the top). Every own check passed with the same figures, and flat timing passed with
the same paths and slacks (hold +8.6 ps at FF, +16.3 ps at SS, setup +39.1 ps, least port budget
margin 8.1 ps at ``u_ch3/rx_hdr[25]``). Release 1.2 is therefore not signed off, on the crossing
goal alone.

Views and DRC seeds
~~~~~~~~~~~~~~~~~~~

On the record run's build (6d2daee, with its new ``runs/signoff.csv`` uncommitted, which the views'
manifest notes), ``make -j3 views-s64`` took 12.5 minutes and wrote 33 views into
``build/views_s64/``. Every check passed:

- the views' extractions equal sign-off's at all three corners at both levels, net by net
  (0.0000 % in capacitance and resistance);
- the Liberty views, func and shift at three corners, each corner written in a session of its
  own, are within 2 ps of the routed layouts at every port, the largest difference 0.74 ps
  (``scan_out[5]``, late, top);
- the resolved SDCs time as the source SDCs (within 0.01 ps);
- the top's LEF leaves all 2,585 notch pins open to the edge;
- ``scan_en`` may change from 345.5 ps to 3,509.8 ps after a rising edge at the top's ``clk`` pin
  (slow corner).

On the same build, ``make -j2 drc-seeds-s64`` ran sign-off's DRC of both levels on the windows of
seeds 2 and 3 (96 minutes, beside the release run), and ``scripts/drc_windows.py`` mapped them with
the record run's own windows (seed 1) onto the grid of cells. Every window of every run had 0
violations:

- partition: 36 windows a draw, each on a cell of its own; the three draws cover 79 cells;
- top: 361 windows a draw, of which 65, 69 and 65 hold no layout of their own, only a cell that
  reaches them from outside (most over the notch, at its edge); the three draws cover 461 cells.


Releases 1.0 and 1.1 after the derivative
-----------------------------------------

A fresh clone of 220dd7a ran ``make signoff-eco SIGNOFF_ARGS=--release`` from 06:36 to 07:39 UTC
(63 minutes, after the release run above; ``make drc-seeds-s64`` shared the machine until 07:05),
to show that the derivative's changes to the shared stage scripts leave releases 1.0 and 1.1 as
they were. It rebuilt release 1.0's layouts, whose top database has release 1.0's sha256
(59b9497975af2ae0, read by ``check_unchanged``), applied release 1.1's ECO and signed off both 1.1
levels. The summary::

    layout_release_1_0          0      4.2
    layout_age_channel_eco      0      2.3
    signoff_age_channel_eco     1     13.6
    signoff_age_top_eco         1     37.4
    flat_timing                 0      5.8
    age_channel_eco: SIGNOFF FAIL, 34 checks, not passed: goals
    age_top_eco: SIGNOFF FAIL, 34 checks, not passed: frozen levels goals

The verdicts and every figure equal those of release 1.1's release run (record *Release 1.1:
credit tokens with two slots as an ECO*, run of f98989d):

- partition: setup +6.99 ps, hold +9.89 ps at FF, skew 26.4 ps, static drop 0.75 %, power
  67.75 mW, utilization 52.92 %, mutants 30 of 30 and 19 of 20, coverage 100 %, crossing 951;
- top: setup +55.36 ps, hold +9.11 ps at FF, skew 38.0 ps, static drop 1.63 %, power 327.41 mW,
  mutants 28 of 30 and 19 of 20, coverage 99.63 %;
- own checks: partition insertion 195.9 ps and skew 26.5 ps, floorplan and scan 49 of 49,
  channels 11.998 um, hold buffers 2.91 %, SLVT 6.43 %; top channels 8.160 um, hold buffers
  0.63 %, SLVT 1.52 %, tap spread 10.6 ps and 11.5 ps, ``check_unchanged`` passing;
- flat timing: func SS setup +25.7 ps, func SS hold +20.9 ps, func FF hold +4.4 ps, shift FF hold
  +7.3 ps, least port budget margin 4.6 ps at ``u_ch0/lnd_data[167]``.

The top's frozen check, a row of ``signoff/pending`` whose reason starts with 'tool:', was tried
again with sign-off 1.6d and stops as before: ``error run: frozen.start is the final layout
itself``.

Second record run (6d2daee)
---------------------------

``make signoff-s64 SIGNOFF_ARGS=--record`` ran from 03:55 to 05:15 UTC on 23 December (80 minutes;
a run of the CI checks shared the machine until 04:20). The summary
(``build/signoff-run-s64/summary.txt``)::

    layout_age_channel_s64      0      2.9
    layout_age_top_s64          0      3.1
    signoff_age_channel_s64     0     21.9
    signoff_age_top_s64         0     38.8
    flat_timing                 0     13.0
    age_channel_s64: SIGNOFF OPEN, 34 checks, not passed: goals
    age_top_s64: SIGNOFF OPEN, 34 checks, not passed: levels goals

Both levels fail only items on the pending list, as in the first run: the crossing goal (952 per
mille against 1000) and, at the top, the levels item, which fails only on that goal of the
partition. The partition's layout is the first run's (the same slacks, 0.021332 ns and
0.011008 ns). The top's setup slack moved by 23.8 ps, more than the record check's 2 % of the
period, so its figures were recorded again.

=================================  ==================  =========================  ==========================
Figure                             Limit               age_channel_s64            age_top_s64
=================================  ==================  =========================  ==========================
Setup, SS, func and shift          >= 0                +21.3 ps                   +48.4 ps
Hold, SS and FF                    >= 0                +28.4 ps, +11.0 ps         +14.0 ps, +8.1 ps
Clock skew                         <= 100 ps           26.4 ps                    42.0 ps
Static IR drop (estimate)          0.8 %, 1.7 %        0.752 % VDD, 0.745 % VSS   1.641 % VDD, 1.417 % VSS
Power (estimate)                   -                   70.20 mW                   338.23 mW
Die area                           -                   15,965 um2                 174,938 um2 box
Utilization                        52 +- 1 %           52.12 %                    41.49 %
Mutants, all / control             85 % / 70 %         100 % / 95.0 %             93.3 % / 95.0 %
Line coverage                      90 %                100 %                      99.63 %
Bench rate, latency                1000, 8 cycles      1000, 3                    1000, 3
Crossing run                       1000 per mille      952 (pending)              952 (pending)
=================================  ==================  =========================  ==========================

The partition's mutants are those of commit cb267f3's bench: 30 of 30 and 19 of 20, the survivor
being release 1.0's ``!in_chunk``. The own checks all passed: scan shift through every chain and
the four-state reset check; the partition's floorplan and scan targets (49 of 49, placed and
routed), insertion delay 205.1 ps and skew 27.5 ps, hold buffers 3.71 % and SLVT 5.86 %, routed
utilization 52.12 % and plain channels 11.998 um; the top's hold buffers 0.51 % and SLVT 7.67 %,
plain channels 8.112 um, and tap spread 14.8 ps at SS and 15.4 ps at FF with insertion 342.3 ps
and 214.5 ps.

Flat timing passes in both modes::

    flat  func FF hold +8.6 ps, scan_in[7] -> u_reset.partition_reset_n[3]$_DFF_P_/SI
    flat  func SS setup +39.1 ps, u_ch2/u_control.entry_slot[12]$_DFFE_PP_ -> u_ch2/u_control.u_lane.out_data[44]$_DFF
    flat  func SS hold +16.3 ps, lnd0_awready -> u_xbar.g_port[0].u_port.granted[2]$_SDFF
    flat  shift FF hold +8.8 ps, scan_in[7] -> u_reset.partition_reset_n[3]$_DFF_P_/SI
    flat  shift SS hold +17.0 ps, lnd0_awready -> u_xbar.g_port[0].u_port.granted[2]$_SDFF
    flat  least port budget margin 8.1 ps at u_ch3/rx_hdr[25] (func_SS)

The top's clock tree fix
------------------------

The first run's flat hold miss came from the balance step of the top's clock tree stage
(``flow/age_top/cts.tcl``). That step adds buffers below the top tap until the tree below it
matches the partitions' mean insertion below their clock pins (``CHANNEL_INSERTION``, 191 ps at SS
for the 64-slot partition). With none the top's tree was 7.9 ps short, so the step added one; that
buffer drives the tree's root, whose load is 10,518 pins, and added 29.7 ps where the step expects
15 ps, which left the tree 21.8 ps over. On the routed top this put the top's registers about
29 ps after the partitions' at SS (extracted: taps at 167 to 174 ps, the top's 179.1 ps, and 211 ps
more below it) and about 37 ps after them at FF.

Flat timing takes a port's delay from the mean clock arrival over both levels' registers, which the
partitions' 35,924 registers set, while the top's own sign-off takes it over the top's 10,481. So a
top register behind an input port saw the flat mean about 22 ps early at SS and 29 ps early at FF, and flat hold at the ports
missed by up to 9.4 ps.

The step now takes the last buffer out again when it overshoots by more than the shortfall it was
put in for. Its loads go back onto the tap net, which keeps its name. The derivative's top stops at
none, 7.9 ps short (``cts: the last balance buffer overshot, 0 kept``). Release 1.0's top stops at
none, 6.2 ps over, before any buffer is put in, so its tree is unchanged by the fix. The ECO stage's
tap balance then ended at a spread of 5.1 ps in its first round. On sign-off's extraction the taps
stand at 149.8 to 164.6 ps and the top's at 157.3 ps (SS), with the top's registers at 326.7 to
342.3 ps.

First record run (4be38aa)
--------------------------

``make signoff-s64 SIGNOFF_ARGS=--record`` of 4be38aa ran from 01:11 to 02:24 UTC on 23 December
(73 minutes) and recorded both levels' figures in ``runs/signoff.csv``. The summary (``build/signoff-run-s64/summary.txt``)::

    layout_age_channel_s64      0      2.9
    layout_age_top_s64          0      3.9
    signoff_age_channel_s64     0     17.9
    signoff_age_top_s64         0     35.6
    flat_timing                 2     12.7
    age_channel_s64: SIGNOFF OPEN, 34 checks, not passed: goals
    age_top_s64: SIGNOFF OPEN, 34 checks, not passed: levels goals

Both levels fail only items on the pending list: the crossing goal (952 per mille against 1000) and,
at the top, the levels item, which fails only on that goal of the partition. ``--record`` passes
pending items as open, so the verdicts are OPEN and not PASS. The release run (``--release``) was
not made.

=================================  ==================  =========================  ==========================
Figure                             Limit               age_channel_s64            age_top_s64
=================================  ==================  =========================  ==========================
Setup, SS, func and shift          >= 0                +21.3 ps                   +24.6 ps
Hold, worst corner                 >= 0                +11.0 ps (FF)              +6.2 ps (FF)
Clock skew                         <= 100 ps           26.4 ps                    51.5 ps
Static IR drop (estimate)          0.8 %, 1.7 %        0.75 % VDD, 0.745 % VSS    1.64 %
Power (estimate)                   -                   70.20 mW                   337.87 mW
Die area                           -                   15,965 um2                 174,938 um2 box
Utilization                        52 +- 1 %           52.12 %                    41.50 %
Mutants, all / control             85 % / 70 %         96.7 % / 90.0 %            93.3 % / 95.0 %
Line coverage                      90 %                100 %                      99.63 %
Bench rate, latency                1000, 8 cycles      1000, 3                    1000, 3
Crossing run                       1000 per mille      952 (pending)              952 (pending)
=================================  ==================  =========================  ==========================

The own checks all passed: scan shift through every chain and the four-state reset check, the
partition's floorplan and scan targets (49 of 49, placed and routed), insertion delay 205.1 ps and
skew 27.5 ps, hold buffers 3.71 % and SLVT 5.86 % in the partition and 0.86 % and 2.89 % in the
top, routed utilization 52.12 %, plain channels 11.998 um in the partition and 8.112 um in the top,
and tap spread 12.4 ps at SS and 14.1 ps at FF with insertion 393.8 ps and 248.5 ps.

Flat timing
~~~~~~~~~~~

Flat setup passes (+39.1 ps at SS, inside ch0's control unit), and every partition port budget is
met in all four contexts, the least by 1.4 ps at ``u_ch1/scan_in[6]`` (func, SS). Flat hold fails
at two ports of the top::

    flat: func_FF hold  top internal   -9.4 ps  scan_in[2] -> u_completion.record[22]$_DFF_P_/SI
    flat: shift_FF hold top internal   -6.3 ps  scan_in[2] -> u_completion.record[22]$_DFF_P_/SI
    flat: func_SS hold  top internal   -5.6 ps  lnd0_awready -> u_xbar.g_port[0].u_port.granted[2]$_SDFF
    flat: shift_SS hold top internal   -0.2 ps  lnd0_awready -> u_xbar.g_port[0].u_port.granted[2]$_SDFF

The top's own sign-off reads +6.2 ps on the first path. Both analyses take a port's minimum input
delay from the mean clock arrival, the flat timer over the registers of both levels and the top's
sign-off over the top's own. The top's clock tree stage added one balance buffer, which left the
top's registers 21.8 ps after the partitions' where without it they were 7.9 ps before them (record
*Top with the 64-slot partitions, floorplan to flat GDS*), so a top input register sees a mean that
is early for it. The stage expects a step of 15 ps from that buffer and it adds about 30. The fix
is the tree's balance against the partitions, then the top's hold repair to the flat arrival; it
has not been made, and the miss stands in ``signoff/pending`` (``flat_timing_s64``).

Mutants and bench after the run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's control draw left a survivor in the derivative's new completion queue besides
release 1.0's ``!in_chunk``: ``!direct`` stuck at 1 in ``push_second``, which sends the higher of
two same-cycle closes twice. The all draw left a second-push select of entry 22 compared with 18.
Commit cb267f3 adds a fifth round to the completion-order run that closes every slot in same-cycle
pairs, the first pair of each batch under a direct pick, so that the second of a pair lands on each
of the 64 entries. Both mutants planted by hand fail it, and ``signoff run
signoff/age_channel_s64.toml --only lock,design,bench,coverage,mutants`` then catches 30 of 30 and
19 of 20, the survivor being ``!in_chunk``. The run above was made before that commit.

Not run at 4be38aa
~~~~~~~~~~~~~~~~~~

- ``make signoff-s64 SIGNOFF_ARGS=--release`` from a fresh clone.
- ``make signoff-eco SIGNOFF_ARGS=--release`` from a fresh clone after the derivative's changes to
  the shared stage scripts. Each change was shown to leave release 1.0's layouts byte for byte as
  before (the partition's floorplan, placement and ECO DEFs, and the top's floorplan, grid,
  placement, ECO and final DEFs), but the whole run was not repeated.
- ``make views-s64`` and ``make drc-seeds-s64`` on these layouts. The views and a DRC seed were
  tried on the earlier partition outline only (record *Own checks of the 64-slot levels*).
