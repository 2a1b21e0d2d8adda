Ameland-AGE integration notes
=============================

Ameland-AGE is delivered as one hard macro, the top level ``age_top``. It is an L of 389.952 x
364.224 um whose north-east notch holds the transport's retransmit buffer, and it contains four
placed copies of the hardened channel partition ``age_channel`` with the top's own logic and three
memories in the inner corner. These notes give what you need to place and connect it on the chip.
Ports, formats and rules are given in *Ameland-AGE interface*, and the floorplan, clock and power
plans in *Ameland-AGE plan*.

Both levels give SIGNOFF PASS in the release run of ``make signoff`` (run 5, commit 7b4b051, record
*Sign-off of every level from a clean checkout*), which built them from a fresh clone. Flat
timing across both levels passes in both modes at SS and FF in the same run, and every partition
port budget is met. Every figure below is from that run unless another is named. Figures that rest
on the memories' typical-only views are estimates, as section Estimates and known limits says.

=============  =========  ============  ========  ====================================
Level          Instances  Placed cells  Memories  Run
=============  =========  ============  ========  ====================================
age_channel    4          29,916 each   9 each    partition sign-off, run 5
age_top        1          40,135        3         top sign-off, run 5
=============  =========  ============  ========  ====================================

The placed cells include buffers but not fill or tap cells. The macro holds 159,799 of them and 39
memories.

Views
-----

``make views`` builds the hand-off views from the routed databases and collects them in
``build/views/``, with ``build/views/manifest.txt`` giving each file's size and checksum. It runs no
layout stage. None of the views is committed, and the record *Hand-off views of both levels* gives
the build of the release.

=========  =====================================  ==================================================
View       Files                                  Contents
=========  =====================================  ==================================================
GDS        ``gds/age_top.gds``                    the macro with the four partitions as instances
GDS        ``gds/age_flat.gds``                   the macro with the partitions merged in
GDS        ``gds/age_channel.gds``                the partition
LEF        ``lef/age_top.lef``                    the L: pins, obstructions and M8 and M9 supply
                                                  pins, with the notch free
LEF        ``lef/age_channel.lef``                the partition's abstract
Liberty    ``lib/age_top_CORNER.lib``             the macro's port timing against ``clk``
Liberty    ``lib/age_channel_CORNER.lib``         the partition's port timing
Liberty    ``lib/LEVEL_shift_CORNER.lib``         the same in the shift mode
Netlist    ``netlist/age_top.v``,                 final netlists, without fill and tap cells
           ``netlist/age_channel.v``
SPEF       ``spef/LEVEL_CORNER.spef``             extracted wires of each level
SDC        ``sdc/LEVEL_MODE.sdc``                 constraints of the modes ``func`` and ``shift``,
                                                  every port delay a plain number
SDC        ``sdc/source/LEVEL_MODE.sdc``          the constraints as written in ``constraints/``
=========  =====================================  ==================================================

The corners are slow (SS, 0.63 V, 100 C), typical (TT, 0.7 V, 25 C) and fast (FF, 0.77 V, 0 C). The
kit has one set of extraction rules, so the three SPEF files of a level have the same wires. Take
the SDC files under ``sdc/``: the ones under ``sdc/source`` place each port delay at the mean clock
arrival with a helper script of the sign-off machine, which your tools will not have. The resolved
files give the same slack at every port, to 0.01 ps.

Every SPEF and Liberty view rests on the same extraction as sign-off, with the kit's via
resistances, and ``make views-spef`` shows both levels' SPEF equal to sign-off's net by net. Each
Liberty view agrees with its routed level at every port within 0.73 ps, in both modes and at every
corner. The view writer leaves out paths through an arc between two outputs of one cell, and the
target fails on a port whose figure the view misses by more than 2 ps. The partition's views are
written into the abstract folder of its layout (``build/pnr/age_channel/abstract/``). To build the views of another partition layout, such as an ECO's, set
``VIEWS_CHANNEL_DIR`` to its folder, and ``VIEWS_DIR`` and ``VIEWS_WORK`` to keep the views apart.

The notch-facing pins sit 0.2 um inside the L, where the floorplan placed them. The top's LEF leaves
the strip from each of them to the notch's edge free of obstruction on the pin's layer, so that a
route from the notch reaches every pin.

