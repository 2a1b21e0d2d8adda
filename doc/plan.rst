Ameland-AGE plan
================

Ameland-AGE is the ring all-gather engine of a four-port scale-out NIC. Each of its four channels
takes chunks from one port's RDMA transport, forwards them to the next rank on the same port and
lands them in host memory through the top's crossbar and two 512-bit AXI4 write ports. The design
is built in ASAP7 at 1.0625 GHz (period 941 ps) as four instances of one hardened channel
partition and a top level shaped as an L around the transport's retransmit buffer. Ports, formats
and the rules that a testbench checks are given in *Ameland-AGE interface*. This document gives
the sizes, the floorplan, the clock, power and scan plans and the budgets that follow from them.
Figures marked as estimates rest on cell counts before synthesis or on the kit's typical-only
SRAM views.

Levels
------

=============  ===========  =========  ================  ========================
Level          Instances    Cells      SRAM macros       Macro area
=============  ===========  =========  ================  ========================
age_channel    u_ch0..3     23,100     9 a partition     2,001 um2 a partition
age_top        top          38,600     3                 1,685 um2
=============  ===========  =========  ================  ========================

The cell counts are those of synthesis at the slow corner, rounded up. The partition's 23,131 cells
at 32 step slots are given below. The top has 38,547 cells, 12,891 of them registers, when it is
synthesized with the partition as a black box (release 1.2's top with the landing ports' write
queues, commit 6b101fc; release 1.0's top had 29,720). That is more than twice the requirements'
estimate of 15,000, because most of the top is landing data held in registers: the lane stages and
pair buffers of every channel and the write queues of both ports. The macros are the kit's:

=====================  =========  ====================  =====  ============  ===============
Kit cell               Level      Use                   Count  Size (um)     Area (um2)
=====================  =========  ====================  =====  ============  ===============
fakeregfile_128x64     channel    staging buffer        4      8.36 x 33.6   1,123.6
fakeregfile_64x64      channel    bitmaps               3      8.36 x 28     702.2
fakeram7_64x28         channel    descriptor queues     2      14.63 x 6     175.6
fakeram_256x64         top        context table         2      16.72 x 42    1,404.5
fakeregfile_128x64     top        completion queue      1      8.36 x 33.6   280.9
=====================  =========  ====================  =====  ============  ===============

The partition therefore holds 2,001.4 um2 of macros, and the design 39 macros in all.

Step slots
~~~~~~~~~~

``STEP_SLOTS`` sets the number of step slots in each channel, and with them the slot registers and
credit counters that dominate the partition's flops. A slot holds its context, step, expected count,
forward flag, next slot, next forward flag, an 8-bit credit counter, its status and two flags (all
landed, all forwarded). A slot is complete when its landed and forwarded bitmap rows cover the
expected chunks (*Ameland-AGE interface*, section Step slots and credit), so no slot holds a chunk
count. The accepted range is 32 to 64, and the bitmap macros keep 64 rows whatever the value.

The first synthesis at the planned 64 slots (commit a7c428c) gave 34,884 cells. At that commit each
slot still counted its landed and forwarded chunks, and synthesis removed two of the three bitmap
macros because their rows were written but never read. Completion detection by bitmap rows keeps
all nine macros and replaces those counters. Synthesis at the slow corner then gave these sizes
(record *Synthesis: choosing STEP_SLOTS*):

==========  ===============  ==========  ===========================
STEP_SLOTS  Partition cells  Registers   Area with macros (um2)
==========  ===============  ==========  ===========================
64          29,938           8,405       6,142.7
48          26,502           7,573       5,675.2
40          24,967           7,157       5,452.6
32          23,131           6,741       5,224.6
==========  ===============  ==========  ===========================

Each slot costs about 213 cells, 52 of them registers. ``STEP_SLOTS`` is therefore 32 (commit
45ceb54), the value nearest the requirements' estimate of 22,000 cells. With the fewest slots allowed
the partition stays 5 % above that estimate, so the plan's size is corrected to 23,100 cells and
nothing is padded or cut. With 32 slots a channel can hold at most 32 ring steps at once.

Pipelines
---------

The channel's pipeline is counted in cycles after the rx handshake of a beat:

=====  ===================  ========================================================================
Cycle  Stage                Work
=====  ===================  ========================================================================
1      Decode               header and framing, slot lookup, arrival-bit check
2      Credit and fork      credit check of the slot (select, compare with zero, decrement, merge of a
                            same-cycle refill), cut-through or staging write, descriptor push
3      Output registers     tx and lnd output registers
=====  ===================  ========================================================================

The cycles count from the rx handshake while the pipeline does not stall. A start beat is
decoded when it leaves the receive register, so a chunk taken behind a stalled one is judged
against its slot as it is then, and a slot that closes meanwhile drops it with code 2.

The first beat of an uncontended chunk is on tx at cycle 3 or 4, inside the bound of 8 cycles. The
credit check is the longest path of the partition, estimated at about 525 ps with the 5 % derate.
The counters are flops, the slot is selected one-hot and a refill is merged as a signed delta, so
the check fits one cycle and back-to-back chunks forward at full rate.

Beats that find their path busy are written into the staging buffer, and their chunk's descriptor
is pushed onto the queue of each path that did not take them. The buffer has one read port for
both paths, shared as *Ameland-AGE interface*, section Requests that meet, describes.

The top's landing pipeline runs from the partition pin to the AXI ports as follows:

=====================  ====================================================================
Stage                  Work
=====================  ====================================================================
Input register         the top's side of ``lnd_*``
Pair buffer            holds the even beat, then forms the 512-bit write and its address fields
                       from the channel's held context entry
Arbiter                one pair a cycle for each landing port, alternating between its
                       channels, while both of the port's queues have a free place
Address register       the granted pair's address fields, summed into the address in the
                       next cycle, on the way into the AW queue
AW and W queues        four AW and five W places a port, whose output registers drive
                       ``lnd{p}_aw*`` and ``lnd{p}_w*`` until their handshakes
=====================  ====================================================================

A channel lands one beat a cycle, which is one pair every second cycle, so a port that serves two
channels issues one write a cycle. The arbiter takes a place of each queue when it picks a pair and
gets it back a cycle after the handshake. W leaves its queue two cycles after the pick and AW three,
so a slave that asserts ``WREADY`` a cycle after the AW handshake takes W five cycles after the pick,
and five W places keep the port at one write a cycle (four give 800 writes per 1,000 cycles). The
same places keep one write a cycle behind a slave that waits for ``WVALID`` before ``AWREADY``, and
behind independent readies. Write responses return
through a register in the top and the partition's input register of ``lnd_done``.

Each copy of the context table gives one read a cycle to the channels of its port, urgent reads of a
beat past the head first and then in turn. A port gives its channels one pair a cycle between them,
each pair needs at most one read, and the port's arbiter spaces out the pairs of its channels, so
the channels that share a copy do not lose a pair to each other's reads whatever the port map.

Floorplan
---------

::

          0        115 123                                              390
     364  +----------+--+ . . . . . . . . . . . . . . . . . . . . . . . +
          |   ch3    |  |                                                .
     254  +----------+  |     notch: the transport's retransmit buffer   .
          |   g23    |  |     (not part of this design)                  .
     248  +----------+  |                                                .
          |   ch2    |  |                                                .
     138  +----------+--+------------------ north strip ----------------+
          |             |       ch0       | g01 |      ch1      | east  |
          |   corner    |                 |     |               | strip |
          |             |                 |     |               |       |
      20  |             +----------------- south strip -----------------+
       0  +-------------+-----------------------------------------------+
          0            123               239   257             372     390

The column from x = 115 to 123 beside ch2 and ch3 is the notch strip. The landing and completion
ports are on the corner's south edge, the clock enters at the notch's inner corner, and the
partitions' transport ports face the notch.

Partition outline
~~~~~~~~~~~~~~~~~

The partition's core is 399 rows of 2,094 sites (113.076 x 107.730 um, 12,182 um2) inside a
1.08 um margin, so its outline is 115.236 x 109.890 um. The core was sized from the 32-slot netlist
and then frozen (commit 384ed90), so that the top's floorplan keeps its place whatever the
partition's later netlists hold. The placed partition (record *Partition placement at 32 step
slots*) reported 6,056 um2 of design area, which is the 2,001 um2 of macros and about 4,050 um2 of
cells after scan. That fills 49.8 % of the core, and the allowance of 7 % of cell area for clock
tree and hold buffers brings it to the planned 52 %. Setup met with +72.1 ps of slack with ideal
clocks.

