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
age_channel    u_ch0..3     22,000     9 a partition     2,001 um2 a partition
age_top        top          15,000     3                 1,685 um2
=============  ===========  =========  ================  ========================

The cell counts are estimates. The macros are the kit's:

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
credit counters that dominate the partition's flops. A slot holds about 55 bits (context 8, step 8,
expected count 6, forward flag 1, next slot 6, next forward flag 1, credit 8, landed and forwarded
counts 7 each, and its status), so 64 slots take about 3,500 flops before the 64-way select of the
credit check. The accepted range is 32 to 64 and the plan is 64. The bitmap macros keep 64 rows
whatever the value.

The first synthesis at 64 decides. You keep 64 when the partition's cells fit the outline below
(3,459 um2 after scan, tree and hold buffers) and the credit check meets the period. Otherwise the
value drops toward 32, which only limits how many ring steps can overlap.

.. list-table:: Measured size against STEP_SLOTS (not yet measured)
   :header-rows: 1

   * - STEP_SLOTS
     - Partition cells
     - Cell area (um2)
     - Synthesis run
   * - 64
     - not yet measured
     - not yet measured
     - to be named when the first synthesis run exists
   * - 32
     - not yet measured
     - not yet measured
     - to be named when it is run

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

The first beat of an uncontended chunk is on tx at cycle 3 or 4, inside the bound of 8 cycles. The
credit check is the longest path of the partition, estimated at about 525 ps with the 5 % derate.
The counters are flops, the slot is selected one-hot and a refill is merged as a signed delta, so
the check fits one cycle and back-to-back chunks forward at full rate.

Beats that find their path busy are written into the staging buffer, and their chunk's descriptor
is pushed onto the queue of each path that did not take them. The buffer has one read port for
both paths, shared as *Ameland-AGE interface*, section Requests that meet, describes.

The top's landing pipeline has four registers from the partition pin to the AXI ports:

=====================  ====================================================================
Stage                  Work
=====================  ====================================================================
Input register         the top's side of ``lnd_*``
Pair buffer            holds the even beat, then forms the 512-bit write and its address from
                       the channel's held context entry
Arbiter                one pair a cycle for each landing port, alternating between its channels
AW and W registers     ``lnd{p}_aw*`` and ``lnd{p}_w*``, each held until its handshake
=====================  ====================================================================

A channel lands one beat a cycle, which is one pair every second cycle, so a port that serves two
channels issues one write a cycle. Write responses return through a register in the top and the
partition's input register of ``lnd_done``.

Floorplan
---------

::

          0         105 113                                              359
     326  +----------+--+ . . . . . . . . . . . . . . . . . . . . . . . . . +
          |   ch3    |  |                                                  .
     226  +----------+  |     notch: the transport's retransmit buffer     .
          |   g23    |  |     (not part of this design)                    .
     220  +----------+  |                                                  .
          |   ch2    |  |                                                  .
     120  +----------+--+-------------------- north strip ----------------+
          |             |       ch0       | g01 |       ch1      | east   |
          |   corner    |                 |     |                | strip  |
          |             |                 |     |                |        |
      12  |             +------------------ south strip ------------------+
       0  +-------------+-------------------------------------------------+
          0            113               218   236              341      359

The column from x = 105 to 113 beside ch2 and ch3 is the notch strip. The landing and completion
ports are on the south edge, the clock enters at (113, 120), and the partitions' transport ports
face the notch.

Partition outline
~~~~~~~~~~~~~~~~~

A partition is 105 x 100 um (10,500 um2). Its 2,001 um2 of macros and about 3,400 um2 of cells after
scan, tree and hold buffers (an estimate) fill 51.4 % of it, and the planned 52 % is reached at
3,459 um2 of cells. Inside, the four staging macros stand in two columns of two (8.36 x 67.2 um a
column), the left column mirrored, with the fork and both output registers between them, so every
macro's pin edge faces the datapath. The three bitmap macros sit next to the credit and control
logic, and the two queue macros next to the forward and landing units. Every macro has its signal
pins on one edge on M4, and its halo is 2 um on that side. All four partitions are placed R0,
because ASAP7's fixed fin and layer directions forbid a 90-degree turn.

The top's outline
~~~~~~~~~~~~~~~~~

The L is 359 x 326 um with a 246 x 206 um notch in the north-east, 66,358 um2 in all, of which the
partitions take 42,000 and the top's own regions 24,358. Heights are counted from the south edge
and widths from the west edge:

=============  ==================  ===========  ======================================================
Region         x (um)              y (um)       Contents
=============  ==================  ===========  ======================================================
Corner         0 to 113            0 to 120     top logic, its three macros, the clock entry
South strip    113 to 359          0 to 12      repeater rows, landing and ring wires of ch0 and ch1
ch0            113 to 218          12 to 112    partition
g01            218 to 236          12 to 112    ch0's transport wires and port buffers
ch1            236 to 341          12 to 112    partition
East strip     341 to 359          12 to 112    ch1's transport wires and port buffers
North strip    113 to 359          112 to 120   clock arms on M6, transport wires of ch0 and ch1
ch2            0 to 105            120 to 220   partition
g23            0 to 105            220 to 226   plain channel
ch3            0 to 105            226 to 326   partition
Notch strip    105 to 113          120 to 326   port buffers and transport ports of ch2 and ch3
=============  ==================  ===========  ======================================================

The widths add up as 113 + 105 + 18 + 105 + 18 = 359 um and the heights as 12 + 100 + 8 + 100 + 6
+ 100 = 326 um. The corner (113 x 120 um, 13,560 um2) is kept at about 35 % utilization because the
crossbar brings about 1,150 landing wires in and 1,366 landing and completion ports out there. At
35 % it holds its 1,685 um2 of macros and about 3,060 um2 of cells, the top's logic less the port
buffers and repeaters in the strips (an estimate).

Channels
~~~~~~~~

Every plain channel, that is g23 and the gaps between macros, is 12 um wide or less. g01 and the
east strip are 18 um wide and hold port buffers, so they are not plain channels. The transport
wires of ch0 and ch1 run north through them on M3 and M5, which give 875 vertical tracks in 18 um,
so their 646 wires take 74 % of those tracks. ch3's landing, ring and scan wires cross g23 and run
south on M7 over ch2, where their 385 wires take about 25 um of its 105 um width. ch2's landing
pins face the corner directly.

The south strip carries ch1's landing, ring and scan wires west under ch0, and ch0's own join them
before the corner, so about 700 wires cross the corner's east edge inside the strip. M4 and M6 give
437 horizontal tracks in 12 um, and M2 gives the rest of the strip's 770 tracks only between the
repeater rows. The strip is therefore the floorplan's tightest point, and the first global route of
the top decides whether it must grow. At 70 % of M4 and M6 alone it would need about 27 um.

Pins
~~~~

Partition pins:

============================================  =====  ===============================  ==========
Pins                                          Count  Place                            Layers
============================================  =====  ===============================  ==========
rx, rx_ctl, tx                                646    east edge, about 55 um long      M4, M6
lnd_valid, lnd_ready, lnd_data, lnd_tag,      287    south edge, west end             M3, M5
lnd_bad, lnd_done, lnd_error
sb_in, sb_out                                 80     south edge, west end             M3, M5
rst_n, scan_en, scan_in, scan_out             18     south edge, west end             M3, M5
clk                                           1      centre of the partition          M6
============================================  =====  ===============================  ==========

In the west arm the transport pins face the notch strip, which holds the top's port buffers and
ports. In the south arm they exit into g01 and the east strip and turn north to the ports on the
notch's south edge. The partition's clock pin is reached from M7.

Top ports:

==================================  =====  ====================================
Ports                               Count  Edge
==================================  =====  ====================================
Transport of ch0 and ch1            1,292  notch's south edge (y = 120)
Transport of ch2 and ch3            1,292  notch's west edge (x = 113)
lnd0, lnd1                          1,300  south edge
cq                                  66     south edge, beside the landing ports
clk                                 1      notch's inner corner (113, 120)
rst_n, scan_en, scan_in, scan_out   18     corner's west edge
==================================  =====  ====================================

Port budgets
------------

Every partition port is registered inside the partition, and the top registers its side of the
landing, landing-done, ring and reset signals, so no combinational path crosses a partition edge.
A budget counts from the mean clock arrival at the registers, so the partition's own tree delay
cancels and only skew remains. The budgets in the partition's functional SDC are:

==================================================  ===  ==========  ===============================
Ports                                               Dir  Delay (ps)  Source
==================================================  ===  ==========  ===============================
rx_valid, rx_data, rx_hdr, rx_ctl_valid,            in   480         the top's 420 plus 60 of port
rx_ctl_data, tx_ready                                                buffers and wire
rx_ready, rx_ctl_ready, tx_valid, tx_data, tx_hdr   out  530         the top's 470 plus 60 of port
                                                                     buffers and wire
