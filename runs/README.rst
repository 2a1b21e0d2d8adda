Runs
====

Each row is one run of synthesis or layout at the slow corner (SS, 0.63 V, 100 C) with the 5 %
derate and 30 ps of setup uncertainty. WNS, TNS and hold are in ps. Placement rows are timed with
ideal clocks. Area is cell area with macros, in um2, and the share of the core where it was
reported. A dash is a figure that the stage does not give. The records beside this table tell the
runs that decided something.

=======  ===========  ===================  ======  ======  =====  ========  =====  ==============  ===========================
Commit   Level        Stage                WNS     TNS     Hold   Overflow  DRC    Area            Record
=======  ===========  ===================  ======  ======  =====  ========  =====  ==============  ===========================
a7c428c  age_channel  synthesis, 64 slots  +4      -       -      -         -      5,992           synth-step-slots.rst
a4de808  age_channel  synthesis, 32 to 64  +3..11  -       -      -         -      5,225..6,143    synth-step-slots.rst
11194e0  age_top      synthesis            +2      -       -      -         -      6,150           synth-step-slots.rst
384ed90  age_channel  placement            +72.1   0       -0.1   -         -      6,056 (50 %)    channel-placed.rst
148a93f  age_channel  clock tree           +43.0   0       +10.0  -         -      6,236           channel-routed.rst
148a93f  age_channel  route, extracted     +41.8   0       +8.1   0         0      6,283           channel-routed.rst
d565a08  age_channel  ECO, extracted       +41.8   0       +12.2  -         0      6,321           channel-routed.rst
d565a08  age_channel  sign-off, final.def  +58.9   0       +12.0  -         0      6,336           channel-routed.rst
e36573a  age_top      placement, 12 um     -       -       -      6,939     -      -               top-placed.rst
                      south strip
d16800b  age_top      placement, 20 um     -       -       -      2         -      -               top-placed.rst
                      south strip
45e5d0e  age_top      placement            -212.6  -9,708  -      -         -      58,290 (41 %)   top-placed.rst
6958782  age_top      placement, repair    0.0     0       -      1         -      58,850 (42 %)   top-placed.rst
13ee3a6  age_top      tree, repaired       0.0     0       +10.0  -         -      58,894          top-routed.rst
13ee3a6  age_top      route, extracted     0.0     0       +10.7  0         0      58,952          top-routed.rst
13ee3a6  age_top      sign-off             0.0     -       +7.9   -         0      -               top-routed.rst
5a0c297  both         flat timing          +16.3   -       +7.0   -         -      -               flat-timing.rst
ab713a8  age_top      sign-off, rebuilt    +34.9   -       -6.1   -         0      -               top-routed.rst
                      grid
ab713a8  both         flat timing          +48.5   -       -4.9   -         -      -               flat-timing.rst
3169251  age_channel  ECO, extracted       +20.6   0       +10.4  -         0      6,368           channel-routed.rst
3169251  age_channel  sign-off, budgets    +27.1   0       +12.3  -         0      6,384           channel-routed.rst
3169251  age_top      sign-off             +49.8   -       +9.8   -         0      -               top-routed.rst
3169251  both         flat timing          +53.4   -       +0.4   -         -      -               flat-timing.rst
34d8446  age_channel  make signoff 1       +27.1   -       +12.3  -         0      6,306           make-signoff.rst
34d8446  age_top      make signoff 1,      +60.8   -       +9.2   -         0      58,757          make-signoff.rst
                      slew miss
34d8446  both         make signoff 1,      +53.4   -       +4.2   -         -      -               make-signoff.rst
                      flat timing
6bbfc81  age_channel  make signoff 2,      +27.1   -       +12.3  -         0      6,306           make-signoff.rst
                      release
6bbfc81  age_top      make signoff 2,      +61.0   -       +9.1   -         0      58,758          make-signoff.rst
                      release
6bbfc81  both         make signoff 2,      +53.4   -       +4.5   -         -      -               make-signoff.rst
                      flat timing
