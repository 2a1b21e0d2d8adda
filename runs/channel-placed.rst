Partition placement at 32 step slots
====================================

The partition netlist of commit 45ceb54 (23,131 cells, 6,741 flops, nine macros) was taken through
floorplan, power grid, scan swap, global placement, chain stitching and detailed placement
(``make age_channel_place``, four threads, 22 s). The core was then frozen at 399 rows of 2,094
sites (commit 384ed90), so that the top's floorplan keeps the partition's outline.

=====================  ===========================================
Figure                 Value
=====================  ===========================================
Die                    115.236 x 109.890 um
Core utilization       49.8 % placed, 52 % with the 7 % allowance
                       for clock tree and hold buffers
Setup at SS, ideal     WNS +72.1 ps, TNS 0
clock, 5 % derate
Hold, ideal clock      -0.1 ps (not repaired before the tree)
Scan                   8 chains of 842 or 843 flops, 102 clock gates
                       with their test enable on scan_en
=====================  ===========================================

The worst paths are the landing outputs: a flop, one inverter and the pin, against the 700 ps
output budget of ports registered on both sides.

::

    Startpoint: u_landing.u_output.out_data[0]$_DFFE_PP_
    Endpoint: lnd_bad (output port clocked by clk)
      90.5   90.5 v u_landing.u_output.out_data[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      47.7  138.3 ^ _23668_/Y (INVx1_ASAP7_75t_SL)
    -700.0  211.0   output external delay
              72.1   slack (MET)

The floorplan check (``make age_channel_check``) passed every item: macro orientations and pin
room, halos, the widest plain channel (11.998 um against 12), pin sides and layers, the clock pin
at the centre on M6, scan flops and enables, the eight chains and the routing layers. The
equivalence check proved the placed netlist (scan enable held at 0) equal to the RTL, and the early
sign-off run passed lock, placement (taps), sdc, constrained and exceptions.

Not run at this stage: clock tree, routing, extraction and the sign-off timing with propagated
clocks.
