======================================
Testbench of change 1.1
======================================

1. Change and bench
===================

Change 1.1 lifts the hold that a due revisit or configuration puts on
host_cpl_ready in the slot whose edge grants it, so that a beat is accepted at
that edge and waits one slot. The testbench of release 1.0 stays as it is, and
``eco/tb.patch`` changes a copy of it in ``build/eco/src/tb``. The patched
bench has a parameter LANES (default 16) that it gives to the design, and
states the figures of both sizes. The sign-off's bench check runs it at its
default. ``eco/bench.mk`` builds it at eight lanes with the top parameter set.

2. Runs
=======

The sign-off command was run on the patched copy at commit c1b5e85::

   signoff run signoff/kajaani_txp_1_1.toml --only lock,design,bench,coverage,mutants \
       -j 4 --out build/signoff_bench11

Commit 0ce1259 later changed only the held-read bound of the fetch run, which
evaluates the same at sixteen lanes. The following table gives the make
targets that were run.

=========================  =================================================
Target                     Content
=========================  =================================================
``change_bench_8``         the twelve runs at LANES = 8, on 2 threads
``change_cases``           damaged copies that the bench must reject
=========================  =================================================

3. Results at sixteen lanes
===========================

Every run passed under the sign-off's bench check. The following table gives
the simulation time of each run and the descriptors it checked.

================================  ========  ===========
Run                               CPU s     Descriptors
================================  ========  ===========
workload                          1.74      1,548
traffic, seed 1                   1.04      5,691
traffic, seed 2                   0.96      5,402
lanes                             0.47      550
reads                             0.43      5
fetch                             2.11      5,188
registers                         0.29      4
reset_core                        1.04      1,786
reset_ring                        0.48      2,163
reset_both                        0.83      714
reset_transfer                    0.56      0
counterexamples                   2.50      2,363
================================  ========  ===========

The twelve runs take 12.5 s together, against 9.1 s before the combined
phase and the directed cases were added.

4. Results at eight lanes
=========================

The following table gives the runs of ``make change_bench_8``.

================================  ========  =======
Run                               Wall s    Result
================================  ========  =======
workload                          2.1       pass
traffic, seed 1                   1.5       pass
traffic, seed 2                   1.3       pass
lanes                             0.4       pass
reads                             0.4       pass
fetch                             3.7       pass
registers                         0.2       pass
reset_core                        1.8       pass
reset_ring                        0.5       pass
reset_both                        1.2       pass
reset_transfer                    0.7       pass
counterexamples                   2.3       pass
================================  ========  =======

5. Figures
==========

The workload measures the poll rate alone, the fetch rate alone and both at
once over a dense backlog of sixteen lines. The following table gives the
figures of release 1.0 and of change 1.1 at both sizes.

==================================  ==========  ==========  ==========
Figure                              1.0, 16     1.1, 16     1.1, 8
==================================  ==========  ==========  ==========
core_cycles_per_line                2.000       2.000       4.000
half_cycles_per_fetch               1.000       1.000       1.000
half_cycles_per_fetch_sparse        1.005       1.984       3.948
combined_core_cycles_per_line       2.286       2.133       4.571
combined_polls_per_16_slots         14.000      15.000      7.000
combined_half_cycles_per_fetch      1.000       1.000       1.000
==================================  ==========  ==========  ==========

The combined check now requires at least 15 polls in 16 slots at sixteen
lanes and 7 at eight, where a revisit and a poll take two slots each, and
allows one beat more for a revisit at either end of the window. The window
of 192 slots held 180 beats at sixteen lanes and 84 at eight. A lone revisit
now closes host_cpl_ready at no slot edge at sixteen lanes and at one (the
low half) at eight, where release 1.0 closed one and two. A lone ring-size
command closes no edge at either size.

The sparse fetch figure is not a goal, but it doubled. With one pending queue
a line every fetch needs a revisit, and under completions at full rate the
lifted hold now admits a beat at every revisit's edge, so revisits and beats
alternate. Release 1.0 kept the port closed while revisits were due and gave
the slots to the revisits instead.

6. Directed cases
=================

The fetch run holds every read and makes one line pending by a hint. Its
revisit is granted at cycle 12 after the hint's clk_quarter edge (14 at eight
lanes, the edge of the high half), found from the descriptor, which follows
the grant by six cycles. A beat is then offered from each of 24 cycles around
the grant. The following table gives what the bench checks and what it saw
at sixteen lanes.

==========================================  ===============================================
Case                                        Seen at the ports
==========================================  ===============================================
beat offered in the slot of the grant       accepted at cycle 12, revisit not moved, beat's
                                            descriptor 14 cycles after acceptance as for a
                                            beat alone
