=========================
Kajaani-TXP design review
=========================

1. Findings
===========

The plan was read against the requirements by reviewers who had no part in
it, and each finding below was shown with a failing case. A second reading
added findings 13 to 18 after the plan was fixed. The following table gives
each finding, its fix and the test or run that covers it. Section 4 of the test
plan names the testbench run that covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Eight lines bring new indices while the others bring none. Both
       records fill, the remaining lines find no free record, and at full
       poll rate a revisit is never granted, so the fetch port idles with
       96 queues pending. A hinted queue on a disabled line hangs.
     - serious
     - A revisit is due whenever a record is free and a line is pending,
       and host_cpl_ready is held low for one slot so that it gets the next
       slot. Takes happen only in revisit slots (finding 13).
     - workload backlog phase (half_cycles_per_fetch); directed test of a
       hint on a disabled line
   * - 2
     - Beats accepted at edges 0 and 1 with a ring write pending push the
       second beat's write to t0+7; four back-to-back beats reach t0+7.
     - serious
     - At most one accepted beat waits. Configuration and revisit slots are
       granted only when none waits, with host_cpl_ready held low for one
       slot to make room.
     - RTL assertion of the six-cycle write, exercised by bursty
       completions with ring writes and revisits
   * - 3
     - Queue 5.3 is reactivated at index 0 while line 5's read is in
       flight. The old 0x0040 returns, is ahead and within the ring, and 64
       descriptors that were never written are fetched. A swap or a core
       reset with a reissue does the same.
     - serious
     - A stale bit per line, set by an activation or deactivation on a line
       in flight and by a swap for every line in flight. Stale completions
       are dropped and counted. The host read path is reset with
       rst_core_n, and every valid output is low in reset.
     - host model delaying a beat past an activation, past a swap and past
       a mid-traffic core reset; the scoreboard allows no descriptor beyond
       the activated index
   * - 4
     - Line 9 is taken into record A with lane 15 last, and a hint takes
       queue 9.15 again into record B. Serving B first sends (110, 4)
       before (100, 10).
     - serious
     - Records are served strictly in fill order.
     - scoreboard check that each queue's descriptors are contiguous
   * - 5
     - Record A busy and B free. Word 20 is named, line 40 takes B, and
       line 41 waits a whole pass of the pointer.
     - minor
     - Replaced by findings 13 and 17. A revisit names one line, any free
       record can be filled, and three records cover the refill time.
     - directed revisit test; workload backlog phase
   * - 6
     - The core raises the acknowledge with 0x1234 and rst_core_n falls
       2 ns after the first ring synchronizer edge. A synchronous reset of
       the read data returns 0 as a good reply.
     - serious
     - The read-data hold register has no reset and is loaded only with
       the acknowledge. A read abandoned by a core reset gets a reply with
       its acknowledge bit clear.
     - minimum-length rst_core_n started in each core cycle over two ring
       periods after the acknowledge rises; every reply is 0x1234 or a
       retry
   * - 7
     - Tag 9 ends in a host error and no beat returns, so the line is never
       polled again.
     - serious
     - A two-bit age per line advanced by a programmable tick. At time-out
       a counter advances and LOST_LINE names the line, which is polled
       again after its late completion or a RELEASE command (finding 15).
     - host model that drops one beat; TIMEOUT advances and the line is
       polled again after RELEASE
   * - 8
     - last = fetched = 0x1000 and the driver publishes a full ring. The
       difference fails a test of 1 to 2^15 - 1 and the queue hangs.
     - serious
     - Every comparison is made against the fetched index: valid when
       0 < c - f <= size, advancing when c - f > l - f.
     - directed full-ring jump at the largest size (2^14) and random jumps
       against the reference model
   * - 9
     - 16 lanes synthesize to 62,000 cells and 8 lanes to 47,000. LANES
       becomes 8 and the workload prints 4.0 against a goal of 2.0.
     - serious
     - At 8 lanes the poll goal follows the requirement's own figure of a
       line per four cycles. The ceiling stays at 100,000 cells.
     - cell counts at both settings in the first synthesis run record
   * - 10
     - Fed along all M7 straps, the drop reads about 0.2%, which says
       nothing about the grid.
     - serious
     - Each rail is fed only at the chip grid's via sites at a stated
       pitch. The block is one level, so the 3% limit is its own.
     - sign-off drop analysis with those sources
   * - 11
     - At 53% the west half is about 87 um wide, and four macros, the
       spine, the host strip, the ring-size channel and the poll scheduler
       need about 96 um.
     - minor
     - The schedule pair and poll scheduler move east of u_fetched_hi, and
       u_ring_size faces u_fetched_lo with its high-lane pins north.
     - floorplan check in CI; u_ring_size to u_last_hi paths after
       placement
   * - 12
     - An ICGx4 adds 37 to 48 ps, over half the core-to-divided skew
       target, and a chain link from a clk_core flop to a clk_half flop
       misses hold at FF.
     - minor
     - A third gate of the same cell heads clk_core. Chains never link two
       clock branches. The flow leaves test_mode and scan_en free so that
       shift paths get hold repair.
     - clock report at SS and FF on crossing endpoints; shift hold at FF in
       the sign-off timing run
   * - 13
     - All queues pending, fch_ready high, completions in line order. Each
       freed record goes to the line of the next completion slot, so lines
       n, n+16, n+32 are served and 240 lines never are.
     - serious
     - Takes happen only in round-robin revisit slots. Completion and hint
       slots only advance last-seen indices and set pending bits.
     - directed test of every pending line served within one pass of the
       pointer under full completion load
   * - 14
     - Ring size 2^15, f = l = 0. A poll reads 0, the driver posts a full
       ring with doorbell 0x8000, which is taken. The old poll returns 0,
       whose distance 0x8000 is within the ring, and rewinds the queue.
     - serious
     - Ring sizes are limited to 2^14. Larger codes are rejected with a
       status bit.
     - directed stale poll after a hint-driven take at size 2^14; rejected
       code 15
   * - 15
     - After a time-out, either the next completion is dropped and the
       line is never polled again, or a stale bit is cleared by the wrong
       completion and an old index is accepted as new.
     - serious
     - A timed-out line is lost and is not polled until its late
       completion arrives or software releases it.
     - directed tests of both orders: late completion, and RELEASE
   * - 16
     - A queue's taken work waits in a record while fch_ready is low. The
       queue is deactivated and reactivated on a new ring, and the old
       descriptor (100, 8) is issued into it.
     - serious
     - A deactivation removes the queue from every record, lets an offered
       descriptor finish, and is acknowledged only after that.
     - directed deactivation with fch_ready low and a reactivation
   * - 17
     - With revisits only when both records are free, 32 fetches take 34
       clk_half cycles, and one pending queue per word takes three cycles
       a fetch.
     - serious
     - Three records, and a revisit whenever one is free. A per-line
       summary beside the word summary keeps revisits off empty lines.
     - workload backlog phase (1.0); sparse backlog figure recorded without
       a goal
   * - 18
     - A hint in the first cycles after reset reads word 127 before the
       sweep clears it and fetches for a queue that the reset deactivated.
     - serious
     - Hints are discarded until the sweep ends. No queue is active then.
     - directed hint during the sweep for a queue active before reset

