64-slot partition, floorplan to GDS
====================================

The 64-slot partition (``make s64-synth``: 31,997 cells, 8,519 registers, 6,327.9 um2 with its
nine macros) was laid out with release 1.0's stage scripts and settings, through the derivative's
own make file (``make age_channel_s64_gds age_channel_s64_targets``, four threads, eight for
detailed routing, 2.5 minutes in all). Its netlist is byte for byte the netlist of release 1.1's
sources synthesized at 64 slots, because the range checks that the derivative's patch leaves out
were constant at 64 slots. The layouts of both netlists are identical, so every figure below holds
for either.

Outline
-------

The outline follows release 1.0's rule: cells after placement, grown by 7 % for the clock tree,
hold buffers and later repair, plus taps and macros, fill 52 % of the core. A first run with the
rows and sites left empty let the floorplan size the core from the synthesized netlist after the
scan swap (5,009.7 um2 of cells, 5 % placement growth, 7 % cell growth, 2,001.4 um2 of macros,
about 3,066 taps, aspect ratio 0.952), which gave 441 rows of 2,313 sites. The placed design was
then read back:

========================  ===========  ============
Figure                    32 slots     64 slots
                          (1.0)
========================  ===========  ============
Cells after placement     4,008.1 um2  5,277.9 um2
Taps                      62.3 um2     71.0 um2
Macros                    2,001.4 um2  2,001.4 um2
Core                      399 x 2,094  441 x 2,313
                          sites        sites
Core size                 113.076 x    124.902 x
                          107.730 um   119.070 um
Die (1.08 um margin)      115.236 x    127.062 x
                          109.890 um   121.230 um
Placed utilization        49.84 %      49.42 %
With 7 % cell growth      52.15 %      51.91 %
Routed utilization        52.28 %      52.43 %
========================  ===========  ============

The core was frozen at 441 rows of 2,313 sites (14,872 um2, die 15,404 um2), as release 1.0
froze its own, and the frozen run placed the same DEF as the sized one. It is 22 % larger than
release 1.0's core.

Floorplan
---------

The floorplan script keeps release 1.0's arrangement at the larger outline: the staging macros in
two columns at the north-west, the bitmaps along the north edge, the queues back to back on the
south edge east of the landing pins, the 646 transport pins in the top 55 um of the east edge and
the 385 landing, ring, scan and reset pins in the first 42 um of the south edge. Every item of the
floorplan check passed (``make age_channel_s64_check``), with the widest plain channel at 11.998 um.

One item failed on the first run::

    FAIL clock pin: M6, 0.00 um and 3.59 um from the centre

The script put the clock pin midway between two M6 straps but counted the straps from the core's
edge without their 1 um offset, so the pin could land up to 3.7 um from the centre. It now takes
the gap between the two straps nearest the centre, 1.85 um from it on the derivative. Release 1.0's
floorplan and placement DEFs are unchanged byte for byte.

Pictures (not committed): build/s64/pnr/age_channel/placed.png and credit_placed.png, and the routed
partition in build/pictures/age_channel_s64_routed.png.

Placement and the credit check
------------------------------

Placed timing is read as the placement stage reads it: SS, scan flops and clock gates in, ideal
clocks, 5 % derate and 30 ps of uncertainty (``make age_channel_s64_credit``). The check is split
into the counter update (select, decrement, refill merge and compare with zero, every path into a
counter or its zero flag) and the head-of-line select (every path from a zero flag or from the
decoded slot select).

===============================  ===========  =============  ===========
Slack at placement (ps)          32 slots,    32 slots,      64 slots
                                 release 1.0  release 1.1,
                                              placed afresh
===============================  ===========  =============  ===========
Counter update                   +101.1       +97.2          +189.6
Head-of-line select              +108.3       +210.2         +212.4
Every other endpoint             +46.0        +14.0          +3.9
===============================  ===========  =============  ===========

Release 1.1's partition was placed afresh by the derivative's make file on release 1.0's outline
(``make age_channel_s64_place build/eco32/pnr/age_channel/credit_check.log
S64_NETLIST=build/eco/synth/age_channel/age_channel.v S64_PNR_DIR=build/eco32/pnr/age_channel
age_channel_s64.CORE_ROWS=399 age_channel_s64.CORE_SITES=2094``, after ``make eco-synth``).

The 64-slot check keeps more placed slack than the 32-slot check, and every other endpoint is met,
so the placement gate passes without an RTL change. The settings hold the derivative's placed
timing to these floors (the check at +101.1 ps or more, every other endpoint at -47 ps or more), and
the report fails under them::

    credit check: PASS, check 189.6 ps against at least 101.1 ps,
                  other endpoints 3.9 ps against at least -47 ps

