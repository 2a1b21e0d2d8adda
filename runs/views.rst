Hand-off views of both levels
=============================

``make views`` builds the views that chip integration takes into ``build/views`` and lists them in
``build/views/manifest.txt``. It depends only on each level's final database, DEF, netlist and GDS,
the flat GDS, the partition's own views and the scripts in ``flow/views``, and it runs no layout
stage. The views of the release were built in 32.5 min at four threads a session, at commit 30f70f4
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

Not checked
-----------

The views' wires read less resistance than sign-off's own extraction (about 1.9 times as much in
sign-off's file, median over nets, with the same capacitance), so the top's worst setup path reads
about 7.5 ps better in the views than in sign-off. The typical and fast Liberty views of the top and
the partition's views were not compared with a routed layout, and no view exists for the shift mode.
The strips in the LEF are as wide as their pins, and no chip router was tried from the notch. The
views were not run through sign-off, DRC or LVS.