2. Review of the revised plan
=============================

The revised plan (takes only in revisit slots, three records, hints in
slots of their own, the time-out without reissue) was reviewed again in the
same way, against the requirements and the specification alone. The
following table gives its findings.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - Revisits and hints take slots from polling. With two pending queues
       a line the slots run completion, revisit, and the poll rate halves.
       Hints at full rate take every second slot.
     - serious
     - None in the design. The two goals hold each on its own path, as
       the plan measures them. The specification states the shared slot
       budget and the combined rates.
     - workload phases measured separately; the dense-backlog poll share
       is stated in the specification
   * - 20
     - host_cpl_ready high at an odd edge lets a second beat be accepted
       while the first waits, so two beats wait and one is lost.
     - serious
     - host_cpl_ready is high only in a cycle that ends at a slot edge,
       and only when no beat will wait after it.
     - RTL assertion of one waiting beat; full-rate completions in the
       workload
   * - 21
     - A beat of line 5 accepted at the edge where an activation slot
       starts is not yet stale and is applied after the activation.
     - serious
     - The stale bit is set at the slot's first edge, and host_cpl_ready
       is low at that edge.
     - directed activation against a beat in the same cycle
   * - 22
     - Activating an active queue leaves its old taken work in a record,
       which leaves the port ahead of the new index.
     - serious
     - Activation clears the queue from the records and is acknowledged
       only when the port offers none of its descriptors.
     - directed reactivation with fch_ready low
   * - 23
     - A line that is both stale and lost has two outcomes, one of which
       leaves it lost and not in flight for ever.
     - serious
     - Any accepted completion of a line in flight clears in-flight,
       stale, lost and age, and counts as late before stale.
     - directed swap during a lost read
   * - 24
     - Lines 10, 11 and 200 pending with line 10 pending again before
       every search: a word-level pointer never chooses line 11.
     - serious
     - The pointer is a line number, and inside its word the lines up to
       the pointer are masked.
     - directed starvation test with lines 2w and 2w+1 kept pending
   * - 25
     - Lost lines keep ageing and count a time-out on every tick, and
       many lines timing out on one tick leave TIMEOUT and LOST_LINE
       undefined.
     - minor
     - An age walk visits one line per core cycle after each tick, and
       lost lines do not age.
     - time-out test with several lines in flight
   * - 26
     - RELEASE of a line whose read is in flight issues a second read with
       the same tag.
     - minor
     - RELEASE acts only on lost lines and is rejected otherwise.
     - directed RELEASE of a line in flight
   * - 27
     - A schedule write at the wrap of a pending swap can land in either
       schedule, and neither command's acknowledge is defined.
     - minor
     - SWAP is acknowledged at the wrap and SCHED_WRITE after its write,
       so no access meets a pending swap.
     - schedule swap test in the workload
   * - 28
     - Same-edge meetings without an outcome: time-out and completion,
       RELEASE and late completion, set and clear of a sticky bit,
       deactivation and a descriptor loaded at the same edge.
     - minor
     - Each has a stated outcome in the interface sheet.
     - directed tests where the testbench can place the edge
   * - 29
     - TICK resets to 0, so the stale-poll argument has no time bound.
     - minor
     - TICK resets to 4,096, and the specification states the condition
       for larger values.
     - register reset check
   * - 30
     - If div_sync pulses only once, a core reset alone leaves the divided
       clocks off the chip's phase without any error.
     - minor
     - div_sync is a pulse train at every clk_quarter edge, and the
       counter has no other reset.
     - reset tests with div_sync running; the sticky mismatch bit
   * - 31
     - Valid outputs with a synchronous reset complete a transfer up to a
       cycle after the reset is asserted.
     - minor
     - Valid and ready outputs are gated by the synchronized reset after
       their registers.
     - reset runs check every valid and ready output in the reset's first
       cycle
   * - 32
     - STATUS bit 0 (sweep busy) can never be read as 1.
     - minor
     - The bit is removed, and so is the swap-pending bit.
     - register map test
   * - 33
     - The loop budget leaves out skew, clock derates and the wire to the
       records.
     - minor
     - The budget has its own lines for them (1,039 ps of 1,250), and the
       records stand in the spine.
     - placed timing at SS
   * - 34
     - Scan chain 15 is clocked by clk_ring but its ports were listed on
       clk_core.
     - minor
     - The interface sheet puts chain 15 on clk_ring.
     - scan shift simulation
   * - 35
     - The poll rate needs a read round trip below one walk (640 ns),
       which was not stated.
     - minor
     - Stated as the condition of the poll goal.
     - workload host model latency

