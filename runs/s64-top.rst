Top with the 64-slot partitions, floorplan to flat GDS
======================================================

The derivative's top was laid out with ``make age_top_s64_gds age_top_s64_flat`` from the top's
netlist of ``make s64-synth-top`` (31,093 cells, 10,481 registers, as release 1.0's top) and the
64-slot partition's routed views (``make age_channel_s64_gds``, outline 127.062 x 121.230 um). The
flow runs release 1.0's stage scripts with the settings ``age_top_s64.*`` over ``age_top.*``, into
``build/s64/pnr/age_top``.

The L
-----

The first layout was built on the partition's first outline (127.062 x 121.230 um). The partition's
outline was then frozen at 129.384 x 123.390 um with the derivative's final RTL (33,233 cells), and
the top was built again on it; the figures below are those of the second build unless a row names
the first. The floorplan sizes the L from the partition's outline and release 1.0's strips (south 20
um, north 8 um, notch strip 8 um, g01 and east strip 18 um, g23 6 um), rounded to the partitions' pin
tracks:

=============================  ==========================================================
Figure                         Value
=============================  ==========================================================
Bounding box                   432.432 x 404.544 um, 174,938 um2 (first outline: 425.376 x
                               398.208 um; release 1.0: 389.952 x 364.224 um)
L                              100,365 um2, of which the partitions take 63,859 um2
Notch                          x 137.520 to 432.432, y 151.680 to 404.544: 294.912 x
                               252.864 um (at least 267 x 226 um)
Corner                         137.520 x 151.680 um, top logic and its three macros
ch0, ch1                       x 137.520 and 284.976, y 20.160, R0
ch2, ch3                       x 0, y 151.680 and 281.088, R0
Widest plain channel           8.112 um, ch2 to a context table copy (``make
                               age_top_s64_channels``); g23 6.018 um
=============================  ==========================================================

Ports:

========================  =====  ============================================================
Ports                     Count  Place (um)
========================  =====  ============================================================
Transport of ch0          646    notch's south edge, y = 151.460, x 256.509 to 284.445 (above
                                 g01), M3, M5, M7
Transport of ch1          646    notch's south edge, y = 151.460, x 403.965 to 431.901 (above
                                 the east strip), M3, M5, M7
Transport of ch2          646    notch's west edge, x = 137.200, y 219.024 to 273.036, M4, M6
Transport of ch3          646    notch's west edge, x = 137.200, y 348.432 to 402.444, M4, M6
clk                       1      notch's inner corner (137.296, 151.460), M7
lnd1, lnd0                1,300  south edge, x 10.017 to 54.972 and 57.069 to 136.476
cq                        66     south edge, x 1.053 to 8.912
rst_n, scan               17     west edge, y 61.116 to 98.896
========================  =====  ============================================================

Floorplan and grid at the notch and the strips
----------------------------------------------

Four settings of the derivative differ from release 1.0's, each for a fault that a build showed.
Release 1.0's own values leave its floorplan, grid and placement DEFs byte for byte as a build of
release 1.0 gives them: its floorplan, grid and placement stages, run from the changed scripts of
commit b46c1b4 with release 1.0's netlist and partition views, gave the same three DEFs (MD5
0626e070, 0c783e48 and 0e5cc58c) as a separate build of release 1.0's top. The clock tree stage
changes only where it adds a balance buffer, which release 1.0's top does not.

=======================  ===========  ==========  ================================================
Setting                  Release 1.0  Derivative  Fault it removes
=======================  ===========  ==========  ================================================
NOTCH_PIN_GAP            0.2 um       0.1 um      The top's M5 straps end on the last VSS rail
                                                  under the notch, 0.067 um below the transport
                                                  pins' M5 shapes (0.065 um on the first
                                                  outline), where a 0.12 um strap needs 0.072 um:
                                                  the router left 31 (33) spacing violations.
NOTCH_ROW_CLEARANCE      0.135 um     0.35 um     The pins then cover the top rail of the last
                                                  row, 0.21 um under the notch, where the grid
                                                  leaves out the rail's vias for 28 um under ch1's
                                                  pins. The flow's estimate read 13.9 mV (1.98 %)
                                                  on VDD at a port buffer there; the row is cut.