Inside, the four staging macros stand in two columns of two against the north-west corner, the left
column mirrored, with the fork and both output registers between them, so every macro's pin edge
faces the datapath. The three bitmap macros line up along the north edge east of them, next to the
credit and control logic. The two queue macros stand back to back on the south edge, east of the
landing pins, with the landing queue facing west and the forward queue east. Every macro has its
signal pins on one edge on M4, and its halo is 2 um on that side. All four partitions are placed R0,
because ASAP7's fixed fin and layer directions forbid a 90-degree turn.

The top's outline
~~~~~~~~~~~~~~~~~

The L is 389.952 x 364.224 um with a 266.688 x 225.984 um notch in the north-east, 81,763 um2 in
all, of which the partitions take 50,653 um2 and the top's own regions 31,110 um2 (commit 45e5d0e).
Each strip is set in the top's layout settings and then rounded up so that the partitions' pins stay
on their routing tracks, to 0.144 um across and 0.192 um up. Heights are counted from the south edge
and widths from the west edge:

===========  ==================  ==================  ==========  ====================================
Region       x (um)              y (um)              Width (um)  Contents
===========  ==================  ==================  ==========  ====================================
Corner       0 to 123.264        0 to 138.240                    top logic, three macros, clock entry
South strip  123.264 to 389.952  0 to 20.160         20.16       repeaters, wires of ch0 and ch1
ch0          123.264 to 238.500  20.160 to 130.050               partition
g01          238.500 to 256.608  20.160 to 130.050   18.1        ch0's transport wires and buffers
ch1          256.608 to 371.844  20.160 to 130.050               partition
East strip   371.844 to 389.952  20.160 to 130.050   18.1        ch1's transport wires and buffers
North strip  123.264 to 389.952  130.050 to 138.240  8.19        clock arms, transport wires
ch2          0 to 115.236        138.240 to 248.130              partition
g23          0 to 115.236        248.130 to 254.208  6.08        plain channel
ch3          0 to 115.236        254.208 to 364.098              partition
Notch strip  115.236 to 123.264  138.240 to 364.224  8.03        transport ports of ch2 and ch3
===========  ==================  ==================  ==========  ====================================

The corner holds the top's logic, which a placement region keeps there. The two copies of the context
table stand one above the other against ch0, with their pins facing west into the logic, and the
completion queue stands at the west edge. The crossbar brings about 1,150 landing wires into the
corner and 1,366 landing and completion ports out of it, so the corner was planned at about 35 %
utilization. The placed top filled it to 42 % (commit 45e5d0e), because the top is twice the size
first estimated.

Channels
~~~~~~~~

Every plain channel, that is g23 and the gaps between macros, is 12 um wide or less. g01 and the
east strip hold port buffers, so they are not plain channels. The transport wires of ch0 and ch1 run
north through them on M3 and M5, which give 875 vertical tracks in 18 um, so their 646 wires take
74 % of those tracks. ch3's landing, ring and scan wires cross g23 and run south on M7 over ch2,
where their 385 wires take about 25 um of its 115 um width. ch2's landing pins face the corner
directly.

The south strip carries ch1's landing, ring and scan wires west under ch0, and ch0's own join them
before the corner, so about 700 wires cross the corner's east edge inside the strip. It was planned
12 um wide, where M4 and M6 give 437 horizontal tracks. At that width the top's first global route
overflowed by 6,939 tracks, 5,602 of them in the south strip. At 20.16 um the overflow fell to 2
tracks (commit d16800b), which settles the strip's width.