3. Found by measurement
=======================

The combined-load phase of the workload showed one statement of the
specification that its own rules do not give. The following table gives the
finding in the same form.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 36
     - A dense backlog drains while completions wait at every slot edge.
       The throughput section claimed 15 of 16 slots for polling, but
       host_cpl_ready is low at the edge that grants a revisit, so each
       revisit costs two slots and polling keeps 14 of 16 (168 beats in
       192 slots).
     - minor
     - The throughput statement is corrected to 14 of 16 (2.286 core
       cycles per line). The RTL is frozen and keeps the ready rule of
       section 2.2. Both locked rate goals are measured alone and still
       met.
     - workload run, combined-load phase

4. Review of change 1.1
=======================

The plan of change 1.1 (section 13 of the specification) was read against
the requirements, the specification, the interface sheet and the RTL of the
slot arbiter and the host interface. The following table gives the four
findings, their fixes and the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - LANES = 16, completions at every edge, revisit_due high from edge
       R. A beat accepted at R shows in beat_waiting only from R+1, so a
       prediction from the slot arbiter's signals lifts the hold at every
       edge, a beat wins every slot and the revisit is never granted. The
       records drain and fch_valid falls while queues are pending. Hints at
       every clk_quarter edge starve it in the same way through
       hint_waiting.
     - serious
     - The grant is predicted in the host interface from
       hint_waiting_next and beat_present, the look-ahead signals of
       beat_blocks. RTL assertions bound the wait of a due revisit, of the
       second half of one and of a valid configuration.
     - counterexamples run (completions at every slot edge, hints at
       every clk_quarter edge) under the three wait assertions, and the
       bench's check that a descriptor leaves within 400 cycles while a
       queue is pending; ``lagging_prediction.patch`` rejected by ten runs
       (``make change_bench_cases``); own mutants 1 to 9
   * - C2
     - The prediction is not exact. A beat that the tag check drops holds
       the port through the slot that grants the revisit, so the bubble
       stays for that revisit. A configuration raised in the second cycle of
       a slot takes the edge that the revisit was predicted for, and the
       revisit moves one slot later than in 1.0.
     - minor
     - The prediction is conservative and correctness is unchanged in both
       cases. An exact prediction through the in-flight and stale lookups
       is not made, because it would put a path from beat_tag onto the
       completion_ready register. config_valid is still loaded in any cycle
       in 1.1, so the second case remains, with its outcome stated in the
       interface sheet (section 2.2).
     - fetch run: a dropped beat before the grant closes the port at the
       grant edge and leaves the revisit in place; 80 trials of an
       activation beside the revisit, with the outcome of each checked
   * - C3
     - LANES = 8. A hold lifted at the edge that grants the low half lets a
       beat in between the two halves. second_waiting then holds the port
       for three edges, and a revisit still costs three slots with the
       record filled four cycles later.
     - minor
     - With eight lanes the hold stays at the edge that grants the low
       half, and at a configuration's edge while the high half waits, and is
       lifted at the edge that grants the high half. The halves stay
       adjacent and a revisit costs two slots.
     - ``make change_bench_8``: a lone revisit closes exactly the edge of
       the low half; ``split_revisit.patch`` rejected by the fetch and
       counterexamples runs; own mutants 21 to 31 at eight lanes (25 is a
       listed survivor)
   * - C4
     - The 1.0 testbench cannot pass on the patched RTL. Its check that a
       lone revisit closes the port for one edge and its combined-load
       check at 14 of 16 both fail on the intended behaviour, and it
       instantiates the design without a LANES override, so it never runs
       at LANES = 8.
     - minor
     - The testbench patch changes both checks to the 1.1 figures with
       their reason, and passes LANES through to the design with that
       size's goals.
     - the patched bench at sixteen lanes under sign-off and at eight
       lanes by ``make change_bench_8``

5. Review of release 1.2
========================