PDN_M7_OFFSET            3.7 um       4.208 um    See Global route.
PDN_CHANNEL_HALO         0 0 0 0      0 0 1.5 0   With that offset a top VSS strap stood 0.516 um
                                                  east of ch1's edge, where ch1's transport wires
                                                  climb from M6 to M7, and the router left 5
                                                  shorts there. The top's straps keep 1.5 um off
                                                  each partition's east edge.
=======================  ===========  ==========  ================================================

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
top's M7 straps now lie on the partition straps of the west arm, VSS on VSS and VDD on VDD (offset
0.347 um on the first outline, 4.208 um on the frozen one, on the pair astride the partition's
centre), which leaves every clock pin at least 0.272 um clear. Every global route of both builds then
ended without overflow.

Timing
------

=============================  ======  =====  =====  ========  ======  ==========
Stage                          WNS     TNS    Hold   Overflow  Router  Area (um2)
                                                               DRC
=============================  ======  =====  =====  ========  ======  ==========
First outline, placement       +14.8   0      -      0         -       69,726
First outline, route,          +46.9   0      +9.0   0         0       69,905
extracted
First outline, ECO             +46.9   0      +9.0   -         0       69,913
Placement                      +16.3   0      -      -         -       71,948
Placement, global routes       -       -      -      0         -       -
Tree, repaired                 0.0     0      +10.0  -         -       72,080
Route, global routes           0.0     0      +5.2   0         -       -
Route, repaired global routes  +17.1   0      +10.1  0         -       -
Route, extracted               +17.0   0      +5.4   0         0       72,206
ECO                            +30.4   0      +7.7   -         0       72,210
=============================  ======  =====  =====  ========  ======  ==========

Setup is the slow corner's and hold the worse of the slow and fast corners in the flow's own
timer. The placed figure is a scan hop from ch1 into ch2's lockup latch (407 um, 4 repeaters), and
the 0.0 ps after the tree is time that such latches borrow. Every flop endpoint has +61.7 ps or more
at placement, the worst from ``lnd0_wready``. The route stage repaired the global routes before
detailed routing.

Sign-off's slack and electrical items (``signoff run signoff/age_top_s64.toml --only
slack,electrical``, partitions as their timing views) on the first outline's final layout::

    setup/func/SS   0.047985 ns, lnd1_wready to u_xbar.g_port[1].u_port.after_last[2]$_SDFFE_PP1P_/D
    hold/func/FF    0.009015 ns, scan_in[0] to u_completion.cq_data[3]$_DFFE_PP_/SI
    slew/func/SS    0 pins over; worst _44091_/A2 0.2805 ns (at most 0.32)
    SIGNOFF PARTIAL age_top_s64 (not signed off): 2 passed

On the frozen outline's final layout the same run passed slack and failed electrical, at the
typical corner only::

    setup/func/SS         0.024628 ns, rx0_hdr[23] to u_ch0/rx_hdr[23]
    hold/func/FF          0.006243 ns, scan_in[2] to u_completion.record[22]$_DFF_P_/SI
    slew/func/TT          2 pins over; worst load_slew4908/A 0.3438 ns (at most 0.32),
                          u_ch3/lnd_tag[11] 0.3274 ns (at most 0.32)
    capacitance/func/TT   1 pins over; worst u_ch3/lnd_tag[11] 28.36 fF (at most 23.04)
    SIGNOFF FAIL age_top_s64 (not signed off): 1 passed; failed: electrical

