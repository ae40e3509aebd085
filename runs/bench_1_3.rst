======================================================
Testbench amendment of the 1 GHz grade (runs 41 to 46)
======================================================

1. Candidate
============

The locked testbench of 1.1, which the grade also runs (``tb/`` with
``eco/tb.patch``), fails reset_transfer and counterexamples at clk_core
1.0 ns for three faults of its own (``runs/grade_1_3.rst``, section 7). The
amendment is a third patch, ``grade/tb.patch``, applied with ``patch -p1
-F0`` on top of the other two for the grade only. ``make grade_tb_sources``
builds the amended copy in ``build/grade/src``. The candidate of 65b15f4
was accepted as written and is now a locked file at the same path. From
97a85f4 the grade's design file lists the testbench that it gives, so the
grade's bench, gate simulation, coverage and mutant checks run it, and the
broken designs of section 4 are faults of the grade's configuration
(``release_1_3.rst``). ``tb/``, ``eco/`` and the configurations of 1.0 to
1.2 do not use it, and 1.0 to 1.2 keep the testbench that signed them off.

The patch has 888 lines and 32 hunks in four files (512 lines added and
70 removed): the top level, the ring master, the host model and the
reference model. Every change carries a comment with its reason and its
section of the specification.

2. Faults, causes and fixes
===========================

F1, the race at the ring reset
------------------------------

The ring master sampled ring_out_valid on the falling clk_ring edge with a
plain edge-triggered block. The bench's core-timed ring reset fell at
47,951.2 ns on that edge. The master saw rst_ring_n at once, while the ring
node gates ring_out_valid with its synchronized reset, which falls only
after the nonblocking updates, so the verdict depended on evaluation order.

The master now takes the design's outputs and its reset views through a
clocking block with an input skew of #1step on the falling edge, and its
process is triggered by the clocking event. A process on the plain edge
read the previous edge's sample in the simulator, so the event matters.
Each reset is driven by one function that records the time of the change.
The reset models and the phase block take a reset's level from before the
current time step, so a release on a clock edge counts as after that edge.
The model then never leaves reset before the design, and a design that
takes the release at that edge leaves one ring cycle earlier, which no
check can tell apart (specification, section 3.2).

The bench counts the coincidences that it meets: each reset's assertion and
release on a rising and on a falling clk_ring edge, and clk_core edges on
the falling clk_ring edge at which the master samples. Edge times are
computed from the clock processes, so the count does not depend on the
order of evaluation either. At 1.0 and 1.25 ns the bench's own resets met
only falling edges, so reset_transfer gets a last step with sixteen resets
placed on clk_ring edges of each kind, with an access on its way, that
avoid clk_core edges by 2 ps. ``+reset_nudge_ps=N`` moves the placed resets
by N ps. The simulator scales ``$realtime`` inside a product by whole time
units, so the time is read into a variable before it is converted to
picoseconds.

F2, waits in cycles
-------------------

The bench waited 3,000 core cycles for a held line. Section 2.9 polls a
line with divider d in walks that are multiples of 2^d. At 1.0 ns the swap
of step 1 (b) fell just past a sixteenth walk, and the next poll of line 5
came 4,290 cycles later.

Every wait for a poll now counts walks from line 0's polls, as the
registers test does. It starts once the line's previous read is back, and
fails with "the poll of line L came later than 2^d = N walks" when more
than 2^d walks pass. Walks are counted only while line 0 is enabled with
divider 0 and not held by the test. The old cycle limit stays as a guard
against a hang, lengthened by 2^d + 2 walks. Step 1 (b) repeats its swap
four times. The first falls where it falls and its poll of line 5 marks a
multiple of 16. The others are sent just after line 0's poll in the walk
before walk phases 1, 6 and 11, and the step fails unless the held poll
after the swap aimed at phase 1 comes exactly 16 walks after the swap was
sent. The held-read windows of steps 4 and 5 and the command limit of steps
7 to 10 are counted in clk_ring cycles, nine for each register access
(the ring master's four cycles between takes, three for a refused frame
and its retry, two for the frame to reach the node and return), for five,
three and eight accesses.

F3, LOST_LINE with several lines maybe lost
-------------------------------------------