The plan of release 1.2 (specification, section 14) was read against the
requirements, the flow and constraints of 1.0, and the run records on hold,
the ECO stage, clock trees, crossings and release 1.1. The following table
gives the five findings, their fixes and the run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At FF many endpoints sit at the route stage's margin, and a global
       hold repair to any margin above 0 buffers every load below it along
       each path. In 1.1, 27 endpoints below 20 ps gave 997 buffers.
     - serious
     - The post-route stage does no global repair. It lists the endpoints
       below the error of the flow against sign-off (1.1 ps) and fixes each
       at its own load pin with the smallest delay cell that covers the
       deficit.
     - run 24: the stage on the route database of 1.0 and 1.1 at the old
       20 ps threshold inserted 35 HB1xp67 (2.04 um2) where the ECO stage
       of 1.0 inserted 997; run 29: the stage on 1.2 found no endpoint below
       1.1 ps, and sign-off hold is at least 0 at FF in both modes
   * - R2
     - 950 HB4xp67 pass a budget of 1,000 cells and leave the cell area
       about 6 um2 over its goal.
     - serious
     - The budget is an area of at most 80 um2, with the count beside it.
       Each stage lists its hold cells, and ``make hold_cells_1_2`` gives
       the table by cell type and stage.
     - run 29: 368 hold cells of 25.34 um2 (1.1: 2,205 of 176.40 um2, run
       26); cell_area_um2 goal of sign-off; the check rejects four damaged
       inputs (``make hold_cells_cases``)
   * - R3
     - A new tree within the 350 ps limit can land 25 ps later at FF, and
       the chip, balanced to the means of 1.1, fails hold at its host
       inputs.
     - serious
     - Each branch's mean insertion delay stays within 5 ps of 1.1's at SS
       and FF, by the tree settings and the sizes of the gate feeds.
     - run 29: ``make insertion_1_2`` on the crossing reports, worst change
       +3.1 ps (clk_core at SS); view check of the 1.2 views; the check
       rejects four damaged reports (``make insertion_cases``)
   * - R4
     - Fixes of derates, loads or drivers in the shared constraints or flow
       setup change the rebuild of 1.0 and 1.1.
     - serious
     - constraints/ and the 1.0 stage scripts stay as released, and every
       1.2 fix lives in ``flow/1_2`` and its make rules. The routed views of
       1.1 were hashed from a rebuild of its release commit before any flow
       edit (run 22).
     - runs 28 and 29: ``release_1_0_check`` and ``release_1_1_check`` in
       make signoff, each with a damaged copy that must fail
   * - R5
     - A gate move that delays clk_half by 55 ps passes the 80 ps window
       but fails hold on thousands of core-to-half pairs.
     - minor
     - The three gates stay side by side at the root, and the skew change
       of each crossing direction is bounded by that direction's hold slack
       at FF and setup slack at SS.
     - run 29: ``make insertion_1_2`` compares each direction's skew range
       with 1.1's, worst change 6.2 ps (clk_quarter to clk_core at FF)
       against 35.1 ps of hold; the hold cells on the index paths were not
       counted apart

6. Review of release 1.3
========================