``u_ch3/lnd_tag[11]`` drives its first repeater in the corner's top row at (43.0, 146.6) directly,
about 135 um south of ch3's pin, with no repeater in g23, although placement repairs wires longer
than 100 um. The build before the row and tree fixes failed the same way on the same pin (31.18 fF).
The ECO stage read the slow and fast corners only, so it did not see this net. Since commit
99f6e80 it reads the typical corner too where ``age_top_s64.ECO_TYPICAL_CORNER`` asks (release 1.0
keeps two corners, and its ECO and final DEFs rebuilt from the changed scripts are byte for byte
as before). The rebuilt top's ECO buffered four nets at their drivers, ``u_ch3``'s among them, and
the same sign-off items then passed::

    setup/func/SS         0.024628 ns, rx0_hdr[23] to u_ch0/rx_hdr[23]
    hold/func/FF          0.006243 ns, scan_in[2] to u_completion.record[22]$_DFF_P_/SI
    slew/func/TT          0 pins over; worst load_slew6036/A 0.2501 ns (at most 0.32)
    capacitance/func/TT   0 pins over; worst u_ch1/sb_out[28] 18.45 fF (at most 23.04)
    SIGNOFF PARTIAL age_top_s64 (not signed off): 2 passed

Release 1.0's top read +61.0 ps and +9.1 ps. Paths into the memories rest on their typical-only
views and are estimates.

Clock
-----

The partition's registers sit 177.6 to 205.1 ps below its clock pin at the slow corner, 191.3 ps on
average (``check_clock_tree.log`` of the frozen partition; 179.7 ps on the first outline), so the
top's tree is balanced to 191 ps, against 176 ps at release 1.0. The H-tree keeps release 1.0's
stages and matched the arms at placement to 180.1 to 181.2 ps.

The top's own tree came out 7.9 ps short of 191 ps, so the clock tree stage added its first balance
buffer, which release 1.0 never needed. That failed, because the H-tree stage keeps the tap's driver
untouched, and the stage now frees the driver and its net for the insertion. The buffer adds about
30 ps where the stage expects 15 ps, so the top's registers now sit 21.8 ps later below the tap than
the partitions' (212.8 ps), where they sat 7.9 ps earlier without it. The stage keeps a buffer once
the shortfall passes half its expected step.

On routed wires the ECO stage measured a spread of 20.6 ps across the taps, moved the south and west
arms' detour buffers (36.0 and 14.1 um) and ended at 5.1 ps. On the extracted final layout (``make
age_top_s64_taps``):

=====  ========  ========
Tap    SS (ps)   FF (ps)
=====  ========  ========
ch0    167.3     106.7
ch1    166.7     106.2
ch2    173.3     114.5
ch3    174.1     115.1
top    179.1     120.3
=====  ========  ========

The spread is 12.4 ps at SS and 14.1 ps at FF (limit 20; 5.3 and 6.7 ps on the first outline). The
top row is the input of its balance buffer. The top's registers are reached at 378.3 to 393.8 ps at
SS and 230.4 to 248.5 ps at FF. Hold buffers are 0.86 % of the top's cell area and SLVT cells 2.89 %
(``make age_top_s64_targets``).

Static drop (D1)
----------------

The 64-slot partition draws 69.87 mW on the workload, 3.1 % more than release 1.1's 67.74 mW
(``signoff run signoff/age_channel_s64.toml --only power,ir`` on its routed layout, into
``build/signoff/age_channel_s64``), and its own drop stays at 0.75 % on VDD and 0.74 % on VSS. Its nine
memories, which take 55.1 mW of it in that run's power report, are unchanged.

Sign-off's ir item on the first outline's routed top, with each partition at that power, gave::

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

On the frozen outline the flow's analysis, with the partitions at 69.53 mW (the derivative's
synthesis record, which scales release 1.1's sign-off power by the 64-slot netlist's workload
power), reads 0.93 % at the top's worst point, again a port buffer in the corner's bottom row. At
the partitions' centres it reads 3.48 mV on VDD at ch1 and 4.78 mV on VSS at ch3, against 2.68 and
3.34 mV on the first outline at 69.87 mW. Sign-off's ir item was not run on this layout.

Open and not run
----------------

- Sign-off's power and ir items on the frozen outline's layout, and any ir run that takes the
  partitions' power from their own whole run.
- The balance of the top's tree: one balance buffer left the top's registers 21.8 ps late against
  the partitions', where none left them 7.9 ps early; the stage's expected step (15 ps) is half
  what the buffer adds.
- Flat timing across both levels, which also checks the partitions' port budgets in this L.
- The scan shift and reset checks of the derivative.
- A whole sign-off run.
