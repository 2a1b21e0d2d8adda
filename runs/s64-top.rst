Top with the 64-slot partitions, floorplan to flat GDS
=====================================================

The derivative's top was laid out with ``make age_top_s64_gds age_top_s64_flat`` from the top's
netlist of ``make s64-synth-top`` (31,093 cells, 10,481 registers, as release 1.0's top) and the
64-slot partition's routed views (``make age_channel_s64_gds``, outline 127.062 x 121.230 um). The
flow runs release 1.0's stage scripts with the settings ``age_top_s64.*`` over ``age_top.*``, into
``build/s64/pnr/age_top``.

The L
-----

The floorplan sizes the L from the partition's outline and release 1.0's strips (south 20 um, north
8 um, notch strip 8 um, g01 and east strip 18 um, g23 6 um), rounded to the partitions' pin tracks:

=============================  ==========================================================
Figure                         Value
=============================  ==========================================================
Bounding box                   425.376 x 398.208 um, 169,388 um2 (release 1.0: 389.952 x
                               364.224 um)
L                              97,207 um2, of which the partitions take 61,615 um2
Notch                          x 135.072 to 425.376, y 149.568 to 398.208: 290.304 x
                               248.640 um (at least 267 x 226 um)
Corner                         135.072 x 149.568 um, top logic and its three macros
ch0, ch1                       x 135.072 and 280.224, y 20.160, R0
ch2, ch3                       x 0, y 149.568 and 276.864, R0
Widest plain channel           8.160 um, ch2 to a context table copy (``make
                               age_top_s64_channels``); g23 6.066 um
=============================  ==========================================================

Ports:

========================  =====  ============================================================
Ports                     Count  Place (um)
========================  =====  ============================================================
Transport of ch0          646    notch's south edge, y = 149.298, x 251.757 to 279.693 (above
                                 g01), M3, M5, M7
Transport of ch1          646    notch's south edge, y = 149.298, x 396.909 to 424.845 (above
                                 the east strip), M3, M5, M7
Transport of ch2          646    notch's west edge, x = 134.752, y 214.736 to 268.716, M4, M6
Transport of ch3          646    notch's west edge, x = 134.752, y 342.032 to 396.012, M4, M6
clk                       1      notch's inner corner (134.864, 149.298), M7
lnd1, lnd0                1,300  south edge, x 10.017 to 54.972 and 57.069 to 134.028
cq                        66     south edge, x 1.053 to 8.912
rst_n, scan               17     west edge, y 61.116 to 98.896
========================  =====  ============================================================

The transport pins on the notch's south edge stop 0.15 um short of the notch, where release 1.0's
stop 0.2 um short. The top's M5 straps end on the last rail under the notch, which at this height
lies 0.065 um below the pins' M5 shapes, and a 0.12 um strap needs 0.072 um. The first detailed
route left 33 such spacing violations between ch0's transport pins and the VSS straps; with the
pins 0.05 um further north it left none.

Global route
------------

With release 1.0's M7 offset, the first global route of the placed top overflowed on 46 gcell
edges, all in one row at ch2's north edge, and the route stage stopped on 47::

    M6    138912   17.10%   1 / 0 / 24
    M7    185796   12.12%   0 / 1 / 22
    [ERROR GRT-0116] Global routing finished with congestion.

The nets were ch3's landing and ring wires, which leave their first repeaters in g23 on M7 and run
south over ch2. Over ch2 the partition grid's M7 straps leave free columns, but the top's own M7
straps in g23 stood in those columns, so every such wire had to jog at ch2's edge. The same straps
covered the clock pins of ch0, ch2 and ch3, where the tree's last nets took the other 6 edges. The
top's M7 straps now lie on the partition straps of the west arm (offset 0.347 um, VSS on VSS and
VDD on VDD), which puts them midway between straps at every clock pin. Both global routes then
ended without overflow, with the same demand (15.6 % of the tracks at placement).

Timing
------

=============================  ======  =====  =====  ========  ======  ==========
Stage                          WNS     TNS    Hold   Overflow  Router  Area (um2)
                                                               DRC
=============================  ======  =====  =====  ========  ======  ==========
Placement                      +14.8   0      -      -         -       69,726
Placement, global routes       +25.7   0      -      0         -       -
Tree, repaired                 +12.8   0      +10.1  -         -       69,803
Route, global routes           -56.4   -194   -3.0   0         -       -
Route, repaired global routes  +16.2   0      +12.6  0         -       -
Route, extracted               +46.9   0      +9.0   0         0       69,905
ECO                            +46.9   0      +9.0   -         0       69,913
=============================  ======  =====  =====  ========  ======  ==========

