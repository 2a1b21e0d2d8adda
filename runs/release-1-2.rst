Release 1.2: first sign-off of the 64-slot derivative
=====================================================

A fresh clone of commit 4be38aa, with an empty ``build/`` under /var/cache, ran ``make signoff-s64
SIGNOFF_ARGS=--record`` from 01:11 to 02:24 UTC (73 minutes). It built both derivative levels to GDS
and the flat GDS, signed off ``age_channel_s64`` and ``age_top_s64`` with their own configurations,
ran the own checks and flat timing on sign-off's extractions, and recorded both levels' figures in
``runs/signoff.csv``. The summary (``build/signoff-run-s64/summary.txt``)::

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

=================================  ==================  =========================  ===============
Figure                             Limit               age_channel_s64            age_top_s64
=================================  ==================  =========================  ===============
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
=================================  ==================  =========================  ===============

The own checks all passed: scan shift through every chain and the four-state reset check, the
partition's floorplan and scan targets (49 of 49, placed and routed), insertion delay 205.1 ps and
skew 27.5 ps, hold buffers 3.71 % and SLVT 5.86 % in the partition and 0.86 % and 2.89 % in the
top, routed utilization 52.12 %, plain channels 11.998 um in the partition and 8.112 um in the top,
and tap spread 12.4 ps at SS and 14.1 ps at FF with insertion 393.8 ps and 248.5 ps.

Flat timing
-----------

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
-------------------------------

The partition's control draw left a survivor in the derivative's new completion queue besides
release 1.0's ``!in_chunk``: ``!direct`` stuck at 1 in ``push_second``, which sends the higher of
two same-cycle closes twice. The all draw left a second-push select of entry 22 compared with 18.
Commit cb267f3 adds a fifth round to the completion-order run that closes every slot in same-cycle
pairs, the first pair of each batch under a direct pick, so that the second of a pair lands on each
of the 64 entries. Both mutants planted by hand fail it, and ``signoff run
signoff/age_channel_s64.toml --only lock,design,bench,coverage,mutants`` then catches 30 of 30 and
19 of 20, the survivor being ``!in_chunk``. The run above was made before that commit.

Not run
-------

- ``make signoff-s64 SIGNOFF_ARGS=--release`` from a fresh clone.
- ``make signoff-eco SIGNOFF_ARGS=--release`` from a fresh clone after the derivative's changes to
  the shared stage scripts. Each change was shown to leave release 1.0's layouts byte for byte as
  before (the partition's floorplan, placement and ECO DEFs, and the top's floorplan, grid,
  placement, ECO and final DEFs), but the whole run was not repeated.
- ``make views-s64`` and ``make drc-seeds-s64`` on these layouts. The views and a DRC seed were
  tried on the earlier partition outline only (record *Own checks of the 64-slot levels*).
