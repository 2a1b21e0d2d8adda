Release 1.1's top laid out afresh
=================================

Release 1.1's top is no longer a copy of release 1.0's routed top. ``make eco-synth-top`` synthesizes
it from the patched sources, and ``flow/age_top_eco`` lays it out with release 1.0's stage scripts and
settings on release 1.0's outline, around the changed partition's views at sign-off's extraction
(``build/pnr/age_channel_eco/abstract``), into ``build/pnr/age_top_eco``. The only setting of its own
besides the views and the partition's power report is ``ECO_TYPICAL_CORNER = 1``. The power grid is
release 1.0's: the pdn stage wrote a bump list equal to ``flow/age_top/bumps.toml`` byte for byte, so
the top's sign-off configuration keeps including that file.

Before the landing repair
-------------------------

On the sources of rtl.patch and bench.patch alone (commit fd8f3cc), the top's netlist equals release
1.0's byte for byte (31,093 cells, 10,481 registers). Release 1.0's partition rebuilt with the same
database checksum as release 1.0 (98b89119dbe869e3), and the partition ECO gave the DEF e75fcc8972083fe9
on each of its two runs. The top reached GDS and flat GDS, and every own check that needs only the
layouts passed:

=================================  ===========================================================
Check                              Result
=================================  ===========================================================
Timing ECO, extracted, SS setup    +26.2 ps, tx1_data[182] from u_ch1
Timing ECO, extracted, FF hold     +10.8 ps
Global route, detailed route       1 track of overflow left for the router, 0 violations after
                                   route and after the timing ECO
Cell area                          58,996 um2, 42 % of the 141,107 um2 core
Tap spread, insertion (SS / FF)    7.4 / 9.8 ps, 341.9 / 208.3 ps
Hold buffers, SLVT, plain channel  0.46 %, 2.46 %, 8.160 um
IR estimate (placed)               VDD 1.01 %, VSS 0.69 %, at the partition's 67.75 mW
Flat timing, flow extraction       setup +6.4 ps at SS (inside u_ch3), hold +6.5 ps at FF and
                                   +23.9 ps at SS, least port budget margin 9.8 ps
                                   (u_ch1/rx_hdr[24])
Scan shift                         PASS, 10,481 of 10,481 scan flops on the chains
=================================  ===========================================================

The IR estimate was given the partition's power of release 1.1's sign-off by hand, because the
partition's own sign-off report did not exist.

With the landing repair
-----------------------

With eco/landing.patch (commit 43b4b4a) the top's synthesis gives 35,001 cells, 12,891 registers and
7,119.8 um2, 2,410 registers more than before. The layout reached GDS, but the tree fails:

=================================  ======================  ======================  ===================
Figure                             Before the repair       With the repair         Trial, trees below
                                                                                   the gates
=================================  ======================  ======================  ===================
Placed, global routes, SS setup    +48.9 ps                +26.6 ps                +26.6 ps
Top tree below its tap (176 aim)   178.0 ps                420.1 ps                192.3 ps
Timing ECO, SS setup               +26.2 ps                -166.4 ps               +38.4 ps
Timing ECO, hold                   +10.8 ps (FF)           -345.7 ps (SS)          +7.0 ps (FF)
Hold buffers (8 % limit)           0.46 %                  12.69 %                 3.84 %
Insertion at SS (600 ps limit)     341.9 ps                801.3 ps                378.9 ps
Tap spread SS / FF (20 ps)         7.4 / 9.8 ps            8.3 / 9.3 ps            17.2 / 15.8 ps
Routing                            1 track, 0 violations   0, 0 violations         0, 0 violations
Cell area, share of core           58,996 um2, 42 %        61,395 um2, 44 %        60,429 um2, 43 %
=================================  ======================  ======================  ===================

The repair puts each stored entry of the landing ports' write queues behind its own clock gate. The
top had no clock gate before and now has fourteen, and the eight on the data queues' entries drive
514 flops each. The top's clock stage names the top tap's net to the tree builder,
which then leaves every net behind a gate as it is: the 4,112 gated flops hung on unbuffered nets,
the register mean rose to 590.7 ps and the balance loop read the top tree 244 ps over the partitions'
insertion. The worst setup paths are the transport inputs into the partitions (rx0_ctl_valid into
u_ch0, -166.4 ps), whose budgets count from the mean arrival. The worst hold paths end on the gated
flops (u_completion.cq_data[54] into u_data.stored_data[40] on the scan path, -345.7 ps, with the
capture clock at 813 ps and a hold time of 150.7 ps from the slow edge), and hold repair stopped at
its buffer limit (RSZ-0060).

The trial column was built with a copy of the top's clock stage that first builds a tree on the net
behind each clock gate on the top tap and then the tree below the tap, so that the tap's tree is
balanced to the gates' delays. It is not committed, because that stage also builds releases 1.0 and
1.2. Their tops have no clock gate, and the trial stage run on release 1.0's top netlist gave the
same final DEF and database as the committed stage, byte for byte (5ecd031813e64c69). Its worst setup path is lnd0_awready into
u_port.address_free[1] (+38.4 ps), and its worst hold path scan_in[3] into u_completion.stored[3]
(+7.0 ps at FF). Its tap spread is 17.2 ps, under the 20 ps limit but above release 1.0's 7.4 ps.

On the trial layout, ``make eco-scan-check`` passed with 12,891 of 12,891 scan flops on the top's
chains, and ``make eco-reset-check`` passed on the repaired RTL, both synthesized levels and the routed
levels. They did not run on the layout of the committed flow with the repair, whose timing fails.

Not run: sign-off of either level, flat timing on sign-off's extraction and with the repair, the
reset check before the repair, views and DRC seeds.

Entries on enables
------------------

The repair was changed instead of the shared clock stage: the write queues' stored entries now take
enables, and the top has no clock gate again (commit 0d13eca). Release 1.2's top had shown the same
fault (hold -345.2 ps at 9,199 endpoints, setup -97.5 ps), so one change mends both tops, and the
clock stage stays as it builds release 1.0's top. The address of each write also takes one stage
after the grant instead of five, which brings the W queue from nine places to five (commit b5e698e).
With eco/landing.patch of commit ea8f924 the 1.1 top's synthesis gives 38,547 cells, 12,891 of them
registers and 7,485.4 um2, and the layout of d094f26's flow gives, on the flow's own extraction:

=================================  ===========================================================
Check                              Result
=================================  ===========================================================
Placement                          6,774 um2 of own cells in the corner, legalized with 1 %
                                   more wire length at release 1.0's density of 0.45
Timing ECO, extracted              setup +53.1 ps at SS, hold +10.3 ps, no violation left
Global route, detailed route       1 track of overflow left for the router, 0 violations after
                                   route and after the timing ECO
Cell area                          60,280 um2, 43 % of the core
Tap spread, insertion (SS / FF)    11.0 / 10.7 ps, 344.9 / 212.5 ps
Hold buffers, SLVT, plain channel  0.44 %, 3.09 %, 8.160 um
=================================  ===========================================================

The sign-off of this top is recorded with release 1.1's runs.