96d3ee1  age_channel  1.1 ECO, extracted   +2.7    0       +10.3  -         0      6,384 (52.92%)  release-1-1.rst
96d3ee1  age_channel  1.1 record run       +7.0    -       +9.9   -         -      6,384           release-1-1.rst
96d3ee1  age_top      1.1 record run       +55.4   -       +9.1   -         -      58,758          release-1-1.rst
ebba865  age_channel  make signoff-eco,    +7.0    -       +9.9   -         -      6,384           release-1-1.rst
                      fresh clone
ebba865  age_top      make signoff-eco     +55.4   -       +9.1   -         -      58,758          release-1-1.rst
ebba865  both         flat timing          +25.7   -       +4.4   -         -      -               release-1-1.rst
a5ca088  age_channel  make signoff-eco,    +7.0    -       +9.9   -         0      6,384           release-1-1.rst
                      fresh clone
a5ca088  age_top      make signoff-eco     +55.4   -       +9.1   -         0      58,758          release-1-1.rst
a5ca088  both         flat timing          +25.7   -       +4.4   -         -      -               release-1-1.rst
27fe578  age_channel  make signoff 3,      +27.1   -       +12.3  -         0      6,306           make-signoff.rst
                      release
27fe578  age_top      make signoff 3,      +61.0   -       +9.1   -         0      58,758          make-signoff.rst
                      release
27fe578  both         make signoff 3,      +53.4   -       +4.5   -         -      -               make-signoff.rst
                      flat timing
f98989d  age_channel  make signoff-eco,    +7.0    -       +9.9   -         0      6,384           release-1-1.rst
                      release 1.1
f98989d  age_top      make signoff-eco     +55.4   -       +9.1   -         0      58,758          release-1-1.rst
f98989d  both         flat timing          +25.7   -       +4.4   -         -      -               release-1-1.rst
7271c89  age_channel  synthesis, 64 slots  +0      -       -      -         -      6,328           s64-synth-power.rst
         (1.2)
7271c89  age_top      synthesis            +0      -       -      -         -      6,299           s64-synth-power.rst
         (1.2)
4c18576  age_channel  s64 placement        +3.9    0       -23.1  -         -      7,350 (49 %)    s64-partition.rst
4c18576  age_channel  s64 clock tree       +1.8    0       +10.0  -         -      7,685           s64-partition.rst
4c18576  age_channel  s64 route,           +8.9    0       +9.2   0         0      7,750           s64-partition.rst
                      extracted
4c18576  age_channel  s64 ECO, extracted   +14.9   0       +11.0  -         0      7,797 (52.43%)  s64-partition.rst
4c18576  age_channel  s64 sign-off items   +22.9   -       +10.5  -         0      7,797           s64-partition.rst
e3553c6  age_channel  synthesis, 64 slots  +1      -       -      -         -      6,567           s64-synth-power.rst
         (1.2)        oldest-first queue
b0df752  age_channel  synthesis, 64 slots  +0      -       -      -         -      6,542           s64-synth-power.rst
         (1.2)        oldest-first queue
1263f5b  both         s64 flat timing,     +31.5   -       +9.2   -         -      -               s64-own-checks.rst
                      flow extraction
05ca92a  age_top_s64  placement            +1.5    0       -      46        -      69,726 (41 %)   s64-top.rst
05ca92a  age_top_s64  route, global        -       -       -      47        -      -               s64-top.rst
16a66e4  age_top_s64  placement            +14.8   0       -      0         -      69,726 (41 %)   s64-top.rst
16a66e4  age_top_s64  tree, repaired       +12.8   0       +10.1  -         -      69,803          s64-top.rst
16a66e4  age_top_s64  route, extracted     +46.9   0       +9.0   0         0      69,905          s64-top.rst
16a66e4  age_top_s64  ECO, extracted       +46.9   0       +9.0   -         0      69,913          s64-top.rst
16a66e4  age_top_s64  sign-off, slack and  +48.0   -       +9.0   -         -      -               s64-top.rst
                      electrical
