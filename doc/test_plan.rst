=====================
Kajaani-TXP test plan
=====================

1. Testbench
============

The top-level testbench (``txp_tb``) holds ``kajaani_txp`` once, as ``dut``,
and drives every port from bus models written from the specification and the
interface sheet. It reads no internal signal and overrides no parameter. A
reference model keeps, for every queue, its state (idle, opening, open,
closing), the first index of its next descriptor, its ring-size code and the
producer indices that the driver has posted to host memory or sent as hints
since the queue was activated. Every descriptor that leaves the fetch port is
checked against it.

The bench follows the design's clocks from outside. It generates clk_core
(from ``+period_ns``) and clk_ring (10.01 ns, so that the ring phase slides
against clk_core), pulses div_sync at every fourth clk_core edge, and keeps
its own copy of both reset synchronizers and of the divider phase. Inputs are
driven and outputs sampled on falling clock edges.

The following table lists the bus models.

===================  ==========================================================
Model                Function
===================  ==========================================================
host model           host memory of 256 lines of 16 producer indices at the
                     schedule's line addresses; read port with configurable
                     latency, reordering between lines, gaps, backpressure,
                     held, dropped, late and unexpected beats
fetch sink           ready patterns (always, random, held low); junk on
                     fch_ready in the first clk_core cycle of each clk_half
                     cycle, which the 1.25 ns budget allows
hint driver          one hint per clk_quarter cycle, junk on the port in the
                     first two clk_core cycles of each clk_quarter cycle
ring master          register writes and reads with retry on a clear
                     acknowledge, background frames, busy probes
===================  ==========================================================

Unread input bits (the upper half of every completion slot, hint_data[63:30],
scan_in, read frame data) and every data input while its valid is low carry
random values.

2. Checks
=========

Every check prints a line starting with ``BENCH FAIL`` and the run ends with
``BENCH PASS`` only when none fired. The following table gives the checks and
where they apply.

==========================================  =====================================================
Check                                       Applied
==========================================  =====================================================
descriptor engine equals ENGINE             every accepted descriptor
descriptor of an active queue               every accepted descriptor; none after the
                                            acknowledge of a deactivation
contiguity                                  first equals the previous first plus count, mod 2^16,
                                            from the activation index
count within 1 to the ring size             every accepted descriptor
end index was posted or hinted              every accepted descriptor, against the indices
                                            published since the activation
every posted index fetched                  at the end of each run and after each directed step
fch stable until accepted                   every clk_half edge
fch changes only at clk_half edges          every clk_core edge
fch_desc zero while fch_valid low           every clk_core cycle
request address and tag                     every request: the line is enabled in the active
                                            schedule and the address is its entry's
one read in flight per line                 every request; none for a lost line
request rate                                requests at least two cycles apart, exactly two at
                                            full rate across the walk wrap (workload)
request stable until accepted, zero when    every clk_core cycle
idle
host_cpl_ready only before slot edges       every cycle that does not end at a clk_half edge
host_cpl_ready open                         high at every slot edge while no beat is held and no
                                            configuration or revisit slot is due (fetch, reads
                                            held, 32 hints to idle queues)
one slot per revisit                        a lone pending line closes host_cpl_ready at exactly
                                            one slot edge, also where the search wraps (fetch)
round-robin order                           lines made pending behind three full records leave
                                            in line order after the last filled line, wrapping;
                                            also wraps to a lowest line that is a right child of
                                            the search tree (fetch)
outputs low in reset                        host_req_valid, host_cpl_ready and fch_valid while
                                            the core reset is asserted, ring_out_valid while the
                                            ring reset is asserted
sweep                                       no request and no host_cpl_ready for 252 cycles after
                                            a core reset, host_cpl_ready high by 280
ring forwarding                             every frame one clk_ring cycle later with hop count
                                            minus one; no frame forwarded in ring reset
ring acknowledge                            no access taken while a read waits for its reply,
                                            within four cycles of the previous access, or
                                            while the core reset has been asserted for three
                                            clk_ring edges
ring replies                                operation 2, hop 0, the read's address, inserted only
                                            into empty cycles; a clear acknowledge only after a
                                            core reset
register values                             every read against the register model; counters
                                            within the range the bench can prove
poll dividers                               a line with divider d is polled every 2^d walks
every applied completion counts             beats may carry an index one past host memory, which
                                            only that beat can deliver
ring reply after an early core reset        a read taken within three clk_ring cycles after a core
                                            reset begins, or before the core can see it, is
                                            answered with a retry
combined load                               one descriptor per clk_half cycle and completions in 14
                                            of 16 slots while a dense backlog drains (workload)
hint slots                                  under hints at every clk_quarter edge and completions
                                            at every edge, at least one poll per four cycles
time-outs                                   a read older than four age periods has timed out, one
                                            younger than three has not; TIMEOUT, LATE and
                                            LOST_LINE follow; reads of every polled line held
                                            for 2.5 age periods are applied (fetch)
scan_out low                                every clk_core cycle
==========================================  =====================================================

3. Runs
=======

The bench has twelve runs. Each has a watchdog on the core cycle count. The
following table gives each run and what it covers.

================================  ==============================================================
Run                               Content
================================  ==============================================================
``+test=workload``                all 256 lines enabled, completions at full rate; polling
                                  over four walks with no fetch demand; dense backlog (16
                                  lines of 16 queues) and sparse backlog (one queue on each of
                                  192 lines) built with fch_ready low and measured with it
                                  high; mixed posts and hints for power activity; dense
                                  backlog drained while the driver keeps posting to it
``+test=traffic +seed=1``, ``2``  random posts, hints, wrong-engine hints, indices past the
                                  ring, activations, reactivations, deactivations, ring-size
                                  changes, register reads, unexpected beats, host latency up
                                  to 200 cycles with reordering, fetch and host backpressure,
                                  background ring frames and busy probes
``+test=lanes``                   full ring at 2^14 and one past it; a held poll returned after
                                  a hint-driven take; code 15 rejected for ACTIVATE and
                                  RING_SIZE; a smaller ring; random jumps on 32 queues
``+test=reads``                   reactivation and swap against a read in flight (STALE);
                                  an unexpected beat; a slow read inside three age periods;
                                  time-out with a late completion and with RELEASE; RELEASE of
                                  a line that is not lost