The host model marks LOST_LINE unsure only for a line that it knows to be
lost. At the end of counterexamples, after a swap with every line in
flight, up to 70 lines were three to four tick periods old at once, and the
design timed out 73 of them (section 6). LOST_LINE moved, and the bench
kept its old value.

The final step now runs with TICK at 0xFFFF, so that no line times out
while every line is in flight. A line that may have timed out and then
completes late becomes a candidate, and the next counter check decides it
against the previous one. Its number is accepted in LOST_LINE only if, since
the previous check, TIMEOUT and LATE each moved by one past their sure
counts and STALE did not move for it. If neither moved, LOST_LINE must keep
its value. Any other reading fails with "LOST_LINE ... differs from the line
counted as timed out". With the decision, the counters' ranges close again.

No run met the one case that separates a time-out written on the pending
cycle from one written on commit. A completion accepted at the edge after
the visit that would time its read out wins (section 2.8). The last step of
counterexamples therefore restarts the tick with a TICK write of 256,
predicts the fourth visit of a held read from the edge that took the write,
and releases the read at every cycle from 10 before to 10 after the
prediction, for lines 8 and 9, since beats are accepted only at slot edges.
The counterexamples run grows from about 228,000 to 325,000 core cycles at
1.0 ns, and its watchdog from 400,000 to 560,000.

Step 1 (b) and its late beat
----------------------------

The note that line 5 was polled again before the late completion could be
sent is a failure now (section 2.8).

3. Evidence (run 41)
====================

Run 41 is ``make grade_trials`` in this checkout with the files of 65b15f4 and the final
views of 1.1 and the grade built by ``make final_1_1 final_1_3`` (2 min
14 s). Each sign-off run has a configuration of its own
(``tests/bench_1_3/trial_configs.py``) and its own output folder, at
``-j 6``. The runs at eight lanes and the nudged runs go through the
amended copy's ``run_bench.sh`` with ``BENCH_LANES`` and
``+period_ns``. These are trials and not sign-off.

The following table gives the runs of each trial and the coincidences that
they met, summed over the runs (``make grade_trial_summary``). A reset's
four figures count its assertions on rising and on falling clk_ring edges,
then its releases on rising and on falling edges. The last column counts
clk_core edges on the falling clk_ring edge at which the master samples.

=======  ========  ======  =======  ================  ================  ===========
Period   Netlist   Lanes   Passed   rst_ring_n        rst_core_n        clk_core
ns                         runs     edges             edges             on sample
=======  ========  ======  =======  ================  ================  ===========
0.9      RTL       16      12       4, 4, 4, 4        4, 4, 4, 4        3,753
0.9      synth     16      12       16, 16, 16, 16    16, 16, 16, 16    15,012
0.9      final     16      12       16, 16, 16, 16    16, 16, 16, 16    15,012
0.9      RTL       8       12       4, 4, 4, 4        4, 4, 4, 4        3,950
1.0      RTL       16      12       4, 5, 4, 4        4, 4, 4, 5        3,493
1.0      synth     16      12       16, 20, 16, 16    16, 16, 16, 20    13,968
1.0      final     16      12       16, 20, 16, 16    16, 16, 16, 20    13,968
1.0      RTL       8       12       4, 5, 4, 4        4, 4, 4, 5        3,675
1.1      RTL       16      12       4, 4, 4, 4        4, 4, 4, 4        36,060
1.1      synth     16      12       16, 16, 16, 16    16, 16, 16, 16    144,404
1.1      final     16      12       16, 16, 16, 16    16, 16, 16, 16    144,404
1.1      RTL       8       12       4, 4, 4, 4        4, 4, 4, 4        38,198
1.25     RTL       16      12       4, 4, 4, 4        4, 4, 4, 4        1,522
1.25     synth     16      12       16, 16, 16, 16    16, 16, 16, 16    6,084
1.25     final     16      12       16, 16, 16, 16    16, 16, 16, 16    6,084
1.25     RTL       8       12       4, 4, 4, 4        4, 4, 4, 4        1,610
=======  ========  ======  =======  ================  ================  ===========

