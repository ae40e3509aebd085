======================================
Testbench of change 1.1
======================================

1. Change and bench
===================

Change 1.1 lifts the hold that a due revisit or configuration puts on
host_cpl_ready in the slot whose edge grants it, so that a beat is accepted at
that edge and waits one slot. The testbench of release 1.0 stays as it is, and
``eco/tb.patch`` changes a copy of it in ``build/eco/src/tb``. The patched
bench has a parameter LANES (default 16) and states the figures of both
sizes. It gives LANES to the design only when a run sets the define
TXP_BENCH_LANES, as ``eco/bench.mk`` does. The sign-off command runs the
bench at the design's default, and its design check refused the first form
of the patch, which always passed the parameter::

   fail bench/parameters: 1 overrides of the design's parameters:
   .../eco/src/tb/txp_tb.sv:84 kajaani_txp #

Its mutant check could not build that bench either (PINNOTFOUND, parameter
LANES of the design as Yosys writes it).

2. Runs
=======

The sign-off command ran the patched copy with
``--only lock,design,bench,coverage,mutants`` (section 8). The following
table gives the make targets that were run.

==========================  =================================================
Target                      Content
==========================  =================================================
``change_bench``            the twelve runs at LANES = 16
``change_bench_8``          the twelve runs at LANES = 8
``change_bench_cases``      damaged copies that the bench must reject
``change_mutants``          own mutants of the changed lines at both sizes
==========================  =================================================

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

8.1 Random streams
------------------

The mutant check of the sign-off builds the bench against the RTL as Yosys
reads it, and its run of the fetch test first failed there while the same run
passed on the RTL. The bus models (host, fetch sink, hint driver, ring
master) and the scan_in driver all drew from one generator, and all of them
run at the falling clk_core edge. The language leaves their order open, and
Verilator chooses it from the whole netlist. Built against the RTL, the fetch
sink drew before the host model, and built against the Yosys reading, after
it, so every model got other numbers from the first cycle on. The first
difference at the ports was the junk half of the first completion beat at
core cycle 60535 (tag 00, data bits 63:0 5eca0000_29500000 against
28d10000_94780000).

Each model now draws from a stream of its own, seeded from the run's
generator, and the test sequence keeps the shared one. With the streams
separated, a trace of every request, completion, host_cpl_ready, descriptor,
hint and ring frame of the fetch run (550,562 lines) was identical in both
builds, so the two readings of the RTL behave the same.

8.2 Time-outs in the slot counts
--------------------------------

The different stimulus exposed a gap of the reference model. The fetch run
holds every read through the slot counts, which now also take the lone
configuration and the beats beside a revisit and last about 34,000 cycles.
That is more than four age periods at the reset TICK of 4096, so all 255
reads time out. The model takes the last line to pass four age periods as the
last lost line, but the design times out the lines of one age walk in line
order. The following table gives the two runs of the first failure.

===============  ===================================  ===========  ==========
Build            Age walks with time-outs             Design last  Model last
===============  ===================================  ===========  ==========
RTL              286828 (7 to 254), 290924 (0 to 6)   6            6
Yosys reading    290924 (0 to 254)                    254          8
===============  ===================================  ===========  ==========

The shorter hold of the final held-read phase (600 cycles, two age periods
of 300, against 750 in release 1.0) does not touch this window, which is why
it did not change the failure. A TICK of 0xFFFF through the slot counts, put
back to the reset value right after the release of the held reads, kept them
from timing out at sixteen lanes. At eight lanes it failed the fetch run
(TIMEOUT reads 7, expected 90 to 91), because the model ages a read that is
in flight across a TICK change by the new period alone, and some released
beats were still unsent at the change. The reset value is now written only
once every beat that was due by the release has been sent, so that only
young reads are in flight at the change.

8.3 Runs
--------

The sign-off command was run on the final patch with its own output folder::

   signoff run signoff/kajaani_txp_1_1.toml --only lock,design,bench,coverage,mutants \
       -j 8 --out build/signoff_fix7