The plan of release 1.3 (specification, section 15) was read against the
requirements, the constraints and sign-off configurations of 1.0 to 1.2,
the layout of 1.1 and the specification's statements in core cycles. The
following table gives the five findings, their fixes and the run that
covers each.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - On the layout of 1.0, which 1.1 keeps, the host inputs have
       242.4 ps of setup slack at SS of 700 ps inside the block (run 18,
       "Release 1.0 of the block", section 4), and the host outputs about
       247 ps of 750 ps. The grade leaves 450 and 500 ps inside, 250 ps less, so the
       same placement misses by about 8 and 3 ps. The paths run straight
       between frozen pins and registers, and the host strip has no rows,
       so neither the RTL nor faster cells on logic can recover them.
     - serious
     - The host port is timed as a path group of its own with a wire
       budget derived from 450 and 500 ps, and the floorplan gives its
       registers rows near the west edge, moving the index columns east
       where needed.
     - run 31 (path-group table: host inputs +108.0 ps placed, +112.2 routed at SS);
       run 35 (sign-off setup at SS +47.5 ps for the block; host inputs +112.2 and outputs +170.6 ps by ``make port_slack_1_3``)
   * - G2
     - The crossing and reset bounds of 1.0 (1,250 ps) are read by the
       functional, shift and flow constraints alike. Written as the core
       period they read 10,000 ps in shift, past the longest bound of the
       sign-off limits (1.25 ns), and every configuration fails its
       constraint check in shift. The flow constraints still read
       1,250 ps, so the hashes of the released builds match and do not
       show the fault.
     - serious
     - The grade has constraint files of its own with the bounds at
       1,000 ps in both modes, and the constraint files of 1.0 stay byte
       for byte.
     - runs 37 and 39 (``make signoff``: the sdc, constrained and exceptions checks of 1.0 to 1.3 in both modes; 1.3 with max_delays_ns 1.0)
   * - G3
     - A delay cell costs about twice as much setup at SS as it gains hold
       at FF (HB1xp67 into a flip-flop input: about 15 ps at FF and 33 ps
       at SS in the kit's libraries). The index macros need 58 ps of hold
       at their inputs (50 ps from the macro view and 8 ps of uncertainty),
       and an SLVT scan flip-flop launches about 9 ps earlier at FF than an
       RVT one. With the update loop's launch cells moved to SLVT, its
       write-data short paths fall below the hold need, and one delay cell
       on an update-loop path with 10 ps of setup slack leaves it about
       23 ps short at SS. Release 1.2 absorbed its hold cells only because
       power recovery kept 50 ps of setup in hand.
     - serious
     - Each hold stage times its result at SS and pads only the short
       branch of an endpoint whose setup would fall below the stage's
       margin. The setup estimate error of each stage is measured as the
       hold error was in 1.2, and the recovery margin includes the cost of
       hold repair.
     - run 32 (``make ss_setup_1_3``: +21.7, +47.7 and +47.7 ps after
       the tree, route and post-route hold stages; the worst setup through
       the stages' hold cells +126.4 and +112.2 ps); run 35 (sign-off
       +47.5 ps, hold +3.7 ps at FF, 420 hold cells of 27.12 um2);
       ``make hold_guard_cases_1_3`` (a delay cell on the worst path
       stops the stage at -86.8 ps). As built, a stage whose result puts a
       hold cell on a path below its margin stops the flow; it does not
       re-pad that endpoint on its short branch by itself, and no stage of
       the grade has needed it.
   * - G4
     - A poll walk is 512 core cycles, 512 ns at 1 GHz, while the
       specification asks for a round trip below 640 ns. A host that
       answers in 600 ns meets that statement but takes 600 cycles, the
       walk reaches lines still in flight, and polling falls below one line
       per two cycles. At the reset TICK the time-out falls from 15.4 to
       20.5 us to 12.3 to 16.4 us. The testbench counts host latency in
       cycles and shows neither change.
     - serious
     - The specification (section 15.2) and the integration notes (section
       10.4) give the 512 ns round trip as a chip requirement, the time-out
       at 1 GHz and TICK = 5,120 to keep the time-out of 1.1. The reset
       value of TICK stays 4,096. Checking the time-out against the poll
       scheduler found that section 2.8 of the specification counted one
       tick period too many (20 to 26 us at 800 MHz), which is corrected.
     - the derivation in section 15.2 of the specification from the walk's
       512 cycles (core_cycles_per_line 2.000) and the poll scheduler's
       tick counter and age rule, which the testbench's time-out check
       confirms (three to four age periods)
   * - G5
     - The common sign-off configuration defines the functional mode on
       the 1.25 ns constraints. Included files add up, so that mode stays
       the main one and period_ns reads 1.25 against the goal of 1.0. Its
       design description gives clk_core at 1.25 ns, so the testbench, the
       gate simulation and the power workload run at 800 MHz with clk_ring
       at 8:1.
     - minor
     - The grade's configuration has modes of its own and its own design
       description with clk_core at 1.0 ns and clk_ring at 10 ns. The
       shared files move the main mode only if 1.0 to 1.2 sign off again
       with unchanged figures.
     - run 35 (period_ns 1.0, the goal item, and max_delays_ns 1.0);
       run 35 (bench and gate simulation logs: clk_core 1.000 ns, clk_ring 10.01 ns; power 49.90 mW of the workload at 1 GHz)

7. Review of the testbench amendment of the grade
=================================================

The candidate amendment of the grade's testbench (``grade/tb.patch``,
``runs/bench_1_3.rst``) was read against the requirements, the plan of
its change, the run record of the grade (section 7), the probe patch, the
testbench and the specification's sections 2.8 and 2.9. The three faults
of the locked testbench were confirmed as faults of the testbench. The
amendment is now a locked file, and the grade's sign-off runs it, so the
release run of 1.3 (run 47) covers every finding. The following table
gives the eight findings, their fixes and the runs that cover each.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - At the end of counterexamples, after a swap with every line in
       flight, several lines can be maybe lost at once, so "the late line"
       is not one line. Widened to any maybe-lost line, the LOST_LINE check
       passes a poll scheduler that writes LOST_LINE on timeout_pending,
       where a completion at the edge after the fourth visit wins and
       TIMEOUT does not move.
     - serious
     - The final step runs with TICK at 0xFFFF. Elsewhere a single line's
       number is accepted only with TIMEOUT and LATE moved by one for it
       since the previous counter check and STALE not. A last step sweeps a
       held read's completion across its fourth visit. The timeout_pending
       fault is a broken design.
     - run 47, the release run (fault lost_line_pending of the grade's
       configuration caught by counterexamples with "LOST_LINE 08 differs
       from the line counted as timed out"); run 43; run 42 (F3 taken out:
       passes at 1.0 ns, fails at 1.25 ns; its LOST_LINE rule alone taken
       out: fails at 1.0 ns); run 44 (the trace of 0x27); run 46 (the sweep
       meets the visit edge and the edge after it at 0.9, 1.0 and 1.25 ns)
   * - T2
     - Section 2.9 gives 2^d walks, not cycles, and a walk is 270 cycles in
       step 1 (b) against 512 in the bench's constant. A wait of 16 walks
       of 512 cycles passes a scheduler that misses the first due walk
       after a swap at most phases, and whether a run meets the worst
       phase depends on ring time in ns.
     - serious
     - Waits count walks from line 0's polls and fail after 2^d; the
       previous read is back before the count starts; step 1 (b) repeats
       the swap at phases 1, 6 and 11 and checks that phase 1 was met; the
       skipped-walk fault is a broken design.
     - run 47, the release run (fault first_walk_skipped caught by
       counterexamples with "the poll of line 5 came later than 2^4 = 16
       walks"; all twelve runs pass at 1.0 ns); run 43; run 41 (held poll
       16 walks after the swap aimed at phase 1 at 0.9, 1.0, 1.1 and
       1.25 ns)
   * - T3
     - Storing by <= can shift later resets by one ring cycle, so 47,951.2 ns
       is no longer a coincidence and the run passes untested. Clearing the
       simulator's note says nothing of the rst_ring_n race. At 1.0 and
       1.25 ns reset edges land only on falling ring edges, and the
       simulator's order is fixed per build.
     - serious
     - The master samples through a clocking block with #1step; resets are
       driven with their change time and models take the level from
       before the time step; the bench counts coincidences of each kind
       and places sixteen resets on ring edges of each kind; placed cases
       also run 1 ps early and late.
     - run 47, the release run (fault ring_gate_removed caught by
       reset_transfer with "ring_out_valid high in ring reset";
       reset_transfer passes on the RTL and both netlists at 1.0 ns);
       run 41 (every count nonzero at 0.9 to 1.25 ns on the RTL and both
       netlists; nudged runs pass); run 43; run 42 (F1 taken out: fails at
       47,951 cycles)
   * - T4
     - A divider-4 line that skips a walk fails the registers test's
       divider check, and a wrong line number on every time-out fails step
       1 (a)'s exact read, so broad faults are caught even if the amended
       checks check nothing.
     - serious
     - Three narrow faults, each rejected by the amended check's own
       message with its run and step recorded.
     - run 47, the release run (the three broken designs are faults of the
       grade's configuration, each caught by its bench run with the amended
       check's message); run 43 (broken-design table of
       ``runs/bench_1_3.rst``)
   * - T5
     - The grade and 1.1 run tb/ with eco/tb.patch, 1.0 runs tb/ alone, and
       the failing wait is context in that patch, so an edit of tb/ breaks
       the patch or applies with fuzz, and 1.0 would sign off on another
       bench.
     - serious
     - The amendment is a third patch applied with -F0 on top of both, for
       the grade only; 1.0 to 1.2 keep their testbench; the race at
       1.25 ns stays listed as a weakness of theirs.
     - run 47, the release run (the patch is a locked file; the grade's
       configuration reads it, and 1.0 to 1.2 pass on their own testbench
       with unchanged figures); run 41
   * - T6
     - Coverage and mutants compared as counts hide a lost mutant behind a
       new catch.
     - minor
     - Mutant by mutant against run 39's ``mutants.csv`` at 1.25 ns, and
       at 1.25 and 1.0 ns for the candidate.
     - run 47, the release run (``make grade_mutants_1_3``: 48 of 48 caught
       at 1.0 ns, coverage equal, a turned mutant rejected); run 41 (48 of
       48 at both periods)
   * - T7
     - The port holds of steps 4 and 5 and the command limits of steps 7
       to 10 are in cycles across ring accesses timed in ns.
     - minor
     - Counted in clk_ring cycles, nine for each access.
     - run 47, the release run (all runs at 1.0 ns on the RTL and both
       netlists); run 41 (all runs at 0.9 and 1.1 ns; longest commands 434
       of 801 and 383 of 656 cycles)
   * - T8
     - Step 1 (b) can pass without its late beat.
     - minor
     - The note that the line was polled again first is a failure.
     - run 47, the release run (counterexamples passes at 1.0 ns on the RTL
       and both netlists); run 41 (step 1 (b) passes at every period with
       its four late beats)