Pins
~~~~

Partition pins:

============================================  =====  ===============================  ==========
Pins                                          Count  Place                            Layers
============================================  =====  ===============================  ==========
rx, rx_ctl, tx                                646    east edge, northern 55 um        M4, M6
lnd_valid, lnd_ready, lnd_data, lnd_tag,      287    south edge, western 42 um        M3, M5
lnd_bad, lnd_done, lnd_error
sb_in, sb_out                                 80     south edge, western 42 um        M3, M5
rst_n, scan_en, scan_in, scan_out             18     south edge, western 42 um        M3, M5
clk                                           1      centre of the partition          M6
============================================  =====  ===============================  ==========

In the west arm the transport pins face the notch strip, which holds the top's port buffers and
ports. In the south arm they exit into g01 and the east strip and turn north to the ports on the
notch's south edge. The partition's clock pin is reached from M7.

Top ports:

==================================  =====  ==========================================================
Ports                               Count  Place
==================================  =====  ==========================================================
Transport of ch0 and ch1            1,292  notch's south edge (y = 138.240), above g01 and the east
                                           strip, on M3, M5 and M7
Transport of ch2 and ch3            1,292  notch's west edge (x = 123.264), level with the partition
                                           pins, on M4 and M6
lnd0, lnd1                          1,300  corner's south edge, on M3, M5 and M7
cq                                  66     corner's south edge, west of the landing ports
clk                                 1      notch's inner corner (123.264, 138.240), on M7
rst_n, scan_en, scan_in, scan_out   18     corner's west edge, on M4 and M6
==================================  =====  ==========================================================

Port budgets
------------

Every partition port is registered inside the partition, and the top registers its side of the
landing, landing-done, ring and reset signals, so no combinational path crosses a partition edge.
A budget counts from the mean clock arrival at the registers, so the partition's own tree delay
cancels and only skew remains. The budgets in the partition's functional SDC are:

==================================================  ===  =======  =======  =========================
Ports                                               Dir  Max      Min      Source
                                                         (ps)     (ps)
==================================================  ===  =======  =======  =========================
rx_valid, rx_hdr                                    in   535      -20      the top's port registers,
                                                                           buffers and wire
rx_data, rx_ctl_valid, rx_ctl_data, tx_ready        in   560      -20      as above
rx_ready, rx_ctl_ready, tx_valid, tx_data, tx_hdr   out  600      0        as above
lnd_ready                                           in   400      0        registered on both sides
lnd_done, lnd_error, sb_in, rst_n                   in   580      0        registered on both sides
lnd_valid, lnd_data, lnd_tag, lnd_bad, sb_out       out  700      -25      registered on both sides
scan_in                                             in   640      0        the top's lockup latches
scan_out                                            out  770      -10      the top's lockup latches
==================================================  ===  =======  =======  =========================

The first budgets (480 ps in and 530 ps out on the transport, 400 ps in and 700 ps out elsewhere,
every minimum 0) left the top 60 ps for its transport wire and 159 ps for a ring hop. Flat timing's
budget check on the first routed top found the top's side late by up to 73 ps on ch1's transport
inputs, 47 ps on its outputs, 123 ps on the ring hop into ch2 (``sb_in``) and 215 ps on the scan
hop, while the partition kept 66 to 320 ps of slack at the same ports. The fast corner also showed
landing outputs 10 ps and ch2's transport inputs 1.6 ps short of a zero minimum. The budgets above
move that time to the top. Two rebuilt layouts then missed by one port each. Ch0's ``scan_out``
missed its zero minimum by 1.1 ps, which gave the -10 ps, and ch2's ``sb_in`` missed 540 ps by 6.1
ps, which gave the ring inputs 580 ps. The second layout also left ch2's transport inputs only 5.1
ps over a -10 ps minimum, which became -20 ps. On the final layouts every budget holds with 11.1 ps
or more, and the partition's setup slack is +27.1 ps at a transport input (record Partition to GDS,
section Re-split port budgets).

A transport input at 560 ps leaves the partition 941 - 560 - 30 = 351 ps, or about 334 ps before
the 5 % late derate, to reach its first register. A transport output at 600 ps leaves 941 - 600 -
30 = 311 ps, about 296 ps before derate, from the register's clock to the pin.

A path that is registered on both sides runs from a register in one level to a register in the
other within one period. The budgets split the 941 ps as follows:

===============================================  ==========  ====================================
Part of the path                                 Time (ps)   Budget that sets it
===============================================  ==========  ====================================
Driving register's clock to its pin              241         output 700 = 941 - 241
The top's wire and repeaters                     339         input 580 = 241 + 339
Receiving pin to the capture register            361         941 - 580
===============================================  ==========  ====================================

Each level's SDC also takes the 30 ps uncertainty, so the driving side must reach its pin within 211
ps (about 200 ps before derate), and the receiving side has 331 ps (about 315 ps before derate) for
its first stage, the setup time and the skew between the two taps. The flat path keeps the second 30
ps as margin. The longest hop, from ch1 to ch2, runs west in the south strip and north through the
corner, about 370 um of wire with five repeaters, which took 383 ps at SS on the second rebuilt
layout. It reaches ch2's ``sb_in`` pins 59.2 ps inside the budget (flat timing in ``make signoff``
run 2). ``lnd_ready`` keeps 400 ps, which the top meets with 29.4 ps or more to spare.

Clock
-----

The clock enters from the chip spine at the notch's inner corner (123.264, 138.240). A scripted
H-tree on M6 and M7 takes it to five taps: the clock pin at the centre of each partition and one tap
for the top logic. M6 runs only in the top's own regions (corner, north strip, g23) and M7 runs over
the partitions.

