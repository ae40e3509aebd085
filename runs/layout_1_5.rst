==============================
Layout of 1.5 (runs 68 to 77)
==============================

1. Runs
=======

Release 1.5 lays out the synthesized netlist of 1.4 in a rectangle of its
own, sized at 60% starting utilization (specification, section 17). Every
layout run is on 8 threads. Slacks marked "flow" are the layout tool's at SS
in the session of 1.4, the others are sign-off's. The following table gives
the runs.

=====  ==========================================  ==================================================  ============================
Run    Change                                      Result                                              Verdict
=====  ==========================================  ==================================================  ============================
68     make signoff in a fresh clone of 248cabc    build folder sampled by du every minute, for the    disk figure
       (trial of the disk peak)                    free-space check of make signoff (section 5)
69     unit areas (``make unit_areas_1_5``)        3,673.5 um2 in nine units, fetch arbiter 1,424.4,   figure
                                                   poll scheduler 1,239.8, update 445.1
70     first layout of the drawing, 148.50 um      flow setup +88.2 ps placed, +21.1 ps at global      outline taken again
       tall from 1.4's spare area                  route; 16 gcell edges one track over; 0 router
                                                   violations; flow setup +18.7 ps; 514 hold cells,
                                                   34.64 um2
71     outline fixed at 140.616 x 147.960 um       flow setup +90.9 ps placed, +24.0 ps at global      the layout of runs 72 to 74
       (35 spare groups of 1.5)                    route; 14 gcell edges one track over at u_last's
                                                   pin face, all with free tracks; 0 router
                                                   violations; flow setup +26.0 ps; 489 hold cells,
                                                   33.42 um2
72     sign-off of run 71                          setup +26.2 ps, hold +7.0 ps, 38.105 mW,            pass but record
                                                   4,303.3 um2, IR 0.90%
73     BUFx6f ahead of the half gate, from         clk_half 7.6 ps after clk_core at SS in place of    not taken
       run 71's placement                          13.1 ps before; flow setup +22.8 ps, core to half
                                                   18.3 ps against 19.7 ps
74     correlation of the session on run 71        every endpoint within 1.47 ps of sign-off; hold     margins 9.9 and 9.1 ps
                                                   estimate errors at FF (p99) 8.31 ps placed, 7.57
                                                   ps at global route
75     measured hold margins (9.9, 9.1 ps) and a   flow setup +30.6 ps; 307 + 144 hold cells           the layout of the release
       post-route threshold of 1.5 ps
76     sign-off of run 75                          setup +30.7 ps, hold +5.5 ps, 38.104 mW,            pass but record
                                                   4,300.8 um2, IR 0.903%
77     own checks of 1.5 on run 75                 see section 6                                       see section 6
=====  ==========================================  ==================================================  ============================

2. Floorplan
============

The drawing of specification section 17.2 was made before the first layout
run, from the unit areas of run 69, and runs 70 and 71 laid it out as
drawn. Run 70 took the height from 1.4's spare area (352 cells, 37.85 um2),
which rounds the stack to 148.50 um. The tiles of the 1.5 core hold 35
groups (280 cells, 30.11 um2), which puts the area of the rule at 20,797.0
um2 and the height at 147.96 um, so the outline was fixed there before any
sign-off of 1.5 (run 71). Every later run keeps it.

The placed cells of run 71 stand in the regions of the drawing as the
following table gives (``scripts/region_area_1_5.py`` on the placed DEF;
free area is the box less the macros and their halos).

======================  ========  =========  =======
Region                  Free um2  Cells um2  Density
======================  ========  =========  =======
south band              1,309.8   624.4      47.7%
host strip              1,677.3   800.4      47.7%
lane channel            1,935.0   1,163.7    60.1%
northwest region        1,667.7   841.8      50.5%
strip over u_pend_act   424.9     240.6      56.6%
northeast region        1,743.1   618.7      35.5%
all regions             8,757.8   4,289.6    49.0%
======================  ========  =========  =======

