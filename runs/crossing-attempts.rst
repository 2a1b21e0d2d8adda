Crossing run: injection share and initial credit
================================================

The crossing run (two-beat chunks on all four channels, every credit returned on another port's
control lane, five steps open on each channel with an initial credit of 12, steps of 16 to 32
chunks) forwards 951 beats per 1,000 cycles on release 1.1 (commit f98989d), against the target of
1000. This is the third attempt at that target. The first, at release 1.0, tried a larger
injection share and larger merge tables, and the second is release 1.1's credit token with two
slots (*Ameland-AGE plan*, section Rate with crossing credits). This one varies the injection share
(one token in k cycles a node) and the initial credit W of a slot, and counts where the credits of a
stalled slot are. Release 1.1's RTL, patches and layouts are unchanged.

Runs
----

Every run below used a scratch copy of release 1.1's sources (``make eco-src``, then the folder
``build/eco/src`` copied elsewhere under ``build/``). The copies are not kept. In each copy only
these lines were changed:

- ``rtl/age_sideband.sv``: the holdoff reload ``holdoff <= 3'd4;`` becomes ``3'd(k-1)``, in all
  five ring nodes.
- ``tb/age_tb_tests.svh``, task ``test_crossing``: ``engine_credit = 12;`` becomes W.
- For the runs with fewer steps or longer chunks, in the same task, ``start_engine(5);`` becomes S
  and ``engine_length_weight = '{100, 0, 0, 0};`` becomes ``'{0, 100, 0, 0}`` (four-beat chunks).

Each copy ran ``+test=crossing +seed=5 +period_ns=0.941`` (the bench's own window of 8,192 cycles)
in the four-state simulator, as ``make eco-probe`` calls it (``tools/sim.mk``), with the copy's
files and without the probes. Release 1.1 and the copy with one token in four cycles also ran in
the sign-off bench, built as ``signoff run signoff/age_channel_eco.toml --only lock,design,bench``
builds it.

===========================  =======  =======  =========  ==============  ========  ==========
Run (k, W, steps, chunk)     Window   Seed 5   Seeds 1-5  Credits a       Two-slot  Round trip
                             (beats)                      token           tokens    (cycles)
===========================  =======  =======  =========  ==============  ========  ==========
k 5, W 12 (release 1.1)      120      952      938-953    2.71            0.74      58.5
k 4, W 12                    120      986      983-986    2.34            0.68      48.4
k 3, W 12                    120      995      995-997    1.84            0.51      38.6
k 2, W 12                    120      996      996-999    1.50            0.33      34.0
k 5, W 16                    160      995      994-995    2.83            0.74      60.5
k 5, W 24                    240      999      998-999    2.84            0.74      61.4
k 4, W 16                    160      1000     996-1000   2.37            0.69      49.2
k 4, W 20                    200      1000     998-1000   2.37            0.69      49.2
k 5, W 16, 4 steps           128      981      977-984    2.79            0.71      53.9
k 4, W 16, 4 steps           128      988      -          2.34            0.63      45.0
k 5, W 21, 3 steps           126      979      -          2.78            0.64      46.0
k 5, W 6, four-beat chunks   120      989      989-991    1.39            0.28      38.0
k 5, W 12, four-beat chunks  240      1000     -          1.41            0.29      38.1
===========================  =======  =======  =========  ==============  ========  ==========

The window is S W L beats, which the next rank's 128-beat staging buffer must hold. Figures are
per mille, the lowest channel, from the four-state simulator. Credits a token and the share of
tokens with two entries are counted over the window on all four nodes. The round trip is the mean
time of a credit from the chunk's tx handshake until the check can use it, the sum of the stages
below. The sign-off bench gives lower figures for the two runs that it ran:

============================  =======  =========
Sign-off bench                Seed 5   Seeds 1-5
============================  =======  =========
k 5, W 12 (release 1.1)       951      933-952
k 4, W 12                     979      971-984
============================  =======  =========

The shipped figure is 951, and the four-state simulator gives 952 for the same sources. The
difference is in the bench's scheduling, not in the design. With ``+trace`` the sign-off bench
takes the first slot opens on the lanes at cycle 136 and the four-state simulator at cycle 137, and
the random fields of every packet differ from then on. ``test_crossing`` sets ``engine_on`` in its
own thread just after a clock edge, while the traffic engine is an ``always`` block on that edge,
and the two simulators order them differently. The bench's one random source is then drawn in
another order. Both runs pass, and seeds 1 to 5 show that the figure of one seed moves by about 15
per mille. The sign-off bench's random start (``+verilator+seed`` 1 to 3) leaves 951 as it is, and
sign-off's memory and clock gate models leave 952 in the four-state simulator.

Counters
--------

Scratch counters in the bench (an ``include`` in ``age_tb.sv``, sampled at the falling edge)
followed every credit through four stages: with the next rank (the bench's return delay of 8 to 30
cycles and the wait in the control-lane queue), in a lane register or merge table, in a token
waiting for an empty ring slot, and on the ring or in the two refill stages. Each cycle in which a
first beat waited at the head-of-line check for credit was classed by the furthest stage that held
a credit of its slot and step. Release 1.1 (k 5, W 12), seed 5, four-state simulator::

   COUNT ch1 stalls 383: ring or refill 293, waiting to inject 45, lane or merge table 45, none in
     the engine 0; at a stall 5.30 credits with the next rank, 6.70 in the engine; open slots 5.61,
     at zero 0.10, mean counter 39.59
   COUNT tokens 5812, credits 15719, credits a token 2.705, two entries 0.739
   COUNT mean cycles a credit (Little): with the next rank 32.7, lane or merge table 14.7,
     waiting to inject 4.1, ring or refill 7.0
     ch1 rx: 6 cycles idle on the bench side, 383 cycles held by rx_ready
   FIGURE crossing_rate_permille 952

=============================  ======  ======  ======  ======  ======  ======  ======
Stall cycles, four channels    k5 W12  k4 W12  k3 W12  k2 W12  k5 W16  k5 W24  k4 W16
=============================  ======  ======  ======  ======  ======  ======  ======
All                            1,329   341     109     29      65      0       0
Credit on the ring or refill   1,027   286     93      22      46      0       0
Token waiting to inject        157     31      7       3       11      0       0
Credit in a lane or table      145     24      9       4       8       0       0
No credit in the engine        0       0       0       0       0       0       0
=============================  ======  ======  ======  ======  ======  ======  ======

Every stall is a slot whose counter is at zero while credits for it are inside the engine, three
quarters of them already on the ring or in the refill. No stall found a slot simply out of window with nothing in
flight. The bench offers a chunk only when its credit has reached a control lane, so such a stall
would mean a lost credit. At a stall, though, the slot's whole window of 12 credits is out: about
5.5 with the next rank and 6.5 in the engine. The channel as a whole is not short of credit. Its
open slots hold about 40 credits in their counters, and on average 0.09 open slots stand at zero.

The cause is therefore the window of one slot against the credit round trip. The sender spreads its
chunks unevenly over the open steps, and a step stalls when the chunks sent to it within one round
trip pass its 12 credits. The engine's part of the round trip (lane and merge table, token, ring and
refill, 25.8 cycles at k 5) comes on top of the next rank's return and the lane's queue. Each node
injects 0.197 tokens a cycle of the 0.2 that one in five allows, so the share is used up and the
tables fill. A larger share shortens the round trip (58.5, 48.4, 38.6 and 34.0 cycles at k 5, 4, 3
and 2) and a larger W widens the window, and both cut the stalls. A larger share also leaves fewer
credits to a token (2.71 down to 1.50). Even one token in two cycles leaves 29 stall cycles at W 12,
because the next rank's return (at least 8 cycles in the bench) and the ring stay in the round trip.