b46c1b4  age_top_s64  frozen outline,      +16.3   0       -      0         -      71,948 (41 %)   s64-top.rst
                      placement
b46c1b4  age_top_s64  route, extracted     +17.0   0       +5.4   0         0      72,206          s64-top.rst
b46c1b4  age_top_s64  ECO, extracted       +30.4   0       +7.7   -         0      72,210          s64-top.rst
b46c1b4  age_top_s64  sign-off, slack;     +24.6   -       +6.2   -         -      -               s64-top.rst
                      electrical fails
4be38aa  age_channel  make signoff-s64,    +21.3   -       +11.0  -         0      5,964 (52.12%)  release-1-2.rst
         (1.2)        record
4be38aa  age_top_s64  make signoff-s64,    +24.6   -       +6.2   -         0      -               release-1-2.rst
                      record
4be38aa  both         s64 flat timing,     +39.1   -       -9.4   -         -      -               release-1-2.rst
                      sign-off extraction
6d2daee  age_channel  make signoff-s64,    +21.3   -       +11.0  -         0      5,964 (52.12%)  release-1-2.rst
         (1.2)        record
6d2daee  age_top_s64  make signoff-s64,    +48.4   -       +8.1   -         0      -               release-1-2.rst
                      record
6d2daee  both         s64 flat timing,     +39.1   -       +8.6   -         -      -               release-1-2.rst
                      sign-off extraction
220dd7a  age_channel  make signoff-s64,    +21.3   -       +11.0  -         0      5,964 (52.12%)  release-1-2.rst
         (1.2)        release
220dd7a  age_top_s64  make signoff-s64,    +48.4   -       +8.1   -         0      -               release-1-2.rst
                      release
220dd7a  both         s64 flat timing,     +39.1   -       +8.6   -         -      -               release-1-2.rst
                      sign-off extraction
220dd7a  age_channel  make signoff-eco,    +6.99   -       +9.89  -         0      -               release-1-2.rst
         (1.1)        release
220dd7a  age_top      make signoff-eco,    +55.4   -       +9.1   -         0      -               release-1-2.rst
         (1.1)        release
fd8f3cc  age_top      1.1 fresh top, ECO,  +26.2   0       +10.8  1         0      58,996 (42 %)   top-eco.rst
         (1.1)        extracted
fd8f3cc  both         1.1 flat timing,     +6.4    -       +6.5   -         -      -               top-eco.rst
                      flow extraction
43b4b4a  age_top      landing repair,      -166.4  -86430  -346   0         0      61,395 (44 %)   top-eco.rst
         (1.1)        ECO, extracted
43b4b4a  age_top      landing repair,      +38.4   0       +7.0   0         0      60,429 (43 %)   top-eco.rst
         (1.1)        trial gated trees
6b101fc  age_channel  make signoff-s64,    +21.3   -       +11.0  -         0      5,964 (52.12%)  landing-repair.rst
         (1.2)        record, port
                      buffer fails on
                      scan_en
18fd2e5  age_top_s64  make signoff-s64,    -       -       -      -         -      -               landing-repair.rst
                      record, slew 323.9
                      ps at scan_en's
                      buffer, stopped
ca3f04c  age_channel  make signoff-eco,    +6.99   -       +9.89  -         0      4,382 (52.92%)  landing-repair.rst
         (1.1)        record
ca3f04c  age_top      make signoff-eco,    +52.3   -       +10.0  -         0      7,901 (42.81%)  landing-repair.rst
         (1.1)        record, 8 pins
                      over slew
ca3f04c  both         1.1 flat timing,     +25.7   -       +0.8   -         -      -               landing-repair.rst
                      sign-off extraction
c6dac48  age_channel  make signoff-s64,    +21.3   -       +11.0  -         0      5,964 (52.12%)  landing-repair.rst
         (1.2)        record
