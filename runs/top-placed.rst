Top placement with timing repair and the south-west grid
========================================================

The top (die 389.952 x 364.224 um, the four partitions as hardened blocks with views from the
partition's placed database) was placed with ``make age_top_place age_top_ir`` on four threads,
first from the netlist of commit 45ceb54 and then from that of commit 98b5b5c, in which the
landing address, the landing pair choice, the context table's arbitration and every ring node's
``sb_in`` are registered (31,093 cells and 10,481 registers, from 29,720 and 9,946).
Until then the stage placed, buffered the ports and repaired slew and load, but never repaired
setup. At the slow corner (SS, 0.63 V, 100 C, ideal clock, 5 % derate) it ended at -212.6 ps, and
an IR estimate of the placed grid read 2.27 % on VDD and 3.85 % on VSS, against the top's share of
1.7 %.

Timing
------

The 174 failing endpoints fell into five groups:

==========================================  =========  ======  ===========  ====================
Endpoints                                   Count      Levels  Span (um)    Worst (ps)
==========================================  =========  ======  ===========  ====================
Landing address of ports 0 and 1            79         12-16   7-67         -212.6
(``u_xbar.g_port[*].u_port.u_address``)
Sideband ring node (``u_sideband``) from    32         7-10    260-290      -114.2
``u_ch3/sb_out``
Write-response counts of the lanes          29         up to   up to 139    -130.9
(``u_xbar.g_lane[*].u_lane.outstanding``)          15
Context table read (``u_context``, macro    20         12-13   60           -124.5
address)
Ring hop ch1 to ch2 (``u_ch2/sb_in``)       14         0       372          -57.8
==========================================  =========  ======  ===========  ====================

Only the last group failed on wire alone. The others are logic depth, which the new netlist
registers, and the sideband node added its logic to 290 um of wire from ch3.

The stage now repairs design rules with repeaters every 100 um of wire, then setup with a 10 ps
margin, before it legalizes. On the first netlist sizing did most of the work (12,128 cells
resized, 2,263 of them to a faster threshold, 0.4 % more area). The ring hops and landing buses run
as repeater chains in the strips, for example ch1's ``sb_out[5]`` to ch2 through four buffers at
x = 226, 134 and 42 um in the south strip and one at (42, 100) in the corner, 226 ps from pin to
pin, inside the 400 ps input budget of the partition. ch3's landing wires take one buffer in g23
and the next at the corner's top edge, 116 um further south over ch2.

On the new netlist the first run left four landing paths from ch1 into ``u_xbar.g_lane[1]`` at
-276.7 ps. Repair had put a buffer beside ch1's ``lnd_tag[0]`` pin, gave it the group of its load in
the corner, and the legalizer pulled it 172 um into the corner, so the partition pin drove 31 fF.
The stage now takes every cell that stands outside the corner out of the corner's group before it
legalizes (largest move 18.5 um). With the new netlist the hops have 241 ps (ch1 to ch2), 427 ps
(ch3 into the top) and 493 ps (top to ch0), the landing buses 183 ps (ch1) and 251 ps (ch3).

The 20 worst endpoints of the final placement (``reports/3_place_paths.tsv``):

=========  ===============================================  ======  =======  ========  =====================
Slack      Path                                             Levels  Buffers  Distance  Cause
(ps)                                                                         (um)
=========  ===============================================  ======  =======  ========  =====================
0.0 to     ``u_ch1/scan_out[*]`` to ``scan_lockup_*_u_ch2``  0       5        372       scan hop from ch1 to
8.1, 66.3  (7 of the 8 chains)                                                         ch2, latch borrows
56.4 to    ``u_xbar.g_port[0].u_port.u_data.spare_valid``   3       7        50-73     enable of the
72.2       to ``out_data[*]`` (10 paths)                                               576-bit data skid
65.1 to    ``lnd0_wready`` to ``out_data[*]`` (3 paths)     3       5        27-76     same enable, from
72.8                                                                                   the port
=========  ===============================================  ======  =======  ========  =====================

The zero slack is time that the lockup latches borrow: chain i leaves ch1 at the east end of the
south arm and enters ch2 at the foot of the west arm, and those paths only shift at 200 MHz. Every
flop endpoint has 56 ps or more, and 31.8 ps on the global routes, where the worst is again the
skid's enable (``granted[3]`` to ``out_data[0]``).

Power grid
----------

The hotspot was the bottom two rows of the corner, where the output buffers of ``lnd1`` and ``cq``
stand side by side (worst pins ``output2181`` at (9.8, 1.1) on VSS and ``output2344`` at (31.5,
0.8) on VDD). The grid had three faults there:

* The bump stagger put VDD at (10 + 40 i, 10 + 40 j) and VSS 20 um further east and north. VSS
  therefore had no bump row along the south edge, and only 45 bumps against 55 for VDD.
* The M8 mesh began with VDD at y = 10 and VSS at y = 20, so nothing above M7 fed VSS in the south
  strip, and the M9 VSS straps stopped at y = 19.2.
* M5 straps every 5.4 um gave each rail one M2-to-M5 via stack per 5.4 um of rail, and that was too
  few for a row of port buffers.

M8 carries no signals, so it is now a mesh of 2 um straps every 8 um, VSS first at the south edge.
M5 has straps every 2.7 um in the top's own area. The stagger is turned so that VSS has the row
along the south edge and VDD the column along the west edge (48 VDD and 51 VSS bumps), and the bump
list for sign-off is written anew. The IR estimate (``reports/3_place_ir.rpt``) solves each rail
from those bumps with the placed netlist's default activity (61 mW) and M8 and M9 at the extraction
rules' resistance:

::

    before  IR VDD: 296 source points, worst drop 14.30 mV (2.27 %) at output2344 (31.4820, 0.8100)
            IR VSS: 270 source points, worst drop 24.23 mV (3.85 %) at output2181 (9.8280, 1.0800)
    after   IR VDD: 288 source points, worst drop 8.56 mV (1.36 %) at output2442 (38.0430, 0.8100)
            IR VSS: 294 source points, worst drop 9.30 mV (1.48 %) at u_completion.u_queue.u_macro (4.7200, 36.7200)

Each change alone was not enough: the ground-first M8 alone gave 2.71 % and 3.02 %, the dense M8
without the denser M5 2.40 % on VDD, and the turned stagger alone left VSS at 1.84 %.

Results
-------

==========================  ===============  =================  =================
Figure                      Before           Repair and grid,   Final, netlist
                            (45ceb54)        netlist 45ceb54    98b5b5c
==========================  ===============  =================  =================
WNS, placed (ps)            -212.6           0.0 (latch)        0.0 (latch)
TNS, placed (ps)            -9,707.8         0                  0
Failing endpoints           174              0                  0
WNS on global routes (ps)   -171.0           0.8 (latch)        0.0 (latch), 31.8
                                                                on flops
Global-route overflow       0                0                  1 edge, on the
                                                                unbuilt clock
IR estimate VDD / VSS       2.27 % / 3.85 %  1.36 % / 1.48 %    1.37 % / 1.48 %
Design area (um2)           58,290 (41 %)    58,552 (41 %)      58,850 (42 %)
Standard cells, SLVT share  not counted      36,662, 3.3 %      39,873, 1.4 %
==========================  ===============  =================  =================

On every run 0.7 to 0.8 % of the die came above 100 % of what detailed routing can fill, worst at
117 to 119 % where the strips meet (120.8, 14.8 at the corner's edge in the south strip, and 371.6,
127.7 at the top of the east strip). The south strip at 20 um routes without overflow.

The early sign-off run on the final placed DEF passed lock, placement, exceptions, constrained and
sdc.

Not run
-------

The clock tree, hold repair, detailed routing and extraction were not run, so the slacks rest on
an ideal clock and estimated wires. The IR figures are estimates with default activity and the
partitions' views, not sign-off's ir check, which needs the routed layout and the workload. The
partition views come from its placed database, not its routed one, and were not written again for
the new netlist, whose partition also registers ``sb_in``.
