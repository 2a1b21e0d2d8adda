Hand-off views of both levels
=============================

``make views`` builds the views that chip integration takes into ``build/views`` and lists them in
``build/views/manifest.txt``. It depends only on each level's final database, DEF, netlist and GDS,
the flat GDS and the scripts in ``flow/views``, and it runs no layout stage. The views of the release were built in 32.5 min at four threads a session, at commit 30f70f4
with the view target's expected port list of 8a3ec25, from the layouts of build E of commit 6bbfc81
(record *Repeatable builds*). Those are the layouts that ``make signoff`` run 2 signed off: both
final databases have the same checksums in the two builds (top 59b9497975af2ae0, partition
98b89119dbe869e3).

Views
-----

=======  ==================================  ==============  ==================  =================================
View     File                                Bytes           sha256, first 16    Made from
=======  ==================================  ==============  ==================  =================================
GDS      ``gds/age_top.gds``                 174,240,760     50c9e80f9e016cad    the top's ``final.gds``
GDS      ``gds/age_flat.gds``                331,460,712     feb83830aa566375    the flat merge
GDS      ``gds/age_channel.gds``             54,720,050      691f274d6f596206    the partition's ``final.gds``
LEF      ``lef/age_top.lef``                 810,177         d5b41752d0c7aa90    the top's final database
LEF      ``lef/age_channel.lef``             161,073         15b04a7af0a84a86    the partition's abstract
Liberty  ``lib/age_top_slow.lib``            10,015,216      43ae3b6d4f4531ee    the top's final database, SS
Liberty  ``lib/age_top_typical.lib``         9,792,309       51fb32dde0797655    the top's final database, TT
Liberty  ``lib/age_top_fast.lib``            10,341,245      3965d3be73c0883b    the top's final database, FF
Liberty  ``lib/age_channel_slow.lib``        2,742,722       143edadc0d129689    the partition's view
Liberty  ``lib/age_channel_typical.lib``     2,770,119       d80fd94972b0a071    the partition's view
Liberty  ``lib/age_channel_fast.lib``        2,732,626       3f19499210818222    the partition's view
SPEF     ``spef/age_top_CORNER.spef``        97,175,837      6021a0bf555cb901    one extraction of the top
SPEF     ``spef/age_channel_CORNER.spef``    53,682,223      bbc06391aaa3e4b6    ``final_clock.spef``
Netlist  ``netlist/age_top.v``               5,300,887       ab6014ae1f431dc5    the top's ``final.v``
Netlist  ``netlist/age_channel.v``           3,700,945       aaf5c79634967357    the partition's ``final.v``
SDC      ``sdc/age_top_func.sdc``            1,791,160       e00ee67e7e392b92    resolved on the top's DEF
SDC      ``sdc/age_top_shift.sdc``           1,795,128       f3aa915b7ce65505    resolved on the top's DEF
SDC      ``sdc/age_channel_func.sdc``        434,319         7b93933612aa3390    resolved on the partition's DEF
SDC      ``sdc/age_channel_shift.sdc``       401,016         3f88bec46914e06c    resolved on the partition's DEF
SDC      ``sdc/source/LEVEL_MODE.sdc``       1,863 to 2,771                      ``constraints/``
=======  ==================================  ==============  ==================  =================================

The kit has one set of extraction rules, so the three SPEF files of a level are the same file. The
top's SPEF comes from the open extractor with the kit's rules, the extraction that wrote the
partition's ``final_clock.spef``, and carries the date of the run, so its checksum changes with
every build. The views' SDC files under ``sdc/`` are resolved: the static timer read the source
constraints on the final DEF with the SPEF at SS, with the tree built and the clock propagated, and
wrote them back with every port delay a number against one named register.

Checks
------

``make views`` failed on none of its checks:

- Every view is present and not empty, and the manifest lists each with its size and checksum.
- The top's slow Liberty view, timed in a wrapper, against the routed top with the same SPEF, at
  every port with its delay set to 0 at ``clk``: 7,936 figures, the largest differences 0.05 ps in
  setup, 0.01 ps in hold, 0.72 ps in clock-to-output late and -0.42 ps early (``tx0_data[1]``). The
  limit is 2 ps.
- Every one of the 2,585 notch-facing pins has a strip free of obstruction from the pin to the
  notch's edge in the top's LEF, and the LEF read back confirms it.
- The resolved SDC of each level and mode gives the same slack as the source SDC at every port,
  to 0.01 ps (2,062 figures at the partition, 7,936 at the top, in each mode).

A few of the named ports, in ps. An input gives the setup and hold it needs at the port, an output
its late and early clock-to-output time:

===============  ======  ========  ========  ==========
Port             Figure  Routed    View      Difference
===============  ======  ========  ========  ==========
rx0_data[0]      setup      76.29     76.29        0.00
rx0_data[0]      hold      125.53    125.53        0.00
rx3_hdr[31]      setup      35.88     35.88        0.00
cq_ready         setup      10.26     10.26        0.00
lnd1_bvalid      setup     -69.23    -69.23        0.00
rst_n            hold      199.05    199.05        0.00
scan_in[0]       setup     -76.79    -76.79        0.00
lnd0_wdata[511]  late      539.96    540.18        0.22
lnd1_awvalid     late      564.53    565.08        0.55
tx1_data[255]    late      562.85    563.49        0.64
rx2_ready        early     444.61    444.28       -0.33
scan_out[7]      late      551.17    551.49        0.32
===============  ======  ========  ========  ==========