=====  ================  ============================================  ==========
Tap    Position (um)     Route from the entry                          Length (um)
=====  ================  ============================================  ==========
ch2    (57.6, 193.2)     M6 west in the corner, M7 north               121
ch0    (180.9, 75.1)     M6 east in the north strip, M7 south          121
top    (61.6, 69.1)      M6 in the corner                              131
ch3    (57.6, 309.2)     M6 west in the corner, M7 north over ch2      237
ch1    (314.2, 75.1)     M6 east in the north strip, M7 south          254
=====  ================  ============================================  ==========

The near arms (about 120 um) get wire detours in the top's own regions that match them to the far
arms (about 245 um), and every arm has the same number of buffer stages. The script reports the
arrival at each tap, and the spread across taps must be 20 ps or less. Below each tap the clock tree
builder makes the local tree, bounded by its maximum skew setting. The top logic's tree is balanced
to the partitions' internal insertion delay. The figures below are those of the routed top in
``make signoff`` run 2, the release (record *Sign-off of every level from a clean checkout*):

============================  ========  ==============  ==================================================
Figure                        Limit     Planned         Measured
============================  ========  ==============  ==================================================
Arrival spread across taps    20 ps     -               10.6 ps at SS, 11.5 ps at FF (``make age_top_taps``)
Insertion delay               600 ps    350 to 400 ps   351.3 ps to the top's last register at SS
Skew across the macro         100 ps    -               38.0 ps (top sign-off, partitions as timing views)
============================  ========  ==============  ==================================================

Hold across branches
~~~~~~~~~~~~~~~~~~~~

Ring hops, landing paths and scan between partitions launch and capture on different branches.
Over an unshared clock path of about 375 ps the 5 % derate takes up to about 38 ps, which comes on
top of the 8 ps hold uncertainty and the tap spread. Boundary registers on both sides give such
paths at least a clock-to-output delay and a wire, and hold buffers on the short ones stay within
the limit of 8 % of cell area (about 320 um2 of the 4,050 um2 of cells in a partition).

SRAM clocks
~~~~~~~~~~~

The macros' clock pins are taken off the register tree early, by about 60 ps at the slow corner
and about 33 ps at the fast corner. The macros need 50 ps of hold at every corner, or 55 ps with
the 10 % derate on their typical-only views. The early clock covers that at the slow corner
without hold buffers on the partition's 1,074 macro inputs. At the fast corner only about 7 ps
remain before the derate, so the fallback is a delay cell on each macro input (about 63 um2, 1.6 %
of the partition's cell area). Setup into the macros keeps more than 600 ps. These figures are
estimates from the typical-only macro views.

Power
-----

======  ====================================  ==============================================
Layers  Where                                 Use
======  ====================================  ==============================================
M1, M2  every cell row                        rails
M5, M6  partitions and the top's own regions  straps; M5 crosses the macros' M4 supply pins,
                                              and a partition's M6 straps are its supply pins
M7      over the partitions and the top       straps that land on the partitions' M6 straps
M8, M9  the whole L                           mesh fed by the bumps
======  ====================================  ==============================================

Supply enters at a flip-chip bump array over the top: 48 VDD bumps at (10 + 40 i, 30 + 40 j) and 51
VSS bumps at (30 + 40 i, 10 + 40 j) um, with 16 um pads, all inside the L, so that VSS has the row
along the south edge and VDD the column along the west edge. Each bump feeds the M9 straps under
its pad. In the top's own area M5 has straps every 2.7 um, and M8 is a mesh of 2 um straps every
6 um, the densest pitch at that width, with VSS first at the south edge, because the port buffers of the second landing port and the
completion port stand in the corner's bottom rows (the record of the top's placement gives the
drop before and after). Over each partition the top has M7 straps of its own every 2.7 um, with a
VDD and VSS pair 0.544 um either side of the partition's centre, because sign-off feeds a
partition's current into its M6 pins at its centre and the M6 run to the nearest M7 strap took half
of the drop. The top's other M7 straps stop at the partitions' edges, so that none covers a
partition's clock pin. The top's bump list in the layout settings gives every bump. The static IR
drop limit of 2.5 % per rail is shared between the levels, because their drops add: 0.8 % inside a
partition and 1.7 % at the top, which carries the whole L's current from the bumps.

The analysis takes these SRAM powers, which are estimates:

=====================  ==========  =====  ================
Macro                  mW each     Count  mW
=====================  ==========  =====  ================
fakeregfile_128x64     1.2         17     20.4
fakeram_256x64         1.2         2      2.4
fakeregfile_64x64      0.8         12     9.6
fakeram7_64x28         0.5         8      4.0
=====================  ==========  =====  ================

That is 8.2 mW a partition, 3.6 mW at the top and 36.4 mW in all.

Scan
----

Every flop is a scan flop without an asynchronous reset, which is why the reset is synchronous.
Scan shift runs at 200 MHz with ``scan_en`` high, and ``scan_en`` is also the test enable of every
clock gate. Each partition has eight chains, stitched by location after the first global placement.
At the top, chain i enters at ``scan_in[i]``, runs through the top's own segment and then through
ch0, ch1, ch2 and ch3 in that order, and leaves at ``scan_out[i]``. A lockup latch in the top sits
at each partition boundary, because the segments are clocked from different branches of the tree.

Rate with crossing credits
--------------------------

A credit return that arrives on another port's control lane reaches its channel as a ring token.
Each node injects at most one token in five cycles, and a token carries the credits of one slot
that were merged while it waited. When every credit crosses ports and chunks are short, these
tokens set the forwarding rate, not the data path. The bench's crossing run is that case. Its next
rank merges the due credits of one slot and step into one control packet while its lane is busy,
and its previous rank offers a chunk only for a step that has credit left. Every figure of the run
below is for those neighbours.

=====  ================================================  =======  ==================================
Term   Meaning                                           Value    Source
=====  ================================================  =======  ==================================
L      beats in a chunk                                  2        crossing run
P      cycles per token injected by one node             5        injection rule
m      credits carried by one credit token               2.0      crossing run, 1.99 to 2.07 a node
n      chunks in a step (one completion token each)      24       crossing run, 16 to 32
W      initial credit of a slot                          12       crossing run
S      steps open for sending on one channel             5        crossing run
d      ring links from the lane's node to the owner      1 to 4   ring order top, ch0 to ch3
=====  ================================================  =======  ==================================