With a floor of 200 ps, or of +10 ps for the other endpoints, the same placement failed. An earlier
64-slot placement, with the clock pin in its old place, gave +117.1 ps on the update, so the figure
moves by some 70 ps from one placement to the next.

Placement already clusters the counters. The 576 counter and flag registers of all 64 slots form one
ring about 30 um across around the shared select, decrement and refill logic, slots 0 to 31 on its
north half and the 32 added slots on its south half, and the decoded slot select sits at the ring's
north-east edge (build/s64/pnr/age_channel/credit_placed.png). A placement region was tried on the
896 counter, flag and select registers of all 64 slots, in three boxes of 28 to 32 um beside the
check. Each lost slack on the update (+39.7, +17.6 and +70.2 ps against +189.6 ps), so no region is
used.

Clock tree and route
--------------------

=======================  ======  =====  ======  ========  ======  ===========
Stage                    WNS     TNS    Hold    Overflow  Router  Area (um2)
                                                          DRC
=======================  ======  =====  ======  ========  ======  ===========
Placement, ideal         +3.9    0      -23.1   -         -       7,350 (49 %)
Clock tree, repaired     +1.8    0      +10.0   -         -       7,685
Global route, repaired   +3.8    0      +10.1   0         -       7,750
Route, extracted         +8.9    0      +9.2    -         0       7,750
ECO, extracted           +14.9   0      +11.0   -         0       7,797
=======================  ======  =====  ======  ========  ======  ===========

