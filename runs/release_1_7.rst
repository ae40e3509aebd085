=============================
Release 1.7 (runs 123 to 125)
=============================

1. Runs
=======

Release 1.7 is commit d5360f2, the RTL of 1.6 with the repairs of
``repair/rtl.patch`` laid out anew in the floorplan of 1.5
(``layout_1_7.rst``). The following table gives the runs. Runs 123 and 124
ran in one fresh clone of d5360f2 with an empty build folder, on 8 threads
and 8 sign-off jobs, and run 125 in a clone of its own beside run 123.

======  ================================================================  ==============  ======================================
Run     What                                                              Time            Verdict
======  ================================================================  ==============  ======================================
123     ``make signoff SIGNOFF_FLAGS=--record``, one uninterrupted run:   62 min 31 s     PASS for 1.7; every own check passed
        free space, 1.7 built from its RTL with the pin stage of 1.5,
        its sign-off, then its own checks of layout and function
124     ``signoff run signoff/kajaani_txp_1_7.toml --release -j 8 --out   about 14 min    PASS with the release bars, 29 checks
        build/signoff_release_1_7`` in the clone of run 123, once its
        sign-off had written the row of 1.7
\-      ``signoff lock`` in the same clone                                \-              LOCK PASS
125     ci trial at d5360f2, ``.ci/run`` with an empty HOME and           8 min 22 s      11 of 11 steps
        environment
======  ================================================================  ==============  ======================================

Run 123 began with ``DISK SPACE PASS: 122.2 GB free in
/var/cache/kajaani/rel123_build, 30.6 GB needed (24.5 GB peak x 1.25)``.
Its build folder, sampled every minute, grew to 6.31 GB at its end. That
figure holds the 1.19 GB that run 124 wrote into the same folder while run
123 ran, so make signoff alone reached about 5.12 GB. The figure of the
check (24.5 GB, the peak of releases 1.0 to 1.6 in run 102) is kept, with
about 19 GB to spare.

The recipe ended with the summary that the README gives as the expected
result::

    make signoff: sign-off runs failed: none
    make signoff: targets failed: none

In all, 74 damaged cases were rejected (68 named one by one, 6 in the
summary of the hand-off check) and none passed, and the three cases of the
free-space check failed as they must.

The synthesized netlist, the routed DEF and netlist and the abstract of
1.7 equal those of layout run 118 byte for byte, and its SPEF differs only
in its date line, so the figures of runs 118 to 122 are those of the
release. Of the 121 figures of sign-off, only the bench's simulation time
differs (16.394 s against 17.466 s). The picture of run 123 differs from
``doc/images/release_1_7.png`` in no pixel.

2. Sign-off
===========

Run 123 gave ``SIGNOFF PASS kajaani_txp_1_7: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record``. With ``--record`` the
record check is not judged. Run 123 added the row of 1.7 to
``signoff.csv`` and left the rows of 1.0 to 1.6 and of the rehearsal
unchanged. The following excerpt is sign-off's line of figures for 1.7::

    figures: bench_core_cycles_per_line=2 bench_half_cycles_per_fetch=1
    bench_half_cycles_per_fetch_sparse=1.984
    bench_combined_core_cycles_per_line=2.133
    bench_combined_polls_per_16_slots=15 bench_combined_half_cycles_per_fetch=1
    bench_displaced_revisits=0 synth_cells=28406 die_area_um2=20806
    core_area_um2=19578 cell_area_um2=4333.2 wire_length_um=3.0269e+05
    power_mw=38.411 period_ns=1.25 setup_slack_ns=0.074287
    hold_slack_ns=0.010723 timed_endpoints=20524 exceptions=16
    excepted_endpoints=212 max_delays_ns=1.25
    SIGNOFF PASS kajaani_txp_1_7: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Run 124 judged 1.7 with the release bars against the row that run 123
wrote: 29 checks passed (record 22 of 22), nothing open. It was started in
the same clone while run 123 ran its function checks, after the sign-off of
1.7 had written its row, into an output folder of its own, and read no file
that those checks write. ``signoff lock`` in the same clone passed (14
locked files unchanged, no pending row off the locked list).

3. Own checks of 1.7
====================

Every target of ``CHECKS_1_7_ALL`` and ``FUNCTION_CHECKS_1_7`` passed in
run 123, with the verdicts of runs 121 and 122 (``layout_1_7.rst``,
sections 7, 8 and 10): equivalence of both netlists with the RTL of 1.7 and
the netlist of 1.6 rejected, scan, four-state, SLVT share, the crossing
report of 1.7 with its four cases at both corners, insertion delays and
skew within the limits, post-route sessions, hold cells, feed points, IR
estimate, spare check, the utilization figure (60.02%), power by group,
the hand-off and its views, the abstract equal to 1.5's and to its released
hash, the port slack beside 1.5, the path groups, correlation, the picture,
the bench at 16 and 8 lanes, the four runs of the repairs failing on 1.6,
the mutant and coverage comparison with the own runs of mutants 13 and 100,
and the model comparison, with each damaged case rejected.

4. Continuous integration
=========================

``make ci`` runs on 1.7 alone: the sign-off's lock, design, bench, coverage
and mutant checks of 1.7, the flow of 1.7 through global placement with
its early sign-off, equivalence of the placed netlist, its outline and
feed points with two damaged cases, SLVT share, scan chains and four-state
reset check with their cases, the wide macro's model comparison, and
``held_port`` on the RTL of 1.7 and on that of 1.6, where it must fail. Run
125 ran ``.ci/run`` in a fresh clone of d5360f2 with an empty HOME and
environment, beside the first nine minutes of run 123: 11 of 11 steps passed in 8 min 22 s
(``ci: 11 passed, 0 failed``).
