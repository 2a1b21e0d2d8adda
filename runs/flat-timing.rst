Flat timing across both levels
==============================

The routed top was timed flat with the gates of the routed partition in all four copies, so that
every path from a register in one level to a register in the other is seen with both clock trees
and both sets of extracted wires. ``make flat-timing`` (``-j4`` runs the sessions side by side, one
thread each, in about ten minutes) copies the inputs into ``build/flat/inputs`` and runs
``scripts/flat_timing.tcl`` in the static timer, one mode and one corner a session:

=========  ======  ======================  ================================
Session    Corner  Constraints             Checks
=========  ======  ======================  ================================
func_SS    SS      age_top.sdc             setup, hold
func_FF    FF      age_top.sdc             hold
shift_SS   SS      age_top_shift.sdc       setup, hold
shift_FF   FF      age_top_shift.sdc       hold
=========  ======  ======================  ================================

Each session reads the kit's NLDM Liberty of its corner for the R, L and SL flavours with the
memories' typical views, links ``age_top`` from both final netlists, reads the top's SPEF and the
partition's SPEF once for each of ``u_ch0`` to ``u_ch3`` with ``-path``, and reads the SDC with the
tree built and clocks propagated. The top's SDC derates only the top's memories, so the script adds
the partition's own 10 % derate on ``fakeregfile_64x64`` and ``fakeram7_64x28``. The target fails
on a missing input, a session that stops, an unparsed annotation or endpoint report, a driver that
no SPEF annotates (outputs that drive nothing are left out), an unconstrained endpoint and any
negative slack.

Inputs
------

The netlists and wires were those of the last sign-off run of each level, which the target prefers
when that run is newer than the routed layout (else it takes the flow's ``final.v`` and
``final.spef``):

==================  =============================================  ========
Input               Source                                         Written
==================  =============================================  ========
Top netlist         sign-off layout of age_top, ``final.v``        09:43
Top SPEF            sign-off extraction of age_top, SS and FF      09:44
Partition netlist   sign-off layout of age_channel, ``final.v``    09:18
Partition SPEF      sign-off extraction of age_channel, SS and FF  09:19
==================  =============================================  ========

Every driver with a load was annotated in all four sessions. 55 drivers have no wire at all: unused
read data outputs of the memories and one tie cell in each level.

Results
-------

Worst slack in ps. A partition's internal paths start and end in it. Outbound paths start in it and
end in the top, at a port or in another partition. Inbound paths end in it and start elsewhere.

=====================  ========  =======  =======  ========  =======  =======
Paths                  func SS   func SS  func FF  shift SS  shift    shift
                       setup     hold     hold     setup     SS hold  FF hold
=====================  ========  =======  =======  ========  =======  =======
u_ch0 internal         58.9      33.6     12.0     4117.9    33.6     12.0
u_ch0 outbound         90.1      87.8     32.8     2182.1    87.8     32.8
u_ch0 inbound          52.0      62.1     33.3     2124.2    62.5     33.3
u_ch1 internal         58.9      33.6     12.0     4117.9    33.6     12.0
u_ch1 outbound         16.3      180.4    82.6     2045.8    180.1    82.6
u_ch1 inbound          50.9      66.3     36.0     2126.6    66.6     35.9
u_ch2 internal         58.9      33.6     12.0     4117.9    33.6     12.0
u_ch2 outbound         156.2     70.1     29.8     2209.7    70.1     29.8
u_ch2 inbound          71.7      32.2     10.8     2144.0    32.5     10.8
u_ch3 internal         58.9      33.6     12.0     4117.9    33.6     12.0
u_ch3 outbound         140.3     114.6    65.6     3685.6    114.6    65.6
u_ch3 inbound          71.8      32.5     11.2     2160.7    32.9     11.1
top internal           53.7      34.0     7.0      2240.4    34.0     6.9
all paths              16.3      32.2     7.0      2045.8    32.5     6.9
=====================  ========  =======  =======  ========  =======  =======

Every session passed. The partitions' internal paths give the partition's own sign-off figures
(setup +58.9 ps from ``u_credit.own_slot_q[4]`` to ``u_credit.nonzero[15]``, hold +12.0 ps at FF
from ``u_landing.read_pointer[0]`` to ``u_stage.needed_landing[41]/SI``), so the top's wires and
tree take nothing from them. The worst paths are:

- Setup at SS, +16.3 ps: ``u_ch1/u_landing.u_output.out_data[270]`` to the lockup latch
  ``scan_lockup_0_u_ch2``, the scan hop from ch1's chain into ch2's.
- Hold at SS, +32.2 ps: port ``rx2_hdr[25]`` to ``u_ch2/u_ingest.u_receive.out_data[57]``.
- Hold at FF, +7.0 ps: port ``scan_in[0]`` to ``u_completion.cq_data[0]/SI`` in the top, through
  two hold buffers. The worst boundary path at FF is ``rx2_hdr[25]`` into ch2 at +10.8 ps.

Every path that leaves a partition keeps at least 29.8 ps of hold at FF. The least inbound hold,
10.8 ps, starts at a transport port.

Shift mode
~~~~~~~~~~

With ``scan_en`` held at 1 by case analysis, the timer passes no clock edge through a clock gate
whose test enable is the constant, so the registers behind every gate lost their clock and 13,816
scan inputs were unconstrained endpoints. The shift sessions therefore release the case analysis on
``scan_en`` and declare no path from it as timed, because it stays high through the whole shift.
Its 38,013 scan enable pins are the only endpoints that are left untimed, and the functional D
inputs are timed at the shift clock as well, which only adds paths.