Every forwarded chunk returns one credit, and each of them rides a token. A node's tokens also
carry the completion records of its own channel, one per step. With R the beats that a channel
forwards in a cycle, a node has 1/P - R/(L n) tokens a cycle left for credits, each carrying m
credits::

   R / L = m (1/P - R / (L n)),  so  R = (L m / P) / (1 + m / n) = 0.800 / 1.083 = 0.738

The crossing run measures 721, 768, 739 and 724 beats per 1,000 cycles on ch0 to ch3 at its seed, a
mean of 738, and the bench reports the lowest channel. The channels differ because a lane spreads
its tokens unevenly over the three channels it serves. One beat a cycle with two-beat chunks would
need m = 0.5 / (0.2 - 0.5/24) = 2.8 credits a token.

Without waiting, a ring credit is usable at the head-of-line check 2d + 6 cycles after its
control-lane handshake (8 to 14 cycles), and a credit on the channel's own lane after 4. A chunk
that waits at the check with its counter at zero then has its first beat on tx one cycle later,
2d + 7 and 5 cycles after the handshake.

==============================================  ===============  ==================
Stage, from the take at the check               Cycles, no wait  Crossing run, mean
==============================================  ===============  ==================
Check to tx                                     1                1.0
Transport's credit return (bench)               8 to 30          19.0
Wait for the control lane                       0                30.0
Lane register and merge table to injection      3                34.6
Ring to the owner's take register               2d + 1           6.0
Refill into the counter                         2                2
Take to usable credit                           31 at d = 2.5    92.6
==============================================  ===============  ==================

A slot open grants W credits, so a channel has at most S W L = 120 beats outstanding, inside the
128 beats of the next rank's staging buffer. At one beat a cycle the 31-cycle round trip holds
about 15 of the 60 credits, so the window alone does not bound the rate. It bounds the merge
instead. In the crossing run 64.6 of the 92.6 cycles are spent waiting for a token. The credits
waiting at one lane belong to about 15 slots (three channels with five steps each), which leaves
about two credits to a token.

The ring itself is not the limit. A link carries one token a cycle, and a credit, completion or
reservation token crosses 2.5 links on average. The load of a link is therefore
(4 R / L)(1/m + 2/n) 2.5 / 5, which is 0.43 in the crossing run, and the ring would carry one beat a
cycle with m as low as 1.1.

The injection share can grow only a little. A token is removed at its owner, so a token from the
next node downstream never passes a node, and at most three other nodes fill the slots that reach
any node. With one token in k cycles a node finds an empty slot within k cycles for k of 4 or more,
and has no bound for k = 3. Bench runs on scratch copies of the RTL, not kept, gave 815 per mille
at one token in four cycles, and with one in three the drops run failed, because ch3 waited up to
146 cycles for an empty slot. A 16-entry merge table with one in four reached about 930 at 3.6 %
more cell area. No local change that keeps every node's share reaches one beat a cycle with this
traffic, so the RTL keeps one token in five cycles and the figure stands as a limit of the ring
that *Ameland-AGE interface*, section Sideband ring, states. Full rate needs more credits per token,
which depends on the traffic: fewer steps open on a channel at once, a larger initial credit, or
longer chunks (four-beat chunks forward one beat a cycle in the same run).

Release 1.1 lets a token carry the credits of two slots of one destination channel (*Ameland-AGE
interface*, section Credit tokens). The merge table's size was chosen by crossing runs on the
patched sources, with the bench's window lengthened by a plusarg and a token counter added in a
scratch copy of the bench, which were not kept. Each size ran seed 5 on the bench's window and
seeds 1 to 5 on a window of 8,192 cycles:

=======  ============  =================  =========  =================  ====================
Entries  Seed 5        8,192 cycles,      Credits a  Tokens with two    Synthesized area
         (per mille)   lowest and mean    token      entries            added (um2)
=======  ============  =================  =========  =================  ====================
4        950           933, 945           2.69       0.74               88
5        966           961, 968           2.75       0.82               about 108
6        980           974, 980           2.78       0.84               about 132
7        990           985, 987           2.81       0.85               about 160
8        987           986, 988           2.80       0.85               about 175
=======  ============  =================  =========  =================  ====================

Release 1.0 gives 730 and 726 per mille on the longer window, with 2.01 credits a token. No size
reaches one beat a cycle. Each node injects 0.197 tokens a cycle of its 0.2, so the credits that a
token carries settle where conservation puts them, at about 2.8, which is just the 2.79 that full
rate needs rather than the 3.2 to 3.5 that the change expected. The beats lost are chunks that wait
at the head-of-line check for a credit still in a merge table. A 16-entry table in a scratch run gave
985 and 991, so the table's size is not what binds. Release 1.1 keeps four entries, the smallest in
area, because the routed partition has about 87 um2 of room and eight entries would take about
175 um2. The ECO adds 97.4 um2 of cells net once it has taken out 480 hold buffers that the paths
no longer need and sized cells with slack down, and the routed partition ends at 52.92 % (record
*Release 1.1: credit tokens with two slots as an ECO*). The crossing run's target of 1000 per mille
stays open for release 1.1.

A third attempt varied the injection share (one token in k cycles a node) and the initial credit W
on scratch copies of release 1.1, with counters added to the bench (record *Crossing run: injection
share and initial credit*). Every cycle lost is a first beat held at the head-of-line check for a
slot whose counter is at zero while credits for it are inside the engine, three quarters of them
already on the ring or in the refill. The slot then has all of its 12 credits out, although the
channel keeps about 40 credits in the counters of its other slots. A credit takes 58.5 cycles from
tx back to the check in the crossing run: 32.7 with the next rank and in the control lane's queue,
14.7 in a lane register or merge table, 4.1 waiting to inject and 7.0 on the ring and in the refill.
The sender does not spread its chunks evenly over the open steps, so a step stalls when more than W
of its chunks leave within one round trip. Seed 5, 8,192 cycles:

===  ==  ==============  ==========  =========  ==========
k    W   Sign-off bench  Four-state  Credits a  Round trip
         (per mille)     simulator   token      (cycles)
===  ==  ==============  ==========  =========  ==========
5    12  951             952         2.71       58.5
4    12  979             986         2.34       48.4
3    12  -               995         1.84       38.6
2    12  -               996         1.50       34.0
5    16  -               995         2.83       60.5
4    16  -               1000        2.37       49.2
===  ==  ==============  ==========  =========  ==========

The two simulators order the bench's test thread and its traffic engine differently in the cycle
that the engine starts, so the bench's random draws, and with them the figures, differ. Seeds 1 to 5
give 933 to 952 at release 1.1 in the sign-off bench. The counts are the four-state simulator's. A
larger share shortens the round trip and a larger W widens the window. Five steps of two-beat chunks
with 12 credits each hold 120 beats, which the next rank's 128-beat staging buffer allows, while 16
credits (160 beats) do not fit it. At W = 12 no share reaches 1000, not even one token in two
cycles, because the next rank's return and the ring stay in the round trip. One token in four cycles
is not shipped. It gives 979 in the sign-off bench, and the message model's property that a waiting
token is injected within five cycles would have to be proved again. Release 1.1 keeps one token in
five cycles, and the crossing goal stays open after three attempts, with 951 as the best shipped
figure. *Ameland-AGE interface*, section Sideband ring, gives integrators the bound.

Protocol models
---------------

``make model`` checks three Murphi models outside CI, each in under five minutes with four threads.
The message model runs the ring with the top and two channels (ch2 and ch3 idle), one slot reused
twice, two chunks a step, an initial credit of one and one completion reservation, in three parts:
credits (3,858,241 states, 15 s), credits granted ahead of an open on a three-register ring
(10,036,909 states, 44 s) and configuration parts from both channels (26,305,098 states, 105 s). It
checks that forwarded chunks never exceed the credit granted for the open step, that an assembled
configuration write equals what one source sent, that records leave in order and none is lost,
that every step closes, and that a waiting token is injected within five cycles. Its credit tokens
carry one slot each, so it leaves out tokens with two entries, which the credit refill model checks.
The pipeline model (1,219,968 states, 31 s) has an 8-beat staging buffer, 2-beat chunks, queues of
five and two-entry outputs, with tx and landing stalls as free inputs, and checks order, loss,
duplication, overflow and the return to one beat a cycle after stalls. ``make model-mutants``
breaks each property once, and each broken model fails.

The message and pipeline models leave out: more than one slot per channel (two slots did not
finish), so head-of-line blocking between slots is not checked; forward and landing as separate
events; error records and the lost bit; slots that land without forwarding; traffic from ch2 and
ch3; a separate decode stage, bad chunks and chunk lengths other than two; the single-port queue
macro apart from its output register; and buffers larger than eight beats. Their counterexamples (a
late credit after a slot is reused, one shared assembly register, an initial credit of zero,
completions sent newest first, alternating staging reads, a one-beat descriptor overfilling a
queue, and a loose cut-through rule) are tests of the credit, multipart, drops, cq_hold and stalls
runs. They fixed these rules of the specification: a forwarding slot needs an initial credit of
one, pending completions leave oldest first, and a queue's own full flag, not the buffer's, holds
rx.

Credit refill model
~~~~~~~~~~~~~~~~~~~

A credit token of release 1.1 carries two entries for different slots, which reach the credit unit
as two credits in one cycle. The credit refill model follows that unit cycle by cycle for one
channel with two slots, counters of 0 to 2, an initial credit of one and entries of one or two
credits. Each cycle has four free inputs: an open of either slot, a head-of-line check of a slot
that decode saw open, a ring token with one or two entries, and an own credit. Each entry and the
own credit carry the slot's step or the other step's low bits, so that some are dropped. The first
refill stage registers, per slot, whether it takes a ring count and which of the two, and the second
stage writes ``counter - 1 + own + ring``, or the initial credit plus the ring count after an open.
The model holds every open slot's counter to the credits granted to its step (the initial credit and
every matching credit sent) less the chunks taken, one cycle behind the inputs. No credit can then
be lost or applied twice, and a check sees every credit sent two cycles or more before it. It also
fails a take that finds that count at zero. Ten cover properties fail the run unless it reaches a
counter of two and each same-cycle case of *Ameland-AGE interface*, section Requests that meet (own
credit and both entries, a take with own and ring credit of one slot, an open of either entry's
slot, a take of either entry's slot, one entry dropped beside the other, a take in the cycle of an
open and a check in the cycle after it). With four threads it explores 315,673 states, 3,183 of them
at cycle boundaries and the rest choices of inputs within a cycle, in 5 s.

``make model-mutants`` breaks it six ways, and each fails: the second entry matched against the
first entry's slot and a token with both entries for one slot, and an entry in the cycle of its
slot's open compared with the old step (in each a credit is lost or a counter passes the credits
granted, whichever the search meets first, since its threads race), checks in consecutive cycles
and an initial credit of zero (a take finds no credit), and tokens of one entry (the covers of two
entries are not reached).

The model fixed these rules of the specification. The two entries of a token are for different
slots, because a slot takes one ring count a cycle. A take in the cycle of an open counts against
the old step and a take in the next cycle against the new one, which is a second reason why a
forwarding slot needs an initial credit of at least one. The check needs no bypass of the last
cycle's take, because first beats are at least two cycles apart. An own credit and an open never
meet in one cycle, because both leave the control lane's head register.

It leaves out: closing a slot (slots start closed and are then only opened again), more than two
slots, and credits of a step more than one open old, because the model's step has one low bit;
counts above two and the saturation at 255; the merge table, the ring and the own lane's path before
the credit unit. The next rank in the model returns any credit that keeps the counters in range,
whether or not a chunk was forwarded for it.