``+test=fetch``                   eight lines of sixteen new indices at full poll rate; one
                                  queue in two records; more pending lines than records;
                                  deactivation and activation while the port offers a
                                  descriptor of the queue; round-robin fairness under full
                                  completion load with a hinted queue on a disabled line;
                                  exact round-robin order in 24 random and 11 fixed cases;
                                  host_cpl_ready and slot count beside hints and single
                                  revisits with every read held; every read held 750 cycles
                                  at TICK 300
``+test=registers``               reset values, every register read and written, unlisted
                                  addresses, div_sync mismatch, poll dividers 0 to 4, shadow
                                  writes, swaps, ENGINE 0 to 3, TICK 0 and TICK below 256
``+test=reset_core``              four core resets in mid-traffic (80 ns, 80 ns with a new
                                  div_sync phase, 300 ns), a hint, a completion and a ring read
                                  in the first cycle after each, hints for queues active before
                                  the reset throughout the sweep
``+test=reset_ring``              six ring resets in mid-traffic during a read or a write, with
                                  background frames, and the access in the first cycle after
``+test=reset_both``              start from random register and memory contents; both resets
                                  at 80 ns together and 30 ns apart either way
``+test=reset_transfer``          core reset started in each of 96 clk_core cycles after a
                                  read frame is sent; ring reset in each of 96 cycles of a
                                  write and of a read
``+test=counterexamples``         each counterexample of the protocol models (section 5); every
                                  line timed out once, then released by command or by its late
                                  completion; one swap with every line in flight; polls under
                                  hints at every clk_quarter edge
================================  ==============================================================

4. Review findings and cases
============================

The following table gives the run that covers each finding of the design
review and each case of the second review.

=====================================================  ===============================
Finding or case                                        Run
=====================================================  ===============================
1, 13, case 1: revisits starve, fairness               fetch, workload
2: six-cycle completion write                          traffic, fetch, workload (RTL
                                                       assertion)
3: completion from before an activation or swap        reads, reset_core
4: one queue in two records                            fetch, every run (contiguity)
5, 17, case 5: records and refill                      fetch, workload
6: core reset during a ring read                       reset_transfer
7, 15, case 3: lost reads                              reads, registers
8, 14, case 2: full ring, stale poll, code 15          lanes
16, case 4: deactivation with fch_ready low            fetch
18, case 6: hints during the sweep                     reset_core, reset_both
36: polling share under combined load                  workload
=====================================================  ===============================

5. Model counterexamples
========================

The following table gives the step of the counterexamples run for each case
of Kajaani-TXP model counterexamples.

====  ==================================================  =====================================
Case  Failing order                                       Step and expected outcome
====  ==================================================  =====================================
1     RELEASE of a line whose read is only late           (a) the failed read is never returned,
                                                          the line is polled after RELEASE;
                                                          (b) with poll divider 4, the late beat
                                                          after RELEASE is UNEXPECTED
2     completion of a line both stale and lost            held read made stale by a swap and by
                                                          an activation, then timed out: LATE
                                                          only, line polled again
3     poll older than the wrap horizon                    three full rings at 2^14 behind a held
                                                          poll of 0x0000: dropped as LATE
4     activation of a queue that is still active          the take of 5.3 behind an offered 5.1
                                                          is removed: no descriptor before a
                                                          new post
5     deactivation acknowledged at its own write edge     32 offsets between a hint and the
                                                          DEACTIVATE, fetch port stopped
6     revisit against a record still being filled         eight lines pending, port stopped and
                                                          started at random points
7-10  slots starved or delayed under full load            hints at every clk_quarter edge,
                                                          completions at every edge, commands
                                                          back to back within 600 cycles a pair
====  ==================================================  =====================================

6. Figures
==========

The workload prints the following figures. The three combined figures come
from one window of 192 descriptors, in which the port drains the backlog of
the sixteen dense lines while the driver keeps posting to them. A poll is
counted there when its completion beat is accepted. The run checks the
combined fetch figure and the share of slots against Kajaani-TXP transmit
queue poller, section 6.2, and neither is a sign-off goal.

==================================  ======  ===================================
Figure                              Goal    Measured over
==================================  ======  ===================================
core_cycles_per_line                2.0     four whole walks, no fetch demand
half_cycles_per_fetch               1.0     dense backlog, fch_ready high
half_cycles_per_fetch_sparse        none    sparse backlog, fch_ready high
combined_core_cycles_per_line       2.286   dense backlog while polling goes on
combined_polls_per_16_slots         14.0    the same window
combined_half_cycles_per_fetch      1.0     the same window
==================================  ======  ===================================

7. Four-state check
===================

``tests/four_state/run.sh`` simulates the RTL in four states from unknown
registers and memories, with both resets asserted from the start, released,
and asserted again at 80 ns. It fails if host_req_valid, host_cpl_ready,
fch_valid, ring_out_valid or scan_out is unknown in any clk_core cycle, or
if fewer than two frames leave the ring port. The simulator is called through
the hook in tools/, or another that ``FOUR_STATE_SIM`` names. ``tests/cases/four_state/undriven_top.sv``, a top with
host_cpl_ready left undriven, is the input on which the check was seen to
fail.

8. Results
==========

Before the combined phase was added to the workload, all twelve runs passed
on the RTL under the sign-off's bench check, with 9.1 s of simulation in all.
The following table gives each run's simulation time and the descriptors it
checked at that point.

================================  ========  ===========
Run                               CPU s     Descriptors
================================  ========  ===========
workload                          1.14      779
traffic, seed 1                   0.74      5,099
traffic, seed 2                   0.84      6,066
lanes                             0.29      560
reads                             0.33      5
fetch                             1.84      4,950
registers                         0.16      4
reset_core                        0.89      1,593
reset_ring                        0.33      2,140
reset_both                        0.72      1,107
reset_transfer                    0.45      0
counterexamples                   1.35      2,840
================================  ========  ===========

The workload prints 2.000 core cycles per line, 1.000 clk_half cycles per
fetch and 1.005 for the sparse backlog. The sign-off's mutant check caught
30 of 30 mutants drawn over all modules and 19 of 20 in control logic. The
survivor is the subject of section 9. The four-state check passes on the RTL
and fails on the stand-in top with host_cpl_ready undriven.