8. Review of release 1.4
========================

The plan of release 1.4 was read against the requirements, the RTL of the
update pipeline, the flow's sessions, constraints and grid files, the
sign-off configurations and the kit's views of fakeram7_256x256 and
fakeram_256x128. The five findings were taken into the plan before the
first change. The release run of 1.4 (run 65) covers every finding. The
following table gives the findings, their fixes and the runs that cover
each.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The kit's Verilog model of fakeram7_256x256 stores the OR of the
       write data and the old word, as its 256x128 model does, so a random
       comparison with it disagrees at the first rewrite of a word, and a
       model pulled towards it breaks every take.
     - serious
     - The project's own model is compared with two locked
       fakeram_256x128 models that share enable, write and address, with
       the data split at bit 128. A damaged model that ORs its writes must
       be rejected.
     - run 65 (``make model_compare_1_4 model_compare_cases_1_4`` in the
       release run); run 52 (200,000 cycles, 0 mismatches; the OR-write
       model gives 149,573 mismatches and is rejected)
   * - D2
     - A spare flip-flop with its clock tied needs a new tree sink when it
       is used; a dont_touch flip-flop stops the tree builder; every
       flip-flop of the block is a scan flip-flop, and the layout check
       fails one in no chain; the plan gave no distance bound.
     - serious
     - D, SI and SE tied and the clock pin a sink of the neighbours' clock
       before the tree; dont_touch on spare gates only; the spare check
       after every stage; ``spare_*`` left out of stitching, reordering
       and the scan check; 25 um from every register to a group on tiles
       of at most 20 um.
     - run 65 (spare check after every stage of the layout, its six
       damaged cases, and ``make scan_1_4`` on the 1.4 database with the
       spares filtered); runs 53 to 62 (352 spares in 44 groups, worst
       register 19.01 um)
   * - D3
     - The sessions read three macro views and the constraints derate those
       three by name, so fakeram7_256x256 is missing or timed 10% fast, and
       naming it in the shared constraints stops the sign-off of 1.0 to
       1.3.
     - serious
     - 1.4 has its own constraints (``constraints_1_4``, the wide macro's
       10% derate) and session; the correlation is measured again on a 1.4
       database.
     - run 65 (sign-off of 1.4, whose setup path starts at
       u_fetched.u_macro/rd_out with the derated arc, and
       ``make correlation_1_4``); run 61 (correlation table of 1.4: every
       endpoint within 1.10 ps of sign-off in both modes at SS, TT and FF)
   * - D4
     - The feed points are the crossings of the chip's M8 straps with the
       block's M7 straps, which are supply pins of the abstract; a redone
       list either changes nothing, feeds rails where the chip has no via,
       or moves M7 and breaks the abstract.
     - serious
     - The M7 straps and the committed feed list stay; a check of 1.4
       derives the list from the 1.4 DEF and requires it to be equal; only
       the grid below M7 and the IR estimate are redone.
     - run 65 (``make ir_sources_check_1_4 ir_sources_cases_1_4``, the
       moved-strap DEF rejected, and ``make abstract_1_4`` against the
       abstract of 1.0 and 1.1)
   * - D5
     - The rehearsal's base_layers needs a start equal to the routed 1.4
       database, but the [frozen] table of 1.4 starts from 1.1's; base
       layers alone pass any rewiring; a rehearsal outside make signoff is
       never repeated.
     - serious
     - A configuration of its own, signed off in make signoff and never
       released, with [frozen] from the routed 1.4 database keeping base
       layers, ports, pins, pin order and outline, and an RTL patch with the
       changed ID against which equivalence proves the rehearsed netlist;
       fill kept.
     - run 65 (SIGNOFF PASS of ``kajaani_txp_1_4_metal`` in make signoff,
       ``make equiv_metal_1_4 equiv_metal_cases_1_4 metal_check_1_4``); run
       60 (four spare gates, nine nets rerouted, no cell changed)

