Slew at release 1.1's top, the scan hop of release 1.2's, and the arbiter's mutant
==================================================================================

The record runs of the landing repair (landing-repair.rst) left each release one layout miss and
both tops one surviving mutant. All three are mended here, and both releases were signed off again.

Slew at release 1.1's top
-------------------------

The record run of ca3f04c read 8 pins over the 320 ps slew limit at SS and 2 at TT. Every one sat
at the end of a wire from the gap between ch2 and ch3 (g23) to the corner's logic under ch2. Only M7
crosses a partition, and release 1.0's offset put the top's M7 straps (5.4 um pitch) in the free
columns between the partition grid's pairs (2.7 um pitch). ch3's outputs to the corner then took
the few columns left and detoured: the worst net, ``net9710``, ran about 300 um for a 126 um span,
at 5.1 kohm and 50 fF on the flow's extraction. The timing ECO had already put a BUFx8 at each
driver, which cannot help a wire whose own resistance sets its slew.

Two changes, both in release 1.1's top alone:

- The top's M7 offset follows release 1.2's rule, (width / 2 - 0.544 - 0.54) modulo 5.4, so that
  its straps lie on the partition grid's centre pair (2.534 um for the 115.236 um partition). The
  ECO then found 3 nets to buffer instead of 29, and sign-off read one pin over, 332.5 ps at
  ``remap10227/A2``. That net ran 50 um along g23 to a free column at x = 64 um, then 118 um down
  the column and 50 um back west under ch2.
- A new ECO round (``ECO_SLEW_MOVES``) follows the ECO's route. For each net within 70 ps of the
  limit whose longest straight run crosses a partition, it moves the driving buffer to the near end
  of that run, so the buffer drives the column and the buffer's input takes the run along the gap.
  It moved 6 buffers. The 70 ps scan is wide because the ECO's extraction read the net above at
  283.6 ps where sign-off read 332.5 ps.

A rule of twice the width and spacing on M4 to M7 for the 29 nets was tried first and dropped: the
router laid every segment at the default width (``TAPER`` in the DEF), the resistance stayed
5.1 kohm, and the ECO's own report read 9 pins over, the worst at 406.1 ps.

Scan hop of release 1.2's top
-----------------------------

Flat timing of the record run of c6dac48 missed ch1's output budget on ``scan_out`` (770 ps) by
8.7 ps at SS. ch1's chains leave it at the east end of the south arm on its south edge, run west
along the die's south edge under ch0 and north to the lockup latches before ch2, about 430 um
through five repeaters (310 ps). The path reached its latch 0.6 ps before the latch opened on the
top's own extraction, which the top's sign-off reads as met by borrowing, while the budget lets
ch1's output come about 10 ps later than it does.

Where ``ECO_LOCKUP_NO_BORROW`` is set, the top's ECO now gives the lockup latches a borrow limit of
0 before setup repair, in that stage only, and release 1.2 repairs setup to a margin of 35 ps. The
repair resized 30 cells (20 of them to a faster Vt) on 15 endpoints, and the ECO's worst setup slack
went from 2.7 to 35.5 ps.

==============================  =====================  =======================
Flat timing on the flow's       Budget margin,         ECO worst setup
extraction, func at SS          ch1's scan_out         (latches not borrowing)
==============================  =====================  =======================
Before (c6dac48, sign-off       -8.7 ps                2.7 ps
extraction)
Setup margin 20 ps              +5.5 ps                22.5 ps
Setup margin 35 ps (0c1a073)    +20.0 ps               35.5 ps
==============================  =====================  =======================

Arbiter mutant and landing_map
------------------------------

Both tops' mutant draws left alive the fault in ``rtl/age_context.sv`` line 105 that holds bit 0
of ``last_winner[k] + 2'(step) + 2'd1`` at 1. In the mutated netlists it is the adder of the
eligibility test of copy 1 at step 1, so after ch0 wins on copy 1, ch2 is judged by ch3's request.
Under port map 0101 (ch0 and ch2 on lnd1) ch2 then gets no read while ch0 requests, and lands
0 per mille while ch0 lands 668. No wrong address or data comes of it, and the next map change
frees ch2. The bench missed it because landing_map tried only maps 1110, 0001 and 1001, and the
backlog run passes through 0101 without checking a rate there.

landing_map now also visits the other 13 port maps under traffic with both ports ready, and holds
each channel to 1000 per mille with up to two channels on its port, 666 with three and 500 with
four. The run grows from about 1 s to 3 s.

==================================  ===========  ============  ===========  ============
landing_map, seeds 9 and 13         1.1          1.1 mutant    1.2          1.2 mutant
==================================  ===========  ============  ===========  ============
Before the change                   pass         pass          pass         pass
After the change                    pass,        fail, ch2 0   pass,        fail, the
                                    margin 0     and ch0 668   margin 0     same
                                                 under 0101
==================================  ===========  ============  ===========  ============

The three- and four-channel bounds are exact, so the least margin is 0; a run on seeds 1 to 8
gave the same margin and failed both mutants. The four-state simulator passes the run on 1.1.

What failed on the way
----------------------

=====================================  ==============================================================
Try                                    Result
=====================================  ==============================================================
Twice the width and spacing on M4 to   router kept the default width; ECO read 9 pins over, worst
M7 for the 29 slew nets (1.1)          406.1 ps
M7 offset alone (1.1)                  one pin over at SS, 332.5 ps
Record run of 58e27dc (1.1)            both levels OPEN on pending items only; the bench change
                                       followed, so the run was made again
