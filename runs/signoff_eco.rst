=============================================
Sign-off with the ECO stage and outline goal
=============================================

1. Run
======

Run 17 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 04e5ca9, on 8 threads, in 14 min 8 s. It is the first whole run with
the post-route ECO stage (``6_eco``), the crossing-path report written with
the hand-off views, the check that the committed IR feed points are those of
the routed grid, and the locked limits that hold the outline goal
(die_area_um2 at most 31,655 um2). The flow from the RTL took about two
minutes of it, and the sign-off command twelve.

2. ECO stage
============

On the extracted parasitics of ``5_route``, 27 endpoints lay below the 20 ps
hold margin of the route stage, the worst at 17.3 ps at FF, and none failed
setup. The stage inserted 997 hold buffers and resized 104 cells, moved no
existing cell, and the incremental route ended with no violation. The
record of ``6_eco.rpt`` reads::

   cells inserted                                997
   cells resized                                 104
   nets rerouted                                2192
   router violations                               0

   worst slack, ps                            before    after
   setup SS                                   136.22   136.23
   hold SS                                     44.46    56.65
   setup FF                                   362.64   362.69
   hold FF                                     17.27    21.86

   ECO PASS

The development of the stage, its repeatability at 8 threads and its two
damaged cases are recorded in ``eco.rst``.

3. Sign-off
===========

The sign-off command ended::

   PASS  slack        42 of 42 items passed, 112 s
   PASS  ir           2 of 2 items passed, 575 s
   PASS  drc          3 of 3 items passed, 630 s
   PASS  mutants      2 of 2 items passed, 713 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kajaani_txp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals check read the die area as 31,655 um2 against its bound of
31,655 um2 (31,654.5 um2 before rounding). The record check was not
applicable because this run wrote the figures, and ``signoff.csv`` now holds
those of run 17, including the three combined-load figures of the workload.

The following table compares run 17 with run 16, the last sign-off of the
route stage's layout.

===================================  ==========================  ==========================
Figure                               Run 16 (``5_route``)        Run 17 (``6_eco``)
===================================  ==========================  ==========================
setup slack, func, SS / TT / FF      131.1 / 363.9 / 435.5 ps    131.7 / 363.9 / 435.3 ps
setup slack, shift, SS               813.9 ps                    813.9 ps
hold slack, SS / TT / FF             49.3 / 29.2 / 18.8 ps       58.4 / 36.2 / 21.2 ps
placed cells                         33,089                      34,086
cell area                            4,537.9 um2                 4,613.6 um2
wire length                          326,271 um                  326,946 um
power at the workload                43.5 mW                     43.6 mW
IR drop, VDD / VSS                   0.93% / 0.82%               0.93% / 0.82%
coverage, lines / branches           99.7% / 98.5%               99.7% / 98.5%
mutants, all / control               30 of 30, 19 of 20          30 of 30, 19 of 20
DRC and router violations            0 / 0                       0 / 0
===================================  ==========================  ==========================

The surviving mutant is 108, as before.

4. Crossing report
==================

The report was written at SS and FF with the hand-off views, from
``6_eco``. The following lines are its crossing sections at SS::

   direction                  pairs  setup_ps   hold_ps skew_min_ps skew_max_ps  verdict
   clk_core to clk_half        7156     136.2     130.8       -12.8         9.3  PASS
   clk_half to clk_core        1232     317.5     166.5        -4.0        12.8  PASS
   clk_core to clk_quarter        1     750.4     249.2        18.9        18.9  PASS
   clk_quarter to clk_core      466     448.8     161.0       -20.4        -3.4  PASS

   bound              direction                    endpoints  delay_ps  bound_ps  slack_ps
   request            clk_ring to clk_core                 1     144.3    1250.0    1063.4
   access_hold        clk_ring to clk_core                25     213.9    1250.0    1004.6
   acknowledge        clk_core to clk_ring                 1     136.5    1250.0    1069.6
   read_hold          clk_core to clk_ring                16     194.6    1250.0    1018.3
   core_reset_state   clk_core to clk_ring                 1     390.3    1250.0     809.1
   rst_core_n         input to clk_core, clk_half          6      94.5    1250.0    1179.4
   rst_ring_n         input to clk_ring                    2      33.2    1250.0    1244.1

And at FF::

   clk_core to clk_half        7156     507.5      55.0       -16.5         2.9  PASS
   clk_half to clk_core        1232     763.0      65.7        -2.0        17.2  PASS
   clk_core to clk_quarter        1     988.9     114.1        11.3        11.3  PASS
   clk_quarter to clk_core      466     850.1      67.5       -10.4         2.7  PASS

Insertion delay of clk_core was 300.1 ps mean and 312.5 ps at most at SS
(32.2 ps of skew), and 168.0 and 181.5 ps at FF. The divided clocks reached
316.6 ps at most at SS. The layout of the clocks is that of run 16, since the
ECO stage changed no clock net.

5. Own checks
=============

Every check of the project passed in the same target: the IR feed points
against the routed grid (``IR SOURCES PASS``), the hand-off check with the
abstract over the L and the L-shaped DEF (808 pins in each timing view), the
comparison of the three timing views with the flat block (every difference
within 2 ps, the largest 0.95 ps at TT), the SLVT share (0.2% of 34,086
cells), the floorplan and scan check, the scan shift simulation of 16 chains
and 4,638 flip-flops, and the four-state reset check. Every damaged case was
rejected: the moved feed point, the two ECO cases, the three crossing cases,
the five hand-off cases and the scaled timing arc.

6. Not checked
==============

The crossing report is written at SS and FF only, and its damaged cases run
at SS. The scan shift simulation reads the placed netlist, and the ECO's
buffers lie outside the chains. Capture mode is not signed off. The SRAM
figures rest on their typical-only views and are estimates.