Earlier builds and what they found
----------------------------------

The first views, built from the layouts of commit 3169251, had four faults, each mended before this
build. The top's Liberty views came from the router's own extraction, which put clock-to-output
times up to 18.3 ps later and 16.4 ps earlier than the open extractor. The SDC views sourced a helper
script of the sign-off machine. The notch-facing pins, 0.2 um inside the L, lay under the LEF's
obstruction. And the view writer left out paths through an arc between two outputs of one cell,
which made the setup of ``cq_ready`` 6.8 ps too good on that layout; on the release layout no port
misses, and the target fails if one does.

Views at sign-off's extraction
------------------------------

The views above read less resistance than sign-off, about 1.9 times less in sign-off's file (median
over nets, with the same capacitance), and the top's worst setup path read about 7.5 ps better in
them. The cause was the vias. Sign-off gives every cut layer the resistance of the kit's RC
settings before it extracts, and the flow's extraction took the resistance from the technology LEF,
which gives none. ``flow/views/extract.tcl`` now reads the values from the kit's ``setRC.tcl``
(V1 to V3 17.2 ohms, V4 and V5 11.8, V6 and V7 8.2, V8 6.3) and gives V9 the value of V8, as sign-off
does, before it extracts. The partition's views are now written from that extraction too, one corner
a session, from its SDC without the driving cells, into ``build/pnr/age_channel/abstract/``.
``make views`` copies them, adds a Liberty view of the shift mode for both levels at every corner,
and compares every Liberty view with its routed level at every port. The partition's LEF from that
session is the same file as the one the top was laid out with. The table of views above is that of
the release build. A build now gives other Liberty, SPEF and resolved SDC files, and adds the shift
views (``lib/LEVEL_shift_CORNER.lib``).

``make views-spef`` compares each extraction with sign-off's SPEF of the same layout, net by net, in
the total, ground and coupling capacitance and the resistance of every net. On the release layouts
every figure of all 30,852 nets of the partition and 44,344 of the top is equal, against a limit of
0.1 %, for each of sign-off's SS, TT and FF files. The files differ only in the line that gives the
date. Against the flow's own extraction of the partition the check fails, with resistances up to
92 % apart.

At the slow corner the routed top now gives these port figures, in ps (before: the flow's
extraction, after: sign-off's):

===============  ======  ========  ========  ==========
Port             Figure  Before    After     View after
===============  ======  ========  ========  ==========
rx0_data[0]      setup      76.29     69.71       69.71
rx0_data[0]      hold      125.53    133.16      133.16
cq_ready         setup      10.26      3.93        3.93
scan_in[0]       setup     -76.79    -86.04      -86.04
lnd0_wdata[511]  late      539.96    550.70      550.92
tx1_data[255]    late      562.85    574.27      574.92
scan_out[7]      late      551.17    564.59      564.91
===============  ======  ========  ========  ==========

The clock reaches the registers later through the vias of its tree, so outputs leave 10 to 13 ps
later and inputs need 6 to 9 ps less setup and about 8 ps more hold. With the full top SDC and the
partition view that sign-off read, the router's timer gives the routed top +60.7 ps of setup slack
on the new wires, where sign-off gives +61.0 ps. With the partition's new view the same path
(``rx1_hdr[28]`` into ch1) has +63.9 ps.

Each view against its routed level, over every port (2,062 figures at the partition, 7,936 at the
top), as the largest difference of each figure in ps:

===========  =====  =======  =====  =====  =====  =====
Level        Mode   Corner   Setup  Hold   Late   Early
===========  =====  =======  =====  =====  =====  =====
age_channel  both   slow     0.16   0.00   0.57   -0.29
age_channel  both   typical  0.14   0.00   0.30   -0.22
age_channel  both   fast     0.08   0.00   0.25   -0.16
age_top      both   slow     0.05   0.00   0.73   -0.46
age_top      both   typical  0.04   -0.01  0.66   -0.31
age_top      both   fast     0.04   0.00   0.61   -0.26
===========  =====  =======  =====  =====  =====  =====

The shift views are close to the functional ones, because both modes hold ``scan_en`` constant and
the port delays do not enter a view. The partition's two views of a corner differ by 0.01 ps in one
or two table entries. The top's differ in the setup and hold of ``scan_in[2]`` (up to 7.5 ps) and in
the clock's pulse width and period checks. Neither view times ``scan_en`` itself, which ``make
scan-enable`` does instead (integration notes, section Scan).

``make views`` took 42.6 min at three threads a session. The two extractions took 26 s and 56 s,
each partition view 6 to 7 s, each top view 12 to 14 s, and the twelve port comparisons 3.5 min.
The check of the resolved SDC took 31.6 min of it, mostly in the four sessions that read the top's
DEF. ``make views-spef`` took 110 s and ``make scan-enable`` 31 s.

Not checked
-----------

The strips in the LEF are as wide as their pins, and no chip router was tried from the notch. The
views were not run through sign-off, DRC or LVS. The shift views carry no arc from ``scan_en``.
