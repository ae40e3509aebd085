=======================
Hold on the scan inputs
=======================

1. Cause
========

Sign-off's slack group on run 10 failed hold in both modes at every corner,
on three scan inputs only::

    fail hold/func/SS: -0.019617 ns (at least 0), scan_in[12] to u_fetch_arb.first[575]$_DFFE_PP_/SI

Each failing path runs from a scan input to the head of a chain on the
clk_half branch. The input delay counts from the mean clk_core arrival, at a
register 275 ps behind the clock pin at SS, while the chain head is clocked
at 313 ps. Only a port buffer lies on the data path. The flow read the same
path with 8 to 32 ps of hold slack: with SS and FF loaded in one session its
fast-corner delays of the port buffers were about twice sign-off's.

2. Attempts
===========

A hold margin of 20 ps at the tree and the route left -20 to -27 ps. A margin of
40 ps at the route left -7 ps and added 5,500 hold buffers over the whole
design (run 11), so it was dropped.

Each scan input now reaches its chain through one HB4xp67 delay cell, placed
beside the chain head and kept by dont_touch, with hold repaired to 20 ps
(run 12). Setup on these paths has nearly a full period to spare in shift
and about 600 ps in the flow's own constraints.

3. Results
==========

The following table gives sign-off's slack group on the routed designs.

==========================  =========  =========  ============  ============
Run                         Setup ps   Hold ps    Failing ends  Hold buffers
==========================  =========  =========  ============  ============
10, margin 5 ps             123.2      -19.1      1 to 3        1,291
margin 20 ps, two builds    122 to     -19.6 to   1 to 3        \-
                            155        -26.6
11, margin 40 ps at route   154.7      -7.4       1 to 3        6,699
12, delay cells             110.6      12.1       0             1,180
==========================  =========  =========  ============  ============

On run 12 sign-off's slack, clocks and electrical groups pass every item in
the func and shift modes at SS, TT and FF. The clock report passes at both
corners, with clk_core at 311.7 ps and 18.7 ps of skew at SS and crossing
skew from clk_core to clk_half between -6.6 and 9.0 ps. The SLVT share is
1.1% of 31,887 cells. The other sign-off groups were not run.