Over the combined window the workload prints 1.000 clk_half cycles per fetch,
14.000 polls per 16 slots and 2.286 core cycles per line. The port keeps its
rate, but polling keeps 14 of 16 slots. The first run of the phase checked
the 15 of 16 that the specification then stated, and failed. Under full
completion load host_cpl_ready is low at two slot edges for every revisit.
The revisit waits one slot behind the beat accepted before it fell due, and
host_cpl_ready is also low at the edge that grants it, so the slot after the
revisit is empty. This follows from the ready rule of the specification's
section 2.2, so the throughput statement of section 6.2 was corrected to 14
of 16 and the check now holds that figure (design review, finding 36). The
RTL was not changed after its freeze. Keeping 15 of 16 would need a beat to
be accepted at the edge that grants a revisit. With that check, all twelve
runs passed under the sign-off's bench check in run 17, and its coverage and
mutant figures were unchanged (99.7% of lines, 98.5% of branches, 30 of 30
and 19 of 20 mutants).

Further seeds of the traffic run (3 to 8) and every run from a random start
with other simulator seeds also pass. These are not part of design.json.

9. Mutant without a port effect
===============================

One mutant of the sign-off's mutant check cannot be caught at the ports. It
loads the slot's size payload (slot_size in u_slot_arb) in every cycle
without a grant, instead of at the grant. The payload is used only between
S+1 and S+2 of an activation or ring-size slot, and the mutant loads it at
S+1 from the SIZE register, which holds the same value as at S. SIZE cannot
change while a command is in flight, because the held access stays stable
until the command is acknowledged after its slot has been written
(Kajaani-TXP transmit queue poller, sections 2.7 and 2.10). Only a check of
the internal register or a proof under that invariant can tell the two
apart.

10. Not covered
===============

The bench of 1.0 runs the design at LANES = 16 only, because it overrides
no parameter. The bench of 1.1 also runs at LANES = 8 (section 11). Scan shift (test_mode and scan_en high) is left to the scan check.
The exact cycle in which host_cpl_ready rises is not predicted, only the rules
that bound it. In the random runs the STALE counter and some time-out counts
are checked against a range, because the bench cannot see the slot in which
an activation or a swap meets a read in flight. The six-cycle completion write
and the hint buffer bound are checked by the RTL's own assertions, which the
bench only exercises.

11. Change 1.1
==============

The testbench of 1.1 is the testbench of 1.0 with the patch of the change
(specification, section 13). It keeps the twelve runs and adds the following
checks.