Gate simulation runs every run from three random starts and from all ones,
so its counts are four times the RTL's. The bench at 1.25 ns is that of the
RTL of 1.1 with the netlists of 1.1, the others the grade's. reset_transfer
with ``+reset_nudge_ps=-1`` and ``+1`` passed at all four periods on the
RTL. Its placed coincidences then read zero, and the two at 1.0 ns are the
bench's own resets. Sign-off's bench and gate simulation took 240 to 275 s
a period.

Coverage and mutants ran at 1.25 ns (RTL of 1.1) and at 1.0 ns on the same
draw as run 39 (290 and 295 s). ``make grade_trial_mutants`` compares them
mutant by mutant with run 39's ``mutants.csv`` of the 1.1 configuration
(``tests/bench_1_3/mutants_run39.csv``). The following table gives the
result.

=============================  ==============  ==============  ==============
Figure                         Run 39, 1.25    Trial, 1.25     Trial, 1.0
=============================  ==============  ==============  ==============
mutants caught (all)           29 of 30        29 of 30        29 of 30
mutants caught (control)       19 of 20        19 of 20        19 of 20
run 39's caught, caught here   48 of 48        48 of 48        48 of 48
survivors                      18, 108         18, 108         18, 108
line coverage                  99.692%         99.692%         99.692%
branch coverage                98.502%         98.502%         98.502%
=============================  ==============  ==============  ==============

Step 1 (b) logged where each swap landed (``+verbose``, run 41's bench
at 16 lanes). The aimed phases 1, 6 and 11 gave the held poll 16, 11 and
6 walks after the swap was sent at every period, and the unaimed first
swap 15, 20, 8 and 13 walks at 0.9, 1.0, 1.1 and 1.25 ns. The longest pair
of commands in steps 7 to 10 took 434, 430, 383 and 337 cycles against
limits of 801, 721, 656 and 577.

4. Leave-one-out and broken designs (runs 42 and 43)
====================================================

Run 42 is ``make grade_leave_one_out``: the amendment with one part taken
out (``tests/bench_1_3/without_f1.patch`` to ``without_f3.patch``), all
twelve runs at 16 lanes, at 1.0 ns as asked and at the other trial periods
for comparison. The following table gives the result of each. The target
fails, because the amendment without F3 passes at 1.0 ns.

=========  ======================  ===============  ============================================
Taken out  Fails at                Run              First failure
=========  ======================  ===============  ============================================
F1         1.0 ns                  reset_transfer   ring_out_valid high in ring reset, at core
                                                    cycle 47,951 (the race of the locked bench)
F2         1.0 ns                  counterexamples  line 5 was not requested within 3000 cycles,
                                                    at core cycle 16,506
F3         1.25 ns, not at 1.0 ns  counterexamples  register 14 (LOST_LINE) reads 0065,
                                                    expected 002e, at core cycle 227,526
F3's rule  0.9, 1.0, 1.1 and       counterexamples  register 14 (LOST_LINE) reads 0008,
           1.25 ns                                  expected 0083, at core cycle 276,480
                                                    (at 1.0 ns)
=========  ======================  ===============  ============================================

Without F3 the final step keeps TICK at 300, and whether a possibly timed
out line times out there depends on the walk phase at the swap, which the
repeated swaps of F2 moved. Run with the seeds 1 to 6 of counterexamples,
the copy without F3 failed on LOST_LINE at 1.25 ns with seeds 1, 3, 4 and 6
and at 0.9 ns with seeds 4 and 5, and passed at 1.0 and 1.1 ns with all six.
The need of F3 is shown by the trace of section 6 and by these failures,
not by the leave-one-out at 1.0 ns that the plan asks for, so
``make grade_leave_one_out`` fails on it and the miss stays listed. A
fourth copy, ``without_f3_rule.patch``, takes out only the LOST_LINE rule and
TICK at 0xFFFF, and keeps the sweep of the last step, which was added for
F3's broken design. It fails counterexamples at 1.0 ns in that sweep
(register 14 reads 0008, expected 0083, at core cycle 276,480), because
the design times out most of the swept reads after they became possibly
lost, so the rule itself is needed at 1.0 ns.

Run 43 is ``make grade_broken_designs``: each broken design of
``tests/cases/bench_1_3`` on a copy of the amended sources at 1.0 ns,
rejected only when the first failing run fails first with the amended
check's message. The following table gives the run, the step and the
message.

