==========================
Release 1.3 (runs 47, 48)
==========================

1. Runs
=======

Release 1.3 is commit 97a85f4 (tag v1.3 where the tags are copied), the
1 GHz grade of the RTL of 1.1 in the abstract of 1.1, signed off on the
testbench of 1.1 with ``grade/tb.patch`` applied on top of it
(``bench_1_3.rst``). At that commit the grade's design file lists the
amended testbench, the six pending rows of the grade are gone, the three
broken designs of run 43 are faults of the grade's configuration, and the
probe of the locked testbench has left ``make signoff`` and ``make ci``
(``grade_1_3.rst``, section 7).

The following table gives the runs, all in fresh clones of 97a85f4 with an
empty build folder, on 8 threads and 8 sign-off jobs.

======  ================================================================  ==========  ======================================
Run     What                                                              Time        Verdict
======  ================================================================  ==========  ======================================
47      ``make signoff SIGNOFF_FLAGS=--record``: 1.0 to 1.2 rebuilt and   64 min 44   PASS for all four, 28, 29, 29 and 30
        checked against their hashes, 1.3 laid out, four configurations   s           checks; every own check passed
        signed off, then every own check
48      ``signoff run signoff/kajaani_txp_1_3.toml --release`` in the     12 min 1 s  PASS with the release bars, 31 checks
        clone of run 47
\-      ``signoff lock`` in the same clone                                \-          LOCK PASS
49      ci trial, ``.ci/run`` with an empty HOME and environment          7 min 45 s  14 of 14 steps
======  ================================================================  ==========  ======================================

Run 47 passed ``RELEASE 1.0 PASS``, ``RELEASE 1.1 PASS`` and ``RELEASE 1.2
PASS``, and each altered hash file was rejected. It left
``runs/signoff.csv`` unchanged, so the figures of 1.0 to 1.2 are those of
run 29 and the grade's those of runs 37 and 39. The routed DEF and
netlist of 1.3 equal those of the build of runs 40 to 45 byte for byte,
and the picture differs from ``doc/images/release_1_3.png`` in no pixel.

2. Sign-off
===========

The following lines are the verdicts of runs 47 and 48.

::

    SIGNOFF PASS kajaani_txp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kajaani_txp_1_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kajaani_txp_1_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kajaani_txp_1_3: 30 passed; not applicable: antenna, rebuilt, levels, record

    PASS  faults       3 of 3 items passed, 102 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS kajaani_txp_1_3: 31 passed; not applicable: antenna, rebuilt, levels

    pass files: 0 of 14 locked files are missing or changed
    pass pending: 0 pending rows are not on the locked list
    LOCK PASS

The checks of the function, which run 39 left open, gave the following in
run 47 at clk_core 1.0 ns.

===========  ================  ==============================================================
Check        Time              Result
===========  ================  ==============================================================
bench        369 s             12 of 12 runs, with the clock, reset and dut items (16 of 16)
gatesim      491 s             24 of 24 (12 runs on the synthesized and the final netlist)
coverage     373 s             lines 99.692% (647 of 649), branches 98.502% (263 of 267)
mutants      624 s             29 of 30 caught (2 set aside), control 19 of 20
faults       106 s             3 of 3 caught, each by its bench run with its message
goals        \-                period_ns 1, polls 15 of 16, core cycles per line 2, clk_half
                               cycles per fetch 1, die area 31,655 um2
===========  ================  ==============================================================

The following table gives the faults and the first failure of each.

===================  ===============  =============  ============================================
Fault                Run              Core cycle     Message
===================  ===============  =============  ============================================
ring_gate_removed    reset_transfer   45,879         ring_out_valid high in ring reset
first_walk_skipped   counterexamples  17,898         held read: the poll of line 5 came later
                                                     than 2^4 = 16 walks
lost_line_pending    counterexamples  280,674        LOST_LINE 08 differs from the line counted
                                                     as timed out
===================  ===============  =============  ============================================

Every other figure of the grade equals that of run 35: setup at SS
+47.5 ps (shift +716.9 ps), hold at SS, TT and FF +10.4, +7.0 and +3.7 ps
in both modes, power 49.899 mW, IR drop 1.021% (VDD) and 0.967% (VSS),
cell area 4,455.7 um2, 29,525 cells synthesized.

3. Own checks of 1.3
====================

Run 47 ran every own check of the grade, and every damaged case of the
project was rejected (64, against 63 in run 39: the probe's case left and
the two below joined). The following are the checks that changed with
the amended testbench.

``make grade_bench_cases_1_3`` rebuilt the amended testbench on a copy with
ring_gate_removed and rejected it::

    FAIL  reset_transfer: BENCH FAIL core cycle 45879, ring cycle 4583: ring_out_valid high in ring reset
    rejected as expected: ring_gate_removed

``make grade_mutants_1_3`` compared the grade's ``mutants.csv`` with that
of 1.1 at 1.25 ns in run 39, mutant by mutant. The script's column
"trial" is the sign-off run here. The four mutants not caught are those of
run 39::

    15  all      set aside  set aside  rtl/txp_sram_128x64.sv:15: u_pend_act.address[6] inverted at pin addr_in ...
    18  all      survived   survived   rtl/txp_fetch_arb.sv:100: bit 1 of 'found[2*node] ? index[2*node] : ...
    23  all      set aside  set aside  rtl/txp_lane.sv:131: 'activate | resize' stuck at 1 ...
   108  control  survived   survived   rtl/txp_slot_arb.sv:219: u_slot_arb.any_grant inverted ...
    MUTANT COMPARISON PASS: 48 mutants caught in run 39 all caught, coverage at least run 39's
    rejected as expected: mutant 0 turned to survived

The other own checks gave the figures of run 39: equivalence EQUIVALENT,
scan shift 16 chains of 4,638 flip-flops, four-state PASS, crossing
reports at SS and FF, SLVT 7.3% of 32,266 cells, 420 hold cells of
27.12 um2, power breakdown equal to sign-off's 49.90 mW, views within
0.55 ps of flat timing in both modes at SS, TT and FF, and the abstract
equal to 1.0's.

4. Continuous integration
=========================

Run 49 is ``.ci/run`` in a fresh clone of 97a85f4 with an empty HOME and
otherwise empty environment, which passed 14 of 14 steps in 7 min 45 s.
The step ``grade_bench_ci_1_3`` in place of the probe builds the amended
testbench and runs reset_transfer at 1.0 ns::

    PASS  reset_transfer at 1.0 ns
    grade_bench: PASS, 1 runs at 1.0 ns
    ci: 14 passed, 0 failed

5. Unchecked
============

Capture mode is not signed off, as in 1.0 to 1.2. The release bars were not
run again on 1.0 to 1.2 at this commit. The grade's testbench keeps the
weaknesses of ``bench_1_3.rst``, section 8: the leave-one-out of the whole
of F3 does not fail at 1.0 ns, the sweep's constant of 258 cycles is one
edge early and the testbench does not show by itself that the sweep met
both outcomes, nine clk_ring cycles an access is a bound, and gate
simulation at eight lanes was not run.