The channel is the fullest region, since the placer draws the lanes'
write-data logic and part of the fetch arbiter's records there. The
northeast region has room left, because the ring node is small and the poll
scheduler spreads over both sides of the north band.

Global routing of runs 70 and 71 left 16 and 14 gcell edges one track over
their adjusted capacity, all on u_last's pin face (x 55.86 to 56.43 um,
y 17 to 32 um, the read pins of the low lanes) and all with free tracks.
1.4 had 34 such edges at the same face. Detailed routing ended with no
violation in every run, so no change was made for them.

3. Setup
========

The following table gives the path groups at global route (SS, functional
mode) of the first layout beside those of 1.4 (``make path_groups_1_5``).

=======================================  ========  ========  ==================================================
Group                                    1.4, ps   Run 70    Worst path of run 70
=======================================  ========  ========  ==================================================
core to half                             +85.0     +17.2     u_slot_arb.slot_value[2] to u_fetch_arb.summary_bit
update loop (macro read to write data)   +56.0     +38.3     u_fetched rd_out[64] to u_last wd_in[69]
registers to macros                      +97.6     +54.2     u_slot_arb.slot_value[52] to u_pend_act wd_in[35]
other clk_core to clk_core               +48.9     +49.4     u_poll_sched.age_line[6] to u_poll_sched.age[25]
=======================================  ========  ========  ==================================================

The worst group is the crossing from clk_core to clk_half into the fetch
arbiter's summary bit, a path of 19 cells with 23.2 ps of wire. The
crossing report of run 71 put clk_half 13.1 ps before clk_core at SS, so
run 73 put a BUFx6f ahead of the half gate, as 1.4 did to meet 1.1's branch
delays. clk_half then arrived 7.6 ps after clk_core, but the flow's worst
setup fell from +26.0 ps to +22.8 ps and the core-to-half pairs kept 18.3 ps
against 19.7 ps, because repair stops at its margin whatever the clock
gives. The cell was not taken. The update loop, which the drawing budgets
for u_ring_size's crossing of u_fetched, keeps +38.3 ps at global route and
is not the worst group.

With the measured hold margins (run 75) the flow's worst setup is +30.6 ps,
and sign-off gives +30.7 ps at SS in the functional mode (run 76).

On the routed database of run 75 (session of 1.4 at SS on its SPEF) the
worst path from u_ring_size's read data keeps +116.0 ps with 30.7 ps of wire
along it, against the 30 ps that the drawing budgets for the crossing of
u_fetched, and the worst path from u_pend_act's read data keeps +192.3 ps.
The worst path of the block runs from u_fetched's read data to the fetch
arbiter's summary bit (+30.7 ps at sign-off).

4. Hold and margins
===================

The correlation of run 74 was measured on the routed database of run 71
with sign-off's SPEF of run 72 (``make correlation_1_5``). The following
table gives the endpoints compared and the largest difference (flow less
sign-off) in ps.

===========  ==============  ===========  =============  ==========
Mode/corner  Setup compared  Setup, max   Hold compared  Hold, max
===========  ==============  ===========  =============  ==========
func/SS      10,259          0.49         10,248         0.47
func/TT      10,259          0.45         10,248         0.27
func/FF      10,259          0.37         10,248         0.16
shift/SS     10,275          1.47         10,264         1.19
shift/TT     10,275          0.62         10,264         0.38
shift/FF     10,275          0.43         10,264         0.16
===========  ==============  ===========  =============  ==========

Every endpoint over 1.1 ps is a scan output in shift mode, whose AND gate
sees a different output slew in the two tools, as in 1.2. The stages'
estimates of hold at FF were set against the same session (``make
correlation_estimates_1_5``, endpoints below 60 ps). The following table
gives the errors in the functional mode (estimate less SPEF, positive where
the estimate is optimistic). The shift mode gives the same figures with one
endpoint more.