The stages behind these views have their own targets. ``make age_channel_gds`` and ``make
age_top_gds`` build each level to GDS, ``make age_top_flat`` merges the flat GDS, ``make
age_top_abstract`` writes the partition's LEF and its Liberty at the three corners, and ``make
age_top_taps`` writes the per-tap arrival report.

Release 1.1
-----------

Release 1.1 changes the partition's credit unit so that a credit token carries the credits of two
slots of one destination channel (*Ameland-AGE interface*, section Credit tokens), and it carries
the repair of the top's landing path: each landing port has AW and W queues of its own, and each
copy of the context table serves the channels of one port (*Ameland-AGE interface*, section
Landing). The partition's ports, pins, outline, placement of every released cell and abstract are
release 1.0's. The top is laid out afresh on release 1.0's outline, pins, clock entry and power
grid (its bump list equals release 1.0's), so the macro's LEF, outline, pins, port budgets and
power grid stay as these notes give them, while its cells and wires are new. What changes for
integration:

- Landing. A slave may wait for ``AWVALID`` before it asserts ``WREADY``, or for ``WVALID`` before
  ``AWREADY``, and each port still takes one write a cycle, as long as the slave takes each W no
  later than the cycle after its AW handshake, and each AW no later than the cycle after its W
  handshake. A slave that waits longer takes fewer than one write a cycle. Each W is offered no
  later than its AW while the slave takes W as it comes.

- Views. ``make signoff-eco`` builds release 1.1, and ``make views-eco`` then writes its views into
  ``build/views_eco/`` in the same form as ``make views`` (section Views). The partition's GDS,
  netlist, Liberty and SPEF are new, and so are the top's and the flat GDS, netlist and SPEF.
  On the layouts of the record run of 0cfd3b1 (record *Slew at release 1.1's top, the scan hop
  of release 1.2's, and the arbiter's mutant*), the views' extractions equal sign-off's net by net
  at all three corners (within 0.1 %), and each of the twelve Liberty views (two levels, func and
  shift, three corners) times its ports within 2 ps of the routed layout, the largest difference
  1.84 ps (setup at ``lnd1_awready``, top, shift, slow). The shift views are made from the shift
  constraints that time the gated registers.
- Scan. Each partition's chains hold 853 flops, one of them 852 (847 or 848 at release 1.0), and
  the top's own 1,611 or 1,612 (12,891 in all, with the landing ports' write queues), so a chain of
  the macro holds up to 5,024 flops and a full load takes 5,024 shift cycles, 25.1 us at 200 MHz
  (4,703 at release 1.0).
  On the same layouts ``make scan-enable`` (in ``make views-eco``) gives: ``scan_en`` reaches its
  first pin after 81.4 ps and its last after 1,889.5 ps at SS, and may change from 0.280 ns to
  3.262 ns after a rising edge at the clk pin (``build/views_eco_work/scan_enable.rpt``). The
  earliest time is set by hold at ``u_completion.record[15]``.
- Rate. With every credit returned on another port's control lane, forwarding with two-beat chunks
  reaches 948 beats per 1,000 cycles (bench run crossing over 8,192 cycles), where release 1.0
  reaches 721. The figure holds with the run's next rank, which merges the due credits of one slot
  and step into one control packet while its lane is busy. The specification's one beat a cycle is
  still not met in that case, and release 1.1 is not signed off on it (section Estimates and known
  limits).

