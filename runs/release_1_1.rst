=====================
Release 1.1 sign-off
=====================

1. Runs
=======

Release 1.1 is change 1.1 (specification, section 13) on the routed database
of release 1.0. Run 20 was ``make signoff SIGNOFF_FLAGS=--record`` with
``SIGNOFF_JOBS=8 THREADS=8`` in a fresh clone of commit 7e34f8f. It rebuilt
1.0 from its frozen sources, checked the routed DEF, netlist and SPEF against
the hashes of run 18, built the change with its final and hand-off views,
signed off both configurations and ran every own check of both. Both
configurations gave SIGNOFF PASS, and the figures of both went to
``signoff.csv``.

Run 21 was ``make signoff SIGNOFF_FLAGS=--release`` with the same settings
in a fresh clone of commit 53e8184 (tag v1.1), in 40 min 26 s. It gave
SIGNOFF PASS with the release bars for both configurations, 29 checks passed
for 1.0 and 30 for 1.1, the record check of each included, and every own
check passed, the own mutants with 19 of 19 at sixteen lanes and 29 of 30 at
eight (25 listed)::

   SIGNOFF PASS kajaani_txp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kajaani_txp_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The following lines end the two sign-off runs of run 20::

   SIGNOFF PASS kajaani_txp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kajaani_txp_1_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check of 1.1 passed all its items::

   PASS  frozen       7 of 7 items passed
         ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
         clock_tree 0 changes, placement 0 changes (frozen.except allows 4 changes),
         listed: 0 frozen.except names that match no change

2. Change
=========

The registers of the two synthesized netlists were compared point by point
(``make change_registers``, 10,400 compare points). One register has a new
next state, u_host_if.completion_ready. The change stage copied its new
fan-in cone into the routed database of 1.0. The following table gives the
figures of the stage and of the frozen check.

==================================  ===============  =================
Figure                              Change stage     Frozen check
==================================  ===============  =================
cells of the released cone          26               \\-
cells of the new cone               21 (19 leaves)   \\-
cells added                         21               21
cells removed                       4                4
cells resized                       0                0
cells moved                         0                0
nets rerouted                       46               50
router violations                   0                \\-
repair                              none             \\-
==================================  ===============  =================

The frozen check counts the four nets that the stage deleted with the gates,
so it gives four nets more. The removed cells (_53969_, _53970_, _53971_ and
rebuffer2830) fed only the old next state of completion_ready and are listed
under except in the configuration of 1.1.

3. Timing
=========

The following table gives the worst slacks of the sign-off before and after
the change, from the two configurations of run 20.

==============================  ==========  ==========
Slack, ps                       1.0         1.1
==============================  ==========  ==========
setup, func, SS                 131.7       131.7
setup, func, TT                 363.9       362.8
setup, func, FF                 435.3       434.3
setup, shift, SS                813.9       802.4
hold, SS                        58.4        60.3
hold, TT                        36.2        36.2
hold, FF                        21.2        21.2
==============================  ==========  ==========

The change stage's own timing on the extracted parasitics gave the following
slacks, before and after.

==============================  ==========  ==========
Slack, ps                       Before      After
==============================  ==========  ==========
worst setup, SS                 136.23      136.42
worst hold, SS                  56.65       56.91
worst setup, FF                 362.69      362.67
worst hold, FF                  21.86       21.86
completion_ready, setup SS      673.73      753.72
completion_ready, hold SS       132.77      132.01
completion_ready, setup FF      953.20      997.23
completion_ready, hold FF       54.78       55.71
==============================  ==========  ==========

The shift path at SS loses 11.5 ps because the copied inverter of the core
reset adds load to an existing slew buffer (25.3 to 30.8 fF).

4. Crossing reports
===================

The crossing reports of 1.1 pass at both corners. The following lines give
each direction at SS and FF (pairs, worst setup and hold in ps, skew range in
ps), with the lines of 1.0 from the same run::

   SS 1.1  clk_core to clk_half        7156     136.4     132.5       -12.6         9.2  PASS
   SS 1.1  clk_half to clk_core        1232     302.2     164.9        -4.0        12.8  PASS
   SS 1.1  clk_core to clk_quarter        1     733.7     263.8        18.9        18.9  PASS
   SS 1.1  clk_quarter to clk_core      466     438.1     161.0       -20.3        -3.4  PASS
   SS 1.0  clk_core to clk_half        7156     136.2     130.8       -12.8         9.3  PASS
   SS 1.0  clk_half to clk_core        1232     317.5     166.5        -4.0        12.8  PASS
   SS 1.0  clk_core to clk_quarter        1     750.4     249.2        18.9        18.9  PASS
   SS 1.0  clk_quarter to clk_core      466     448.8     161.0       -20.4        -3.4  PASS
   FF 1.1  clk_core to clk_half        7156     507.6      54.9       -16.4         2.9  PASS
   FF 1.1  clk_half to clk_core        1232     756.7      62.1        -2.0        17.2  PASS
   FF 1.1  clk_core to clk_quarter        1     978.3     121.8        11.3        11.3  PASS
   FF 1.1  clk_quarter to clk_core      466     845.7      67.5       -10.3         2.7  PASS
   FF 1.0  clk_core to clk_half        7156     507.5      55.0       -16.5         2.9  PASS
   FF 1.0  clk_half to clk_core        1232     763.0      65.7        -2.0        17.2  PASS
   FF 1.0  clk_core to clk_quarter        1     988.9     114.1        11.3        11.3  PASS
   FF 1.0  clk_quarter to clk_core      466     850.1      67.5       -10.4         2.7  PASS