Record runs of 0c1a073 (1.2) and       stopped at 00:51 UTC on 24 December when the disk filled;
0cfd3b1 (1.1)                          1.2's partition sign-off had finished (OPEN, the crossing
                                       goal), its top's had not
=====================================  ==============================================================

Release 1.1, record run of 0cfd3b1
----------------------------------

``make signoff-eco SIGNOFF_ARGS=--record`` from a fresh clone of 0cfd3b1, 01:25 to 02:27 UTC on
24 December, beside release 1.2's run. Both DEFs equal those of the record run of 58e27dc byte for
byte (partition 931b4af2, top 3b4f26b2 by MD5), so the later changes, which only release 1.2 and
the bench switch on, leave release 1.1's layouts as they are. Summary::

    age_channel_eco: SIGNOFF OPEN, 34 checks, not passed: goals
      setup WNS 6.99 ps, hold WNS 9.89 ps, static IR drop 0.75 %, power 67.77 mW,
      utilisation 52.92 %, mutants 100 % / 95 %, crossing rate 948 per mille
    age_top_eco: SIGNOFF OPEN, 34 checks, not passed: levels goals
      setup WNS 35.87 ps, hold WNS 10.77 ps, static IR drop 1.64 %, power 332.96 mW,
      die area 142029.88 um2, mutants 93.33 % / 95 %, crossing rate 948 per mille
    flat: func FF hold +1.8 ps, rst_n -> u_reset.first_stage_n
    flat: func SS setup +25.7 ps; least port budget margin 3.5 ps at u_ch0/scan_out[1] (func_FF)

==============================  ========================  =========================
Top figure                      Record run of ca3f04c     Record run of 0cfd3b1
==============================  ========================  =========================
Slew, worst at SS               342.1 ps, 8 pins over     305.9 ps, none over
Slew, worst at TT               323.4 ps, 2 pins over     259.7 ps
Setup SS, hold SS, hold FF      +52.3, +30.8, +10.0 ps    +35.9, +31.3, +10.8 ps
Tap spread SS / FF, insertion   11.0 / 10.7 ps, 344.9 ps  14.9 / 14.8 ps, 340.9 ps
Hold buffers, SLVT share        0.44 %, 3.09 %            0.43 %, 4.74 %
Power, IR drop (estimates)      332.68 mW, 1.634 %        332.96 mW, 1.635 %
Mutants, all / control          27 of 30, 19 of 20        28 of 30, 19 of 20
Flat hold FF, least budget      +0.8 ps, 6.7 ps           +1.8 ps, 3.5 ps
==============================  ========================  =========================

The top's worst setup path at SS fell from +52.3 to +35.9 ps, and no target moved against its limit
by more than that. The DRC seeds were not run on these layouts.

Release 1.2, record run of 0cfd3b1
----------------------------------

``make signoff-s64 SIGNOFF_ARGS=--record`` from a fresh clone of 0cfd3b1, 01:25 to 02:42 UTC on
24 December. Both levels are SIGNOFF OPEN on pending items only::

    age_channel_s64: SIGNOFF OPEN, 34 checks, not passed: goals
      setup WNS 21.31 ps, hold WNS 11.01 ps, static IR drop 0.75 %, power 70.07 mW,
      die area 15964.69 um2, utilisation 52.12 %, mutants 100 % / 95 %
    age_top_s64: SIGNOFF OPEN, 34 checks, not passed: levels goals
      setup WNS 34.11 ps, hold WNS 9.50 ps, static IR drop 1.64 %, power 341.21 mW,
      die area 174937.77 um2, mutants 93.33 % / 95 %, crossing rate 948 per mille

==============================  ========================  =========================
Top figure                      Record run of c6dac48     Record run of 0cfd3b1
==============================  ========================  =========================
Setup SS                        0.0 ps, latch borrows     +34.1 ps, latch before
                                                          ch2, no borrow
Setup TT                        +128.8 ps                 +141.3 ps
Hold SS, FF                     +37.6, +9.5 ps            +37.6, +9.5 ps
Slew, worst at SS               295.3 ps                  299.8 ps
SLVT share                      0.50 %                    0.52 %
Flat setup SS                   0.0 ps                    +29.4 ps
ch1's scan_out budget, SS       -8.7 ps                   +13.4 ps
Least port budget margin        -8.7 ps                   11.8 ps (u_ch0/lnd_data[30],
                                                          func_FF)
Mutants, all / control          27 of 30, 19 of 20        28 of 30, 19 of 20
==============================  ========================  =========================

Flat timing passes all four sessions on both sign-off extractions. The DRC seeds were not run on
these layouts.

Views
-----

``make -j3 views-eco`` on release 1.1's record build passed every comparison. The extractions of
both levels equal sign-off's within 0.1 % at all three corners, and the twelve Liberty views time
their ports within 2 ps of the routed layouts, the largest difference 1.84 ps (setup at
``lnd1_awready``, top, shift, slow). The scan-enable window is 280.0 to 3,261.6 ps after a rising
edge at the clk pin at SS.

``make -k -j3 views-s64`` on release 1.2's record build failed on the top's two fast views::

    views: differences over 2 ps:
    port               figure     routed ps      view ps difference
    cq_ready           setup          -0.75        -4.08      -3.33
    views: FAIL, 1 figures above

The same port is the largest difference at the slow and typical corners (1.82 to 1.89 ps), and the
partition's six views and the top's other four pass. The views' extraction comparison and the
scan-enable window did not run, because make stopped at the failed views. The cause was traced
afterwards to a full adder's arc that the view writer leaves out (record *Release runs after the
layout repairs*).
The DRC seeds were not run on either release's new layouts.