=================  =====  ======  ======  =====  =====  =====  =====  ======
Error, ps          Count  Min     p1      p5     p50    p95    p99    Max
=================  =====  ======  ======  =====  =====  =====  =====  ======
placement          8,596   -8.30   -2.97  -1.04  +0.41  +3.51  +8.31  +39.66
global route       8,596  -22.30  -15.19  -0.89  +0.88  +3.46  +7.57  +18.67
flow to sign-off   8,597   -0.14   -0.08  -0.02  +0.01  +0.03  +0.06   +0.16
=================  =====  ======  ======  =====  =====  =====  =====  ======

The margins of 1.5 are the 99th percentile of each estimate's error plus the
flow's error against sign-off, 1.47 ps rounded up to 1.5 ps, each rounded up
to 0.1 ps, by the rule of 1.4. The post-route stage pads the endpoints below
1.5 ps at FF. The following table gives the margins beside those of 1.4.

===============================  ===========  ========  ========
Margin                           Sum          1.5, ps   1.4, ps
===============================  ===========  ========  ========
HOLD_MARGIN_CTS                  8.31 + 1.5   9.9       8.8
HOLD_MARGIN_ROUTE                7.57 + 1.5   9.1       9.7
HOLD_THRESHOLD (post-route)      1.47         1.5       1.1
===============================  ===========  ========  ========

The errors were measured on a database that already had its hold cells, not
on each stage's own estimate as it ran. The global-route estimate has a
pessimistic tail (p1 at -15.19 ps against -3.11 ps in 1.4) on the hint
port's entries, whose cause was not traced, and only hold at FF was
measured. Run 75 with these margins placed 307 hold cells behind the trees
and 144 at global route, and none after routing (31.52 um2, run 77).

5. Disk
=======

Run 68 ran the make signoff of 248cabc (releases 1.0 to 1.4, the recipe of
1.4) in a fresh clone with an empty build folder, on 6 threads beside the
layout runs of 1.5, and sampled the folder's size every minute. It took
8,464 s and ended on the listed miss ``insertion_1_4``, its last line. The
folder grew to 17.87 GB (GB of 10^9 bytes), and the largest sample was the
last one, because no step of the recipe removes what an earlier step
wrote. The folders that 1.5 adds in a build that has run its layout,
sign-off and own checks took 2.99 GB after runs 75 to 77. The free-space
check of make signoff therefore takes a peak of 20.9 GB and asks for 1.25
times that, 26.1 GB, before anything is built.

6. Own checks
=============

Run 77 ran every target of ``CHECKS_1_5_ALL`` on the layout of run 75 and
the sign-off output of run 76, with ``make -k`` as the recipe runs it. Every
check passed and every damaged case was rejected (57 cases). The following
table gives the verdicts.

=================================  ========================================================
Check                              Result
=================================  ========================================================
equivalence (final, synthesized)   equivalent to the RTL of 1.4; AND-to-OR cases rejected
scan                               16 chains, 4,638 flip-flops, 684 shift cycles
clock limits (SS and FF)           clk_core 277.4 ps mean at SS, skew 17.0 ps at most,
                                   crossing pairs -28.7 to +27.9 ps; 11 cases rejected
post-route sessions                both modes at SS and FF pass
hold cells                         451 cells, 31.52 um2 of 80 um2
feed points                        equal to the 1.5 DEF; moved strap and moved point
                                   rejected
utilization                        59.98% of 140.616 x 147.960 um; taller die and extra
                                   cells rejected
power breakdown                    38.10 mW, equal to sign-off's
abstract against the DEF           808 pins, 13 + 13 straps; 10 damaged abstracts rejected
spare check                        280 cells in 35 groups, worst register 18.58 um
correlation                        every endpoint within 2 ps of sign-off
=================================  ========================================================

The correlation of run 77 reads the release layout of run 75, while the
margins come from run 74 on run 71, as the plan asks. ``path_groups_1_5``,
``unit_areas_1_5`` and ``correlation_estimates_1_5`` print figures and give
no verdict of their own.