Mutants
-------

The sign-off command's mutation check on the partition catches 30 of 30 mutants of its general draw
and 19 of 20 of its control draw (``signoff run signoff/age_channel.toml --only mutants``, after
the credit run gained dropped ring credits that pass a slot in the cycle of a take). The survivor,
``!in_chunk`` stuck at 1 in the arrival memory's read enable in ``age_ingest``, cannot change an
output. The two enables differ only while a start beat waits in the head register and the current
chunk is completed with bad beats. The extra reads then address the same row that the first beat
loads, the memory's contents do not depend on the read enable, and the row is used only in the
first beat's own cycle, through the duplicate flag. The mutant therefore stays in every draw as a
survivor. A dropped ring credit that arrives in the exact cycle of a slot's open is not tested.

At the top the check catches 28 of 30 in its general draw and 19 of 20 in its control draw
(``signoff run signoff/age_top.toml --only mutants``, with the first-token test of the reset run).
Two survivors of the general draw hold a memory's read enable at 1, the staging memory of ch2 and
the landed bitmap of ch1, and cannot change an output. The staging memory's data is selected only in
the cycle after its reader's own grant, which also read the same row, and the landed bitmap's data
is used only in the cycle after a landed write, which is the original enable.

The survivor of the control draw is lane 2's ``lnd_ready`` without its reset, which cannot be seen
at a port either. With ``rst_n`` low in cycles k to k+L-1, the top's lanes are in reset from k+2 to
k+L+1 and ch2 from k+3 to k+L+2. The mutant's ``lnd_ready`` differs only from k+3 to k+L+2, and from
k+4 on it is 1 anyway, because the lane's head and spare registers are empty. Ch2's ``lnd_valid`` is
low from k+4, since its output register is in reset, so only a beat offered in cycle k+3 can be
taken by the mutant alone. That beat reaches the lane's head register at the end of k+3, an edge at
which the top is still in reset for any L of 2 or more. *Ameland-AGE interface*, section Reset,
requires at least four cycles of reset, so the lanes agree from k+L+3 on. A bench run with a
one-cycle reset, link models held in reset for six cycles and ch2 draining a backlog showed the
mutant take a stray beat, and resets of two and four cycles did not.

Ch2's ring arbiter reset to the first requester in place of the last is caught by the reset run.
For each channel it parks a chunk without credit on the next channel, then offers a chunk for a
closed slot, which makes an error record, and a credit for the next channel at offsets of -5 to +1
cycles. At an offset of -2 the record and the credit wait in the same cycle, the record must go
first (*Ameland-AGE interface*, section Requests that meet, ring injection), and with the mutant the
record reaches ``cq`` five cycles late.

Release 1.1 runs the same draws on the patched sources. In the fresh run of commit a5ca088 (record
*Release 1.1: credit tokens with two slots as an ECO*) the top's control draw left a survivor in the
new logic: bit 7 of a merge-table entry's rest held at 1 in one entry of ch1's table
(``entry_rest`` in ``age_control``). The merge run then swept only lane 0, so no other channel's
table carried a count above 31, and every iteration put the merged entry in entry 2 of the table.
The run now sweeps every lane and ends each lane with five orders that put the merged entry in each
of the four entries (commit f98989d). Planted by hand in each of ch1's four entries in a scratch
copy of the RTL, not kept, the mutant fails the merge run (tx2 forwards 46 chunks against 45
credits), where the earlier bench passed all four. In the fresh run of commit f98989d the top's
draws catch 28 of 30 and 19 of 20, whose survivors are the three of release 1.0 above, and the
partition's catch 30 of 30 and 19 of 20, whose survivor is ``!in_chunk`` as above.

Estimates and open points
-------------------------

``make signoff`` builds both levels from a clean checkout and signs each off, and the record *Sign-off
of every level from a clean checkout* gives its runs. Paths into and out of the memories, their
power and the drops rest on the memories' typical-only views and are estimates. By their Liberty
views the two-port memories draw about 5.85 mW each and the single-port ones about 3.0 mW, against
the 0.5 to 1.2 mW assumed above, and sign-off loads each memory with both figures. That is why the
partition's M5 straps were halved to 2.7 um.

Margins
~~~~~~~

Three margins pass by little, and each stays as it is for the reasons below. The figures are those
of ``make signoff`` run 2.

The static drop is 0.75 % of the partition's 0.8 % and 1.63 % of the top's 1.7 %. Inside the
partition the worst point is the landing queue's memory at the south edge, whose M4 supply pins sit
between the M6 supply pins and reach them only through the M5 straps. At the top the worst points
are the centres of ch1 (VDD) and ch3 (VSS), the two partitions farthest from the corner, where
sign-off feeds each partition's whole current into its M6 pins. Every grid layer that carries this
current is already at the densest pitch its strap width allows or at the pitch the routing can
spare: M8 at 6 um with 2 um straps, the top's M7 over the partitions at 2.7 um and the partition's
M5 at 2.7 um. A denser M5 or M7 would take signal tracks from layers that the partition and the top
both route on, and the bump pitch of 40 um is the chip's. No change to the grid is free of routing,
so none was made.

Flat hold at FF is +4.5 ps, from the port ``cq_ready`` into the completion queue's fill register,
where the top's own sign-off reads +9.1 ps as its least hold at FF (on another path, inside the
crossbar). The port's minimum input delay is the specification's 0 ps from the mean clock arrival at
the registers, and the two analyses take that mean over different registers: the flat timer over the
partitions' registers as well as the top's. The routed top's hold repair aims at 2 ps
(``age_top.ECO_HOLD_MARGIN``), on purpose not more, so that it pads only the ends that need it.

The partition's least port budget margin in context is 4.3 ps, at ``lnd_data`` of ch0 against its
-25 ps minimum at FF, and the tap spread is 10.6 ps of its 20 ps. The budgets were split from the
flat check's first run (section Port budgets), and each margin is what the routed layout leaves.

