==============================
Release 1.5 (runs 78 to 80)
==============================

1. Runs
=======

Release 1.5 is commit 23fd769, the RTL, six macros and spare cells of 1.4
laid out in a rectangle of 140.616 x 147.960 um with a new abstract
(``layout_1_5.rst``). The following table gives the runs. Runs 78 and 79
ran in one fresh clone of 23fd769 with an empty build folder, on 8 threads
and 8 sign-off jobs.

======  ================================================================  ==========  ======================================
Run     What                                                              Time        Verdict
======  ================================================================  ==========  ======================================
78      ``make signoff SIGNOFF_FLAGS=--record``, one uninterrupted run:   125 min     PASS for all seven; every own check
        free space, 1.0 to 1.4 rebuilt and checked against their          34 s        passed but insertion_1_4
        hashes, the rehearsal and 1.5 laid out, seven configurations
        signed off, then the own checks of 1.5 and of 1.0 to 1.4
79      ``signoff run signoff/kajaani_txp_1_5.toml --release`` in the     9 min 12 s  PASS with the release bars, 29 checks
        clone of run 78
\-      ``signoff lock`` in the same clone                                \-          LOCK PASS
80      ci trial at 1b1ee74 (no file that the build reads differs from    9 min 32 s  16 of 16 steps
        23fd769), ``.ci/run`` with an empty HOME and environment
======  ================================================================  ==========  ======================================

Run 78 began with ``DISK SPACE PASS: 72.7 GB free in
/var/cache/kajaani/rel78_build, 26.1 GB needed (20.9 GB peak x 1.25)``. Its
build folder, sampled every minute, grew to 20.86 GB at its end, and the
free space never fell below 51.8 GB. The trial's figure (run 68 and the
1.5 folders, 20.9 GB) held to 0.04 GB.

The recipe ended with the summary that the README gives as the expected
result::

    make signoff: sign-off runs failed: none
    make signoff: targets failed: insertion_1_4

``RELEASE 1.0 PASS`` to ``RELEASE 1.4 PASS`` were printed, the last from
``runs/release_1_4.sha256`` (the build of run 65, ``release_1_4.rst``,
section 4), and every altered hash file was rejected. In all, 178 damaged
cases were rejected and none passed. ``make insertion_1_4`` failed on the
listed miss of 1.4 (mean insertion delay against 1.1), as in run 65.

The routed DEF and netlist of 1.5 equal those of run 75 byte for byte, and
its SPEF differs only in the date line, so the figures of runs 76 and 77
are those of the release. The picture of run 78 differs from
``doc/images/release_1_5.png`` in no pixel.

2. Sign-off
===========

The following table gives the verdict of each configuration in run 78.

=======================  ======================  ==========================================
Configuration            Verdict                 Checks
=======================  ======================  ==========================================
kajaani_txp (1.0)        SIGNOFF PASS            28 passed
kajaani_txp_1_1          SIGNOFF PASS            29 passed
kajaani_txp_1_2          SIGNOFF PASS            29 passed
kajaani_txp_1_3          SIGNOFF PASS            30 passed
kajaani_txp_1_4          SIGNOFF PASS            29 passed
kajaani_txp_1_4_metal    SIGNOFF PASS            29 passed, never released
kajaani_txp_1_5          SIGNOFF PASS            28 passed
=======================  ======================  ==========================================

With ``--record`` the record check is not judged. Run 78 left the rows of
1.0 to 1.4 and of the rehearsal in ``signoff.csv`` unchanged and added the
row of 1.5. The following excerpt is sign-off's line of figures for 1.5::

    figures: bench_combined_polls_per_16_slots=15 die_area_um2=20806
    core_area_um2=19578 cell_area_um2=4300.8 power_mw=38.104
    period_ns=1.25 setup_slack_ns=0.030651 hold_slack_ns=0.005517
    SIGNOFF PASS kajaani_txp_1_5: 28 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

Run 79 judged 1.5 with the release bars against the row that run 78
wrote: 29 checks passed (record 21 of 21), nothing open. ``signoff lock``
in the same clone passed (14 locked files unchanged, no pending row off the
locked list).

3. Own checks of 1.5
====================

Every target of ``CHECKS_1_5_ALL`` passed in run 78, with the verdicts of
run 77 (``layout_1_5.rst``, section 6): clock limits at SS and FF, 451
hold cells of 31.52 um2, the feed list equal to the DEF, 59.98%
utilization, the abstract against the DEF, 38.10 mW by group, the spare
check and the correlation, with each damaged case rejected.