lnd_ready, lnd_done, lnd_error, sb_in, rst_n        in   400         registered on both sides
lnd_valid, lnd_data, lnd_tag, lnd_bad, sb_out       out  700         registered on both sides
==================================================  ===  ==========  ===============================

A transport input at 480 ps leaves the partition 941 - 480 - 30 = 431 ps, or about 410 ps before
the 5 % late derate, to reach its first register. A transport output at 530 ps leaves 941 - 530 -
30 = 381 ps, about 363 ps before derate, from the register's clock to the pin.

A path that is registered on both sides runs from a register in one level to a register in the
other within one period. The budgets split the 941 ps as follows:

===============================================  ==========  ====================================
Part of the path                                 Time (ps)   Budget that sets it
===============================================  ==========  ====================================
Driving register's clock to its pin              241         output 700 = 941 - 241
The top's wire and repeaters                     159         input 400 = 241 + 159
Receiving pin to the capture register            541         941 - 400
===============================================  ==========  ====================================

Each level's SDC also takes the 30 ps uncertainty, so the driving side must reach its pin within
211 ps (about 200 ps before derate), and the receiving side has 511 ps (about 487 ps before derate)
for its first stage, the setup time and the skew between the two taps. The flat path keeps the
second 30 ps as margin. The longest hop, from ch1 to ch2, is about 340 um of wire with repeaters
and is estimated at 100 to 150 ps, against 159 ps less 5 %, which is 151 ps.

Clock
-----

The clock enters from the chip spine at the notch's inner corner (113, 120). A scripted H-tree on
M6 and M7 takes it to five taps: the clock pin at the centre of each partition and one tap for the
top logic. M6 runs only in the top's own regions (corner, north strip, g23) and M7 runs over the
partitions.

=====  ===============  ============================================  ==========
Tap    Position (um)    Route from the entry                          Length (um)
=====  ===============  ============================================  ==========
ch0    (165.5, 62)      M6 east in the north strip, M7 south          110.5
ch2    (52.5, 170)      M6 west in the corner, M7 north               110.5
top    (56.5, 60)       M6 in the corner                              116.5
ch3    (52.5, 276)      M6 west in the corner, M7 north over ch2      216.5
ch1    (288.5, 62)      M6 east in the north strip, M7 south          233.5
=====  ===============  ============================================  ==========

The near arms (about 110 um) get wire detours in the top's own regions that match them to the far
arms (about 220 um), and every arm has the same number of buffer stages. The script reports the
arrival at each tap, and the spread across taps must be 20 ps or less. Below each tap the clock tree
builder makes the local tree, bounded by its maximum skew setting. The top logic's tree is balanced
to the partitions' internal insertion delay.

============================  ========  ==================
Figure                        Limit     Estimate
============================  ========  ==================
Arrival spread across taps    20 ps     not yet measured
Insertion delay               600 ps    350 to 400 ps
Skew, flat                    100 ps    not yet estimated
============================  ========  ==================

Hold across branches
~~~~~~~~~~~~~~~~~~~~

Ring hops, landing paths and scan between partitions launch and capture on different branches.
Over an unshared clock path of about 375 ps the 5 % derate takes up to about 38 ps, which comes on
top of the 8 ps hold uncertainty and the tap spread. Boundary registers on both sides give such
paths at least a clock-to-output delay and a wire, and hold buffers on the short ones stay within
the limit of 8 % of cell area (about 270 um2 a partition).

SRAM clocks
~~~~~~~~~~~

The macros' clock pins are taken off the register tree early, by about 60 ps at the slow corner
and about 33 ps at the fast corner. The macros need 50 ps of hold at every corner, or 55 ps with
the 10 % derate on their typical-only views. The early clock covers that at the slow corner
without hold buffers on the partition's 1,074 macro inputs. At the fast corner only about 7 ps
remain before the derate, so the fallback is a delay cell on each macro input (about 63 um2, 1.8 %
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

Supply enters at a flip-chip bump array over the top. Each rail has bumps on a 40 um staggered
grid, about 40 a rail over the L, and each bump feeds the M9 straps under its pad. The static IR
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

Estimates and open points
-------------------------

The cell counts and cell areas, the insertion delay, the hold figures at the fast corner, the ring
hop delay and the SRAM powers are estimates. The south strip's width is open until the first global
route of the top. Nothing here has yet been measured on a netlist or a layout.