With five steps of two-beat chunks, full rate needed a window of about three round trips: 995 or
more came at S W L / T of 2.6 or more, and 1000 at seed 5 only at 3.2 or more. Four-beat chunks with
W 6 gave 989 at 3.2, so the ratio is a guide for this traffic only. Within the 128-beat buffer, five
steps of two-beat chunks allow W 12, and the best figure at a share that the ring's argument covers
(k of 4 or more) is 986 (979 in the sign-off bench). Fewer steps with more credit each do not help,
because the run then also waits for slots to open (196 cycles idle on the bench side at four steps,
579 at three). W 16 with one token in four cycles reaches 1000 at seed 5 but 996 to 999 at seeds 1
to 4, and it needs 160 beats of staging.

Outcome
-------

Release 1.1 keeps one token in five cycles and its 4-entry merge table. One token in four cycles is
not shipped, because it still misses the target (979 in the sign-off bench, 986 in the four-state
simulator) and the protocol model's injection property would have to be proved again. The crossing
goal stays in ``signoff/pending`` with three attempts. *Ameland-AGE interface*, section Sideband
ring, gives integrators the bound.

Not checked
-----------

- The counters and every figure but those of the sign-off bench's table come from the four-state
  simulator. The sign-off bench ran only release 1.1 and one token in four cycles with W 12.
- Seeds 1 to 4 did not run for the rows marked with a dash, and no window longer than 8,192 cycles
  ran.
- No change of the injection share was checked against the bench's other runs. At release 1.0 one
  token in three cycles starved ch3 in the drops run. The protocol models were not run.
- Ring link load was not counted. The stage times are means from the counts of credits in each
  stage (Little's law), not per-credit timestamps.
- The bench picks the next chunk at random among the slots whose credit has reached a lane. Another
  order of chunks over the open steps would move the figures, and none was tried.
