Partition to GDS and its first whole sign-off
=============================================

The 32-slot partition was taken from placement through clock tree, routing, an ECO stage and fill
to GDS (``make age_channel_gds age_channel_targets``, about two minutes). The register tree has a
40 ps skew bound, and the sixteen memory clock pins are taken off it before it is built and given
buffers of their own, three levels above the leaf net of the nearest register, so that they are
clocked early. Setup and hold are repaired at the slow and the fast corner after the tree, on the
global routes, and again in the ECO stage on the extracted routed database.

=====================  ======  =====  ======  ========  ======  ==========
Stage                  WNS     TNS    Hold    Overflow  Router  Area (um2)
                                                        DRC
=====================  ======  =====  ======  ========  ======  ==========
Placement, ideal       +72     0      -       -         -       6,056
Clock tree             +43.0   0      +10.0   -         -       6,236
Route, extracted       +41.8   0      +8.1    0         0       6,283
ECO, extracted         +41.8   0      +12.2   -         0       6,321
Sign-off               +58.9   0      +12.0   -         0       6,336
=====================  ======  =====  ======  ========  ======  ==========

The first whole sign-off run failed on six items. The bench's reset run and coverage failed on a
top-level change that was then in progress, and mutants caught 25 of 30. ``electrical`` found 327
ports without a buffer, so the clock-tree stage now puts a buffer on every switching port. The
static drop was 1.57 % on VDD and 1.36 % on VSS against 0.8 %: each memory draws about 5.7 mW by
its Liberty view, through its M4 supply pins, against 0.5 to 1.2 mW in the plan's estimates. A
macro grid with M5 at 2.16 um over the memories reached only about 1.1 %, because it cut a strap in
the channel between the bitmap memories. Halving the M5 strap pitch to 2.7 um over the whole
partition (commit d565a08) brought it to 0.75 %. ``structure`` found 20 unread inputs, the
reserved header and control-lane bits, now allowed with the specification's reason.

The whole run of ``signoff run signoff/age_channel.toml --record`` on commit 817975d then ended::

    PASS  slack        36 of 36 items passed
          setup/func/SS   0.05894 ns, u_credit.own_slot_q[4] to u_credit.nonzero[15]
          hold/func/FF    0.01202 ns, u_landing.read_pointer[0] to u_stage.needed_landing[41]/SI
    PASS  clocks       port skew 11.7 ps at SS (at most 47.05), clock slew 32.1 ps (at most 60)
    PASS  ir           drop/VDD 0.75171 % (at most 0.8), drop/VSS 0.74471 %
    PASS  power        67.61 mW on test=workload, mode func, corner TT
    PASS  mutants, coverage, gatesim, equiv, rtl, drc, lvs, routing
    SIGNOFF PASS age_channel: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
    faults, record

The project's own targets on the final DEF (``make age_channel_targets``): insertion delay 188.5 ps
at the slow corner (at most 600), skew 24.8 ps (at most 100), hold buffers 3.02 % of cell area (at
most 8 %), SLVT 5.32 % of cells (at most 35 %). The memory clocks arrive 18 to 53 ps ahead of the
registers' mean at the slow corner and 4 to 32 ps ahead at the fast corner.

Figures that rest on the memories' typical-only views (paths into and out of them, their power and
the drop) are estimates. The IR margin is thin (0.75 % against 0.8 %). Flat timing with the top
has not been run.

Re-split port budgets
---------------------

Flat timing's budget check showed that the first port budgets left the top too little of the
period (section Port budgets of the plan gives the figures), so the partition's SDC now grants the
top 55 to 240 ps more on its inputs and 70 ps more on its outputs, and the partition keeps less. Three more changes
came out of the runs on the new budgets:

- The memory clocks hang only on a free-running branch of the tree. With the nearest register
  behind a clock gate, the climb from its leaf had taken the gate's enable, and ``equiv`` found
  six memory clock pins (the staging memories and a bitmap) driven from enable nets.
- The ECO stage repairs slew with the scan enable free of its case analysis. The timer gives a
  constant net no slew, and ``electrical`` found eight SE pins of ``u_ingest`` at 337.4 ps against
  320 ps on the enable's buffer tree.
- The ring inputs went from 540 to 580 ps and the transport inputs' minimum from -10 to -20 ps,
  after a rebuilt top reached ch2's ``sb_in`` 6.1 ps late and ch2's transport inputs kept only
  5.1 ps over their minimum.

The whole run ``signoff run signoff/age_channel.toml --record`` on the final layout (14:39 to
15:03, committed as 3169251) ended::

    PASS  slack        setup/func/SS  0.027131 ns, tx_ready to u_forward.u_output.out_data[281]
                       hold/func/FF   0.012346 ns, u_forward.u_output.g_skid[1].entry[294] to
                                      u_forward.u_output.g_skid[0].entry[294]/SI
    PASS  clocks       port skew 16.4 ps at SS (at most 47.05), clock slew 31.5 ps (at most 60)
    PASS  ir           drop/VDD 0.75171 % (at most 0.8), drop/VSS 0.74471 %
    PASS  power        67.74 mW on test=workload, mode func, corner TT
    PASS  mutants      all 30 of 30, control 19 of 20
    SIGNOFF PASS age_channel: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
    faults, record

=========================  ===========  ===========
Figure                     817975d      3169251
=========================  ===========  ===========
Setup, SS                  +58.9 ps     +27.1 ps
Hold, FF                   +12.0 ps     +12.3 ps
Insertion delay, SS        188.5 ps     195.4 ps
Skew                       24.8 ps      26.3 ps
Hold buffers               3.02 %       3.65 %
SLVT share                 5.32 %       3.40 %
Cell area                  4,257 um2    4,305 um2
=========================  ===========  ===========

Insertion delay, skew, hold buffers and SLVT share are from ``make age_channel_targets`` on the
final DEF. The setup slack is lower because the budgets grant the top more, and the worst setup
path is now a port path. The earlier builds on the new budgets gave hold buffers of 4.15 and 4.41 %
and SLVT shares of 8.36 and 8.14 %, so these two figures move with each rebuild. The drop, the power and the paths into the memories rest on the
memories' typical-only views and are estimates.