=============================================  ===============================================
Check                                          Run
=============================================  ===============================================
at least 15 polls in 16 slots under combined   workload (7 of 16 at LANES = 8)
load, fetch rate 1.000
a lone revisit closes no slot edge (the low    fetch
half's edge at LANES = 8), a lone ring-size
command closes none
a beat offered in the slot of a revisit's      fetch
grant is accepted there, and its descriptor
follows as for a beat alone
a beat dropped before the grant closes the     fetch
port at the grant and leaves the revisit
an activation beside the revisit, 80 trials,   fetch
revisit at most two slots late, nothing lost
a descriptor leaves within 400 cycles while    counterexamples, under completions at every
a queue is pending                             slot edge and hints at every clk_quarter edge
round-robin order over the upper pair of       fetch
every group of four lines
=============================================  ===============================================

The bench gives LANES to the design only when a run sets the define
TXP_BENCH_LANES, because the sign-off command runs its bench at the design's
default and refuses a parameter override there. ``make change_bench_8`` runs
all twelve runs at LANES = 8 with that size's goals. Each bus model draws
from a random stream of its own, so that the stimulus does not depend on the
order in which the simulator runs the models at one edge. The slot counts of
the fetch run hold every read for longer than three age periods at the reset
TICK, so TICK is raised to 0xFFFF over them and restored once every held beat
has been sent. The reference model cannot predict which line is lost last
when one age walk times out many lines, and it ages a read in flight across
a TICK change by the new period alone.

``make change_bench_cases`` runs two damaged copies of the change that the
bench must reject, and ``make change_mutants`` runs mutants of every operator
and operand of the changed lines at both sizes, with the survivors listed in
``tests/cases/change/survivors.tsv``.

12. Amendment of the grade's testbench
======================================

The grade runs the testbench of 1.1 with ``grade/tb.patch`` applied on top
of it, for the grade only (``runs/bench_1_3.rst``). The grade's design file
lists the amended testbench, so sign-off's bench, gate simulation,
coverage and mutant checks of the grade run it. It keeps the twelve runs
and changes or adds the following checks.

=============================================  ===============================================
Check                                          Run
=============================================  ===============================================
the ring master judges the design's outputs    every run; sixteen resets placed on clk_ring
and the reset views as they stood before its   edges of each kind in reset_transfer, also
sampling edge; each reset's coincidences       1 ps early and late (+reset_nudge_ps)
with clk_ring edges are counted and printed
a poll comes within 2^d walks of line 0's      every wait for a poll; in counterexamples
polls once the line's previous read is back    step 1 (b) at walk phases 1, 6 and 11
the swap aimed at walk phase 1 is followed by  counterexamples, step 1 (b)
the held poll 16 walks after it was sent
the late beat of step 1 (b) is sent            counterexamples, step 1 (b)
windows across register accesses, nine         counterexamples, steps 4, 5 and 7 to 10
clk_ring cycles an access
LOST_LINE names a possibly timed-out line      every counter check after a late completion
only with TIMEOUT and LATE moved for it since  of a possibly timed-out line; the final
the previous check and STALE not               steps of counterexamples
a completion at the edge after the visit       counterexamples, last step (TICK 256, a held
that would time it out wins                    read released at 21 cycles for two lines)
=============================================  ===============================================

``make grade_trials`` runs the amended bench at 0.9, 1.0, 1.1 and 1.25 ns,
``make grade_leave_one_out`` takes each of its three parts out, and ``make
grade_broken_designs`` runs the broken designs of ``tests/cases/bench_1_3``
that each amended check must reject.

The same three broken designs are faults of the grade's sign-off
configuration. Each is planted in a copy of the project, and sign-off
requires it to fail the bench run named in the following table with the
message given.

===================  ===============  ==========================================
Fault                Run              Message
===================  ===============  ==========================================
ring_gate_removed    reset_transfer   ring_out_valid high in ring reset
first_walk_skipped   counterexamples  later than 2^4 = 16 walks
lost_line_pending    counterexamples  differs from the line counted as timed out
===================  ===============  ==========================================

``make grade_bench_ci_1_3`` builds the amended bench and runs reset_transfer
at 1.0 ns in ci, and ``grade_bench_cases_1_3`` requires the same run to
fail on ring_gate_removed. ``make grade_mutants_1_3`` compares the grade's
mutants and coverage at 1.0 ns, mutant by mutant, with those of the
testbench of 1.1 at 1.25 ns in run 39, and ``grade_mutants_cases_1_3``
requires a loss to be reported when a caught mutant is turned to a
survivor. ``make grade_lead_trace`` traces the TICK writes of the last step
of counterexamples on a copy with displays (``runs/bench_1_3.rst``,
section 7).

13. Release 1.4
===============

Release 1.4 runs the locked testbench of 1.1 (``tb/`` with
``eco/tb.patch``) unchanged on the RTL of 1.4. The bench, gate simulation of
both netlists, coverage and mutants run under sign-off. The following table
gives the project's own tests of 1.4 and the damaged input that each must
reject.

==================================  =============================================  ==========================================
Test                                What it shows                                  Damaged input rejected
==================================  =============================================  ==========================================
``model_compare_1_4``               the model of fakeram7_256x256 equals two       a copy that ORs its writes
                                    locked fakeram_256x128 models with shared
                                    enable, write and address, data split at
                                    bit 128, over 200,000 random cycles of
                                    reads, writes and idle cycles in four states
``equiv_rtl_1_4``                   the RTL of 1.4 equals that of 1.1 at 16        the two halves of the wide wrapper
                                    lanes, each wide macro and the pair that it    swapped
                                    replaces cut at their pins
``bench_8_1_4``                     the RTL of 1.4 at 8 lanes passes the 12 runs   a log with 6 polls in 16 slots
                                    and gives 4.000 core cycles per line, 1.000
                                    clk_half cycles per fetch and 7 polls in 16
                                    slots
``mutants_1_4``                     every mutant that 1.2 caught (run 47) outside  a caught mutant turned survived; the own
                                    the lines that the patch changes is caught,    run of an absent mutant turned survived
                                    mutant by mutant; a mutant that the draw of
                                    1.4 leaves out is run by the project
``equiv_1_4``                       both netlists equal the RTL of 1.4             an AND2 turned OR2 in each netlist
``spare_check_1_4``                 after every stage, each spare placed and       a spare moved one site, an input on a
                                    connected as at placement, and every register  logic net, a clock pin open, a flop on
                                    within 25 um of a group                        another tree, a group deleted
``metal_check_1_4``,                the rehearsal changes metal alone and equals   cells moved, mirrored, resized, added or
``equiv_metal_1_4``                 the rehearsal RTL                              removed; the unchanged RTL
==================================  =============================================  ==========================================

The rehearsal's bench is the locked testbench with one more patch,
``wide/metal/tb.patch``, which sets the model's ID to 0x7A02; without it the
registers run fails on the rehearsal RTL with "register 00 reads 7a02,
expected 7a01" (``make metal_bench_cases_1_4``). At 8 lanes the bench stands
in for equivalence, since the netlists are built at 16 lanes.

14. Release 1.5
===============

Release 1.5 lays out the synthesized netlist of 1.4 in the rectangle of
specification section 17, so its RTL, testbench, coverage and mutants are
those of 1.4 (section 13). Sign-off runs them again on 1.5: the locked
testbench of 1.1 (``tb/`` with ``eco/tb.patch``), gate simulation of the
synthesized and the final netlist, coverage and mutants. In run 76 all
twelve runs passed on the RTL and on both netlists, coverage was 99.692% of
lines and 98.502% of branches, 29 of 30 mutants and 19 of 20 in control
logic were caught, and combined load gave 15 polls per 16 slots.

The project's own tests of 1.5 are the targets of ``CHECKS_1_5_ALL`` in the
Makefile. Most are the checks of 1.4 run on the final views of 1.5, and the
clock targets, feed points, utilization and abstract have checks of their
own. The following table gives each test, what it shows and the damaged
input that it must reject, with the target that runs the damaged cases.

==============================  ===============================================  =================================================
Test                            What it shows                                    Damaged input rejected
==============================  ===============================================  =================================================
``equiv_1_5``                   the final netlist, spares included, equals the   the first AND2x2 that is neither a scan output
                                RTL of 1.4 at 16 lanes                           gate nor a spare, turned into an OR2x2
                                                                                 (``equiv_cases_1_5``)
``scan_1_5``                    every chain of the final netlist, spares left    eight damaged links, lists, gates or files,
                                out, shifts in simulation (16 chains, 4,638      while an added inverter must pass (in the same
                                flip-flops)                                      target)
``four_state_1_5``              no control output of the final netlist is        host_req_valid's driver cut off the port
                                unknown after reset in four states               (``four_state_cases_1_5``)
``slvt_1_5``                    SLVT cells stay below 25% of the cells           ``tests/cases/flow/slvt_heavy.v`` (in the same
                                                                                 target)
``crossings_1_5``               the crossing reports at SS and FF pass, with     the crossing cases of 1.0 at both corners (the
                                register pairs in every direction and every      core to half crossing cut, the half gate late,
                                bounded crossing within 1,250 ps                 the read-hold bound cut, ``crossing_cases_1_5``)
``insertion_1_5``               mean and largest insertion delay at most 350 ps  eleven fields of the reports set beyond a limit
                                (clk_core) and 420 ps (divided clocks), skew at  or removed, each with its own message
                                most 80 ps in each clock, and every crossing     (``insertion_cases_1_5``,
                                pair within 80 ps either way, at SS and FF       ``tests/cases/clock_1_5/cases.txt``)
``post_route_checked_1_5``      both modes hold above 1.5 ps at FF and above 0   a mode without constraints, and the route
                                at SS, a session each                            database before its post-route stage against
                                                                                 20 ps at FF (``post_route_cases_1_5``)
``hold_cells_1_5``              the hold cells of the three stages take at       a macro listed as a hold cell, and every
                                most 80 um2                                      unlisted buffer listed (``hold_cells_cases_1_5``)
``ir_sources_check_1_5``        the committed feed points equal those derived    one M7 strap moved by 1 um, and the first VDD
                                from the final DEF                               feed point moved by 1 um
                                                                                 (``ir_sources_cases_1_5``)
``utilization_1_5``             the die is the rectangle derived from the cells  the die one row pair taller, and 720 flip-flops
                                and macros at 60%, and they take at most 60% of  added (``utilization_cases_1_5``)
                                it
``power_breakdown_1_5``         power by cell group and by macro instance adds   the clock gates, or the first macro, left out
                                up to sign-off's figures                         of the instance table
                                                                                 (``power_breakdown_cases_1_5``)
``ir_estimate_1_5``             the IR share from sign-off's drop with the       a report without the IR check, and stated
                                stated macro powers                              powers without fakeram7_256x256
                                                                                 (``ir_estimate_cases_1_5``)
``handoff_1_5``                 the abstract has the size of the die, the        the abstract without scan_out[3] or one row
                                abstract and each view carry the ports of the    pair taller, a renamed port, a view cut short,
                                DEF, and the DEF's die is the rectangle          the DEF's die one row pair taller
                                                                                 (``handoff_cases_1_5``)
``abstract_1_5``                the abstract matches its DEF: outline, 808       ten single edits of pins, straps, size and
                                signal pins, 13 + 13 M7 straps, M1 to M7         obstructions (``abstract_cases_1_5``)
                                closed and nothing above
``check_views_1_5``             each of the six views is within 2 ps of the      a scaled arc of host_req_valid, a missing view
                                flat routed block                                and a view cut short (``check_views_cases_1_5``)
``port_slack_1_5``              the worst slack of each port group, a figure     the fetch outputs cut by a false path
                                table                                            (``port_slack_cases_1_5``)
``spare_check_1_5``             each spare placed and connected as placement     a spare moved one site, an input on a logic
                                left it, and every register within 25 um of a    net, a clock pin open, a flip-flop on another
                                group                                            tree and a group deleted (``spare_cases_1_5``)
``picture_1_5``                 the picture of hold cells and spare groups       an unknown hold cell, a missing hold list, a
                                                                                 DEF without spares and an L-shaped die
                                                                                 (``picture_cases_1_5``)
``correlation_1_5``             the flow's session is within 2 ps of sign-off    none of its own. The comparison is that of 1.2,
                                at every endpoint, both modes at SS, TT and FF   which ``make correlation_cases`` tests.
``correlation_estimates_1_5``   the hold estimate errors at FF, a figure table   none, no verdict
``path_groups_1_5``             the path groups at placement and global route,   none, no verdict
                                a figure table
``unit_areas_1_5``              the cell area of each unit for the drawing, a    none, no verdict
                                figure table
==============================  ===============================================  =================================================

``handoff_1_5`` runs among the prerequisites of ``make signoff``, and the
others in its line of own checks of 1.5. The hash check of 1.4
(``release_1_4_check``, with ``release_1_4_cases`` rejecting an altered
hash) runs among the prerequisites as well, and ``disk_space_cases`` in the
line of 1.5. It requires the free-space check to reject a peak above the
free space, a peak that the margin of 1.25 puts above it, and a build
folder whose free space cannot be read. ``make ci`` runs the flow of 1.5 through placement
with its early sign-off (``early_1_5``).

No gate simulation runs at 8 lanes. The RTL at 8 lanes is checked by the
bench alone (``bench_8_1_4``), as in 1.4, because the netlists are built at
16 lanes. No change in metal alone has been rehearsed on 1.5, and the
abstract has been checked against its own DEF, not read into a chip
floorplan.

``make signoff`` checks the free space first and stops at once when it is
short, printing the free space and the space needed. It then builds its
prerequisites, signs off the seven configurations, runs the own checks of
1.5 and then those of 1.0 to 1.4, and every line runs whatever failed
before it. In a correct build every configuration gives SIGNOFF PASS,
every own check passes and every damaged case is rejected, except
``insertion_1_4``, the listed miss of 1.4. The summary then reads:

::

    make signoff: sign-off runs failed: none
    make signoff: targets failed: insertion_1_4

The record check of 1.5 fails until the row of ``kajaani_txp_1_5`` from the
first run with ``--record`` is in ``runs/signoff.csv``, so a run without
``--record`` before then also names ``kajaani_txp_1_5`` among the failed
sign-off runs. Release 1.5 is signed off by run 78 (``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone), run 79 (``--release`` of 1.5)
and run 80 (a ci trial).

15. Release 1.6
===============

Release 1.6 runs the locked testbench of 1.1 with one more patch,
``metal_eco/tb.patch``, on the RTL of 1.6. The patch sets the model's ID to
0x7A03, adds the slot-order model of specification section 18.2 to the
reference model, adds two cases of a configuration beside a due revisit,
and changes one locked case, the fetch run's trials of an activation beside
a revisit (section 15.3). Every other case runs unchanged.

15.1 Slot-order model
---------------------

The bench records every clk_core cycle of a trial as the ports show it:
the divider phase, host_cpl_ready and host_cpl_valid, and a hint of the
engine at the port for the next clk_quarter edge. The model runs over that
record with the slot rules of release 1.6. It takes the beats that the port
accepted, the hints that the port carried, the revisit's first due cycle
and the clk_ring edge at which the ring node took the COMMAND write, which
it turns into the first cycle of config_valid (two clk_core edges through
the synchronizer, one for the capture, then the first cycle whose next edge
is a slot edge). It predicts host_cpl_ready in every cycle and the grant of
every slot.

Each trial checks host_cpl_ready in every cycle after a warm-up of 16
cycles, and the cycle whose edge completes the revisit's record, which the
bench reads from the descriptor six cycles later. The configuration's own
grant reaches no port, so a grant at another edge is seen where it moves
the revisit or changes host_cpl_ready. A request taken at a clk_ring edge
that coincides with a clk_core edge leaves the synchronizer's sample open,
and the trial is not compared. The revisit's first due cycle is measured
once in each run, with the revisit alone and every read held.

A revisit is displaced when a beat was accepted at a slot edge while the
revisit was due and the revisit was granted after that edge. No beat is
accepted while a hint waits, so a revisit that waits behind hints is never
counted. Each case prints the count as ``FIGURE displaced_revisits``, and a
displaced revisit fails the run.

15.2 Cases
----------

The following table gives the two new cases. Both use queues of lines 248
to 255, which are not polled, so that no beat or hint brings work and every
descriptor is the revisit's. Reads complete one or two cycles after their
issue, so a beat waits at nearly every slot edge, and the load hints go to
idle queues at every clk_quarter edge.

==================================  ==================================================================
Run                                 Trials
==================================  ==================================================================
``+test=config_revisit``            16 rounds 504 cycles apart, so that the ring phase slides over the
                                    slots; in each, nine trials with the request aimed from six cycles
                                    before the revisit's first due cycle to two after it; commands
                                    rotate through activation, ring size and deactivation; hint load
                                    in every second round. Each command must meet the due revisit with
                                    its request in every cycle of the slot (16 lanes) or of both slots
                                    of the revisit (8 lanes), under both loads.
``+test=config_revisit_random``     120 trials of random command, aim from 16 cycles before the due
                                    cycle to 8 after, hint load, completion latency of 1 to 6 cycles
                                    and completion gaps of up to 40%
==================================  ==================================================================

Sign-off takes twelve runs at most, and ``metal_eco/design.json`` keeps the
twelve of 1.5. ``make bench_1_6`` and ``make bench_8_1_6`` run them with the
directed case and the random case at seeds 1 and 2 added, at 16 and 8
lanes. The sign-off's bench reads the displaced revisits of the fetch run
(section 15.3) as bench_displaced_revisits.

15.3 Changed locked case
------------------------

The following table gives the one locked case that the patch changes.

==================================  ================================  ======================================================
Case                                Check of 1.5                      Check of 1.6, and the reason
==================================  ================================  ======================================================
``+test=fetch``, activation beside  the revisit at most two slots     the request aimed from six cycles before the revisit's
a revisit with a beat offered at    late, which allows the beat of    due cycle to one after; the revisit at most one slot
the grant edge (80 trials)          the configuration's edge ahead    late and never after that beat, because config_valid
                                    of it                             now rises only at a slot edge and the hold stays at
                                                                      the configuration's edge while the revisit is due
==================================  ================================  ======================================================

The activations of 1.5 started at a fixed time after each other, so that
at 16 lanes none of the 80 trials met the revisit in the order that
displaces it, and the run passed on the RTL of 1.5 with the tighter checks.
Aimed, it fails there.

15.4 Results
------------

The following table gives the new cases and the fetch run on both RTLs at
both sizes (runs 93, 94 and 95). Trials met counts those in which config_valid
and revisit_due (or the second half) were high in one cycle.

==================================  ======  ===================  ==================  ==================
Run                                 Lanes   Trials (met)         1.6                 1.5
==================================  ======  ===================  ==================  ==================
``+test=config_revisit``            16      144 (118)            pass, 0 displaced   fail, 119 displaced
``+test=config_revisit``            8       144 (124)            pass, 0 displaced   fail, 118 displaced
``+test=config_revisit_random``,    16      120 (55)             pass, 0 displaced   fail, 56 displaced
seed 1
``+test=config_revisit_random``,    8       120 (74)             pass, 0 displaced   fail, 69 displaced
seed 1
``+test=config_revisit_random``,    16      120 (42)             pass, 0 displaced   fail, 51 displaced
seed 2
``+test=config_revisit_random``,    8       120 (67)             pass, 0 displaced   fail, 61 displaced
seed 2
``+test=fetch``                     16      80                   pass, 0 displaced   fail, 20 displaced
``+test=fetch``                     8       80                   pass, 0 displaced   fail, 4 displaced
==================================  ======  ===================  ==================  ==================

One trial of the directed case, and up to two of a random run, took its
request at a clk_ring edge that coincides with a clk_core edge and was not
compared.

Sign-off's bench, coverage and mutant checks of ``kajaani_txp_1_6`` passed
on the RTL of 1.6 (run 97). The twelve runs took 12.8 s together, within the
40 s of the design file, and gave bench_displaced_revisits 0 from the fetch
run and bench_combined_polls_per_16_slots 15. Coverage is 99.692% of lines
(647 of 649) and 98.502% of branches (263 of 267), as in 1.5. The draw is
that of 1.5 mutant by mutant: 29 of 30 caught over all modules and 19 of 20
in control logic, with the same two survivors (19 and 108), and no mutant
falls in the lines that the patch of 1.6 replaces. Those lines are tested
by the RTL of 1.5, which holds both terms in their earlier form and fails
the new runs at both sizes. ``make mutants_1_6``
passes on this output and ``make mutants_cases_1_6`` rejects it with mutant
0 turned to survived.

The bench of 1.6 runs on the RTL of 1.5 with the model's ID set back to
0x7A01, since the first ID read of every run would otherwise fail it
before any slot is checked. Every other run of the bench passes on 1.6 at
both sizes with the figures of 1.5: 2.000 and 4.000 core cycles per line,
15 and 7 polls in 16 slots under combined load.

The following table gives the project's own tests of 1.6 function.

==================  ===============================================  ================================================
Test                What it shows                                    Damaged input rejected
==================  ===============================================  ================================================
``bench_1_6``,      the 15 runs pass on the RTL of 1.6 at 16 and 8   none of their own
``bench_8_1_6``     lanes
``displaced_1_6``   the new cases and the fetch run count no         the RTL of 1.5 under the same runs, which must
                    displaced revisit on 1.6                         fail and count displaced revisits at each size
``ci_1_6``          the directed case passes on the RTL of 1.6       the RTL of 1.5 under the directed case
``mutants_1_6``     every mutant that 1.5 caught outside the lines   a caught mutant turned survived
                    that the patch replaces is caught, mutant by     (``mutants_cases_1_6``)
                    mutant, no new mutant survives, and coverage is
                    at least 1.5's (99.692% of lines, 98.502% of
                    branches)