In the fresh-clone record run of ``make signoff-eco`` of commit 0cfd3b1 (record *Slew at release
1.1's top, the scan hop of release 1.2's, and the arbiter's mutant*), the partition's setup slack
is +7.0 ps and its hold slack +9.9 ps at FF, the top's +35.9 ps and +10.8 ps, flat timing's hold
slack +1.8 ps at FF and its least port budget margin 3.5 ps at ``u_ch0/scan_out[1]``, and power
67.78 mW a partition and 332.96 mW the top (estimates).

Derivative with 64 step slots
-----------------------------

Release 1.2 is a derivative of release 1.1 with 64 step slots a channel, for rings with more
overlapping steps (*Ameland-AGE plan*, section Derivative with 64 step slots). Its ports, pin
names, port budgets, clock, modes, scan and power grid structure are release 1.0's, and its function
is release 1.1's, except that closed slots waiting for a completion reservation leave oldest first
(*Ameland-AGE interface*, section Derivative with 64 step slots). Both levels are laid out afresh on
larger outlines, so the macro does not take the place of the 32-slot macro. Place it anew, with the
retransmit buffer in its notch.

==========================  ======================================================================
Figure                      Derivative
==========================  ======================================================================
Partition                   ``age_channel`` with 64 step slots, 129.384 x 123.390 um (15,965 um2),
                            core 127.224 x 121.230 um
Macro bounding box          432.432 x 404.544 um (174,938 um2)
Notch                       x = 137.520 to 432.432 um, y = 151.680 to 404.544 um (294.912 x
                            252.864 um)
L                           100,365 um2
u_ch0, u_ch1                R0 at (137.520, 20.160) and (284.976, 20.160)
u_ch2, u_ch3                R0 at (0, 151.680) and (0, 281.088)
==========================  ======================================================================

The pins stand where section Pins puts them on release 1.0's macro, moved with the notch:

=====================================  =====  ===============================  ===================  ==========
Ports                                  Count  Edge                             Span (um)            Layers
=====================================  =====  ===============================  ===================  ==========
rx0_*, rx0_ctl_*, tx0_*                646    notch's south edge, y = 151.46   x 256.5 to 284.4     M3, M5, M7
rx1_*, rx1_ctl_*, tx1_*                646    notch's south edge, y = 151.46   x 404.0 to 431.9     M3, M5, M7
rx2_*, rx2_ctl_*, tx2_*                646    notch's west edge, x = 137.20    y 219.0 to 273.0     M4, M6
rx3_*, rx3_ctl_*, tx3_*                646    notch's west edge, x = 137.20    y 348.4 to 402.4     M4, M6
cq_*                                   66     south edge, y = 0                x 1.1 to 8.9         M3, M5, M7
lnd1_*, lnd0_*                         1,300  south edge, y = 0                x 10.0 to 136.5      M3, M5, M7
rst_n, scan_en, scan_in, scan_out      17     west edge, x = 0                 y 61.1 to 98.9       M4, M6
clk                                    1      notch's inner corner             (137.30, 151.46)     M7
=====================================  =====  ===============================  ===================  ==========

The transport pins on the notch's south edge stop 0.1 um short of the notch (0.2 um on release 1.0's
macro), so that they clear the ends of the top's M5 straps.

``make signoff-s64`` builds both derivative levels from a clean checkout and signs them off with
their own configurations (``signoff/age_channel_s64.toml``, ``signoff/age_top_s64.toml``), and
``make views-s64`` then writes their views into ``build/views_s64/`` in the form of section Views.
The layouts are recorded in *64-slot partition, floorplan to GDS* and *Top with the 64-slot
partitions, floorplan to flat GDS*, and the README gives the release's sign-off figures.

On the layouts of release 1.2's release run of dbf0456 (record *Release runs after the layout
repairs*), ``make views-s64`` wrote 33 views: GDS of both levels and the flat GDS, LEF, Liberty of
both levels in func and shift at the slow, typical and fast corners, SPEF, netlists and resolved
SDC by mode. The views' extractions equal sign-off's net by net within 0.1 % at all three corners.
Every Liberty figure is within 2 ps of the routed layout at its port but one: the top's fast views,
func and shift, read the setup of ``cq_ready`` as -4.08 ps where the routed top needs -0.75 ps.
The worst path from that port runs through a full adder's arc from ``CON`` to ``SN``, which the view
writer leaves out, so the view reads it 3.33 ps better than the layout. At the slow and typical
corners the same port is the largest difference, 1.89 and 1.82 ps. Where your own timing of
``cq_ready`` at the fast corner must hold to the last ps, take 3.33 ps off the view's setup slack
there. ``scan_en`` may change from 148.0 ps to 2,994.8 ps after a rising edge at ``clk`` (slow
corner): its first pin, the reset synchronizer's scan enable, sets the earliest time by hold, and a
scan enable in ch1's sideband the latest by setup. The registers' clocks, the partitions' included,
arrive 276.5 to 365.1 ps after ``clk`` at the slow corner and 171.8 to 232.4 ps at the fast.

Outline and placement
---------------------