c6dac48  age_top_s64  make signoff-s64,    0.0     -       +9.5   -         0      7,828 (42.28%)  landing-repair.rst
                      record (latch
                      borrows)
c6dac48  both         s64 flat timing,     0.0     -       +9.5   -         -      -               landing-repair.rst
                      budget -8.7 ps
58e27dc  age_top      make signoff-eco,    +35.9   -       +10.8  -         0      7,923 (42.83%)  layout-repairs.rst
         (1.1)        record, M7 offset
                      and slew moves
0cfd3b1  age_channel  make signoff-eco,    +6.99   -       +9.89  -         0      4,382 (52.92%)  layout-repairs.rst
         (1.1)        record
0cfd3b1  age_top      make signoff-eco,    +35.9   -       +10.8  -         0      7,923 (42.83%)  layout-repairs.rst
         (1.1)        record
0cfd3b1  both         1.1 flat timing,     +25.7   -       +1.8   -         -      -               layout-repairs.rst
                      sign-off extraction
0cfd3b1  age_channel  make signoff-s64,    +21.3   -       +11.0  -         0      5,964 (52.12%)  layout-repairs.rst
         (1.2)        record
0cfd3b1  age_top_s64  make signoff-s64,    +34.1   -       +9.5   -         0      7,828 (42.28%)  layout-repairs.rst
                      record, latches
                      without borrowing
0cfd3b1  both         s64 flat timing,     +29.4   -       +9.5   -         -      -               layout-repairs.rst
                      budget +11.8 ps
dbf0456  age_channel  1.0 make signoff     +27.1   -       +12.3  -         0      6,306           make-signoff.rst
                      run 4, release
dbf0456  age_top      1.0 make signoff     +61.0   -       +9.1   -         0      58,758          make-signoff.rst
                      run 4, port_buffers
                      fails at scan_en
7b4b051  age_channel  1.0 make signoff     +27.1   -       +12.3  -         0      6,306           make-signoff.rst
                      run 5, release
7b4b051  age_top      1.0 make signoff     +60.8   -       +8.8   -         0      58,758          make-signoff.rst
                      run 5, port buffer
7b4b051  both         1.0 flat timing      +53.4   -       +4.2   -         -      -               make-signoff.rst
dbf0456  age_channel  make signoff-s64,    +21.3   -       +11.0  -         0      5,964 (52.12%)  release-runs.rst
         (1.2)        release
dbf0456  age_top_s64  make signoff-s64,    +34.1   -       +9.5   -         0      7,828 (42.28%)  release-runs.rst
                      release
dbf0456  both         s64 flat timing      +29.4   -       +9.5   -         -      -               release-runs.rst
7b4b051  age_channel  make signoff-eco,    +6.99   -       +9.89  -         0      4,382 (52.92%)  release-runs.rst
         (1.1)        release
7b4b051  age_top      make signoff-eco,    +35.9   -       +10.8  -         0      7,923 (42.83%)  release-runs.rst
         (1.1)        release
7b4b051  both         1.1 flat timing      +25.7   -       +1.8   -         -      -               release-runs.rst
=======  ===========  ===================  ======  ======  =====  ========  =====  ==============  ===========================

The layouts built on the way to 3169251, from budgets that were not committed, are not rows: a
partition sign-off that failed electrical on eight scan-enable slews, two flat timing runs that each
missed one port budget, and a top run stopped for a missing partition report. The records
channel-routed.rst, flat-timing.rst and top-routed.rst describe them.

Bench runs have no columns in the table. The crossing run's third attempt (injection share and
initial credit on scratch copies of release 1.1, f98989d, best 979 per mille in the sign-off bench
within the next rank's window against the shipped 951) is recorded in crossing-attempts.rst.

Synthesis slack is the synthesis tool's own layout estimate. Hold in the sign-off and flat rows is
the fast corner's. The top's 0.0 ps after repair is
time that the scan lockup latches from ch1's chains into ch2 borrow; every flop endpoint has
31.8 ps or more on global-route parasitics.