==================  ===============================================  ================================================

``tests/bench_1_6/mutants_1_5.csv`` is the mutant table of the sign-off of
1.5 in the build of the release layout (run 76), with the build path taken
out of the change column.

15.5 Layout checks
------------------

The metal-only change is checked on the database of the ECO stage (run 89)
and again in the release run (run 102). The following table gives the
project's own layout checks of 1.6, each with the damaged inputs that it
must reject.

=============================  ===============================================  ================================================
Test                           What it shows                                    Damaged input rejected
=============================  ===============================================  ================================================
``release_1_5_check``          the build of 1.5 equals the hashes of run 81     a hash file with one digit altered
``eco_cases_1_6``              the stage stops on a missing point or a point    the configuration-valid register renamed; the
                               driven otherwise, with a line that names it      revisit term of the hold driven by another gate
``metal_check_1_6``            every cell of the routed 1.5 DEF, fill           a cell moved, flipped, resized, added or
                               included, keeps master, place and orientation    removed; the start compared with itself
``equiv_1_6``                  the netlist of 1.6 equals the RTL of 1.6         the netlist of 1.5 against the RTL of 1.6
``eco_timing_1_6``             the stage's groups keep slack at or above zero   clk_core at 0.70 ns in the functional mode
                               in both modes at SS, TT and FF
