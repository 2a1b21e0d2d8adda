Repeatable builds
=================

Two builds of one commit from empty build folders must give the same layout, or no figure can be
said to come from a commit. Four clean builds were made on this machine, each from a fresh clone with
an empty ``build/``, by ``make age_channel_gds age_channel_targets age_top_abstract`` and then ``make
age_top_gds age_top_taps`` (the fourth inside ``make signoff``). Every stage runs at the pinned thread
count: four threads, eight in detailed routing, four in synthesis.

Cause of the earlier difference
-------------------------------

Rebuilding the top from its floorplan had once given a ``4_cts.def`` of 46,138 components against
46,048. A likely cause showed in the working build: its top netlist differed from a clean build's (31,172
against 31,087 cells), and its top layout with it (``4_cts.def`` of 45,692 components against
45,613). The top's synthesis read a Liberty view of the partition when the make variable
``CHANNEL_LIB`` was set. The layout rules export that variable for every target under
``build/pnr/age_top``, and make passes a target's exported variables on to its prerequisites, so the
top's netlist read the partition's view when the layout asked for it and a black box when ``make
synth`` did. Which of the two stood in a build depended on the order of the commands and on the
partition's layout at that time. Since commit 112754b synthesis reads no view of the partition, and
the top's netlist follows from the sources alone. The black-box netlist also closes better: the
top's routed ECO stage ends at +66.2 ps setup against +33.0 ps with the view.

Checksums
---------

Builds A and B are of commit e287071, builds D and the ``make signoff`` run R1 of commit 34d8446.
The partition's scripts changed between the two commits only in form (the two-corner library
reading written once), and its layout stayed the same. First 16 hex digits of each file's SHA-256:

==================================  ================  ================  ================  ================
File                                A (e287071)       B (e287071)       D (34d8446)       R1 (34d8446)
==================================  ================  ================  ================  ================
synth/age_channel/age_channel.v     a80d326c14b97e34  a80d326c14b97e34  a80d326c14b97e34  a80d326c14b97e34
synth/age_top/age_top.v             a4b4c602085be788  a4b4c602085be788  84fcfea8cb2faa60  84fcfea8cb2faa60
pnr/age_channel/final.def           6b0710dd8e6044ae  6b0710dd8e6044ae  6b0710dd8e6044ae  6b0710dd8e6044ae
pnr/age_channel/final.v             72ff4f1c0a5c3753  72ff4f1c0a5c3753  72ff4f1c0a5c3753  72ff4f1c0a5c3753
pnr/age_channel/age_channel_slow    143edadc0d129689  143edadc0d129689  143edadc0d129689  143edadc0d129689
.lib
pnr/age_channel/age_channel.lef     15b04a7af0a84a86  15b04a7af0a84a86  15b04a7af0a84a86  15b04a7af0a84a86
pnr/age_top/4_cts.def               19ee9d3951192278  19ee9d3951192278  e514af5d35912798  e514af5d35912798
pnr/age_top/final.def               6458efc373bc272f  6458efc373bc272f  f1691053a028faba  f1691053a028faba
pnr/age_top/final.v                 803078fe9877de53  803078fe9877de53  d997f7af6314c629  d997f7af6314c629
==================================  ================  ================  ================  ================

A and B agree in every stage's database, DEF and netlist of both levels, the ODB files included. D
and R1 agree in the files above, the partition's fast and typical views too. Their GDS files differ
only in the time stamps of the library and structure headers (the BGNLIB record and 292 BGNSTR
records of the partition, 367 of the top), which the GDS writer takes from the clock; every other
record is equal.

Two more builds, E and the ``make signoff`` run R2, are of commit 6bbfc81, after the top's ECO
began to scan for slew 30 ps under the limit and the final netlists lost their tap cells. They agree
with each other in every file below, and an incremental rebuild of commit 5d7651b from the layout of
R1 gave the same top DEF:

==================================  ================  ================
File                                E (6bbfc81)       R2 (6bbfc81)
==================================  ================  ================
synth/age_channel/age_channel.v     a80d326c14b97e34  a80d326c14b97e34
synth/age_top/age_top.v             84fcfea8cb2faa60  84fcfea8cb2faa60
pnr/age_channel/final.def           6b0710dd8e6044ae  6b0710dd8e6044ae
pnr/age_channel/final.v             aaf5c79634967357  aaf5c79634967357
pnr/age_channel/final.spef          346a7e7874a3c50f  346a7e7874a3c50f
pnr/age_channel/age_channel.lef     15b04a7af0a84a86  15b04a7af0a84a86
pnr/age_top/4_cts.def               e514af5d35912798  e514af5d35912798
pnr/age_top/final.def               d79772e4a61e2985  d79772e4a61e2985
pnr/age_top/final.v                 ab6014ae1f431dc5  ab6014ae1f431dc5
pnr/age_top/final.spef              5a3b410d72efd5fa  5a3b410d72efd5fa
==================================  ================  ================

The partition's final DEF is still that of builds A, B, D and R1.

The partition's two-corner library reading, written once in commit 051db4c, and the top's placement
taking ``match_corner`` from the shared script left both levels' layouts as they were: a clean build
F of commit 112754b, just before that change, gives the top's final DEF f1691053a028faba and the
partition's 6b0710dd8e6044ae, the same as builds D and R1 of 34d8446 after it.

Pictures and the views' manifest
--------------------------------

A fresh build once left the checkout dirty: ``runs/age_channel_routed.png`` and
``runs/age_top_routed.png`` came out with other bytes on every build, so ``git status`` showed them
and the views' manifest then said "with uncommitted changes". The picture tool wrote the time of
drawing into each PNG (a tIME chunk and three date chunks). The pixels were the same. Since commit
59af9fe the build draws its pictures in ``build/pictures/`` without those chunks, and only ``make
record-pictures`` copies them into ``runs/`` for a record.

A fresh clone of 59af9fe with an empty ``build/`` ran ``make age_channel_gds``, then the layout steps
of ``make signoff`` (``make age_channel_gds age_channel_check age_channel_targets age_top_abstract``
and ``make age_top_gds age_top_flat age_top_routed_picture``), ``make eco-src eco-synth
age_channel_eco_picture`` and ``make -j3 views``, 21:48 to 22:18 UTC:

- ``git status --porcelain`` printed nothing after the partition's ``make age_channel_gds`` and
  again after the whole sequence. It was not read between the top's build and the views.
- The manifest's first lines read ``commit 59af9fe57dcf... (clean)``. With one line added to
  ``README.md`` and the manifest made again, it read ``(with uncommitted changes)``, and clean again
  once the line was taken out.
- ``build/pictures/age_channel_routed.png``, deleted and drawn again from the same DEF, had the same
  bytes.
- The three routed pictures differ from the committed ones in no pixel (ImageMagick's ``compare
  -metric AE`` gives 0 for each). They replace the committed ones, so that a fresh build's pictures
  now equal the records' byte for byte.

Not checked
-----------

The sign-off command's own extraction and reports were not compared between two runs. The signed
off layouts of commit 3169251 were built incrementally in a working folder and are not among these
builds.
