==============================
Layout of release 1.2 (run 27)
==============================

1. Run
======

Run 27 lays out the netlist of 1.1 (``build/eco/synth``) anew inside the
abstract of 1.1, with the sessions, margins, scan order and post-route stage
of records ``correlation_1_2.rst`` (run 23), ``post_route_1_2.rst`` (run 24)
and ``scan_order_1_2.rst`` (run 25). Every stage took seconds on 8 threads, so
each candidate went from placement to the routed database in about a minute
and was judged on its crossing reports and on sign-off's power check
(``signoff run signoff/kajaani_txp_1_2.toml -D final_dir=... --only power``).
The candidates ran from commits fef440f to 754b861. Where a figure below is
sign-off's, it is from that partial run on the candidate's routed DEF. The
flow's figures come from the stage reports.

2. First layout and its two faults
==================================

The first candidate kept every setting of 1.0 but the sessions (SS for
setup, FF for hold, one corner each) and the delay cells, with the blanket
20 ps hold margin. It inserted 993 hold cells (64.2 um2), and a partial
sign-off of it failed two checks.

- frozen: the pin placer orders pins by the netlist that it is given, so 126
  pins of the abstract moved with the netlist of 1.1. ``flow/1_2/pins.tcl``
  now puts every signal pin back where the DEF of 1.1 has it, with its
  placement status, and frozen passes on pins and pin order.
- electrical: hold repair at FF turned port buffers into delay cells
  (input296 from BUFx8 to HB1xp67), whose slew of 0.40 ns broke the 0.32 ns
  limit at SS, which the FF session does not see. The hold repair now sizes
  no cell down and pads no endpoint that meets its margin, and any cell that
  it turns into a delay cell is listed with the inserted ones.

3. Poll scheduler beside the schedules
======================================

The floorplan of the specification puts the poll scheduler's state beside
the schedule pair. A region of x 45 to 125 um and y 87 to 113 um (the band
between the tiers below u_sched0) held its 1,575 flip-flops
(``POLL_SCHED_REGION``). The following table compares the placed DEFs.

==================================  ===========  ==============
Figure                              free         region
==================================  ===========  ==============
flip-flops in the southeast         1,501        0
total wire length (HPWL), m         0.321        0.466
poll scheduler nets (HPWL), mm      21.2         131.5
global route                        no overflow  GRT-0116
==================================  ===========  ==============

The global route of the region failed with 2,767 nets crossing into the
southeast quarter, where the per-line state meets the fetch arbiter and the
lanes far more than the schedule pair. The state is not moved, and no power
figure was taken, since the candidate did not route.

4. Clock trees and branch delays
================================

With the margins of run 23 and the trees of 1.0 (clusters of 32 within
60 um), the branch means of the 1.2 crossing reports missed those of 1.1 by
+11.5 ps (clk_core), +12.8 ps (clk_half) and -9.5 ps (clk_quarter) at SS.
Part of it is extraction: timed on sign-off's SPEF, the tree of 1.1 itself
reads 304.4 ps and 171.7 ps for clk_core at SS and FF, 4.3 ps and 3.6 ps
above its hand-off figures, which came from the layout tool's extraction.
The rest came from two points of the trees, read off the buffer chains.

- The gates of clk_half and clk_quarter hang two and four buffers below the
  root, and the builder balances them through the sizes of those buffers. In
  1.1 the buffer ahead of the half gate was a BUFx12, in the first 1.2 tree
  a BUFx4, so clk_half came out slow and clk_quarter fast.
- The clk_core branch had the same levels as in 1.1 but longer leaf nets.

The following table gives the branch means at SS and FF in ps for the
candidates that were routed, against the targets of 1.1 (300.1, 302.0,
316.3, 75.5 at SS and 168.1, 166.8, 177.2, 40.5 at FF). Feeds are the sizes
given to the buffers that feed the half and quarter gates.

======================  ===============  ============================  ============================  ===========
Clusters                Feeds            SS core, half, quarter, ring  FF core, half, quarter, ring  power, mW
======================  ===============  ============================  ============================  ===========
32 within 60 um         as built         311.6 314.8 306.8 79.8        177.8 175.5 167.5 42.1        \-
24 within 60 um         as built         306.7 312.1 314.4 74.4        172.9 173.5 175.1 40.0        \-
20 within 60 um         x16f, x4         304.1 301.9 315.1 75.3        171.1 168.9 176.0 40.4        43.586
20, wide spacing rule   x16f, x4         300.5 300.6 313.6 75.8        168.8 168.4 174.9 40.6        43.569
28 within 40 um         as built         300.4 294.2 314.6 74.2        168.4 163.8 175.8 40.0        43.495
28 within 40 um, rule,  x16f, x8         303.2 302.8 314.7 74.3        169.8 167.8 175.9 39.9        43.294
recovery
======================  ===============  ============================  ============================  ===========

Lighter leaf nets take the extraction's part back off clk_core, and the two
feed sizes set clk_half and clk_quarter. Clusters of 20 met every branch but
cost 0.12 mW of clock power over the trees of 1.0 (1.83 against 1.71 mW).
Clusters of 28 within 40 um met them with 1.75 mW, and with the wide
spacing rule on every level above the leaves (``-apply_ndr full``) with
1.63 mW. The rule took 1 to 3 ps off each branch. Each routed candidate moved every branch by up to 5 ps as other
stages changed, so the settings were chosen on the whole flow, and the last
row is the released one.

5. Power
========

The following table gives sign-off's power of the workload for the main
candidates, in mW. Power recovery (``repair_timing -recover_power``) runs at
placement and global route with 50 ps of setup in hand.

======================================  ======  =====  ==========  =============  =======
Candidate                               total   clock  sequential  combinational  macros
======================================  ======  =====  ==========  =============  =======
1.1 (run 21)                            43.620  1.812  3.516       2.621          35.672
first layout, 20 ps margins             43.479  1.711  3.520       2.591          35.656
clusters of 20, measured margins        43.576  1.840  3.520       2.556          35.660
and recovery at placement and route     43.493  1.830  3.522       2.488          35.652
clusters of 28 within 40 um, rule,      43.294  1.632  3.519       2.476          35.667
recovery
======================================  ======  =====  ==========  =============  =======

Standard-cell leakage at TT is 0.01 mW, so threshold swaps gain nothing; the
macros' 1.03 mW of leakage is fixed. The hold cells of 1.1 drew 0.12 mW and
those of 1.2 about 0.02 mW. Recovery at tighter margins (30 ps and 15 ps)
gained nothing more and cost setup slack, and ``repair_design`` after it at
global route kept two port nets (input1 of div_sync) under the slew limit,
which one candidate without it had broken.

6. Unchecked
============

The poll scheduler region was judged on placement and global route alone.
The tree candidates were judged at the routed database before the
post-route stage, which inserted no cell in the released run. Clock power
was measured for the candidates in the tables only.