``insertion_1_6``              mean and largest insertion delay of each clock   figures 2.1 ps off, a clock missing, the issued
                               within 2 ps of integration notes 12.4            table altered (9 cases)
``skew_1_6``                   skew within each clock and on every crossing     81 ps in each clock and each direction, a
                               pair at most 80 ps                               direction missing (9 cases)
``hold_cells_1_6``             the 451 hold cells of 1.5 unchanged              a hold cell moved, resized, flipped, copied or
                                                                                removed
``ir_sources_check_1_6``       the feed points of 1.5 equal those of the 1.6    a strap moved by 1 um; a point moved
                               DEF
``abstract_1_6``               the abstract of 1.6 equals 1.5's byte for byte   a pin edge moved 1 nm, a strap dropped, a line
                                                                                added, the file missing
``spare_check_1_6``            276 free spares as listed, the 4 used named      a used spare listed, a free spare left out or
                                                                                moved, a tied spare named as used
=============================  ===============================================  ================================================

The checks of 1.5 that apply to the final views (scan, four-state reset,
SLVT share, crossings, post-route hold, utilization, power breakdown, IR
estimate, hand-off, views, port slack and the pictures) run on the views of
1.6 with the damaged cases of 1.5. Correlation of the layout session with
sign-off is not measured again, because no cell moved and the stage times
the 15 rerouted nets with the session's extraction, whose error against
sign-off was 1.47 ps at most on the database of 1.5 (run 74).
Every check passed and every damaged input was rejected in runs 90, 92,
100 and 101 on the database of run 89.