The bounding box is 389.952 x 364.224 um (142,030 um2). The notch spans x = 123.264 to 389.952 um
and y = 138.240 to 364.224 um from the macro's south-west corner. The L itself covers 81,763 um2.
The layout keeps the notch free of rows, cells, signal wires and supply straps on every layer.
Placements are those of ``flow/age_top/floorplan.tcl``, read from the routed top of run 2:

=======================================  ==================  ==================  ===========
Instance                                 x (um)              y (um)              Orientation
=======================================  ==================  ==================  ===========
u_ch0                                    123.264 to 238.500  20.160 to 130.050   R0
u_ch1                                    256.608 to 371.844  20.160 to 130.050   R0
u_ch2                                    0 to 115.236        138.240 to 248.130  R0
u_ch3                                    0 to 115.236        254.208 to 364.098  R0
u_completion.u_queue.u_macro             0.540 to 8.900      20.160 to 53.760    MY
u_context.g_copy[0].u_table.u_macro      106.044 to 122.764  88.080 to 130.080   R0
u_context.g_copy[1].u_table.u_macro      106.044 to 122.764  44.064 to 86.064    R0
=======================================  ==================  ==================  ===========

Each partition is 115.236 x 109.890 um. The top's logic is held in the corner (x below 123.264 um,
y below 138.240 um), with the completion queue (``fakeregfile_128x64``) at its west edge and the two
context table copies (``fakeram_256x64``) against ch0. The transport port buffers of ch0 and ch1
stand in g01 (x = 238.500 to 256.608 um) and in the east strip (x = 371.844 to 389.952 um), and
those of ch2 and ch3 in the notch strip (x = 115.236 to 123.264 um).

Pins
----

The transport ports face the notch, and the landing and completion ports sit on the corner's south
edge, where the landing NoC stop is expected. The 3,969 pins of the routed top
are placed as follows:

=====================================  =====  ===============================  ===================  ==========
Ports                                  Count  Edge                             Span (um)            Layers
=====================================  =====  ===============================  ===================  ==========
rx0_*, rx0_ctl_*, tx0_*                646    notch's south edge, y = 138.24   x 228.1 to 256.1     M3, M5, M7
rx1_*, rx1_ctl_*, tx1_*                646    notch's south edge, y = 138.24   x 361.5 to 389.4     M3, M5, M7
rx2_*, rx2_ctl_*, tx2_*                646    notch's west edge, x = 123.264   y 192.1 to 246.1     M4, M6
rx3_*, rx3_ctl_*, tx3_*                646    notch's west edge, x = 123.264   y 308.1 to 362.0     M4, M6
cq_*                                   66     south edge, y = 0                x 1.1 to 8.9         M3, M5, M7
lnd1_*                                 650    south edge, y = 0                x 10.0 to 55.0       M3, M5, M7
lnd0_*                                 650    south edge, y = 0                x 57.0 to 122.2      M3, M5, M7
rst_n, scan_en, scan_in, scan_out      18     west edge, x = 0                 y 61.1 to 98.9       M4, M6
clk                                    1      notch's inner corner             (123.09, 137.92)     M7
=====================================  =====  ===============================  ===================  ==========

The pins of ch0 and ch1 take M3, M5 and M7 in turn along a 28 um span that ends over g01 and the
east strip. Each transport pin of ch2 and ch3 stands level with its partition pin and on the same
layer, and its wire crosses the notch strip straight.

Port budgets
------------

Every port delay counts from the mean clock arrival at the engine's registers, not from the clk
pin. Section Clock gives that arrival and what it asks of your side. The top's budgets are the
specification's, in ``constraints/age_top.sdc``:

=================================  ==============  ===============  ========  =================  =========
Ports                              Input max (ps)  Output max (ps)  Min (ps)  Driver             Load (fF)
=================================  ==============  ===============  ========  =================  =========
rx{c}_*, rx{c}_ctl_*, tx{c}_*      420             470              0         BUFx2_ASAP7_75t_R  5
lnd{p}_*, cq_*                     515             515              0         BUFx2_ASAP7_75t_R  10
rst_n                              420                              0         BUFx2_ASAP7_75t_R
scan_in, scan_out                  420             470              0         BUFx2_ASAP7_75t_R  5
=================================  ==============  ===============  ========  =================  =========