======================  ===============  ==============================  ==========================================
Broken design           Run              Step                            Message
======================  ===============  ==============================  ==========================================
(none, the control)     all pass         \-                              \-
ring_gate_removed       reset_transfer   the ring resets during writes   ring_out_valid high in ring reset
                                         (ring cycle 4,583)
first_walk_skipped      counterexamples  1 (b), the first swap           held read: the poll of line 5 came later
                                                                         than 2^4 = 16 walks
lost_line_pending       counterexamples  a completion at the edge of     LOST_LINE 08 differs from the line
                                         its time-out                    counted as timed out, with TIMEOUT and
                                                                         LATE 0 past their sure counts
======================  ===============  ==============================  ==========================================

The same broken designs on the locked testbench at 1.25 ns: ring_gate_removed
fails reset_transfer with the same message, first_walk_skipped fails step
1 (b) with "line 5 was not requested within 3000 cycles", and
lost_line_pending passes every run. The locked bench meets the completion at
the visit's edge six times at 1.0 ns, but reads LOST_LINE there as unsure.
Each patch begins with the words "deliberate test bug" and applies with -F0
before ``eco/rtl.patch``, so that it can become a fault entry of the grade's
configuration.

5. Repeated in a fresh clone (run 45)
=====================================

Run 45 is ``make final_1_1 final_1_3`` (2 min 15 s) and ``make
grade_candidate`` (61 min 10 s) in a fresh clone of 0a03634 with ``build``
empty. The trial summary equals run 41's line for line, every mutant has
the same verdict as in run 41 at 1.25 and 1.0 ns, the damaged inputs of the
summary and comparison scripts are rejected, the leave-one-out gives the
table of section 4 at every period, and the three broken designs are
rejected with the messages of section 4 while the control passes. The
target ends with "candidate evidence failed: grade_leave_one_out", because
the amendment without the whole of F3 passes at 1.0 ns.

6. The LOST_LINE trace (run 44)
===============================

Run 44 traced the end of counterexamples at 1.0 ns on the locked testbench
with only its waits raised to 5,000 cycles (the wait hunks of
``tests/bench_1_3/probe.patch``), built in a throwaway copy with displays on
the poll scheduler. Line 39 was issued at core cycle 243,990 in the final
step, its age advanced at the walks of 244,259, 244,559 and 244,859, and it
timed out at the visit of the last, committed at 244,900.5 ns, two cycles
before its completion was accepted and counted late. The lines of the log
are these:

.. code-block:: text

   [224327] read TIMEOUT 2371, expected 767 to 3376
   [224387] read LOST_LINE 003c, expected 003c (unsure)
   [243617] A swap with every line in flight makes every completion stale
   [243993] request for line 39, in flight 0, held 0, lost 0
   [244864] host: line 39 maybe lost, age 871, period 300, 40 lines maybe lost now
   [244900] timeout_pending line 39 clear 0 commit 1 TIMEOUT 2443 LOST_LINE 26
   [244902] beat of line 39 accepted, in flight 1, lost 0
   [245939] read TIMEOUT 2444, expected 767 to 3495
   [246059] read LOST_LINE 0027, expected 003c
   BENCH FAIL core cycle 246059, ring cycle 24581: register 14 reads 0027, expected 003c (mask ffff)

TIMEOUT went from 2,371 before the step to 2,444 after it, 73 time-outs
(lines 107 to 139 and 0 to 39), and line 39's took it from 2,443 to 2,444
and LOST_LINE from 0x26 to 0x27. Every one of them completed after its
time-out, 909 to 1,149 cycles after issue, inside the host model's range of
868 to 1,232 cycles in which a read may have timed out. The design is
inside section 2.8.

7. Delay from a TICK write to the first age walk (run 46)
=========================================================

The last step of counterexamples writes TICK = 0 and then TICK = 256, and
predicts the fourth visit of a held read from the clk_ring edge that took
the second write. Its constant of 258 core cycles from that edge to the
first age walk carries no derivation in the testbench. The path through the RTL is the
following, with edges counted as clk_core edges after the take edge E, so
that edge 1 is the first clk_core edge after it.