5. Throughput
=============

The following table gives the workload's figures of both releases at
sixteen lanes, from the bench checks of run 20, and of 1.1 at eight lanes,
from ``make change_bench_8`` in the same run.

==================================  ==========  ==========  ==========
Figure                              1.0         1.1         1.1, 8
==================================  ==========  ==========  ==========
core_cycles_per_line                2.000       2.000       4.000
half_cycles_per_fetch               1.000       1.000       1.000
combined_polls_per_16_slots         14.000      15.000      7.000
combined_core_cycles_per_line       2.286       2.133       4.571
combined_half_cycles_per_fetch      1.000       1.000       1.000
half_cycles_per_fetch_sparse        1.005       1.984       3.953
==================================  ==========  ==========  ==========

The goal of 1.1, at least 15 polls in 16 slots, passed in the goals check.

6. Other figures
================

The following table gives the other main figures of both configurations.

==============================  ============  ============
Figure                          1.0           1.1
==============================  ============  ============
placed cells                    34,086        34,103
synthesized cells               28,966        28,947
IR drop, worst rail             0.93%         0.93%
power at the workload           43.60 mW      43.62 mW
DRC, LVS                        0, clean      0, clean
coverage, lines and branches    99.7%, 98.5%  99.7%, 98.5%
mutants, all and control        30 of 30,     29 of 30,
                                19 of 20      19 of 20
==============================  ============  ============

7. Own checks
=============

Run 20 then ran the project's own checks of both releases. The following
table gives them.

=======================================  =============================================================
Check                                    Result in run 20
=======================================  =============================================================
1.0 rebuilt (``release_1_0_check``)      DEF, netlist and SPEF equal to run 18; an altered hash
                                         rejected
feed points of 1.0 and 1.1               equal to the committed file; a moved point rejected for each
ECO, crossing, hand-off and view cases   every damaged case of 1.0 rejected
of 1.0
layout check, SLVT, scan, four-state     pass (SLVT 0.2% of 34,086 cells)
of 1.0
changed registers                        1 of 10,400 compare points
change stage cases                       10 ps bound, 1,500 ps hold bound and a stripe on the pin
                                         each stop the stage
equivalence of 1.1 with its RTL          EQUIVALENT (exit 0); the netlist of 1.0 rejected
scan shift of 1.1                        16 chains, 4,638 flip-flops, 684 shift cycles; 9 cases
four-state check of 1.1                  pass; host_cpl_ready cut off its port rejected
SLVT share of 1.1                        0.2% of 34,103 cells, run by hand on the netlist of run 20
hand-off of 1.1                          HANDOFF CHECK PASS, outline the L, views within 2 ps, crossing
                                         reports pass, abstract equal to 1.0's
picture of 1.1 and its cases             drawn; unknown cell, empty and missing lists rejected
bench of 1.1 at 16 and 8 lanes           12 of 12 runs each
bench cases                              lagging_prediction rejected by ten runs, split_revisit by
                                         fetch and counterexamples
own mutants, 16 lanes                    19 of 19 killed
own mutants, 8 lanes                     26 of 30 killed: 25 is a listed survivor, 21, 24 and 26
                                         survived unlisted, so ``make signoff`` stopped there
=======================================  =============================================================

Own mutants 21, 24 and 26 take the prediction of a configuration's edge away
at eight lanes. The one lone configuration of the fetch run had, with the
separate random streams, raised config_valid only in the second cycle of a
slot, where no hold is predicted, so the ports could not show them. The
lone configuration now runs eight times, 504 core cycles apart. clk_ring
gains 10 ps on the slots every ring cycle, so the trials cover two slots of
phase. The own mutants at eight lanes then gave 29 of 30 killed, with 25 as
the listed survivor, and the sign-off's bench, coverage and mutant checks of
1.1 passed on the new bench with the same figures. The release run repeats
every own check with it.

8. Failed or unchecked
======================

* ``make signoff`` of run 20 stopped at the own mutants of eight lanes, the
  last of its steps, as described in section 7.
* The SLVT share of 1.1 was not a step of ``make signoff`` in run 20. It was
  run by hand on the netlist of run 20 and is a step from the release run
  on.
* Mutant 18 of the sign-off's draw of 1.1 and control mutant 108 survive
  (``change_bench.rst``, section 8.3). Own mutant 25 survives at eight lanes
  and is listed with its reason.
* No sign-off run reads the hand-off views of either release. The abstract
  of 1.1 is compared byte for byte with that of 1.0, which was not read into
  a chip floorplan either.
* The GDS is not compared with that of run 18, because it holds the time of
  its writing.