These budgets hold in the functional mode. In the shift mode (``constraints/age_top_shift.sdc``)
every port has 1,000 ps each way, a fifth of the 5 ns period, and a minimum of 0, ``scan_en`` too;
the functional mode holds ``scan_en`` at 0 (section Scan gives its timing). The top's sign-off run
meets all of them, with a least setup slack of +60.8 ps (rx1_hdr[28] into ch1) and a least hold
slack of +8.8 ps at FF, inside the top's crossbar.

Inside the macro each partition is timed against budgets at its own pins, which split the period
between the partition and the top's port buffers and wires. They stand in
``constraints/age_channel.sdc``, and the partition's sign-off holds it to them. Flat timing's budget
check then measures, in every partition copy, how much of each budget the top leaves unused. The
table gives the least margin of each group over the four copies, at SS for the maximum and at FF
for the minimum (``make flat-timing`` in run 5):

==================================================  ===  ========  ======================  ========  ======================
Partition ports                                     Dir  Max (ps)  Least margin (ps)       Min (ps)  Least margin (ps)
==================================================  ===  ========  ======================  ========  ======================
rx_valid, rx_hdr                                    in   535       16.9, ch0 rx_hdr        -20       19.0, ch2 rx_hdr
rx_data, rx_ctl_valid, rx_ctl_data, tx_ready        in   560       29.8, ch1 rx_data       -20       19.5, ch2 rx_data
rx_ready, rx_ctl_ready, tx_valid, tx_data, tx_hdr   out  600       11.9, ch1 tx_hdr        0         26.3, ch1 tx_data
lnd_ready                                           in   400       29.4, ch3               0         59.2, ch2
lnd_done, lnd_error, sb_in, rst_n                   in   580       59.8, ch2 sb_in         0         56.9, ch2 lnd_done
lnd_valid, lnd_data, lnd_tag, lnd_bad, sb_out       out  700       141.8, ch1 sb_out       -25       4.4, ch0 lnd_data
scan_in                                             in   640       14.8, ch1               0         495.8, ch2
scan_out                                            out  770       120.1, ch1              -10       23.4, ch0
==================================================  ===  ========  ======================  ========  ======================

In the shift mode every partition port has 1,000 ps each way and a minimum of 0
(``constraints/age_channel_shift.sdc``). The check does not judge them, because they are not split
between the levels. *Ameland-AGE plan*, section Port budgets, derives the functional ones.

Clock
-----

``clk`` runs at 1.0625 GHz (941 ps) in the functional mode and at 200 MHz for scan shift. It enters
from the chip spine on M7 at (123.09, 137.92), just inside the notch's inner corner (123.264,
138.240). ``flow/age_top/htree.tcl`` builds an H-tree on M6 and M7 from there to five taps: the
clock pin at the centre of each partition and one tap at the centroid of the top's own registers.
Each tap is reached through four ``BUFx12f_ASAP7_75t_L`` stages, the root buffer beside the entry
and three on its arm:

- the south arm runs east along the north strip to a branch over g01 and a tap driver above each of
  ch0 and ch1,
- the west arm runs north up the notch strip to a branch in g23 and a tap driver between ch2 and ch3,
- the top arm runs through a detour buffer south of the top's tap and back north to its tap driver.

The trunk is routed at twice the normal width and spacing, which halves its resistance and keeps
the coupling to its neighbours low. The arms are balanced in three stages. The H-tree stage matches
the two partition arms with a detour on the faster one, found by halving. The clock tree stage
builds the top's own tree below its tap with a 40 ps skew bound, adds delay buffers below the tap
where that tree is shorter than the partitions' internal insertion delay (176 ps), and moves the top
arm's detour until the top tap arrives with the partitions' taps. On the extracted routed top the
ECO stage slides the detour buffer of every early arm, for up to three rounds, until the spread is
10 ps or less.

``make age_top_taps`` checks the result on the routed top (``scripts/htree_report.tcl``). It
extracts the wires at SS and at FF, reports the arrival at every tap and at the top's registers, and
fails when the spread across taps passes 20 ps or the insertion delay 600 ps. On the layout of
``make signoff`` run 5 (commit 7b4b051) it reported the figures below; the record *Clock tap
arrival of the signed-off top* gives the slews of release run 2, whose taps differ by 0.1 ps at
most:

==================================  ==============  ==============
Tap                                 SS (ps)         FF (ps)
==================================  ==============  ==============
ch0                                 149.9           94.2
ch1                                 148.4           93.0
ch2                                 149.5           96.4
ch3                                 148.9           96.0
top                                 159.1           104.5
Spread across taps (limit 20)       10.6            11.5
Top registers (limit 600)           330.7 to 351.4  200.6 to 218.8
==================================  ==============  ==============

Below its clock pin each partition's own tree adds an insertion delay of 195.4 ps with 26.3 ps of
skew at SS (``make age_channel_targets``). The top's sign-off run measures a skew of 38.0 ps across
the whole macro (limit 100 ps). The mean clock arrival at the registers, from which the port delays
count, is 320.5 ps after the clk pin at SS, 244.1 ps at TT and 202.1 ps at FF, and the 1,373
registers behind the top's ports all lie within 11.8 ps of it.

The spine only has to deliver ``clk`` to the entry pin. The constraints drive every input, clk
included, from a ``BUFx2_ASAP7_75t_R`` and keep 30 ps for setup and 8 ps for hold as uncertainty,
which is all that the analysis allows for jitter and for skew between the spine's branches. Because
the port budgets count from that mean arrival, you must clock the transport's and the landing NoC
stop's registers that much later than the clk pin at each corner, or take the difference out of
their own budgets.

Reset
-----

``rst_n`` is synchronous and active low, and you must time it to clk at the pin like a transport
input. The top passes it through a two-stage pipeline, and each partition registers its copy once
more. While the logic behind a port is in reset, its ready and valid outputs are low. You must
reset the transport and the landing NoC stop together with the engine, as AXI's ARESETn resets both
ends of a link, because the engine keeps no beat, address or write response across a reset. After
``rst_n`` rises, every control lane keeps its ready low for about fourteen cycles while the top
numbers the channels on the ring (*Ameland-AGE interface*, section Sideband ring). The context table
is not reset, so the NIC must write each entry before it opens a slot that uses it.

Power and IR drop
-----------------

The macro has no supply pins on its edges. It is fed from flip-chip bumps over the L, and your chip
grid connects to it only through these bumps. Each rail has its bumps on a 40 um grid with 16 um
pads, and the two grids are offset by 20 um in both directions:

=====  =====  ================================  ===============================================
Rail   Bumps  Pad centres (um)                  Placement
=====  =====  ================================  ===============================================
VDD    48     (10 + 40 i, 30 + 40 j)            every pad that lies wholly inside the L
VSS    51     (30 + 40 i, 10 + 40 j)            every pad that lies wholly inside the L
=====  =====  ================================  ===============================================

``flow/age_top/bumps.toml`` lists every feed point under the pads. Signals route up to M7, and M8
and M9 carry only the macro's own grid:

======  ==========================  =============================================================
Layer   Where                       Pattern
======  ==========================  =============================================================
M9      the whole L                 1.6 um straps, two under each bump column, 4 um either side
                                    of its centre
M8      the whole L                 2 um straps every 3 um, VDD and VSS in turn, VSS first at
                                    the south edge
M7      over each partition         0.544 um straps every 2.7 um, with a VDD and VSS pair astride
                                    the partition's centre, landing on its M6 supply pins
M7      the top's own regions       0.544 um straps every 5.4 um
M5, M6  the top's own regions       M5 straps every 2.7 um and M6 straps every 5.4 um, with M5
                                    also across the memories' M4 supply pins
======  ==========================  =============================================================

The specification's static drop limit of 2.5 % per rail is shared between the levels, because their
drops add. A partition may drop 0.8 % and the top 1.7 %, since the top carries the whole L's current
from the bumps. Sign-off takes the bumps as ideal sources at the typical corner's 0.7 V. Any drop in
your package and bump network comes on top of these figures.

===========  ========  ===============  ===============  ================================
Level        Share     VDD              VSS              Run
===========  ========  ===============  ===============  ================================
Partition    0.8 %     0.75 %           0.74 %           partition sign-off, run 5
Top          1.7 %     1.63 %, u_ch1    1.60 %, u_ch3    top sign-off, run 5
Sum          2.5 %     2.38 %           2.34 %
===========  ========  ===============  ===============  ================================

The top's worst points are the centres of ch1 (VDD) and ch3 (VSS), where sign-off feeds each
partition's current. The sum is an upper bound, because the worst points of the two levels need not
coincide. Both levels' drops rest on the memory power assumptions below.

