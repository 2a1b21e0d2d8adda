Ameland-AGE integration notes
=============================

Ameland-AGE is delivered as one hard macro, the top level ``age_top``, shaped as an L of
389.952 x 364.224 um around the transport's retransmit buffer in its north-east notch of
266.688 x 225.984 um. The notch spans x = 123.264 to 389.952 um and y = 138.240 to 364.224 um from
the macro's south-west corner. The macro contains four placed instances of the hardened channel
partition ``age_channel``, each 115.236 x 109.890 um and placed R0. These notes give what you need
to place it on the chip. Ports, formats and rules are in *Ameland-AGE interface*, and the floorplan,
clock and power plans in *Ameland-AGE plan*.

Status
------

Both levels are routed and have GDS, and the views below are built by the Makefile; none is
committed. The partition signs off. The top's whole sign-off fails on its static drop alone (2.49 %
on VDD and 2.60 % on VSS against its 1.7 %), so the design as a whole is not signed off. Synthesis at
the slow corner gave these sizes:

=============  ======  =========  ==================  ==============================
Level          Cells   Registers  SRAM macros         Synthesis run
=============  ======  =========  ==================  ==============================
age_channel    23,131  6,741      9                   commit 45ceb54
age_top        29,720  9,946      3                   commit 11194e0, partition as a
                                                      black box
=============  ======  =========  ==================  ==============================

With four partitions the design holds 123,480 cells after layout (the top's sign-off run) and 39
macros. The table below lists the views and the make targets that build them.

======================================================  ===========  ==============================
View                                                    Level        Status
======================================================  ===========  ==============================
GDS                                                     partition    make age_channel_gds
GDS                                                     top          make age_top_gds
Flat GDS, the top with the four partitions merged       both         make age_top_flat
LEF                                                     partition    make age_top_abstract
Liberty, slow, typical and fast corners                 partition    make age_top_abstract
Netlist                                                 both         make age_channel_finish,
                                                                     age_top_finish
SPEF                                                    both         written by the sign-off run
SDC of the functional and the scan shift mode           both         constraints/
H-tree script and its per-tap arrival report            top          flow/age_top/htree.tcl,
                                                                     make age_top_taps
SRAM power assumptions                                  both         below (estimates)
Port budgets                                            both         below, and in the plan
======================================================  ===========  ==============================

Ports and budgets
-----------------

The transport ports of ch0 and ch1 are on the notch's south edge and those of ch2 and ch3 on its
west edge, so the retransmit buffer sees all four. The landing ports (``lnd0``, ``lnd1``) and the
completion port (``cq``) are on the south edge of the inner corner (x = 0 to 123.264 um), where the
landing NoC stop is expected. The reset and scan ports are on the west edge of the corner.

=================================  ==========  ===========  ===================  ==========
Ports                              Input (ps)  Output (ps)  Driver               Load (fF)
=================================  ==========  ===========  ===================  ==========
rx{c}_*, rx{c}_ctl_*, tx{c}_*      420         470          BUFx2_ASAP7_75t_R    5
lnd{p}_*                           515         515          BUFx2_ASAP7_75t_R    10
cq_*                               515         515          BUFx2_ASAP7_75t_R    10
clk, rst_n, scan ports             none        none         BUFx2_ASAP7_75t_R    5
=================================  ==========  ===========  ===================  ==========

The delays apply in the functional mode and count from the mean clock arrival at the engine's
registers. Your clock spine must therefore deliver the clock of the transport and of the landing
NoC stop balanced to that arrival. The scan ports are timed in the shift mode only.

Clock
-----

``clk`` runs at 1.0625 GHz in the functional mode and at 200 MHz for scan shift. It enters at the
notch's inner corner (123.264, 138.240) from the chip spine. Inside, an H-tree on M6 and M7 takes
it to a tap in each partition and one for the top logic, and its script reports the arrival at every
tap.

==============================  ============  ===================
Figure                          Limit         Routed top
==============================  ============  ===================
Insertion delay                 600 ps        335.7 ps, top registers at SS
Skew                            100 ps        32.0 ps at SS
Arrival spread across taps      20 ps         14.3 ps at SS, 14.9 ps at FF
==============================  ============  ===================

The figures are from ``make age_top_taps`` and the top's sign-off run on the layout of commit
3169251.

Reset
-----

``rst_n`` is synchronous and active low, and must be timed to ``clk`` at the port. It passes a
two-stage pipeline in the top and one more register in each partition. No port accepts a transfer
while the logic behind it is in reset. You must reset the transport and the landing NoC stop
together with the engine, as AXI's ARESETn resets both ends of a link, because the engine keeps no
transfer across a reset. The control lanes keep their ready low for a few cycles after ``rst_n``
rises, while the top numbers the channels on the ring (*Ameland-AGE interface*, section Sideband
ring). The context table is not reset, so the NIC must write each entry again before it opens a
slot that uses it.

Power
-----

The top routes signals up to M7. M8 and M9 carry only the power mesh, which you feed from
flip-chip bumps over the L: 55 VDD and 45 VSS bumps with 16 um pads on a 40 um grid, the VSS bumps
offset by 20 um east and north. The top's bump list in the layout settings gives every bump. The
static IR drop of 2.5 % per rail is shared as 0.8 % inside each partition and 1.7 % at the top. The
analysis takes these SRAM powers, which are estimates because the kit's SRAM views are abstract:

=====================  =======  =====================
Macro                  mW each  Count in the design
=====================  =======  =====================
fakeregfile_128x64     1.2      17
fakeram_256x64         1.2      2
fakeregfile_64x64      0.8      12
fakeram7_64x28         0.5      8
=====================  =======  =====================

That is 36.4 mW for the macros of the whole design.

Scan
----

There are eight scan chains. Chain i runs from ``scan_in[i]`` through the top's own segment and
then through ch0 to ch3 to ``scan_out[i]``. ``scan_en`` selects shift and also enables every clock
gate.