9. Review of release 1.5
========================

The following table gives the five findings of the review of the plan of
release 1.5, their fixes and the runs that cover each. The release run of
1.5 (run 78) covers every finding.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - An outline sized from the area alone cannot hold the two-tier
       macro plan of 1.4. The index pair with u_ring_size stacked on it
       needs a die about 188 um tall, and 20,800 um2 then leaves about
       110 um of width against about 96.5 um for the index tier alone.
       The host logic, the port buffers and the fetch logic would crowd
       into the 26 um lane channel, which 1.4 already filled to overflow
       at u_last's pin edge.
     - serious
     - The floorplan is drawn to coordinates before the outline is
       fixed. One tier holds the index pair and u_ring_size, whose read
       wire across u_fetched to the lanes is budgeted at 30 ps, and
       u_pend_act stands over the channel's north end, where its data
       cross no macro. The height follows from the tier's stack and the
       width from the area.
     - specification, sections 17.1 and 17.2 (the drawing and the cell
       area of each region, ``scripts/region_area_1_5.py``); runs 70, 71
       and 75 (placement and global-route pictures; congestion map with
       14 gcell edges one track over the adjusted capacity at u_last's
       pin face, all with free tracks; 0 router violations)
   * - O2
     - ``make signoff`` stopped at the listed miss of 1.4
       (``insertion_1_4``), so the lines after it never ran, and a clean
       run could not be told from a broken one.
     - serious
     - The sign-off runs come first, then the own checks of 1.5, then
       those of 1.0 to 1.4. Every line runs whatever failed before it,
       and a summary names each failed sign-off run and target. The
       README states the expected result, which names
       ``insertion_1_4`` alone.
     - run 78, the release run, and its summary
   * - O3
     - The plan gave the hash check of 1.4 no release build to take its
       hashes from, so the check could not show that ``make signoff``
       still rebuilds the files of the release run.
     - serious
     - The hashes are taken from run 65's build of 3fa3803 in a fresh
       clone, a list with one altered hash must be rejected, and the
       record names the build (``runs/release_1_4.rst``, section 4).
     - run 78, the release run (``release_1_4_check`` and
       ``release_1_4_cases``)
   * - O4
     - The plan had dropped the target of 80 ps of skew between clk_core
       and each divided clock on crossing paths (specification, section
       9), so no check held the crossing pairs of the new clock trees to
       it.
     - serious
     - ``make insertion_1_5`` checks 80 ps on every crossing pair at SS
       and FF, beside the insertion and skew limits of each clock, and
       ``make insertion_cases_1_5`` must reject eleven damaged fields of
       the reports.
     - run 77 (crossing reports of 1.5 at SS and FF, pair skew within
       -28.7 to +27.9 ps, eleven of eleven cases rejected); run 78, the
       release run
   * - O5
     - The uninterrupted release run had no disk budget. Run 65 stopped
       when the disk filled and was resumed in the same clone, and 1.5
       adds a layout and its checks to the same recipe.
     - serious
     - The peak use of an empty build folder is measured in a trial run
       (run 68, ``make signoff`` in a fresh clone with a du sample every
       minute). ``make signoff`` first checks the free space against
       that peak times 1.25 and, when it is short, stops at once and
       prints both figures. A threshold above the free space must be
       rejected.
     - ``make disk_space_cases``; run 78, the release run, and its record

Two other fixes of O2 were not taken. Listing ``insertion_1_4`` in
``signoff/pending`` would not serve, because that file lists open items of
the sign-off, a release run must find it empty, and ``insertion_1_4`` is an
own check of the project. Turning the miss into a passing check would
change a recorded check of 1.4 and hide the miss from a chip that drops 1.4
into the place of 1.1 (integration notes, section 11.3).