SRAM power assumptions
----------------------

The specification estimates the memories' power at 1.2 mW for each 128x64 or 256x64, 0.8 mW for
each 64x64 and 0.5 mW for each 64x28. The kit's Liberty views give far more. Each clock pin
takes 1.345 pJ on every edge and each memory leaks 128.9 uW. At 1.0625 GHz a two-port register
file (two clock pins) therefore draws about 5.85 mW and a single-port memory about 2.99 mW.
Sign-off adds the specification's figure to each memory's Liberty power, and its power and drop
carry both:

=====================  =====  =====================  ==============  ===================
Memory                 Count  Specification (mW)     Liberty (mW)    Sign-off load (mW)
=====================  =====  =====================  ==============  ===================
fakeregfile_128x64     17     1.2                    5.84            7.04
fakeregfile_64x64      12     0.8                    5.85            6.65
fakeram7_64x28         8      0.5                    2.98            3.48
fakeram_256x64         2      1.2                    2.99            4.19
All 39                        36.4                   199.3           235.7
=====================  =====  =====================  ==============  ===================

The Liberty figures are the power check's own, on the bench's workload run in the sign-off runs of
commit 3169251. The release run's power totals lie within 0.1 % of those runs'. These results rest
on the memories' views:

- Power and static drop at both levels rest on the sign-off load. Of the partition's 67.7 mW,
  55.1 mW are its memories, and the top's 327.7 mW include each partition's 67.7 mW.
- The partition's grid was sized to the Liberty figure. Its M5 straps stand 2.7 um apart because
  the first sign-off read a drop of 1.57 % at 5.4 um.
- The flow's own IR stage (``flow/age_top/ir.tcl``, ``make age_top_ir``) loads each partition with
  its sign-off power and each of the top's memories with ``age_top.MEMORY_MW``, 1.2 mW.
- Every path into and out of a memory is timed on its typical view at every corner, with 10 % taken
  each way on its delays (0.90 early, 1.10 late). Each level's SDC applies this in both modes
  (``constraints/age_channel.sdc``, ``age_channel_shift.sdc``, ``age_top.sdc`` and
  ``age_top_shift.sdc``), and ``scripts/flat_timing.tcl`` adds it for the partition's memories,
  because the top's SDC names only the top's. The partition's Liberty views are written in a
  session that reads its SDC and carry the derate too.
- The early memory clocks and the hold repair into the memories rest on the kit's 50 ps hold time,
  55 ps with the derate.

The drop that the Liberty figures alone would give was estimated with the flow's IR stage on a copy
of the placed top of commit 3169251. The stage takes one figure for all three of the top's memories,
so ``age_top.MEMORY_MW`` was set to the completion queue's figure (which overstates each context
table by 2.9 mW), and the partitions' load was set through ``age_top.CHANNEL_REPORT``:

==================================  ==================  ================  ========  ==========================
Memory load                         Partitions (mW)     Top memories      VDD       VSS
                                                        (mW)
==================================  ==================  ================  ========  ==========================
Specification's figures             20.9                1.2               1.02 %    0.60 %
Stage as set                        67.7                1.2               1.02 %    0.69 %, u_ch3
Liberty figures                     59.5                5.85              1.03 %    1.20 %, completion queue
Sign-off's load                     67.7                7.04              1.03 %    1.40 %, completion queue
==================================  ==================  ================  ========  ==========================

These figures are estimates. The worst VDD point in every case is a landing port buffer in the
corner's bottom row. At the completion queue the stage agrees with sign-off (9.80 mV against
9.79 mV with the same load on it). It cannot stand in for sign-off, because it reads the partitions'
centres lower (0.69 % on VSS against 1.60 %). With the Liberty figures alone the top's drop stays
under sign-off's, since sign-off carries the specification's figures as well.

Scan
----

Every flop is a scan flop, and scan shift runs at 200 MHz with ``scan_en`` high. ``scan_en`` is also
the test enable of every clock gate. Chain i enters at ``scan_in[i]``, runs through the top's own
segment and then through ch0, ch1, ch2 and ch3, and leaves at ``scan_out[i]``. A lockup latch
(``DLLx1_ASAP7_75t_R``, named ``scan_lockup_<i>_u_ch<n>``) stands where each chain enters a
partition, 32 in all, because the segments hang on different taps. It is open while clk is low.

