==============================
Release 1.6 (runs 102 to 104)
==============================

1. Runs
=======

Release 1.6 is commit 09f8587, the routed database of 1.5 changed in metal
alone on four spare gates (``eco_1_6.rst``). The following table gives the
runs. Runs 102 and 103 ran in one fresh clone of 09f8587 with an empty
build folder, on 8 threads and 8 sign-off jobs.

======  ================================================================  ==============  ======================================
Run     What                                                              Time            Verdict
======  ================================================================  ==============  ======================================
102     ``make signoff SIGNOFF_FLAGS=--record``, one uninterrupted run:   196 min 27 s    PASS for all eight; every own check
        free space, 1.0 to 1.5 rebuilt and checked against their                          passed but insertion_1_4
        hashes, the rehearsal of 1.4 and the ECO of 1.6 made, eight
        configurations signed off, then the own checks of 1.6, of 1.5
        and of 1.0 to 1.4
103     ``signoff run signoff/kajaani_txp_1_6.toml --release`` in the     11 min 48 s     PASS with the release bars, 30 checks
        clone of run 102, once its sign-off of 1.6 had written the row
        of 1.6
\-      ``signoff lock`` in the same clone                                \-              LOCK PASS
104     ci trial at 09f8587, ``.ci/run`` with an empty HOME and           12 min 54 s     17 of 17 steps
        environment
======  ================================================================  ==============  ======================================

Run 102 began with ``DISK SPACE PASS: 88.8 GB free in
/var/cache/kajaani/rel102_build, 30.6 GB needed (24.5 GB peak x 1.25)``.
Its build folder, sampled every minute, grew to 25.17 GB at its end, and the
free space never fell below 61.8 GB. That figure holds the 1.25 GB that
run 103 wrote into the same folder while run 102 ran, so make signoff
alone reached 23.92 GB. The figure of the check (24.5 GB,
run 68, the folders of 1.5 and those of 1.6 measured in run 101) held with
0.58 GB to spare.

The recipe ended with the summary that the README gives as the expected
result::

    make signoff: sign-off runs failed: none
    make signoff: targets failed: insertion_1_4

``RELEASE 1.0 PASS`` to ``RELEASE 1.5 PASS`` were printed, the last from
``runs/release_1_5.sha256`` (the build of run 81), and every altered hash
file was rejected. In all, 248 damaged cases were rejected and none passed.
``make insertion_1_4`` failed on the listed miss of 1.4 (mean insertion
delay against 1.1), as in runs 65 and 78.

The routed DEF and netlist of 1.6 equal those of the ECO run 89 byte for
byte, its SPEF differs only in the date line, and the ECO record is the
same line for line, so the figures of runs 89 to 101 are those of the
release. The picture of run 102 differs from ``doc/images/release_1_6.png``
in no pixel.

2. Sign-off
===========

The following table gives the verdict of each configuration in run 102.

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
kajaani_txp_1_6          SIGNOFF PASS            29 passed
=======================  ======================  ==========================================

With ``--record`` the record check is not judged. Run 102 left the rows of
1.0 to 1.5 and of the rehearsal in ``signoff.csv`` unchanged and added the
row of 1.6. The following excerpt is sign-off's line of figures for 1.6::

    figures: bench_combined_polls_per_16_slots=15 bench_displaced_revisits=0
    die_area_um2=20806 core_area_um2=19578 cell_area_um2=4300.8
    power_mw=38.105 period_ns=1.25 setup_slack_ns=0.030636
    hold_slack_ns=0.005196
    SIGNOFF PASS kajaani_txp_1_6: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

Its frozen check counted 0 cells added, moved, removed or resized and 15
nets rerouted against the routed DEF of 1.5, with no change of base layers,
ports, pins, pin order or outline.

Run 103 judged 1.6 with the release bars against the row that run 102
wrote: 30 checks passed (record 22 of 22), nothing open, in 11 min 48 s. It
was started in the same clone while run 102 ran its own checks of 1.5 and
of 1.0 to 1.4, after the sign-off of 1.6 had written its row, and read no
file that those checks write. ``signoff lock`` in the same clone passed
(14 locked files unchanged, no pending row off the locked list).

3. Own checks of 1.6
====================

Every target of ``CHECKS_1_6_ALL`` passed in run 102, with the verdicts of
runs 90 to 101 (``eco_1_6.rst``): the ECO stage's point cases, the metal
check, equivalence with the RTL of 1.6 and the netlist of 1.5 rejected, the
ECO groups in both modes at SS, TT and FF, displaced revisits (none on 1.6,
119 and 118 on the RTL of 1.5 in the directed case), the mutant comparison,
insertion delays within 0.1 ps of integration notes 12.4, skew, hold cells,
feed points, the abstract equal to 1.5's, the spare list with the used
spares named, the views of both modes, port slack, power and IR, and the
pictures, with each damaged case rejected.

4. Continuous integration
=========================

``make ci`` gains the step ci_1_6, which runs the directed case of the bench
of 1.6 on the RTL of 1.6 and on that of 1.5, where it must fail. Run 104
ran ``.ci/run`` in a fresh clone of 09f8587 with an empty HOME and
environment, beside the last hour of run 102: 17 of 17 steps passed in
12 min 54 s (``ci: 17 passed, 0 failed``).