10. Review of release 1.6
=========================

The plan of release 1.6 was read against the requirements, the RTL of the
configuration unit, slot arbiter, host interface and clock unit, the slot
rules of the specification, the interface sheet, finding C2 of section 4,
and the notes, sign-off configuration and layout record of 1.5 and the
rehearsal of 1.4. The four findings were taken into the plan before the
first change. The following table gives the findings, their fixes and the
tests and runs that cover each.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - 0x7A01 is one case item of the configuration unit's read value,
       which synthesis folds into the load logic of the read hold
       register, so a stage that names register pins alone finds no point
       for the ID. Decoding the ID read from register pins takes about 14
       spare gates over four or more groups, none of them budgeted.
     - serious
     - The stage runs only on a 1.5 build whose hashes equal the release
       run's, names register instances where it can and synthesized nets
       where it must, and checks each point by its driver cell and pin and
       its loads. The perform term is built on the loads of sweep_busy in
       the perform cone, so the ID bit needs about two gates.
     - ``make release_1_5_check`` before the stage and its altered-hash
       case (run 81's hashes; runs 89 and 102); the point check of the
       stage with its renamed-register and wrong-driver cases (``make
       eco_cases_1_6``, runs 90 and 102); the cone trace of every load of
       sweep_busy, 2 changed and 43 kept (runs 82 and 89); equivalence of
       the ECO netlist with the RTL of 1.6 and the netlist of 1.5 rejected
       (``make equiv_1_6 equiv_cases_1_6``, runs 91, 100 and 102). The ID
       bit took two gates (NOR2 and AO21 of g05_07).
   * - E2
     - Under completion load a configuration waits behind the beat that
       was accepted before it. At 16 lanes a beat accepted while a revisit
       is due is granted at E1, the revisit and config_valid follow at E2
       with a second beat, which ranks before the configuration, and the
       configuration is granted at E4. A check that the configuration
       takes the next slot fails about half the trials, and three slots
       late at 8 lanes.
     - serious
     - The reference model predicts the slot order cycle by cycle, and a
       configuration is expected at the first slot edge at which no hint
       or beat waits. Each trial compares host_cpl_ready at every slot
       edge and the revisit's grant with the model.
     - ``+test=config_revisit`` and ``+test=config_revisit_random`` of
       ``metal_eco/tb.patch`` at 16 and 8 lanes, passing on the RTL of
       1.6 (runs 93 and 94)
   * - E3
     - With the perform term alone, an access performed in the second
       cycle of slot 0 raises config_valid at E1 with a revisit due since
       E0. In slot 1 both are due and no beat is held, so the hold is
       lifted, the configuration takes E2 and the beat accepted there goes
       at E3, one slot ahead of the revisit.
     - minor
     - The host interface lifts the hold at a configuration's edge only
       when no revisit or second half is also due, which costs one beat
       slot at each such meeting. The bench counts displaced revisits
       (granted after a beat accepted while they were due), and the
       configuration of 1.6 bounds the count at 0.
     - the figure displaced_revisits of the bench of 1.6: 0 on the RTL of
       1.6 and above 0 on the RTL of 1.5 at 16 and 8 lanes
       (``make displaced_1_6``, run 95; ``make ci_1_6``, run 96)
   * - E4
     - The phase register stands by the root gates in the south band and
       the configuration unit in the northwest region, more than 100 um
       away. A branch from the register's pin loads the net that drives
       the half and quarter clock-gate enables and every slot grant, and
       the plan budgeted only the distances from spares to cones.
     - minor
     - The branch is taken where the routed phase net passes nearest the
       unit, or isolated by a spare buffer. Wire, gates, setup at SS and
       hold at FF are budgeted before the first ECO run, and the clock-gate
       enable checks and grant paths are timed again.
     - the plan of run 82, written before the first ECO run
       (``runs/eco_1_6.rst``, section 3): in the 1.5 database the phase
       register stands about 12 um from the perform loads, so the branch
       is taken 5.16 um from the phase net's nearest pin with no buffer,
       and every path through a spare keeps more than 80 ps of setup at SS
       and of hold at FF; the groups of the clock-gate enables and slot
       grants timed on 1.5 and 1.6 in both modes at SS, TT and FF (``make
       eco_timing_1_6``, run 90, within 0.5 ps); the sign-off of 1.6 in
       both modes at SS, TT and FF (runs 99 and 102)
   * - E2, E3
     - The fetch run's trials of an activation beside a revisit accept
       the revisit two slots late behind the beat accepted at the
       configuration's edge, which is the order of 1.5. Their activations
       were started at a fixed time, so few of them met the revisit.
     - minor
     - ``metal_eco/tb.patch`` changes these trials alone among the locked
       cases. The request is aimed at each cycle around the revisit's due
       cycle, the revisit may be at most one slot late, none may follow
       the beat, and the run prints the displaced revisits, which
       sign-off reads as bench_displaced_revisits.
     - ``+test=fetch`` on the RTL of 1.6 at 16 and 8 lanes (runs 93, 94 and
       97); the same run fails on the RTL of 1.5 (run 95)

The perform term itself was found sound: config_valid rises only at a slot
edge, the ring handshake takes the extra cycle because the held access
stays stable until its acknowledge, and the new ID differs from 0x7A01 in
one bit.