beat accepted before the revisit is due     revisit moved by the beat's own slots
every offset                                no edge refused (at eight lanes only the low
                                            half's edge)
dropped beat at the edge before the grant   port closed at cycle 12, revisit not moved, next
                                            beat accepted at cycle 14
activation beside the revisit, 80 trials    revisit at most two slots late, beat never
                                            refused, activation and beat applied
==========================================  ===============================================

A scratch probe bound to the slot arbiter (not part of the bench, which may
not reach inside the design) counted the late-configuration case, a
configuration valid only in the second cycle of the slot whose edge grants it
with a revisit due, twice in the 80 trials of the fetch run at sixteen lanes,
once with the beat accepted at that edge. The same probe saw it 19 times in
the counterexamples run. At eight lanes the trials did not reach it (0), and
the counterexamples run reached it 18 times.

7. Bounded wait
===============

The counterexamples run offers completions at every slot edge with hints at
every clk_quarter edge while commands run back to back and hinted queues fall
due for revisits. The bench fails if no descriptor leaves for 400 cycles while
a queue is pending, because the mutant runs have no assertions. The longest
gap seen was 18 cycles at sixteen lanes and 27 at eight. The probe gave the
following longest waits, in waiting slot edges, against the bounds of the
assertions.

==================  =====  ========  =======  =======
Assertion           Bound  Workload  Fetch    Counter-
                                              examples
==================  =====  ========  =======  =======
a_revisit_bounded   15     3 (5)     2 (3)    7 (11)
a_second_bounded    13     0 (1)     0 (3)    0 (7)
a_config_bounded    11     2 (3)     2 (3)    3 (4)
==================  =====  ========  =======  =======

Figures in parentheses are at eight lanes. No assertion fired, and the bounds
of the RTL patch were not changed.

8. Sign-off
===========

The sign-off run ended::

   PASS  lock         1 of 1 items passed, 0 s
   FAIL  design       13 of 14 items passed, 9 s
           fail bench/parameters: 1 overrides of the design's parameters:
           .../eco/src/tb/txp_tb.sv:84 kajaani_txp #
   PASS  bench        16 of 16 items passed, 94 s
   ERROR mutants      0 of 1 items passed, 94 s
           error run: the bench does not build: %Error-PINNOTFOUND:
           build/eco/src/tb/txp_tb.sv:85:6: Parameter not found: 'LANES'
   PASS  coverage     3 of 3 items passed, 96 s
   SIGNOFF FAIL kajaani_txp_1_1 (not signed off): 3 passed; failed: design, mutants

The design check refuses the LANES pass-through of the bench, and the mutant
check builds the bench against a design without parameters, so it cannot
run. The pass-through is kept. Coverage reached 99.692% of lines (647 of 649)
and 98.502% of branches (263 of 267). The mutant figures of the sign-off were
therefore not measured on the patched bench.

9. Own mutants
==============

The mutant list ``tests/cases/change/mutants.tsv`` holds 31 mutants of the
changed lines: 19 of held_granted and ready_next at both sizes, one of
slot_hold_lift at sixteen lanes and 11 of its eight-lane arm.
``tests/change/own_mutants.py`` builds one bench without assertions per size,
with every mutant behind a selection by plusarg, and runs all twelve runs on
each. It was not run before the end of this session, so no mutant is listed
as killed or surviving yet.

10. Damaged cases
=================

The following table gives the damaged copies and the runs that rejected them.

==============================  =====  ==================================================
Case                            LANES  Failing runs
==============================  =====  ==================================================
``lagging_prediction.patch``    16     workload, traffic 1 and 2, lanes, reads, fetch,
                                       reset_core, reset_ring, reset_both,
                                       counterexamples
``split_revisit.patch``         8      fetch, counterexamples
==============================  =====  ==================================================

``lagging_prediction.patch`` forms the prediction from the slot arbiter's own
hint_waiting and beat_waiting, as finding C1 describes. The runs were built
with assertions. ``split_revisit.patch`` lifts the hold at the edge of the low
half at eight lanes, as finding C3 describes. The fetch run rejects it because
a lone revisit closes no edge (expected one), and the counterexamples run
reads another LOST_LINE than the model expects. The combined figure stays at
7.000 under it, because the beat let in between the halves fills a slot that
would otherwise hold the next beat, so the workload alone does not catch the
split.

11. Open items
==============

* The sign-off's design check refuses the parameter pass-through and its
  mutant check cannot build the bench (section 8), so change 1.1 is not signed
  off by this bench.
* The sparse fetch rate under full completion load fell from 1.005 to 1.984
  clk_half cycles per fetch (section 5). It is not a goal, and the change plan
  does not state it.
* The late-configuration case cannot be told from the ports. The bench checks
  the outcome of every trial, and only the scratch probe showed that the trials
  reach it (section 6), at sixteen lanes and not in the fetch run at eight.
* The exact write time of a beat is seen only through its descriptor. The
  six-cycle bound itself is held by the assertions a_beat_latency and
  a_beat_served.
* The own mutants of section 9 and the sign-off's mutant draw were not run.
* Two make calls that both need the patched copy must not start at once,
  because they race on its content stamp.
