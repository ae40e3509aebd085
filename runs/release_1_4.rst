==============================
Release 1.4 (runs 65 to 67)
==============================

1. Runs
=======

Release 1.4 is commit 3fa3803, the function of 1.1 with each index table in
one fakeram7_256x256 and 352 spare cells, laid out at 1.25 ns inside the
abstract of 1.1 (``layout_1_4.rst``), with the metal-only rehearsal of its
ID revision beside it. The following table gives the runs, each in a fresh
clone of 3fa3803 with an empty build folder, on 8 threads and 8 sign-off
jobs.

======  ================================================================  ==========  ======================================
Run     What                                                              Time        Verdict
======  ================================================================  ==========  ======================================
65      ``make signoff SIGNOFF_FLAGS=--record``: 1.0 to 1.3 rebuilt and   78 min 52   PASS for all six, 28, 29, 29, 30,
        checked against their hashes, 1.4 and its rehearsal laid out,     s, then 41  29 and 29 checks; every own check
        six configurations signed off, then every own check               min 0 s     passed but insertion_1_4
66      ``signoff run signoff/kajaani_txp_1_4.toml --release`` in the     15 min 2 s  PASS with the release bars, 30 checks
        clone of run 65
\-      ``signoff lock`` in the same clone                                \-          LOCK PASS
67      ci trial, ``.ci/run`` with an empty HOME and environment          8 min 23 s  15 of 15 steps
======  ================================================================  ==========  ======================================

Run 65 passed ``RELEASE 1.0 PASS``, ``RELEASE 1.1 PASS``, ``RELEASE 1.2
PASS`` and the new ``RELEASE 1.3 PASS`` (``runs/release_1_3.sha256``, from
the release build of 1.3 in run 47), and each altered hash file was
rejected. The routed DEF, netlist and SPEF (without its date line) of 1.4
and the rehearsed DEF equal those of the build of runs 62 to 64 byte for
byte, so the figures of runs 63 and 64 are those of the release.

The recipe of run 65 stopped after the sign-off runs and the own checks of
1.0 to 1.2, when the disk filled with build folders of earlier sessions: the
simulator's build of the change testbench ended with "cannot write PCH
file: No space left on device". The sign-off runs had passed before it.
After the old folders were removed, the remaining steps of the recipe (the
change testbenches, the own checks of 1.3 and of 1.4) ran in the same clone
with the same make variables (41 min 0 s). So run 65 is one clone and one
build, but not one uninterrupted ``make signoff``.

2. Sign-off
===========

The following table gives the verdict of each configuration in run 65.

=======================  ======================  ==========================================
Configuration            Verdict                 Checks
=======================  ======================  ==========================================
kajaani_txp (1.0)        SIGNOFF PASS            28 passed
kajaani_txp_1_1          SIGNOFF PASS            29 passed
kajaani_txp_1_2          SIGNOFF PASS            29 passed
kajaani_txp_1_3          SIGNOFF PASS            30 passed (three faults caught)
kajaani_txp_1_4          SIGNOFF PASS            29 passed
kajaani_txp_1_4_metal    SIGNOFF PASS            29 passed, never released
=======================  ======================  ==========================================

Run 66 judged 1.4 with the release bars and its record row: 30 checks
passed (record included), nothing open. The figures of 1.4 and of the
rehearsal are those of run 63 (``layout_1_4.rst``, section 6): setup +41.6
ps at SS in the functional mode, hold +4.6 ps at FF, 38.44 mW at the
workload, 4,319.4 um2 of cells with the spares, 15 polls in 16 slots, and
for the rehearsal no cell added, removed, resized or moved and nine nets
rerouted.

3. Own checks
=============

Every own check of 1.0 to 1.4 passed, and every damaged case was rejected,
except ``make insertion_1_4``: clk_core -8.3/-6.1 ps, clk_quarter -6.0/-6.0
ps and clk_ring +10.6/+5.5 ps against 1.1 at SS/FF, over the 5 ps bound,
while clk_half keeps +1.5/-4.4 ps (``layout_1_4.rst``, section 4). It stays
in ``make signoff`` as a listed miss. The following table gives the own
checks of 1.4 in run 65.

=======================================  ===============================================================
Check                                    Result
=======================================  ===============================================================
model comparison                         200,000 cycles, 0 mismatches; OR-write model rejected
RTL of 1.4 against 1.1 (16 lanes)        equivalent; halves swapped rejected (exit 1)
netlists against the RTL of 1.4          both equivalent; AND2 turned OR2 rejected in each
bench at 8 lanes                         12 of 12, 4.000 / 1.000 / 7 polls in 16 slots
mutants against run 47                   48 of 48 caught (mutant 31 by its own run, reset_ring)
spare check (final stage)                352 spares as placed, worst register 19.01 um; 6 cases rejected
scan, four-state, crossings, SLVT        pass (16 chains, 4,638 flip-flops)
hold cells                               244 cells, 15.16 um2 (at most 80)
feed list                                equal to signoff/power_sources.toml; moved strap rejected
power by instance, IR estimate           38.44 mW, breakdown equal to sign-off's; 0.956% worst rail
views, abstract                          within 0.90 ps of flat timing; abstract equal to 1.0's
correlation                              every endpoint within 2 ps of sign-off
rehearsal                                metal check, equivalence with its RTL, bench with its patch
insertion delay against 1.1              FAIL, as above
=======================================  ===============================================================

The picture of run 65 differs from ``doc/images/release_1_4.png`` in no
pixel.

4. Hash check
=============

Release 1.4 is checked against its hashes in every ``make signoff``, as
1.0 to 1.3 are (``make release_1_4_check``, ``runs/release_1_4.sha256``).
The hashes were taken from the build folder of run 65, the fresh clone of
3fa3803 built by ``make signoff --record`` and resumed in the same clone
after the disk filled. Every file was written before the stop and not again
on the resume. The following table gives the files.

====================  ===========================================================
Folder                Files
====================  ===========================================================
build/final_1_4       kajaani_txp.def, kajaani_txp.v, kajaani_txp.spef, spares.csv
build/handoff_1_4     kajaani_txp.lef, kajaani_txp.def, kajaani_txp.v,
                      kajaani_txp.spef, kajaani_txp_func.sdc, kajaani_txp_shift.sdc,
                      kajaani_txp_func_SS/TT/FF.lib, kajaani_txp_shift_SS/TT/FF.lib
====================  ===========================================================

Each SPEF is hashed without its ``*DATE`` line. The GDS holds the time of
its writing and is left out. The SPEF and the hand-off views also name the
version of the tool that wrote them, so a tool update changes their hashes.
The DEF's hash is the one that the sign-off reports of runs 65 and 66 list
among their inputs.

The development build in ``build/`` gives the same hashes for all sixteen
files: ``make release_1_4_check`` passes on it, and ``make
release_1_4_cases`` rejects the copy with the last digit of the slow
functional view's hash changed
(``tests/cases/flow/release_1_4_altered.sha256``).
