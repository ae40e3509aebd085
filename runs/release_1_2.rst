==========================
Release 1.2 (runs 28, 29)
==========================

1. Runs
=======

Release 1.2 is commit 754b861 (tag v1.2 where the tags are copied), a new
layout of the RTL of 1.1 inside the abstract of 1.1. It was signed off by
``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build
folder, on 8 threads and 8 sign-off jobs, which builds 1.0, 1.1 and 1.2,
checks the routed views of 1.0 and 1.1 against the hashes of runs 18 and 22,
runs the three sign-off configurations and then every own check of the
project.

======  ========  ===================================================  =====================================
Run     Commit    What                                                 Verdict
======  ========  ===================================================  =====================================
28      3d73596   trees in clusters of 20, power goal listed open      1.0 and 1.1 PASS, 1.2 OPEN (goals)
29      754b861   trees in clusters of 28 within 40 um, no open item   PASS for all three, 28, 29 and 29
                                                                       checks
======  ========  ===================================================  =====================================

Run 28 missed the power goal by 0.045 mW (43.495 mW) with the trees of
clusters of 20, whose 1.83 mW of clock power was the largest item over 1.1.
Run 27 then found trees that meet the branch delays of 1.1 with 1.63 mW
(``layout_1_2.rst``, section 4), and run 29 signed off the release with them.
Run 28 took 61 min and run 29 66 min. The 1.0 and 1.1 checks passed in
both runs (``RELEASE 1.0 PASS`` and ``RELEASE 1.1 PASS``), and each altered
hash file was rejected. Run 29 wrote the figures of the three
configurations to ``signoff.csv``, those of 1.0 and 1.1 unchanged.

2. Sign-off of 1.2
==================

The following lines are the verdicts of run 29.

::

    SIGNOFF PASS kajaani_txp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kajaani_txp_1_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kajaani_txp_1_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The following table gives the main figures of 1.2 against those of 1.1
(run 21), from sign-off's report.

====================================  ===============  ===============
Figure                                1.2              1.1
====================================  ===============  ===============
setup slack, SS func / shift, ps      +44.0 / +792.1   +131.7 / +802.4
setup slack, TT / FF func, ps         +329.6 / +419.6  +362.8 / +434.3
hold slack, SS / TT / FF, both modes  +6.9 / +5.4      +60.3 / +36.2
ps                                    / +2.4           / +21.2
cell area, um2 (goal at most 4,520)   4,393.6          4,615.1
power at the workload, mW (goal at    43.294           43.620
most 43.45)
clock / sequential / combinational    1.632 / 3.519 /  1.812 / 3.516 /
power, mW                             2.476            2.621
placed cells                          31,827           34,103
static IR drop                        0.79%            0.93%
combined polls in 16 slots            15.000           15.000
coverage, lines / branches            99.7% / 98.5%    99.7% / 98.5%
mutants, all / control                96.7% / 95.0%    96.7% / 95.0%
====================================  ===============  ===============

The frozen check kept ports, pins, pin order and outline of the DEF of 1.1.
Setup at SS fell by 87.7 ps, because power recovery gives every slack above
50 ps to power and area, and the 1.2 flow times as sign-off does.

3. Own checks of 1.2
====================

The following table gives the own checks of 1.2 that run 29 passed.

====================================================  ========================================================
Check                                                 Result
====================================================  ========================================================
hold cells of all stages (``hold_cells_1_2``)         368 cells, 25.34 um2, bound 80 um2; 4 damaged inputs
                                                      rejected
insertion delay against 1.1 (``insertion_1_2``)       worst +3.1 ps (clk_core, SS); crossing skew change at
                                                      most 6.2 ps against 35.1 ps of hold; 4 damaged reports
                                                      rejected
post-route stage and its sessions                     no endpoint below 1.1 ps at FF; func and shift PASS at
                                                      SS and FF; 4 damaged inputs rejected
equivalence with the patched RTL (``equiv_1_2``)      EQUIVALENT
scan shift (``scan_1_2``)                             16 chains, 4,638 flip-flops; 9 damaged cases told apart
four-state reset check                                PASS
crossing reports, view check, abstract                PASS at SS and FF; views within 2 ps at SS, TT, FF;
                                                      abstract equal to 1.0's
SLVT share                                            0.4% of 31,827 cells
IR feed points                                        equal to the committed ones; a moved point rejected
power breakdown                                       groups equal sign-off's figures; 2 damaged inputs
                                                      rejected
picture                                               ``doc/images/release_1_2.png``; 3 damaged lists rejected
====================================================  ========================================================

The insertion delay of each branch, in ps, is given in the following table.

===========  =========  =========  =========  =========
Clock        SS, 1.1    SS, 1.2    FF, 1.1    FF, 1.2
===========  =========  =========  =========  =========
clk_core     300.1      303.2      168.1      169.8
clk_half     302.0      302.8      166.8      167.8
clk_quarter  316.3      314.7      177.2      175.9
clk_ring     75.5       74.3       40.5       39.9
===========  =========  =========  =========  =========

4. Rebuild
==========

The DEF and netlist of run 29 equal those of the layout of run 27 byte for
byte. The SPEF differs in its date line alone, which the extractor writes,
so no hash file of 1.2 is kept yet.

5. Release bars
===============

``signoff run signoff/kajaani_txp_1_2.toml --release`` ran in the clone of
run 29 after it had recorded its figures, in 11 min 45 s.

::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS kajaani_txp_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults

6. Unchecked
============

Capture mode is not signed off, as in 1.0 and 1.1. The release bars were not
run again on 1.0 and 1.1 at this commit; their configurations passed in run
29 without them.