Setup is the slow corner's and hold the worse of the slow and fast corners in the flow's own
timer. The placed figure is a scan hop from ch1 into ch2's lockup latch (407 um, 4 repeaters). Every
flop endpoint has +57.5 ps or more at placement, the worst from ``u_xbar.g_lane[1]`` into the
context table's issue address. After the tree, 12 endpoints missed on the global routes and the
route stage repaired them before detailed routing. The routed worst path is ``lnd0_wready`` into
``u_xbar.g_port[0].u_port.after_last[3]``.

``signoff run signoff/age_top_s64.toml --only slack,electrical`` on the final layout (10 minutes)
passed both items, with the partitions as their timing views::

    setup/func/SS   0.047985 ns, lnd1_wready to u_xbar.g_port[1].u_port.after_last[2]$_SDFFE_PP1P_/D
    hold/func/FF    0.009015 ns, scan_in[0] to u_completion.cq_data[3]$_DFFE_PP_/SI
    slew/func/SS    0 pins over; worst _44091_/A2 0.2805 ns (at most 0.32)
    SIGNOFF PARTIAL age_top_s64 (not signed off): 2 passed

Release 1.0's top read +61.0 ps and +9.1 ps there. Paths into the memories rest on their
typical-only views and are estimates.

Clock
-----

The partition's registers sit 166.1 to 198.1 ps below its clock pin at the slow corner, 179.7 ps on
average (``check_clock_tree.log`` of the 64-slot partition), so the top's tree is balanced to 180
ps, against 176 ps at release 1.0. The H-tree keeps release 1.0's stages and matched the arms at
placement to 179.3 to 180.2 ps. On the extracted routed top (``make age_top_s64_taps``):

=====  ========  ========
Tap    SS (ps)   FF (ps)
=====  ========  ========
ch0    149.6     93.8
ch1    146.7     91.3
ch2    149.9     96.9
ch3    144.7     92.5
top    150.0     98.0
=====  ========  ========

The spread is 5.3 ps at SS and 6.7 ps at FF (limit 20). The top's registers are reached at 327.3 to
343.6 ps at SS and 196.3 to 211.5 ps at FF. Hold buffers are 0.83 % of the top's cell area and SLVT
cells 1.11 % (``make age_top_s64_targets``).

Static drop (D1)
----------------

The 64-slot partition draws 69.87 mW on the workload, 3.1 % more than release 1.1's 67.74 mW
(``signoff run signoff/age_channel_s64.toml --only power,ir`` on its routed layout, into
``build/signoff/age_channel_s64``), and its own drop stays at 0.75 % on VDD and 0.74 % on VSS. Its nine
memories, which take 55.1 mW of it in that run's power report, are unchanged.

Sign-off's ir item on the routed top, with each partition at that power, gave::

    drop/VDD  1.5461 % (at most 1.7), 10.8 mV at u_ch1 (343.755, 79.324)
    drop/VSS  1.2599 % (at most 1.7), 8.82 mV at u_completion.u_queue.u_macro (4.72, 36.72)
    power     336.4 mW on test=workload, mode func, corner TT

The top's power check takes a partition's power only from that partition's whole sign-off run,
which was not made, so the first run on the top (``--only power,ir``) counted the partitions at 0
mW and read 0.71 % and 1.26 %. The run above adds ``power.macro_mw.age_channel = 69.875`` in a
configuration under ``build/`` that includes ``signoff/age_top_s64.toml``, and is not committed.

================  ==================  ==================
Worst drop        Release 1.0         Release 1.2
================  ==================  ==================
VDD               1.63 % at ch1       1.55 % at ch1
VSS               1.60 % at ch3       1.26 % at the
                                      completion queue
================  ==================  ==================

The grid is therefore left as release 1.0's, with no wider straps. The kit would not allow wider
ones: M7 is at the widest width of its table (0.544 um), and M8 at its maximum width (2 um) and its
densest pitch at that width (6 um). The drop at ch3's centre fell because the L's larger outline
moved it near a VSS bump.

Before the partition's power was measured, the flow's own analysis of the placed top (``make
age_top_s64_ir``) took the partition at release 1.1's power scaled by the synthesized cells (31,997
against 24,178), 89.6 mW. It read 1.00 % at the top's worst point, a port buffer in the corner's
bottom row, as it did for release 1.0's top. That analysis reads far less than sign-off at the
partitions' centres (1.83 mV at ch1's centre on release 1.0's top, where sign-off read 11.4 mV), so
it cannot stand in for sign-off there.

What was not run
----------------

- A sign-off ir run that takes the partitions' power from their own whole run.
- Flat timing across both levels of the derivative, and the scan and reset checks.
- A whole sign-off run.