=========  =================================================  ======  =======================
Edge       Stage                                              Cycles  Section
=========  =================================================  ======  =======================
E          ring node takes the frame and raises its request   \-      specification 2.10
1, 2       two synchronizer stages, request seen in clk_core  2       specification 2.10, 15.3
3          access captured on the core side                   1       RTL only
4          TICK loaded, acknowledge raised                    1       interface sheet 5.2
5          tick limit reloaded as TICK - 1                    \-      specification 2.8
259        tick counter reaches the limit                     255     specification 2.8
260        age walk starts at line 0                          1       specification 2.8, 15.2
260 + L    line L visited                                     L       specification 2.8
262 + L    time-out committed                                 2       specification 2.8, 15.2
=========  =================================================  ======  =======================

Every stage after edge 1 is a fixed count of core cycles, independent of
the period and of the poll walk. A TICK write does not clear the tick
counter, so the restart rests on the zero write before it, which holds the
counter at 0 and lets any running walk end first. Later walks follow
every 256 cycles, so line L is visited at 260 + L + 256k. The clock phase
decides only which clk_core edge is edge 1. In the testbench clk_ring has
a period of 10.01 ns and never meets a clk_core edge at 1.0 ns. In silicon
the first synchronizer stage can miss edge 1, and the walk then starts at
edge 261.

The testbench counts from the last clk_core edge at or before E, found by
rounding the time since E to whole periods. From that base the walk starts
at 260, so the constant of 258 puts the predicted visit one edge before the
real one, and 259 would hit it. It is therefore neither a derived count
nor a bound. The host model accepts a released beat 1 to 3 edges after
its release, so that the sweep of -10 to +10 cycles still spans the visit
edge and the edge after it.

Run 46 (``make grade_lead_trace``) rebuilds the amended testbench with the
displays of ``tests/bench_1_3/lead_trace.patch`` and runs counterexamples
at 0.9, 1.0 and 1.25 ns. ``tests/bench_1_3/lead_trace.py`` reads each log.
The copy is a trace only and never the project's testbench. In all 126
TICK writes the walk started at edge 260. The following table gives the
acceptance of the 42 released beats at each period against the visit edge.

========  ==========================  ======  ==========  ==========  =====  ===========
clk_core  Walk start minus the        Before  At the      At the      Later  Walk
ns        testbench's base (writes)   visit   visit edge  next edge          missed
========  ==========================  ======  ==========  ==========  =====  ===========
0.9       2 (29), 3 (13)              17      3           1           19     2
1.0       2 (41), 1 (1)               18      4           2           18     0
1.25      2 (42)                      19      2           2           19     0
========  ==========================  ======  ==========  ==========  =====  ===========

So the sweep met both outcomes at every period: beats at the visit edge or
the edge after it win, and later ones time the read out. The base is off
by one edge at some phases. At 1.0 ns that happened once, when edge 1
followed E by 5 ps. At 0.9 ns the rounding puts it one edge early whenever
edge 1 follows E by more than about 615 ps (13 writes). Two writes at
0.9 ns released their beat one walk late, because the design ages a read
from its hand-over to the host port and the testbench from the host's
acceptance. Those reads timed out, as the testbench expects. A clk_ring
edge on a clk_core edge, possible at 1.25 ns, did not occur, and 1.1 ns
was not traced.

8. Not run and limits
=====================

- The trials are not sign-off. The grade's sign-off on the amended
  testbench is run 47 (``release_1_3.rst``).
- Gate simulation at eight lanes, since the netlists are built at 16.
- Seeds other than those of the design description, apart from the
  leave-one-out of F3 in section 4.
- Walks are not counted while line 0 is held, as in the steps where every
  line is held at once. Those waits keep the cycle guard alone.
- The access time of nine clk_ring cycles is a bound from the ring
  master's pacing, not a figure of the specification. The windows of
  steps 4 and 5 are shorter than before at 1.25 ns (361 and 217 cycles
  against 600 and 700), and the command limit of steps 7 to 10 is 577
  against 600.
- The sweep of the last step predicts the visit with a constant of 258
  cycles that lies two edges short of the walk start, and it does not show
  by itself that it met both outcomes. The trace copy of section 7 shows
  that it did at 0.9, 1.0 and 1.25 ns, and lost_line_pending is rejected
  only where the edge after the visit is met.
- The leave-one-out of the whole of F3 does not fail at 1.0 ns
  (section 4); only its LOST_LINE rule taken out alone does.