Checks seen to fail
-------------------

- A missing SPEF. Before the top's sign-off run was repeated on its new layout, the sign-off
  extraction was older than the routed top, whose flow writes no SPEF, so the target stopped in
  the copy step with ``flat: missing input build/pnr/age_top/final.spef``.
- An earlier top layout named each scan lockup latch and its output net alike
  (``scan_lockup_5_u_ch2``). The timer then read that net's internal nodes as pins of the latch,
  and every session failed with 31 partially annotated drivers, one for each latch from
  ``scan_lockup_0_u_ch0/Q``. The layout now in use names the net ``scan_lockup_5_u_ch2_q``.
- A run-time copy of the functional SDC with an 800 ps clock failed func_SS with exit status 2 and
  ``flat: func_SS FAIL, setup of all at -92.5 ps`` (``u_ch1/u_forward.u_output.out_data[117]`` to
  ``tx1_data[71]``), with every internal path of a partition at -82.1 ps.

Not run
-------

The typical corner and setup at FF were not timed. Delays are the timer's own from the SPEF, with
no crosstalk and no SDF. In this timer the memories' clock pins count in the mean clock arrival that
sets the port budgets' reference register, where sign-off leaves them out, so port paths can differ
from sign-off's by a few ps. The memories' figures rest on their typical-only views and are
estimates.

Rerun on the rebuilt grid
-------------------------

After the top's grid was rebuilt for its drop (commit ab713a8), ``make -j4 flat-timing`` on that
layout's sign-off extraction failed at the fast corner: hold -4.9 ps in the functional mode and
-6.7 ps in shift, from ``rx2_hdr[25]`` to ``u_ch2/u_ingest.u_receive.out_data[57]``, on the
transport inputs of ch2 and ch3. Setup at SS was +48.5 ps and hold at SS +12.3 ps. The top's own
sign-off shows the same paths (record Top to GDS and its first whole sign-off); both stand in the
pending list.

Port budget check
-----------------

In the functional mode each session also holds the top to the partition's port budgets. It reads
the partition's SDC of the mode, takes each partition's mean register clock arrival (midway between
early and late, memories left out) and compares, port by port:

- an input's latest (or earliest) arrival at the partition's first cells with the mean plus the
  input budget,
- an output's required time at the top's first loads with the mean plus the period less the
  output budget and the setup uncertainty, or for hold with the mean plus the hold uncertainty less
  the minimum budget.

Any negative margin fails the session. ``reports/budgets_<session>.tsv`` lists the worst margin of
every port. A port whose loads get no arrival is counted as without arrival: the 16 header bits and
4 control bits that the partition does not read. The shift mode's budgets give every port a fifth
of the period with no split between the levels, so they are not judged.

With the first budgets the check failed func_SS and func_FF on the layout of 26370d0. At SS the
worst misses were -214.6 ps at ch1's ``scan_in``, -122.6 ps at ch2's ``sb_in`` and -73.4 ps at
``rx_ctl_data``. At FF, ``lnd_data`` of ch0 missed its zero minimum by 10.0 ps. Two later layouts
failed it again with a single port each (ch0's ``scan_out`` minimum by 1.1 ps, ch2's ``sb_in`` by
6.1 ps), and the budgets were moved each time (plan, section Port budgets).

Rerun on the re-split budgets
-----------------------------

``make -j4 flat-timing`` on the final layouts of commit 3169251, with each level's netlist and SPEF
from its whole sign-off run (16:08 to 16:20), passed every session. A run on the same layouts with
the top's wires from a ``--only slack,electrical`` run gave the same figures:

=====================  ========  =======  =======  ========  =======  =======
Paths                  func SS   func SS  func FF  shift SS  shift    shift
                       setup     hold     hold     setup     SS hold  FF hold
=====================  ========  =======  =======  ========  =======  =======
partition internal     53.4      35.0     12.3     4112.4    35.0     12.3
u_ch0 outbound         101.0     87.9     30.8     2213.3    87.9     30.8
u_ch0 inbound          77.2      114.9    51.4     2156.7    119.0    54.0
u_ch1 outbound         103.4     153.8    82.9     2176.6    153.8    80.4
u_ch1 inbound          69.8      120.5    62.2     2156.7    124.6    64.8
u_ch2 outbound         157.8     76.4     29.2     2237.5    76.4     29.2
u_ch2 inbound          104.9     81.4     31.4     2165.8    85.4     34.0
u_ch3 outbound         146.0     148.0    70.3     3679.7    148.0    67.8
u_ch3 inbound          97.3      90.8     38.9     2159.7    94.9     41.5
top internal           75.9      27.8     0.4      2192.7    27.8     2.9
all paths              53.4      27.8     0.4      2156.7    27.8     2.9
=====================  ========  =======  =======  ========  =======  =======

The four partition copies give the same internal figures. The least budget margins were 11.1 ps
(``rx_hdr`` into ch1, max), 13.5 ps (``lnd_data`` out of ch0, min), 14.1 ps (``rx_hdr`` into ch2,
min) and 14.8 ps (``scan_out`` of ch0, min). The ring hop from ch1 into ch2 met its 580 ps budget
with 74.7 ps to spare (40 ps of it from the raised budget). The least hold at FF, +0.4 ps, is a top path from the port ``scan_in[7]``
through hold buffers to ``u_reset.partition_reset_n[3]/SI``. The top's own sign-off gives +9.8 ps
for the top at FF, because this timer's mean clock arrival for the port delays counts the memories'
clock pins (section Not run), so the margin here is thin but the sign-off's figure governs.
