Release 1.2: synthesis and power before layout
==============================================

The derivative's partition was synthesized from its source copy (``make s64-src``, commit 7271c89)
with ``make s64-synth`` and compared with release 1.1's 32-slot partition, synthesized by the same
script from its own copy (``make eco-synth``). The top was synthesized with ``make s64-synth-top``.

=======================  ===========  ===========  ========================  ==============
Figure                   1.1, 32      1.2, 64      Plan, 64 slots            Change from 32
=======================  ===========  ===========  ========================  ==============
Partition cells          24,178       33,233       about 31,000              +9,055 (+37 %)
Registers                6,823        8,981        8,405 before 1.1's patch  +2,158
Area with memories       5,323.5 um2  6,542.0 um2  about 6,231 um2           +1,218.5 um2
Cells besides memories   3,322.1 um2  4,540.6 um2  about 4,230 um2           +37 %
Layout estimate          4 ps spare   0 ps spare   -                         -
=======================  ===========  ===========  ========================  ==============

The 64-slot column is that of the queue of closed slots, described below. The memories take
2,001.4 um2 at both sizes. At the first synthesis (commit 7271c89) the 64-slot partition was 3 % above the plan's
31,000 cells and 2 % above its cell area. Each added slot costs about 244 cells and 53 registers,
and 31 of those registers (the slot's fields) sit behind the slot's own clock gate, as at release
1.0. The top with the partition as a black box has 31,093 cells, 10,481 registers and 6,298.9 um2,
and meets the clock by the same estimate with 0 ps to spare.

The oldest-first queue of closed slots and the lane register's enable were then synthesized by the
same target. The queue holds 64 slot numbers of 6 bits, each entry behind its
own clock gate, and takes the closes of a cycle, at most two, through a register of the 64 close
flags and an encoder of the lowest and highest slot. The lane register of both skid buffers
(``u_control.u_lane`` and ``u_ingest.u_receive``) now loads whenever it is free, so
``rx_ctl_valid`` and ``rx_valid`` no longer reach the enable of its data flops.

=======================  ===================  ====================  ============
Partition, 64 slots      Commit 7271c89       Patch of this record  Change
=======================  ===================  ====================  ============
Cells                    31,997               33,233                +1,236
Registers                8,519                8,981                 +462
Area with memories       6,327.9 um2          6,542.0 um2           +214.1 um2
Cells besides memories   4,326.5 um2          4,540.6 um2           +4.9 %
Layout estimate          0 ps spare           0 ps spare            -
=======================  ===================  ====================  ============

The 462 registers are the queue's 384, the registered close flags (64) and the queue's two 7-bit
pointers (14), and 64 clock gates come with them. When nothing waits, the lower slot of a cycle's
closes is picked straight from the encoder, so a record leaves as many cycles after its close as at
release 1.1. A version that always went through the queue, with two more registered slot numbers,
took one more cycle and gave 33,590 cells, 6,567.1 um2 and 1 ps spare, and its crossing run fell
to 934 to 952 per mille at seeds 1 to 5, because a slot's reopen, and the control lane behind it,
waits for the record. The version of this record gives 952 at seed 5, as before the change.
On scratch copies synthesized by the same script, the lane register's enable alone gave 32,089
cells, 6,339.9 um2 and 5 ps spare, and the queue encoded straight from ``close``, without the
register, gave 33,126 cells, 6,524.3 um2 and a miss of 116 ps, on paths outside the report unit
(89 ps with the lane register's change, commit 6f955a5). With the close flags registered, the
latest path of the estimate runs from the landing output register to ``lnd_valid``, with 0 ps to
spare. The
partition is now 7 % above the plan's 31,000 cells and its cell area 7 % above the plan's
4,230 um2, which the core, sized from the placed netlist, has to take.

The lane register is not reset, and it now takes ``in_data`` in idle cycles. The four-state reset
check (``make reset-check`` with ``CHECK_DIR``, ``CHECK_RTL`` and ``RESET_SYNTH_NETLISTS`` set to the
derivative's sources and netlists) passes on the RTL and on the synthesized partition under the
synthesized top: 308 cycles, no unknown control value from edge 4. Its placed step was not run,
because no 64-slot layout exists yet.

Power before layout
-------------------

The power figures are those of the netlist of commit 7271c89 and were not run again on the netlist
with the queue of closed slots. ``make s64-power`` runs the bench's workload with ``u_ch0`` as the
synthesized netlist and the other channels as RTL, records the partition's activity and reports its power at the typical corner. Both
runs pass (rate 1000 per mille, latency 3 cycles, 9,299 and 9,447 cycles), and every pin of the
64-slot netlist is annotated. The clock is ideal and the netlist has no wires, scan or hold buffers,
so the figures compare the two sizes and are not the routed power. The memories' power rests on their
typical-only views and is an estimate.

===========================  ==========  ==========  =======
Power (mW)                   1.1, 32     1.2, 64     Ratio
===========================  ==========  ==========  =======
Logic                        7.110       8.109       1.140
Memories (typical views)     46.917      46.917      1.000
Partition                    54.027      55.025      1.018
===========================  ==========  ==========  =======

The memories draw 87 % of the partition's power, so the added slots raise its current by about 2 %,
not by the 18 % by which the area grew. Sign-off adds 8.2 mW of assumed memory power, which gives 1.016.
Scaled to the partition of release 1.1's sign-off (67.75 mW, of which 55.07 mW memories and 12.68 mW
logic with its tree, wires and scan, record *Release 1.1: credit tokens with two slots as an ECO*),
the logic's 1.140 gives 69.53 mW, 1.026 times as much. That larger ratio is used below.

=========  =====  ============  ================  =====
Level      Share  1.0 and 1.1   64 slots, scaled  Left
=========  =====  ============  ================  =====
Partition  0.8 %  0.75 %        0.77 %            0.03
Top        1.7 %  1.63 %        1.67 %            0.03
=========  =====  ============  ================  =====

The top's figure scales its whole drop by the partition's ratio, which overstates it, because the
top's own 56 mW does not change. With the four partitions at 69.53 mW the top draws 334.5 mW, 2.2 %
more than 327.4 mW, which gives 1.67 % too. Both levels stay within their shares with release 1.0's
grid, so the grid keeps its structure and strap widths, and neither wider M7 and M8 straps nor more
clock gates are planned for current. The scaling leaves out the larger outlines, which lengthen the
runs from the partition's supply pins to its memories and from the bumps to the partitions, so the
first layout's drop is measured at both levels before closure.

Clock gates cannot buy much back. The slot registers that change only at open and close
(``slot_open``, the completion flag, the landed and forwarded flags and the status, 320 registers)
draw 0.41 mW. The credit counters with their nonzero flags (576 registers), which also change on
credits, draw 0.74 mW. Gating both groups a slot at a time would save at most 1.15 mW, less about
1 uW for each of the 64 to 256 gates, so about 1.5 % of the partition's current, or 0.01 point of
the partition's drop and 0.02 point of the top's. Wider M7 and M8 straps over the partitions remain the
step if the first layout's top drop exceeds 1.7 %.

Not run: power and drop of a placed or routed 64-slot partition, and the top's power at 64 slots
(the top was not simulated as a netlist).