RTL freeze
----------

The RTL is frozen at commit 98b5b5c, the RTL of both routed levels. From there on an RTL change
needs a reason from a report, a review or a failing test, and its commit names that reason. The
outlines that go with it are the partition's die of 115.236 x 109.890 um (12,663 um2) and the
top's L, a 389.952 x 364.224 um rectangle (142,030 um2) less the 266.688 x 225.984 um notch, which
leaves 81,763 um2.

Derivative with 64 step slots (release 1.2)
-------------------------------------------

The derivative is the engine of release 1.1 with ``STEP_SLOTS`` = 64, for rings with more
overlapping steps. Ports, pin names, the clock, the modes, uncertainty, port budgets, the nine
partition and three top memories, the structure of the H-tree and of the grid, scan and every
target are release 1.0's. Its sources are release 1.0's with release 1.1's patches and the
derivative's own patch of its RTL, bench and model (``derivative/s64.patch``), applied by ``make s64-src``, and both levels are laid out afresh
from them. *Ameland-AGE interface*, section Derivative with 64 step slots, gives what changes at the
ports.

===============  =========  ======  =========  ============================  ============================
Level            Instances  Cells   Registers  Outline (um)                  Configuration
===============  =========  ======  =========  ============================  ============================
age_channel_s64  u_ch0..3   33,233  8,981      129.384 x 123.390             signoff/age_channel_s64.toml
age_top_s64      top        31,093  10,481     L in a 432.432 x 404.544 box  signoff/age_top_s64.toml
===============  =========  ======  =========  ============================  ============================

Cells and registers are those of synthesis (record *Release 1.2: synthesis and power before
layout*). The partition is 7 % above the 31,000 cells first estimated, because closed slots now
leave oldest first through a queue (462 registers) and the added slots cost about 244 cells each.

RTL changes of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three changes go beyond the parameter:

- The slot range checks of decode, the slot open and the three refill lanes are left out by a
  generate condition where ``STEP_SLOTS`` is 64, since a 6-bit field then names no slot outside the
  channel (design review D6).
- Closed slots that wait for a completion reservation leave oldest first, through a 64-entry queue
  of slot numbers in ``age_report`` (design review D3). A slot that closes while nothing waits is
  picked at once, as before, so the crossing run keeps its figure.
- The output register of both skid buffers (``u_control.u_lane`` and ``u_ingest.u_receive``) loads
  whenever it is free. At release 1.1 ``rx_ctl_valid`` reached the 60-load enable of the lane
  register through two more stages, which the ECO's repairs had built, and the partition's setup
  fell from +27.1 to +7.0 ps (record *Release 1.1: credit tokens with two slots as an ECO*,
  section Setup margin of the partition). Now ``rx_ctl_valid`` reaches no data pin of that
  register, and its worst path ends at the lane's ``in_ready`` with +74.2 ps after the ECO stage.

Outline
~~~~~~~

The core is sized from the placed 64-slot netlist by release 1.0's rule: cells after placement,
grown by 7 % for the clock tree, hold buffers and later repair, plus taps and macros, fill 52 % of
the core (design review D4). With 5,283.7 um2 of cells after the scan swap it comes to 449 rows of
2,356 sites, a core of 127.224 x 121.230 um and a die of 129.384 x 123.390 um (15,965 um2), 26 %
more than release 1.0's. The routed partition fills 52.12 % of it (record *64-slot partition,
floorplan to GDS*). The outline keeps release 1.0's arrangement. The 32 added slots' counters are
placed by the tool next to the head-of-line check, in one ring with the first 32 around the shared
select and refill logic. A placement region for them was tried and lost slack, so none is used.

The top sizes its L from the partition's outline and release 1.0's strips, so the derivative's L
is a 432.432 x 404.544 um box less a notch from (137.520, 151.680) to the north-east corner, 294.912
x 252.864 um. The notch is larger than release 1.0's 266.688 x 225.984 um, as the transport's
unchanged retransmit buffer needs (design review D5). Chip integration places the derivative anew,
and *Ameland-AGE integration notes*, section Derivative with 64 step slots, gives its ports.

Credit check at placement
~~~~~~~~~~~~~~~~~~~~~~~~~

The head-of-line check becomes a 64-way select. It must keep at least the placed slack of the
32-slot check, measured the same way (SS, scan flops and clock gates in, ideal clocks, 5 % derate
and 30 ps uncertainty), or the RTL changes before routing (design review D2). ``make
age_channel_s64_credit`` stops the layout if the check's placed slack is under +101.1 ps, the
32-slot check's at release 1.0, or any other endpoint is more than 47 ps (5 % of the period) short.
The derivative's check keeps +132.6 ps placed and +77.2 ps after the ECO stage.

Power
~~~~~

The static drop stood at 0.75 % of the partition's 0.8 % and 1.63 % of the top's 1.7 % at release
1.0, with the top's worst points at the partitions' supply pins, so the top could not take more
partition current (design review D1). ``make s64-power`` runs the bench's workload with one channel
as the synthesized partition. The 64-slot partition draws 1.018 times the 32-slot one's power, since
the memories draw 87 % of it by their typical-only views. Scaled by the logic's share, release 1.0's
drops become 0.77 % and 1.67 %, so the grid keeps release 1.0's straps and no clock gates are added.
Gating the slot registers that change only at open and close would save about 1.5 % of the current.
These are estimates.

RTL freeze of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's RTL is frozen at commit b0df752, the last change to its RTL (then in ``derivative/rtl.patch``, since joined with the
bench's patch into ``derivative/s64.patch``), after
the first whole sign-off of both levels asked for no further RTL change (record *Release 1.2: first
sign-off of the 64-slot derivative*). The outlines that go with it are the partition's die of
129.384 x 123.390 um (15,965 um2) and the top's L, a 432.432 x 404.544 um box (174,938 um2) less
the 294.912 x 252.864 um notch, which leaves 100,365 um2.
