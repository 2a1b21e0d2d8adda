Synthesis: choosing STEP_SLOTS
==============================

The first synthesis of the partition at the planned 64 step slots (RTL of commit a7c428c) gave
34,884 cells, far above the 22,000 that the requirements estimate. At that commit the forwarded and
landed bitmaps were written but never read, so synthesis removed two of the three 64x64 macros. The
channel was changed to detect completion by reading the forwarded and landed rows (commit ed7b132),
which keeps all nine macros and replaces 2 x 7 bits of counters a slot. Synthesis was then run at
four values, side by side, each with four threads (RTL of commit a4de808, ``make synth-channel
STEP_SLOTS=n``, slow corner):

==========  ======  =========  ================  ==================================
STEP_SLOTS  Cells   Registers  Area (um2)        Synthesis's layout estimate
==========  ======  =========  ================  ==================================
64          29,938  8,405      6,142.7           met, 7 ps spare
48          26,502  7,573      5,675.2           met, 3 ps spare
40          24,967  7,157      5,452.6           met, 3 ps spare
32          23,131  6,741      5,224.6           met, 11 ps spare
==========  ======  =========  ================  ==================================

Area includes the nine macros (2,001.4 um2). 32 comes nearest 22,000 and is now the default
(commit 45ceb54). The partition stays 5 % above the estimate with the fewest slots allowed, so the
plan's size is corrected to 23,100 cells rather than padded or cut.

The top, synthesized with the partition as a black box, has 29,720 cells and 9,946 registers
(commit 11194e0), about twice the 15,000 estimated. Most of it is landing data held in registers:
the per-channel lane stages and pair buffers and the two-entry skids of both ports. The plan's top
size is corrected to 30,000 cells.