==============  =========  =======================  ======
Chains          Top flops  Flops in each partition  Total
==============  =========  =======================  ======
0, 2, 5         1,310      847                      4,698
1, 3, 4, 6      1,310      848                      4,702
7               1,311      848                      4,703
==============  =========  =======================  ======

The chain lengths are those of the routed layouts of run 5, as ``make scan-check`` traced them. A
full load takes 4,703 shift cycles, 23.5 us at 200 MHz. Flat timing in the shift mode, with the
gated registers timed, passes with a least setup slack of +1,676.6 ps at SS (``scan_en`` to a clock
gate's test enable in ch1) and a least hold slack of +4.2 ps at FF.

The functional constraints hold ``scan_en`` at 0. A shift-mode SDC must not hold it at 1, nor put a
constant on the clock gates' test enables, because the static timer then passes no clock through
the gates and leaves every register behind them untimed in shift. The constant 1 goes on the scan
flops' scan-enable pins instead (``SE`` of every ``SDFH`` cell), and ``scan_en`` is either left
unconstrained at the clock gates or, as in the project's shift constraints
(``constraints/age_top_shift.sdc`` and ``age_channel_shift.sdc``), given the shift window of the
other ports (1,000 ps each way, minimum 0), so that the gates' test enables are timed from it.
The scan flops' enables are thus constant in both modes, so neither sign-off nor flat timing times
a change of ``scan_en`` at them. ``make scan-enable`` times it flat across both levels in the shift
mode, on the final netlists with the wires as sign-off extracts them, with the scan flops' enables
released and ``scan_en`` launched at a rising edge of the clk pin, and writes
``build/views_work/scan_enable.rpt``. On the layouts of run 5, where a buffer at the port drives
``scan_en``, it reaches its first pin after 191.0 ps and its last after 2,152.9 ps at SS (121.5 and
1,131.0 ps at FF). The registers' clocks arrive 264.2 to 363.5 ps after the clk pin (165.3 to
233.2 ps at FF). The latest hold requirement (the scan enable of the top's first reset stage) and
the earliest setup requirement (a clock gate in ch1) both fall at SS. With the clock at 200 MHz you
must therefore change ``scan_en`` between 0.162 ns and 3.005 ns after a rising edge at the clk pin.
Its tree is longer than one functional period, so ``scan_en`` must never change while the clock runs
at 1.0625 GHz.

Estimates and known limits
--------------------------

Paths into and out of the memories, their power and the static drops at both levels are estimates,
because they rest on the kit's typical-only memory views. The kit's memories also come without
layout, and the GDS holds each of the 39 as an empty cell that only its LEF describes.

When every credit crosses ports, the ring's tokens bound the forwarding rate. In the bench's
crossing run (two-beat chunks offered at full rate on all four channels, every credit returned on
another port's control lane) forwarding settles at 721 beats per 1,000 cycles, the lowest rate of
any channel's streams over a window of 2,048 cycles (both sign-offs of run 5). Each node injects
one ring token in five cycles and a token carries about two credits, which bounds the rate at about
738 on average (*Ameland-AGE plan*, section Rate with crossing credits, and *Ameland-AGE
interface*, section Sideband ring).
Release 1.1's tokens carry the credits of two slots, and the same run over 8,192 cycles forwards 948
beats per 1,000 cycles at releases 1.1 and 1.2, with a next rank that merges the due credits of one
slot and step into one control packet while its lane is busy. That is still under the
specification's one beat a cycle, and neither release is signed off on that target. Credits
returned on their own channel's lane never use the ring, and the workload run keeps 1,000 beats
per 1,000 cycles on every channel and stream in both releases.

A channel has 32 step slots and holds at most 32 ring steps at once. Three margins are thin in run
5: the top's drop (1.63 % against 1.7 %), flat hold at FF, which the flat timer reads as +4.2 ps
from ``cq_ready`` where the top's sign-off reads +8.8 ps as its least hold, and the partition's
least port budget margin, 4.4 ps at ``lnd_data`` of ch0 against its -25 ps minimum at FF.
*Ameland-AGE plan*, section Margins, says why each is what it is. Flat timing was not run at the
typical corner nor for setup at FF, and it models no crosstalk.