Hold at placement (an input port into the control lane's skid, ideal clocks) is repaired only after
the tree, as at release 1.0. The first global route overflowed by 2,178 tracks on 1,625 edges, and
the router's own iterations cleared it to none. Usage is 23.6 % of every track, 31.8 % on M4, and
2.8 % of the die is above what detailed routing can fill, the worst gcell at 120 % at (21.7, 61.6)
um, on the datapath side of the east staging column. Release 1.0 rebuilt in the same session
overflowed by 2,177 tracks at first and had 3.1 % of its die above 100 %, the worst gcell at 122 %.
The global routes missed setup by 26.6 ps before repair and met it by 3.8 ps after, inside the 20 ps
gate for detailed routing.

The clock tree has a latency of 168.3 to 186.3 ps at its registers. On the final DEF
(``make age_channel_s64_targets``):

============================  ========  =========
Target                        Limit     64 slots
============================  ========  =========
Insertion delay, SS           600 ps    198.1 ps
Skew                          100 ps    31.9 ps
Hold buffers                  8 %       4.24 %
SLVT share                    35 %      8.74 %
Utilization, routed           52 +- 1   52.43 %
============================  ========  =========

The credit check and release 1.1's worst path
---------------------------------------------

The same report after each stage, with propagated clocks from the tree on and extracted wires from
routing on (slow corner only):

=====================================  =======  ======  ======  ======
Slack (ps)                             Placed   Tree    Routed  ECO
=====================================  =======  ======  ======  ======
Credit update, 64 slots                +189.6   +42.0   +86.2   +86.2
Credit update, 32 slots (1.0)          +101.1   +39.7   +62.8   +62.8
rx_ctl_valid to out_data[8], 64 slots  +98.6    +48.1   +33.3   +30.8
rx_ctl_valid to the control lane,      +89.7    +30.8   +28.0   +25.5
worst bit, 64 slots
rx_ctl_valid to out_data[8], 32 slots  +154.1   +55.8   +41.7   +41.7
(1.0)
rx_ctl_valid to out_data[8], 32 slots  +121.5   -       -       -
(1.1, placed afresh)
=====================================  =======  ======  ======  ======

The tree costs the 64-slot update 148 ps, where its worst path becomes the open's second ring
entry into a counter (``u_credit.open_second_q`` to ``u_credit.counter[469]``, through a chain of
hold-sized buffers that the placement's repair left), and routing repair wins 44 ps of it back. The
32-slot check lost 61 ps to the tree and came out of it at about the same slack (+39.7 ps).

At 1.0 the control lane is release 1.0's, without the 1.1 patch. On the derivative the
``rx_ctl_valid`` path loses most between placement and the tree. After the ECO its worst bit runs
from the port buffer through six gates of the lane's load enable (29 loads at the last inverter)
and then through two hold buffers at the register's D pin (``hold7105``, ``hold9052``, 87 ps).
Those buffers serve the hold of ``rx_ctl_data`` into the same pin, whose minimum input delay is
-20 ps, and the ``rx_ctl_valid`` path shares them. That path was not changed here.

Sign-off timing
---------------

``signoff run signoff/age_channel_s64.toml --only slack,electrical,clocks`` on the first final DEF
passed slack and clocks and failed one electrical item::

    FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: tx_ready
    PASS  slack        setup/func/SS 0.022888 ns, rx_data[91] to u_ingest.u_receive.out_data[187]
                       hold/func/FF  0.010682 ns
    PASS  clocks       port skew 16.6 ps at SS (at most 47.05), clock slew 28.3 ps (at most 60)

At placement ``tx_ready`` drove a single buffer that the timing-driven placement had put in, so the
clock-tree stage's port buffering passed it by, and the tree stage's setup repair then took that
buffer out. Release 1.0's inputs all kept their buffers. The ECO stage now buffers every input left
on logic before its own repairs. It adds this one buffer on the derivative and none on release 1.0,
whose ECO DEF is unchanged byte for byte. A first try put the buffer after the repairs, which left
the ``tx_ready`` paths at -11.3 ps. The same run on the rebuilt final DEF then passed both::

    PASS  electrical   13 of 13 items passed
    PASS  slack        setup/func/SS 0.022888 ns, rx_data[91] to u_ingest.u_receive.out_data[187]
                       hold/func/FF  0.010545 ns, shift/FF 0.0108 ns

In both runs, release 1.1's worst path, ``rx_ctl_valid`` into ``u_control.u_lane.out_data[8]``,
kept +33.3 ps at SS (+28.8 ps at the lane's worst bit, ``out_data[2]``) against +7.0 ps at release
1.1's sign-off. The worst counter update kept +102.3 ps (``u_credit.take_select[37]`` to
``u_credit.counter[171]``), where release 1.0's first sign-off had +58.9 ps on the check, and the
``tx_ready`` inputs, now through their buffer, +23.4 ps.

Static drop
-----------

``signoff run signoff/age_channel_s64.toml --only power,ir`` on the first final DEF (11 minutes)::

    PASS  power   69.87 mW on the run test=workload,seed=1, mode func, corner TT
    PASS  ir      drop/VDD 0.75171 % (at most 0.8), 5.26 mV at u_landing_queue.u_ram.u_macro
                  drop/VSS 0.74471 % (at most 0.8), 5.21 mV at u_landing_queue.u_ram.u_macro

The same run on the final DEF with the ``tx_ready`` buffer gave 69.87 mW and the same drops.
Release 1.0 had 67.74 mW and the same 0.75171 % and 0.74471 %. The nine memories draw 55.1 mW of the
69.9 mW by their Liberty views, each through its own M4 pins and the M5 straps over it. The worst
point is at the landing queue memory, which stands where it stood at 1.0, so the 32 added slots'
logic current does not reach it. The power and the drop rest on the memories' typical-only views and
are estimates.

Layout checks and equivalence
-----------------------------

``signoff run signoff/age_channel_s64.toml --only placement,macros,grid,routing,antenna`` passed
placement, macros, grid and routing (antenna is not applicable in the kit), with a die of
15,404 um2, a core of 14,872 um2, 5,724.7 um2 of cells and 314,230 um of signal wire.
``make age_channel_s64_eq`` proved the routed netlist equal to the derivative's source (scan enable
held at 0, the nine memories compared at their pins). ``make age_channel_s64_scan`` traced 8,519 of
8,519 scan flops on the eight chains of the routed netlist and shifted through them (3,389 cycles,
18,593 bits compared, 0 mismatches).

``signoff run signoff/age_channel_s64.toml --only drc,lvs`` passed both. DRC ran on 36 of the die's
169 windows, with 24,614 markers in 11 rules that stock blocks break too, which it does not judge.
The kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins. The DRC of
seeds 2 and 3 (``make DRC_SEED_LEVELS=age_channel_s64 drc-seed-age_channel_s64-2
drc-seed-age_channel_s64-3``, 13 minutes each on two threads) found no violation in 36 windows
each. ``--only
corners,parasitics,sdc,constrained,exceptions`` passed all five (37,152 timed endpoints, two
exceptions, no endpoint excepted).

Not run
-------

The whole sign-off run (lock, design, bench, coverage, mutants, gate-level simulation, rtl,
structure, crossings and the project's faults were not run on the derivative here), flat timing
with the top, and the partition's views for the top.
