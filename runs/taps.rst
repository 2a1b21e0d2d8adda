Clock tap arrival of the signed-off top
=======================================

``make age_top_taps`` (``scripts/htree_report.tcl``) extracted the routed top of ``make signoff`` run
2 (commit 6bbfc81, record *Sign-off of every level from a clean checkout*) and reported the arrival
of ``clk`` at each tap of the H-tree: the clock pin of each partition and the input of the top's own
tree. Arrival counts from the ``clk`` pin. Below each partition's pin its own tree adds 169.1 to
195.4 ps at SS (``make age_channel_targets``).

=====  ==================================  ============  ==========  ============  ==========
Tap    Pin                                 SS (ps)       SS slew     FF (ps)       FF slew
=====  ==================================  ============  ==========  ============  ==========
ch0    ``u_ch0/clk``                       149.9         24.3        94.2          18.4
ch1    ``u_ch1/clk``                       148.4         24.4        93.0          18.5
ch2    ``u_ch2/clk``                       149.5         24.6        96.4          18.6
ch3    ``u_ch3/clk``                       148.9         23.8        96.0          17.6
top    ``clkbuf_0_htree_top_tap8954/A``    159.0         9.2         104.4         5.5
=====  ==================================  ============  ==========  ============  ==========

========================================  ==============  ==============  =======
Figure                                    SS              FF              Limit
========================================  ==============  ==============  =======
Spread across taps                        10.6 ps         11.5 ps         20 ps
Arrival at the top's 10,481 registers     330.7 to 351.3  200.6 to 218.8
Skew of the top's registers               20.6 ps         18.2 ps
Insertion delay, to the last register     351.3 ps        218.8 ps        600 ps
========================================  ==============  ==============  =======

The report's verdict lines::

   PASS spread_slow: 10.6 ps, limit 20 ps
   PASS insertion_slow: 351.3 ps, limit 600 ps
   PASS spread_fast: 11.5 ps, limit 20 ps
   PASS insertion_fast: 218.8 ps, limit 600 ps

The top's tap arrives 8.4 to 10.6 ps after the partitions' taps at SS and sets the spread. The ECO stage
moved the detour buffers of the south and west arms by 18.5 um and 19.4 um in its first round and
ended at a spread of 6.4 ps on its own extraction. The report's extraction reads 10.6 ps.