The following table gives the runs on the way to it. Every run used the
separate streams.

==========================  =========================================================
Slot counts                 Result
==========================  =========================================================
reset TICK                  fetch fails in both readings (LOST_LINE 00fe, expected
                            00dc)
0xFFFF, restored at once    sixteen lanes pass, fetch fails at eight lanes (TIMEOUT)
0xFFFF, restored after the  every check passes at both sizes
beats are sent
==========================  =========================================================

The final run passed lock, design, bench (16 of 16), coverage (lines
99.692%, 647 of 649, branches 98.502%, 263 of 267) and mutants (29 of 30,
96.7%, and 19 of 20 control, 95.0%). Mutants 15 and 23 were set aside by
rule. Mutant 18 (bit 1 of a node of the fetch arbiter's search tree stuck at
0, ``txp_fetch_arb.sv`` line 100) and control mutant 108 (any_grant inverted
in the slot-size logic, ``txp_slot_arb.sv`` line 219) survived. A
round-robin step over the upper pair of every group of four lines was added
for mutant 18, so that every node of the tree's second level chooses its
upper pair, and it does not catch it. Mutant 108 is the survivor of release
1.0 (test plan, section 9). ``make change_bench_8`` passed all twelve runs on
the same patch.

9. Own mutants
==============

The mutant list ``tests/cases/change/mutants.tsv`` holds 31 mutants of the
changed lines: 19 of held_granted and ready_next, one of slot_hold_lift at
sixteen lanes and 11 of its eight-lane arm. Mutant 10 drops slot_hold_lift,
the constant 1 at sixteen lanes, and runs at eight lanes only.
``tests/change/own_mutants.py`` builds one bench without assertions per size,
with every mutant behind a selection by plusarg, and runs all twelve runs on
each. A survivor must be listed with its reason in
``tests/cases/change/survivors.tsv``, and a listed mutant that is killed
fails the run too.

The first run counted mutant 20 as a survivor because the script replaced
its text inside the expression only, where the whole assignment was named,
so that mutant ran unmutated. The script now stops on a mutant that leaves
its line unchanged. The following table gives the runs with the final
bench.

=======  ===========  ======================================================
LANES    Killed       Survivors
=======  ===========  ======================================================
16       19 of 19     none
8        29 of 30     25, listed
=======  ===========  ======================================================

Mutant 25 lifts the hold at a configuration's edge while the high half of a
revisit waits. A beat then comes between the configuration and the high
half, as it does in the design when the configuration becomes valid only in
the second cycle of that slot, and the ports cannot tell the two apart. A
check that a beat accepted at the high half's edge never delays the revisit
kills the mutant but also rejects that case of the design, so it was not
added.

With the separate random streams, mutants 21, 24 and 26 at eight lanes first
survived (run 20), because the one lone configuration of the fetch run raised
config_valid only in the second cycle of a slot. The lone configuration now
runs eight times, 504 core cycles apart, so that the drift of clk_ring
against the slots covers both cycles, and all three are killed.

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

* Mutant 18 of the sign-off's draw survives, and the round-robin step over
  the upper pair of every group of four lines does not catch it. Control
  mutant 108 survives as in release 1.0.
* Own mutant 25 survives at eight lanes (section 9).
* The reference model cannot predict which line is lost last when one age
  walk times out many lines, and it ages a read in flight across a TICK
  change by the new period alone. The fetch run keeps its held reads clear
  of both (section 8.2).
* The sparse fetch rate under full completion load fell from 1.005 to 1.984
  clk_half cycles per fetch (section 5). It is not a goal.
* The late-configuration case cannot be told from the ports. The bench checks
  the outcome of every trial, and only a probe outside the bench showed that
  the trials reach it.
* The exact write time of a beat is seen only through its descriptor. The
  six-cycle bound itself is held by the assertions a_beat_latency and
  a_beat_served.
* Two make calls that both need the patched copy must not start at once,
  because they race on its content stamp.