16. Release 1.7
===============

Release 1.7 runs the testbench of 1.6 with one more patch,
``repair/tb.patch``, on the RTL of 1.7. The patch adds four runs, one for
each fault of 1.6 that 1.7 repairs (specification, section 19.1), and
makes three checks of the models stricter in every run. The ID stays
0x7A03, so the bench runs on the RTL of 1.6 unchanged, which is its
damaged input.

16.1 Model checks
-----------------

The following table gives the checks that the patch adds to the models.
Each holds in every run of the bench.

===========================  ===============================================================
Model                        Check
===========================  ===============================================================
host model                   at the first cycle that a request is offered: the line is not in
                             flight, not lost, and the address is that of the active
                             schedule, or of the schedule before a swap only if the request
                             was offered before the swap's acknowledge
reference model              a read is in flight and ages from the first cycle its request is
                             offered (specification, section 2.8), so STALE, TIMEOUT, LATE and
                             LOST_LINE are predicted from that cycle
ring master                  a frame for this engine taken while rst_core_n is low, or at the
                             first two clk_ring edges after its release, fails the run
===========================  ===============================================================

16.2 Runs
---------

The following table gives the four new runs.

=============================  ================================================================
Run                            Trials
=============================  ================================================================
``+test=held_port``            lines 41, 79 and 250 with reads answered after 100 cycles; each
                               line's request held for 400 to 1,300 cycles (27 holds); the
                               restart of queue 79.3 at INDEX 1000 behind holds of 1,000, 800 and
                               600 cycles; 8 activations and deactivations of a queue of line
                               60 while line 100's request is held and line 60's waits behind
                               it; 4 holds of 1,500 to 2,100 cycles at TICK 256
``+test=held_swap``            lines 40, 152 and 250 in both schedules at addresses of their
                               own; each line's request held while SWAP is written at several
                               points of the hold (15 swaps, 10 acknowledged while the request
                               was held)
``+test=ring_reset_access``    a SWAP taken while line 10's request holds the walk, and an
                               ACTIVATE or DEACTIVATE whose acknowledge waits on the fetch port,
                               each followed by rst_ring_n low for 80 ns alone and a read, which
                               must be answered within 24 clk_ring cycles of the reset's end;
                               the active schedule must be unchanged after a swap given up, and
                               the command must stay performed
``+test=core_reset_frame``     84 writes to INDEX whose first frame is sampled 0 to 3 clk_ring
                               cycles after rst_core_n falls, at phases off the clock edges;
                               every frame sampled in the reset must pass unacknowledged, so the
                               write is retried and performed after the sweep
=============================  ================================================================

Sign-off takes twelve runs at most, and ``repair/design.json`` keeps the
twelve of 1.6. ``make bench_1_7`` and ``make bench_8_1_7`` run them with the
three configuration runs of 1.6 and the four new runs, at 16 and 8 lanes.
``make faults_1_7`` runs the four new runs on the RTL of 1.6 at both sizes,
each of which must end on a BENCH FAIL line there, and ``make ci_1_7`` runs
``held_port`` on both RTLs.

16.3 Results
------------

