Own checks of the 64-slot levels
================================

``make signoff-s64`` builds both levels of release 1.2 from the derivative's sources to GDS and
the flat GDS, signs off the partition while the own checks run beside it, then signs off the top,
times both levels flat on the sign-off extractions and writes the summary to
``build/signoff-run-s64``. The own checks are the release 1.0 scripts, called from
``flow/s64_targets.mk`` with the derivative's folders:

=======================  =========================================================================
Target                   Checks
=======================  =========================================================================
s64-channel-targets      floorplan and scan targets of the placed partition and of the routed
                         partition before fill, insertion delay and skew, hold buffer area, SLVT
                         share, routed utilization
s64-top-targets          hold buffer area and SLVT share of the top's cells, arrival and spread
                         at the clock taps, plain channel widths
s64-scan-check           scan shift through every chain of the placed and routed partition and of
                         the routed top around it
s64-reset-check          four-state reset check on the derivative's sources, both synthesized
                         levels and the routed top
s64-flat-timing          flat timing with the partition port budgets in all four partition
                         contexts, func and shift, setup at SS, hold at SS and FF
views-s64                the hand-off views in ``build/views_s64``, compared with the routed
                         layouts and with sign-off's extraction
drc-seeds-s64            sign-off's DRC of both levels on the windows of seeds 2 and 3
=======================  =========================================================================

The routed floorplan check is new for the derivative. Release 1.0 checks its floorplan only
after placement, and the routed check shows that repair and routing left the macros, halos,
pins and chains as placed.

Partition
---------

The checks ran on the routed 64-slot partition of runs/s64-partition.rst, built again from a clean
synthesis into a DEF identical byte for byte. Every target passed:

============================  ==============================  ==========
Check                         Figure                          Limit
============================  ==============================  ==========
Floorplan and scan, placed    49 of 49 items                  -
Floorplan and scan, routed    49 of 49 items, 52.43 % routed  52 +- 1 %
Widest plain channel          11.998 um                       12 um
Insertion delay, skew (SS)    198.1 ps, 31.9 ps               600, 100 ps
Hold buffer area              4.24 % (3,802 cells)            8 %
SLVT share                    8.74 %                          35 %
Scan chains                   8,519 of 8,519 flops, 8 chains  -
============================  ==============================  ==========

A sign-off run of the partition's slack and electrical checks alone (``--only slack,electrical``)
passed with setup +22.9 ps and hold +10.5 ps. Its extraction served the partition's half of
``make views-s64``: the six Liberty views (func and shift at the slow, typical and fast corners)
are within 0.56 ps of the routed partition at every compared port, the resolved SDC is within
0.01 ps of the source in both modes, and the views' extraction is within 0.1 % of sign-off's
SS, TT and FF on all 41,649 nets. ``make drc-seeds-s64`` on the partition alone with seed 4 found
0 violations in 36 windows (25,875 markers of the rules that stock blocks break too, not judged),
and its union with a seed 2 run of the same layout covers 66 of the die's 169 cells.

Top
---

The top was laid out in the same build on the merged top flow (``make age_top_s64_gds
age_top_s64_flat age_top_s64_routed_picture``, 4.7 minutes), and every target passed:

============================  ==============================  ==========
Check                         Figure                          Limit
============================  ==============================  ==========
Hold buffer area              0.54 %                          8 %
SLVT share                    3.16 %                          35 %
Tap spread, SS and FF         6.6 ps, 8.9 ps                  20 ps
Insertion delay, SS and FF    350.8 ps, 221.1 ps              600 ps
Register skew, SS and FF      18.2 ps, 20.2 ps                -
Widest plain channel          8.160 um (ch2 to a context      12 um
                              table copy)
Scan chains                   10,481 of 10,481 flops, 8       -
                              chains through all four
                              partitions
Reset check                   RTL, synthesized and routed     -
============================  ==============================  ==========

Flat timing
-----------

``make s64-flat-timing S64_FLAT_TIMING_FROM=flow`` timed both routed levels on the flow's own
extraction (four sessions side by side, 13.3 minutes), because no sign-off run had extracted the
top yet. Every session passed and every partition port budget was met in all four contexts:

=======  ======  =========  ====================================================================
Mode     Corner  Slack      Worst path
=======  ======  =========  ====================================================================
func     SS      +31.5 ps   setup, u_ch0/u_control.entry_slot[3] to its control lane's output
                            register
func     SS      +29.3 ps   hold, u_ch0/u_landing.u_output.out_data[57] to a staging scan input
func     FF      +9.2 ps    hold, lnd1_bresp[1] to the port's response error register
shift    SS      +2,098 ps  setup, ch1 to the lockup latch into ch2
shift    FF      +9.9 ps    hold, inside the top's landing port 1
=======  ======  =========  ====================================================================

The least port budget margin is 15.0 ps, at u_ch0/rx_hdr[22] in the functional session at SS.
Release 1.0 had 4.3 ps at u_ch0/lnd_data[167].

Views
-----

``make views-s64 S64_VIEWS_GOALS="views scan-enable"`` then made every view of both levels from
these layouts (13.6 minutes for the top's half): 12 Liberty views, both LEFs, three GDS files,
netlists, SPEF and SDC, 38 files in the manifest. The top's views are within 1.80 ps of the routed
top at every compared port (setup at the typical corner, at 2 ps allowed), its resolved SDC is
within 0.01 ps of the source, and scan_en may change from 368.1 ps to 3,242.0 ps after a rising
clock edge in the shift mode. The first run failed the notch pin check on two VDD shapes: the
check never recognized a supply pin, because the LEF's 'USE POWER ;' kept a trailing space once its
semicolon was removed, and the 64-slot top's M8 and M9 straps come within a micron of the notch,
which release 1.0's did not. The check now trims after removing the semicolon, and its output on
release 1.0's and release 1.1's top LEFs is unchanged. All 2,585 notch pins are open to the edge.

Planted faults
--------------

Every fault row of the two configurations was planted by hand in the layouts above and its command
run once on the damaged copy, after the same command had passed on the clean layout:

==========================  =============================  ======================================
Row                         Check                          Result on the fault
==========================  =============================  ======================================
scan_enable_tied_low        s64-scan-check                 SCAN FAIL
staging_macro_moved         placed floorplan               widest plain channel 13.078 um
routed_staging_macro_moved  routed floorplan               widest plain channel 13.078 um, halo
clock_leaf_detour           clock tree                     skew 223.9 ps
hold_buffers_oversized      hold buffer area               10.82 %
cells_grown                 utilization                    55.27 %
slvt_swapped (partition)    SLVT share                     40.00 %
tx_valid_without_reset      s64-reset-check                1,194 unknown control values (RTL)
partition_moved             top plain channels             g23 12.546 um
slvt_swapped (top)          SLVT share                     40.00 %
west_arm_slowed             tap spread                     34.6 ps at SS
transport_budget_unmet      flat timing, func at SS        ch0 and ch1 rx_hdr missed by 100.0 ps
==========================  =============================  ======================================

The busiest leaf clock net of the 64-slot partition has a longest straight wire of 1.9 um, and 600
um of teeth 0.2 um apart, as release 1.0's row draws them, would reach 75 um and leave the die. The
row therefore draws them 0.1 um apart (33 um deep).

Not run
-------

``make signoff-s64`` has not run as a whole, so neither level has a sign-off report yet, and flat
timing has not run on sign-off's extraction. The top's half of ``make views-spef`` (the top's
extraction against sign-off's) and the top's DRC seeds need the top's sign-off run and were not
run. The figures above come from the layouts of
this build and will be read again from the first ``make signoff-s64`` run.