Every one of the 19 runs passes on the RTL of 1.7 at 16 and at 8 lanes
(run 122), with the figures of 1.6: 2.000 and 4.000 core cycles per line,
1.984 and 3.953 clk_half cycles per sparse fetch, 0 displaced revisits. The
following table gives the four new runs on the RTL of 1.6 in the same run,
at 16 lanes (8 lanes in brackets where the count differs). Each fails
there.

=============================  ====================================================================
Run                            Failures on the RTL of 1.6
=============================  ====================================================================
``+test=held_port``            14 second requests of a line in flight, in 11 of the 27 holds (line
                               250's of 600 cycles and more, lines 41's and 79's of 800 and
                               more); 3 descriptors of queue 79.3 for entries
                               never posted after its restart; 8 commands behind a held read that
                               raised STALE, 6 (8) with the next completion of line 60 dropped; 4
                               holds at TICK 256 with TIMEOUT and LATE raised by 2, not 1, and
                               LOST_LINE 60, not 100
``+test=held_swap``            10 (6) requests of the old schedule offered after the swap's
                               acknowledge, beside 5 (9) second requests of a line in flight
``+test=ring_reset_access``    3 (1) STATUS reads after a swap given up answered 403 or 404
                               clk_ring cycles late, and 8 ID reads after a held activation or
                               deactivation 255 or 256 late, against 24; the old swap applied
                               afterwards (6 checks of the active schedule, 195 (363) requests
                               at its addresses)
``+test=core_reset_frame``     48 of 84 frames taken and acknowledged 0.08 to 19.96 ns after
                               rst_core_n fell, and their writes lost
=============================  ====================================================================

Sign-off's bench, coverage and mutant checks of ``kajaani_txp_1_7`` passed
on the RTL of 1.7 (run 119). Coverage is 99.688% of lines (640 of 642)
and 98.513% of branches (265 of 269), against 99.692% and 98.502% in 1.6
(run 120). The patch removes lines, so the percentages are not compared: the points left
uncovered are the same two lines and four branches of txp_cfg.sv as in 1.6
(run 120), at their places moved by the patch. The draw of 1.7 catches 29
of 30 mutants and 19 of 20 in control logic, with the survivors of 1.6
(19, and 107 for 1.6's 108). Every mutant that 1.6 caught outside the
lines that the patch replaces is caught again, and the two that the new
draw lacks, 13 and 100, are run as own patches on the RTL of 1.7
(``tests/bench_1_7/mutants``) and caught by the run that caught them in
1.6 (``make mutants_1_7``, run 122).

The following table gives the project's own tests of 1.7 function.

==================  ===============================================  ================================================
Test                What it shows                                    Damaged input rejected
==================  ===============================================  ================================================
``bench_1_7``,      the 19 runs pass on the RTL of 1.7 at 16 and 8   none of their own
``bench_8_1_7``     lanes
``faults_1_7``      the four new runs pass on 1.7                    the RTL of 1.6 under the four runs, which must
                                                                     fail each at each size
``ci_1_7``          ``held_port`` passes on the RTL of 1.7           the RTL of 1.6 under ``held_port``
``mutants_1_7``     every mutant that 1.6 caught outside the lines   a caught mutant turned survived, one more point
                    that the patch replaces is caught, by the draw   left uncovered, and the own verdicts turned
                    or by its own patch, no new mutant survives,     survived (``mutants_cases_1_7``)
                    and no point that 1.6 covered is left uncovered
==================  ===============================================  ================================================

``tests/bench_1_7/mutants_1_6.csv`` and ``uncovered_1_6.txt`` are the
mutant table and the uncovered points of the sign-off of 1.6 in run 120,
with the build path taken out.

16.4 Weaknesses
---------------

* ``held_port`` makes 1.6 request a line twice only with holds of 600
  cycles and more; its holds of 400 to 550 cycles pass on 1.6.
* The host model accepts a request of either schedule for about 30 core
  cycles after a swap's acknowledge.
* The limit of 24 clk_ring cycles in ``ring_reset_access`` is a choice of
  the bench: 1.7 answers within it in every trial, 1.6 in 255 or more
  (run 122).
* A cancelled swap is modelled in the directed trials of
  ``ring_reset_access`` only; the random runs do not model it.
* A ring reset before a configuration's slot has run, and a RING_SIZE
  command across a ring reset, are not tried.
* 36 of the 84 trials of ``core_reset_frame`` pass on 1.6 by design, where
  the frame is sampled after the old synchronizer has seen the reset.
* Sign-off's coverage does not count the four new runs, and no own
  coverage run with them was made.

16.5 Layout checks
------------------

1.7 is a new layout in the floorplan of 1.5, so the checks of 1.5 apply as
they stand and run on the views of 1.7 with the damaged cases of 1.5
(``flow/1_7/checks.mk``), in run 121 on the database of run 118. The
following table gives the checks of 1.7 that differ from those of 1.5.

=============================  ===============================================  ================================================
Test                           What it shows                                    Damaged input rejected
=============================  ===============================================  ================================================
``equiv_1_7``                  the synthesized and the final netlist equal the  the AND-to-OR case of 1.5; the synthesized
                               RTL of 1.7                                       netlist of 1.6 against the RTL of 1.7
``crossing_cases_1_7``         the crossing report of 1.7 passes at SS and FF,  the three cases of 1.0, and the ring node's
                               with a bounded path from rst_core_n into each    synchronizer cut from rst_core_n, at both
                               of the four reset synchronizers                  corners
``abstract_1_7``               the abstract equals 1.5's byte for byte and the  the cases of 1.6; a pin moved and a line added
                               hash of the released abstract of 1.5             also against the hash
``port_slack_1_7``             every port group of 1.5 is timed in 1.7, the     the fetch outputs cut; a table of 1.5 without
                               two tables side by side                          its fch_ready hold row
``utilization_figure_1_7``     the utilization of the die of 1.5, printed       none: it fails only where no figure is found
``power_breakdown_1_7``        the groups add up to sign-off's power of 1.7     the clock gates left out of the instance table
=============================  ===============================================  ================================================

Every check passed and every damaged input was rejected in run 121. The
correlation of the layout session with sign-off (within 2 ps at every
endpoint) and the estimate errors behind the hold margins were measured
again on run 118, with the figures of ``runs/layout_1_7.rst``, section 4.
