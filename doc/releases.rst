===============
Release history
===============

Kajaani-TXP (``kajaani_txp``) is the transmit queue poller of a cloud NIC,
one flat hardened block in ASAP7 at an 800 MHz core clock. Release 1.0 was
followed by a functional change of its routed database (1.1), a new layout
of the same RTL (1.2), a 1 GHz grade (1.3), a derivative with wide index
memories and spare cells (1.4), that derivative in a rectangular outline
of its own (1.5), a metal revision of it (1.6) and a repair of the function
of 1.6 in a new layout of the same floorplan (1.7). Every release is rebuilt
from one checkout,
and no release edits a file that an earlier one reads. The runs named below
are recorded in ``runs/README.rst``.

The following table gives each release, its commit and the runs that signed
it off.

=======  =========  =======  ============  ================================================
Release  Commit     Tag      Runs          Content
=======  =========  =======  ============  ================================================
1.0      93e308d    v1.0     18            first release, L-shaped outline, eight macros
1.1      53e8184    v1.1     21            completion beat at a granting slot edge, ECO of
                                           the routed database of 1.0
1.2      754b861    v1.2     29            new layout of 1.1 with measured hold repair
1.3      97a85f4    v1.3     47, 48        1 GHz grade of the RTL of 1.1
1.4      3fa3803    \-       65, 66        wide index memories, six macros, 352 spare cells
1.5      23fd769    v1.5     78, 79        1.4 in a rectangle of 140.616 x 147.960 um, new
                                           abstract
1.6      09f8587    v1.6     102, 103      revisit order and ID 0x7A03 in metal alone on
                                           the routed database of 1.5
1.7      d5360f2    v1.7     123, 124      five function repairs of 1.6, new layout in the
                                           floorplan and abstract of 1.5
=======  =========  =======  ============  ================================================

Release 1.0
===========

1.0.1 Design and outline
------------------------

The RTL of 1.0 is frozen at commit 97d56c0, with the outline of 158.004 x
200.340 um (31,655 um2) and the MSI-X notch over its northeast quarter
(79.002 x 100.170 um), which leaves an L of 23,741 um2. The block holds
eight SRAM macros, runs on four clocks and is signed off in functional and
scan shift modes. It is one flat level, so no flat-timing script across a
hierarchy is needed.

Figures of the SRAMs rest on their typical-only timing views and the locked
macro powers, and are estimates.

1.0.2 Sign-off
--------------

Release 1.0 is commit 93e308d (tag v1.0). It was signed off by run 18,
``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone
(``runs/release_1_0.rst``), which gave SIGNOFF PASS with the release bars.
29 checks passed, and every own check passed.

The figures of 1.0 in this history come from runs 20 to 22. They are given
beside those of 1.1 to 1.3 in section 1.3.5, where 1.0 matches 1.1 except
where its column says otherwise. ``make final`` rebuilds the routed database
of 1.0, and ``make release_1_0_check`` compares its routed DEF, netlist and
SPEF with the hashes of run 18 (``runs/release_1_0.sha256``).

1.0.3 Hand-off
--------------

``make handoff`` builds the files of release 1.0 that chip integration
receives in ``build/handoff``, from the ECO stage's routed database, and
checks them. The integration notes (``doc/integration.rst``) describe each
file, the outline, pins, supplies, clocks, resets, port budgets, scan and
constraints. Each later release hands off the same set (sections 1.1.5,
1.2.4, 1.3.7 and 1.4.9). The following table lists the files.

===================================================  ==============================================================================
File                                                 Content
===================================================  ==============================================================================
``kajaani_txp.gds``                                  merged layout, SRAM cells empty
``kajaani_txp.def``                                  routed layout with the L as its die area
``kajaani_txp.lef``                                  abstract: SIZE is the bounding box, obstructions cover the L only, nothing in
                                                     the notch
``kajaani_txp.v``, ``kajaani_txp.spef``              routed netlist and its parasitics
``kajaani_txp_SS.lib``, ``_TT.lib``, ``_FF.lib``     timing views, one corner a session
``kajaani_txp_func.sdc``, ``kajaani_txp_shift.sdc``  flat constraints of each mode
``kajaani_txp_crossings_SS.rpt``, ``_FF.rpt``        crossing-path timing and skew report at each corner
===================================================  ==============================================================================

``make handoff_cases``, ``make check_views`` and ``make check_views_cases``
check the abstract and DEF against damaged copies and compare each timing
view with the flat routed block. In run 20 every difference was within 2 ps
at SS, TT and FF for 1.0 and 1.1.

1.0.4 Make targets
------------------

The following table gives the make targets of 1.0.

===============  ========================================  ========================================================
Step             Targets                                   Result
===============  ========================================  ========================================================
synthesis        ``make synth``                            netlist in ``build/synth`` (``LANES=8`` for the sizing
                                                           count)
layout           ``make floorplan place cts route eco      layout stages of 1.0 in ``build/layout``, hand-off GDS,
                 final``                                   DEF, netlist and SPEF in ``build/final``
release hashes   ``make release_1_0_check``,               the rebuilt routed DEF, netlist and SPEF of 1.0 against
                 ``release_1_0_cases``                     the hashes of run 18, and an altered hash rejected
ECO stage        ``make eco_cases``                        damaged cases on which the ECO stage must stop
hand-off         ``make handoff``                          hand-off files of 1.0 in ``build/handoff``, checked,
                                                           with the crossing reports
crossings        ``make crossing_report`` (or              crossing-path timing and skew report at SS and FF, with
                 ``clock_report``)                         insertion delay and skew of each clock
hand-off checks  ``make crossing_cases``,                  damaged crossing and hand-off cases, timing views
                 ``handoff_cases``, ``check_views``,       against the flat block
                 ``check_views_cases``
feed points      ``make ir_sources``,                      IR feed points from the routed DEF, and the check that
                 ``ir_sources_check``                      the committed ones match
picture          ``make floorplan_picture``                ``doc/images/floorplan_1_0.png`` from the final DEF
picture          ``make routed_picture``                   ``doc/images/routed.png``, every routing layer of 1.0
protocol models  ``make model``                            the two protocol models (outside CI, needs the ``rumur``
                                                           package)
===============  ========================================  ========================================================

1.0.5 Open items
----------------

The following items stand for 1.0 and for the later releases that keep its
views, checks or placement.

* Mutant 108 of the sign-off's control draw survives in 1.0 and 1.1. It
  loads the slot-size register of txp_slot_arb in every cycle instead of at
  the grant. The register is used only inside a configuration slot, and the
  SIZE register that feeds it cannot change while a command is in flight, so
  no port shows the difference, and the sign-off command's bounded proof was
  undecided (test plan, section 9).
* The timing views use the one set of extraction rules that the kit has at
  every corner, and leave out the exceptions with -through or -to, which the
  view writer drops. Two of them bound the reset inputs, whose release then
  appears in the views as a synchronous input (integration notes, section
  9.3). Only the functional mode has views. No sign-off run has read the
  hand-off views. They were compared with the flat block by the project's
  own script only.
* The abstract and the L-shaped DEF have not been read into a chip
  floorplan. The kit's technology file has no overlap layer, so the
  abstract's SIZE is the bounding box.
* The ECO stage of 1.0 and 1.1 lifted 27 endpoints over the hold margin with
  997 buffers, because hold repair also pads the paths just above the margin
  (+1.7% cell area, no setup lost). Release 1.2 removes that cost.
* The crossing report is written at SS and FF, not at TT, and counts a pair
  from the structural fan-in of each timed endpoint.
* The poll scheduler's state is placed in the southeast quarter, not beside
  the schedules (specification, section 8). In 1.2 a region beside the
  schedules overflowed the global route (run 27), so the state stays there.
* The DRC deck runs on 68 of the die's 336 windows, as the sign-off command
  samples them.
* Capture mode is not signed off.

Release 1.1, completion at the granting slot edge
=================================================

Release 1.1 accepts a completion beat at the update-slot edge that grants a
revisit or configuration, so that polling keeps 15 of 16 slots under
combined load instead of 14. It was a functional ECO of the routed database
of release 1.0.

1.1.1 Change
------------

Release 1.0 held host_cpl_ready low whenever a revisit or configuration slot
was due, also in the slot whose edge granted it, so the slot after each such
grant stayed empty while completions waited. 1.1 lifts that hold in the slot
whose edge grants the held slot. The grant is predicted in the host
interface from hint_waiting_next and beat_present (specification, sections
2.2 and 13; interface sheet, section 2.2; design review, findings C1 to C4).

The change is a patch of the RTL and of the testbench (``eco/rtl.patch``,
``eco/tb.patch``), which make applies to a copy of the 1.0 sources in
``build/eco/src``, so the RTL of 1.1 is that of 1.0 with ``eco/rtl.patch``.
The frozen files of 1.0 are not edited. The layout of 1.1 is the routed
database of 1.0 with the fan-in cone of the one changed register replaced
(``make change``, ``flow/change.tcl``). The following table gives the
figures of the change stage and of the sign-off's frozen check (run 20).

=================================================  ====================================================================
Figure                                             Value
=================================================  ====================================================================
registers with a new next state                    1 (``u_host_if.completion_ready``), of 10,400 compare points
cells of the released cone, of the new cone        26, 21 (19 leaves, all register outputs)
cells added, removed, resized, moved               21, 4, 0, 0
nets rerouted                                      46 by the stage, 50 by the frozen check (the 4 deleted nets counted)
router violations                                  0
repair                                             none needed
worst setup at SS, before and after (stage)        136.23 ps, 136.42 ps
worst hold at SS and FF, before and after (stage)  56.65 and 21.86 ps, 56.91 and 21.86 ps
=================================================  ====================================================================

1.1.2 Checks of the change
--------------------------

The change was checked on its own as follows (run 20, except where stated).

==============================================================================  ====================================================================
Check                                                                           Result
==============================================================================  ====================================================================
equivalence of the netlist of 1.1 with the patched RTL (``make change_equiv``)  EQUIVALENT, and the netlist of 1.0 against the same RTL rejected
scan shift on the netlist of 1.1 (``make change_scan``)                         16 chains, 4,638 flip-flops, every chain flushed, 9 damaged cases
                                                                                told apart
four-state reset check on the netlist of 1.1                                    PASS, and a copy with host_cpl_ready cut off its port rejected
change stage damaged cases (``make change_cases``)                              a 10 ps bound, a 1,500 ps hold bound and a stripe on the changed
                                                                                register's pin each stop the stage
hand-off of 1.1                                                                 crossing reports pass at SS and FF, views within 2 ps of the flat
                                                                                block, abstract equal to 1.0's
bench at 16 and 8 lanes, damaged copies, own mutants                            12 of 12 runs at each size, both damaged copies rejected, own
                                                                                mutants 19 of 19 at 16 lanes, and 29 of 30 at 8 lanes with the bench
                                                                                of the release, outside run 20 (25 listed as a survivor)
==============================================================================  ====================================================================

The review of the change (design review, section 4) gave one serious
finding, a prediction from the slot arbiter's lagging signals that starves a
revisit, and three minor ones, each with the test that covers it.

1.1.3 Workload under combined load
----------------------------------

Under combined load (a dense backlog draining while completions wait at
every slot edge) the workload gives the following figures (run 20).

===============================================================  ========  ========
Figure                                                           1.1       1.0
===============================================================  ========  ========
``combined_polls_per_16_slots``                                  15.000    14.000
``combined_core_cycles_per_line``                                2.133     2.286
``combined_half_cycles_per_fetch``                               1.000     1.000
``half_cycles_per_fetch_sparse`` (one queue a line, not a goal)  1.984     1.005
===============================================================  ========  ========

At LANES = 8 the bench of 1.1 gives 4.000 core cycles per line, 1.000
clk_half cycles per fetch, and 7 polls in 16 slots under combined load, with
a revisit costing two slots (``make change_bench_8``, run 20).

1.1.4 Sign-off
--------------

Release 1.1 is commit 53e8184 (tag v1.1). It was signed off by run 21,
``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone
(``runs/release_1_1.rst``), which gave SIGNOFF PASS with the release bars
for both configurations. 29 checks passed for 1.0 and 30 for 1.1 (record
included), and every own check passed. The figures of 1.1 come from runs 20
to 22. ``make final_1_1`` rebuilds the routed database of 1.1, and ``make
release_1_1_check`` compares its routed DEF, netlist and SPEF with the
hashes of run 22 (``runs/release_1_1.sha256``).

1.1.5 Hand-off
--------------

``make handoff_1_1`` builds the files of section 1.0.3 for release 1.1 in
``build/handoff_1_1``, from the change stage's database, and also checks
that its abstract equals that of 1.0.

1.1.6 Make targets
------------------

The following table gives the make targets of change 1.1.

==============  ========================================  ========================================================
Step            Targets                                   Result
==============  ========================================  ========================================================
sources         ``make change_sources``,                  the patched sources of 1.1 in ``build/eco/src``, and
                ``change_synth``                          their netlist
change stage    ``make change_registers``, ``change``,    registers with a new next state, the change stage on the
                ``final_1_1``                             routed database of 1.0, the final views of 1.1 in
                                                          ``build/final_1_1``
hand-off        ``make handoff_1_1``                      hand-off files of 1.1 in ``build/handoff_1_1``, with
                                                          crossing reports, view check and the abstract compared
                                                          with 1.0's
own checks      ``make change_equiv``, ``change_scan``,   equivalence of the netlist of 1.1 with the patched RTL,
                ``change_four_state``                     scan shift and four-state checks on it, each with a bad
                                                          input rejected
change stage    ``make change_cases``                     damaged cases on which the change stage must stop
testbench       ``make change_bench``,                    the patched bench at 16 and 8 lanes, damaged copies of
                ``change_bench_8``,                       the change it must reject, mutants of the changed lines
                ``change_bench_cases``,
                ``change_mutants``
picture         ``make change_picture``                   ``doc/images/release_1_1.png`` from the final DEF
release hashes  ``make release_1_1_check``,               the rebuilt routed views of 1.1 against the hashes of
                ``release_1_1_cases``                     run 22, and an altered hash rejected
==============  ========================================  ========================================================

1.1.7 Open items
----------------

The following items stand for 1.1 and for the releases built on its RTL.

* Mutant 18 of the 1.1 draw survives: one bit of the fetch arbiter's search
  tree stuck at 0. The round-robin step over the upper pair of every group
  of four lines was added as a better test and does not catch it.
* Own mutant 25 of the changed lines survives at LANES = 8. It lets a beat
  in at a configuration's edge while the high half of a revisit waits, which
  the ports cannot tell from the design's late-configuration case
  (``tests/cases/change/survivors.tsv``).
* The review of 1.1 (finding C2) names loading config_valid only at slot
  edges. 1.1 leaves the configuration unit as in 1.0, so a configuration
  that becomes valid in the second cycle of a slot still moves a revisit one
  slot later. The outcome is checked in the fetch run, but that the trials
  reach the case was seen only with a probe outside the bench.
* Under full completion load the sparse fetch rate of 1.1 is 1.984 clk_half
  cycles per fetch, against 1.005 in 1.0, because beats and revisits now
  alternate (specification, section 13). It is not a goal.
* The reference model cannot predict which line is lost last when one age
  walk times out many lines, and it ages a read in flight across a TICK
  change by the new period alone. The fetch run of 1.1 keeps its held reads
  clear of both.
* The change copies its cone at synthesis sizes. The new inverter of the
  core reset adds load to an existing slew buffer, and shift setup at SS
  falls from 813.9 to 802.4 ps.
* The gates that the change removes are listed by name under [frozen]
  except, so a rebuild of 1.0 that renamed them would fail the frozen check
  until the list is written again.

Release 1.2, measured hold repair
=================================

Release 1.2 is a new layout of the RTL of 1.1 inside the same abstract. Its
hold repair is sized by measurement instead of a blanket margin. It has 368
hold cells of 25.3 um2 against 2,205 of 176.4 um2 in 1.1, with every clock
branch within 3.1 ps of the insertion delay of 1.1.

1.2.1 Layout
------------

Release 1.1 carried 2,205 cells (176.4 um2) that hold repair had inserted,
because every stage of 1.0 repaired hold to a blanket 20 ps over the 8 ps
uncertainty and the delay cells were barred. 1.2 lays the RTL of 1.1 out
anew inside the same abstract (specification, section 14; design review,
findings R1 to R5). Its stages time one corner a session, as sign-off does,
and the 1.2 session gives every endpoint of 1.1 within 1.1 ps of sign-off's
slack (run 23, ``runs/correlation_1_2.rst``).

Hold margins come from the measured estimate errors (10.7 ps behind the
trees, 8.2 ps at global route, 1.1 ps after routing). The delay cells serve
hold repair alone, and the post-route stage fixes each endpoint at its own
pin. The scan chains are reordered by clock leaf behind the trees, and the
trees are set so that every branch keeps the insertion delay of 1.1. The
following table gives the hold cells by stage (run 29, ``make
hold_cells_1_2``, with 1.1 from run 26).

================  ================================  ==========  ==========  ==========
Stage             1.2 cells                         1.2 um2     1.1 cells   1.1 um2
================  ================================  ==========  ==========  ==========
behind the trees  289 (HB1 94, HB2 165, HB3 30)     20.13       757         66.47
global route      79 (HB1 38, HB2 41)               5.21        451         37.08
after routing     0                                 0.00        997         72.86
all               368                               25.34       2,205       176.40
================  ================================  ==========  ==========  ==========

On the route database of 1.1 at the old 20 ps threshold the post-route stage
inserts 35 cells (2.04 um2) where the ECO stage of 1.0 inserted 997 (run
24). The reorder of the chains cut the scan links below 20 ps of hold at FF
from 233 to 29 on the trees of 1.0 (run 25). The poll scheduler's state was
held beside the schedule pair in one candidate, and its global route
overflowed with 2,767 nets crossing into the southeast quarter, so it stays
where the placer puts it (run 27, ``runs/layout_1_2.rst``).

1.2.2 Own checks
----------------

The own checks of 1.2 in ``make signoff`` are the hold-cell area (at most 80
um2, with the table by type and stage) and each branch's mean insertion
delay within 5 ps of 1.1's at SS and FF, with the crossing skew change
against the pairs' own slack. They also include the equivalence of the 1.2
netlist with the patched RTL, scan shift, the four-state check, crossing
reports at SS and FF, the view check, the abstract equal to 1.0's, the SLVT
share, the post-route sessions of every mode at SS and FF, the power
breakdown, the feed points and the picture. Each has a damaged input that it
must reject.

1.2.3 Sign-off
--------------

Release 1.2 is commit 754b861 (tag v1.2). It was signed off by run 29,
``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 754b861, which
rebuilt 1.0 and 1.1 with their routed DEF, netlist and SPEF equal to the
hashes of runs 18 and 22 and laid out 1.2 anew. It gave SIGNOFF PASS for all
three configurations, with 28 checks passed for 1.0, 29 for 1.1 and 29 for
1.2, and every own check of the project passed in the same target. Then
``signoff run signoff/kajaani_txp_1_2.toml --release`` gave SIGNOFF PASS
with the release bars for 1.2, 30 checks passed (record included,
``runs/release_1_2.rst``, section 5).

The figures of 1.2 in this history come from runs 29 and 27 at 754b861. In
the targets table of section 1.3.5 those of 1.0 and 1.1 come from run 20 and
those of 1.2 from run 29.

Releases 1.0 to 1.2 stay buildable from the same checkout. ``make final``,
``make final_1_1`` and ``make final_1_2`` rebuild their routed databases,
and ``make release_1_0_check``, ``release_1_1_check`` and
``release_1_2_check`` compare their routed DEF, netlist and SPEF with the
hashes of runs 18, 22 and 30 (``runs/release_1_0.sha256``,
``runs/release_1_1.sha256``, ``runs/release_1_2.sha256``, the SPEF of 1.2
without its date line). ``make signoff`` checks all three, each with an
altered hash rejected, before it signs off.

1.2.4 Hand-off
--------------

``make handoff_1_2`` builds the files of section 1.0.3 for release 1.2 in
``build/handoff_1_2`` from its post-route database, with the same checks as
1.1. Run 29 passed the view check for 1.2.

1.2.5 Make targets
------------------

The following table gives the make targets of 1.2.

==============  ========================================  ========================================================
Step            Targets                                   Result
==============  ========================================  ========================================================
layout          ``make layout_1_2``, ``post_route_1_2``,  the layout stages of 1.2 in ``build/layout_1_2``, its
                ``final_1_2``, ``handoff_1_2``            final views in ``build/final_1_2`` and its hand-off in
                                                          ``build/handoff_1_2``
own checks      ``make hold_cells_1_2``,                  own checks of 1.2 (``make hold_cells_cases``,
                ``insertion_1_2``, ``equiv_1_2``,         ``insertion_cases``, ``post_route_cases``,
                ``scan_1_2``, ``four_state_1_2``,         ``picture_1_2_cases`` for their damaged inputs)
                ``slvt_1_2``, ``picture_1_2``
studies         ``make correlation_1_1``,                 the correlation of the flow with sign-off, the
                ``post_route_trial``,                     post-route stage and the scan order on the databases of
                ``scan_order_trial``,                     1.1 and 1.0, the power breakdown of a sign-off run
                ``power_breakdown_1_2``
release hashes  ``make release_1_2_check``,               the rebuilt routed views of 1.2 against the hashes of
                ``release_1_2_cases``                     run 30 (SPEF without its date line), and an altered hash
                                                          rejected
==============  ========================================  ========================================================

1.2.6 Open items
----------------

The following items stand for 1.2.

* Setup at SS in 1.2 is +44.0 ps, 87.7 ps less than in 1.1. Power recovery
  at placement and global route gives every slack above 50 ps to power and
  area, and the flow times as sign-off does, so little is left in hand.
* Hold in 1.2 is +2.4 ps at FF. The post-route threshold is the measured
  error of the flow against sign-off (1.1 ps on 1.1), and the estimate
  errors behind the stage margins were measured on the final layout of 1.1
  only, for hold at FF only (run 23).
* Every routed tree candidate moved the branch means by up to 5 ps as other
  stages changed, so the tree settings and feed sizes of 1.2 were chosen on
  the whole flow (run 27). A later change of any stage can move a branch out
  of the 5 ps window, which ``make insertion_1_2`` then reports.
* The hand-off views of 1.0 and 1.1 came from the layout tool's extraction,
  which puts 3.6 to 4.4 ps less on the clock paths of clk_core than
  sign-off's extraction (integration notes, section 4.1). Those of 1.2 come
  from sign-off's extractor, which the routed stages of 1.2 run as a
  stand-in for the layout tool's own (``tools/README.rst``).
* The SPEF of 1.2 carries the date of its extraction, so a rebuild of 1.2
  equals the released DEF and netlist byte for byte but its SPEF only apart
  from that line (runs 27 and 29). No hash check of 1.2 was kept at its
  release. The check of section 1.2.3 came later, with the hashes of run 30
  and the SPEF compared without its date line.
* The post-route stage's step to a larger cell, when the first falls short
  after extraction, has not run on any input (run 24), and the hold cells on
  the core-to-half index paths were not counted apart (finding R5).

Release 1.3, the 1 GHz grade
============================

Release 1.3 is a speed grade. The RTL of 1.1, unchanged, is laid out anew
for a 1 GHz clk_core (clk_half 2.0 ns, clk_quarter 4.0 ns) inside the same
abstract. It meets timing at 1.0 ns in both modes at every corner and is
signed off on the testbench of 1.1 with one more patch, ``grade/tb.patch``.
The patch removes three faults that the testbench of 1.1 shows at 1.0 ns (a
zero-delay race at the ring master, and a wait and an expectation timed for
800 MHz).

1.3.1 Grade
-----------

A faster part of the NIC runs the engines from a 1 GHz root. 1.3 takes the
RTL of 1.1 unchanged to clk_core 1.0 ns, clk_half 2.0 ns and clk_quarter 4.0
ns, with clk_ring asynchronous at 10 ns and scan shift at 100 MHz
(specification, section 15; design review, findings G1 to G5). Ports, pins,
pin order and outline are those of 1.1, and the abstract equals 1.0's byte
for byte (``make abstract_1_3``).

The grade has its own constraint files (``constraints_1_3/``, handshake and
reset bounds of 1,000 ps in both modes, port budgets as absolute external
delays) and its own synthesis script and stages (``flow/1_3/``, the 1.2
scripts on the grade's constraints). Its sign-off configuration is its own
as well (``signoff/kajaani_txp_1_3.toml``, with its design description at
1.0 ns so that the testbench, gate simulation and power workload run at the
grade's clocks). The files of 1.0 to 1.2 are unchanged, and 1.2 rebuilds to
the hashes of run 30.

1.3.2 Path groups
-----------------

The path groups were measured first (run 31, ``make path_groups_1_3``), with
no power recovery. No endpoint of any group failed at any stage
(``runs/grade_1_3.rst``, section 3). The following table gives the worst
setup slack at SS in ps.

==========================================  ========  ============  ========
Group                                       Placed    Global route  Routed
==========================================  ========  ============  ========
update loop (macro read to write data)      +102.0    +105.8        +126.7
core to half (index to summary)             +36.5     +24.0         +47.7
host inputs (550 ps external, 450 inside)   +108.0    +95.0         +112.2
host outputs (500 ps external, 500 inside)  +177.0    +154.8        +170.6
handshake and reset bounds (1,000 ps)       +732.7    +701.6        +716.8
dividers and gates                          +247.1    +173.8        +228.5
==========================================  ========  ============  ========

So no RTL change was made, the host strip kept the floorplan of 1.1 (its
worst paths leave wire budgets of 120.6 ps in and 194.0 ps out), and SLVT
stayed where repair put it (7.3%). Each hold stage times its result at SS
and stops the flow if a hold cell lies on a path below the stage's setup
margin, which comes from the measured estimate error of the stage (15, 2 and
0.5 ps). ``make hold_guard_cases_1_3`` rejects a delay cell on the worst
path at -86.8 ps. The stages kept their setup: +21.7 ps at SS before and
after the tree stage's 315 hold cells, +47.7 ps after the 105 of global
route, and the post-route stage needed none. A power recovery trial down to
the same margins saved 0.19 mW (0.4%) for 29.5 ps of setup and was not
adopted (run 34).

The synchronizer failure rate at 1.0 ns is an estimate on assumed parameters
(specification, section 15.3). The host read round trip must stay below 512
ns at 1 GHz, and the time-out at the reset TICK is 12.3 to 16.4 us. TICK =
5,120 keeps that of 1.1 (specification, section 15.2; integration notes,
section 10.4).

1.3.3 Own checks
----------------

The own checks of 1.3 in ``make signoff`` are the equivalence of the grade's
netlist with the RTL of 1.1, scan shift, four-state reset, crossing reports
at SS and FF, the SLVT share, the hold guard of each stage, the SS setup of
each hold stage, hold cells, post-route sessions, power breakdown and IR
estimate, the view check of both modes at SS, TT and FF, the abstract equal
to 1.0's, the short run of the amended testbench and the mutant comparison
with run 39. Each has a damaged input that it must reject. The path-group
and port-slack tables and the picture are made in the same run and are
figures.

1.3.4 Testbench amendment
-------------------------

The testbench of 1.1 fails two of its runs at 1.0 ns for three faults of its
own (``runs/grade_1_3.rst``, section 7), so the grade runs it with a third
patch, ``grade/tb.patch``, applied with -F0 on top of ``tb/`` and
``eco/tb.patch`` for the grade only (``make grade_tb_sources``). The ring
master samples through a clocking block, and the testbench places resets on
clk_ring edges of each kind, waits for a poll count walks, and decides
LOST_LINE by the counter check that follows a possible time-out
(``runs/bench_1_3.rst``, design review section 7). The amendment's trials of
runs 41 to 45 passed at 0.9, 1.0, 1.1 and 1.25 ns on the RTL and both
netlists, at 16 and 8 lanes. Run 47 signed the grade off on it.

The grade is signed off on the testbench of 1.1 with ``grade/tb.patch``
applied on top of it, now a locked file (``runs/bench_1_3.rst``). At 1.0 ns
it passes all twelve runs on the RTL and on the synthesized and final
netlists, with 99.692% of lines and 98.502% of branches covered and 29 of 30
mutants and 19 of 20 control mutants caught. Mutant by mutant, every one of
the 48 that the testbench of 1.1 caught at 1.25 ns in run 39 is caught
(``make grade_mutants_1_3``). The three broken designs of run 43 are faults
of the grade's configuration, and each fails its bench run with the amended
check's message.

Run 47 planted the faults of the grade's configuration one at a time in a
copy of the project, and each was caught with the amended check's own
message. The following table gives them.

==================  ====================================  ============================  ========================================
Fault               Change in the RTL                     Run                           Message
==================  ====================================  ============================  ========================================
ring_gate_removed   ring_out_valid no longer gated by     reset_transfer, core cycle    ring_out_valid high in ring reset
                    the synchronized ring reset           45,879
first_walk_skipped  the first due walk after a schedule   counterexamples, core cycle   held read: the poll of line 5 came later
                    swap skipped                          17,898                        than 2^4 = 16 walks
lost_line_pending   LOST_LINE written on a pending        counterexamples, core cycle   LOST_LINE 08 differs from the line
                    time-out, not on its commit           280,674                       counted as timed out
==================  ====================================  ============================  ========================================

The last step of counterexamples predicts a time-out with a constant of 258
core cycles from the clk_ring edge of a TICK write. The RTL gives 260 to the
first age walk (two synchronizer stages, capture, load and 256 cycles of
tick), so the constant is one edge early, and the host model's 1 to 3 cycles
of acceptance keep the sweep across the visit edge. A trace copy showed that
the sweep met both outcomes at 0.9, 1.0 and 1.25 ns (run 46, ``make
grade_lead_trace``, ``runs/bench_1_3.rst``, section 7).

1.3.5 Targets of 1.0 to 1.3
---------------------------

The following table gives the targets against the measured results of
releases 1.0 to 1.3. 1.0 matches 1.1 except where its column says otherwise.
The figures of 1.3 are sign-off's of run 47, except the own checks (hold
cells, SLVT share, the insertion delays and skews of the crossing reports,
and the IR estimate), which come from ``make`` targets in the same run.
Every figure of 1.3 equals that of run 35 on the same layout. Those of 1.0
and 1.1 come from run 20 and those of 1.2 from run 29.

======================================================================  ==============  ======================  ====================  ==================  ================
Target                                                                  Limit           1.3 (1 GHz)             1.2                   1.1                 1.0
======================================================================  ==============  ======================  ====================  ==================  ================
Clock period, clk_core (goal of 1.3)                                    1.25 ns, <=     1.0 ns                  1.25 ns               1.25 ns             1.25 ns
                                                                        1.0 ns for 1.3
Setup, SS 0.63 V 100 C, 5% OCV, func                                    >= 0            +47.5 ps at 1.0 ns      +44.0 ps (shift       +131.7 ps (shift    shift +813.9 ps
                                                                                        (shift +716.9 ps)       +792.1 ps), 87.7 ps   +802.4 ps)
                                                                                                                less than 1.1
Setup, TT and FF, func                                                  >= 0            +200.1 ps, +242.4 ps    +329.6 ps, +419.6 ps  +362.8 ps, +434.3   +363.9 ps,
                                                                                                                                      ps                  +435.3 ps
Hold at SS, TT, FF, both modes                                          >= 0            +10.4, +7.0, +3.7 ps    +6.9, +5.4, +2.4 ps   +60.3, +36.2,       SS +58.4 ps
                                                                                                                                      +21.2 ps
Hold cells of all stages (own check, goal of 1.2)                       <= 80 um2       27.12 um2, 420 cells    25.34 um2, 368 cells  176.40 um2, 2,205   same as 1.1
                                                                                        (not a goal)                                  cells
Cell area (goal of 1.2)                                                 <= 4,520 um2    4,455.7 um2 (not a      4,393.6 um2           4,615.1 um2         \-
                                                                                        goal)
Power at the workload (goal of 1.2)                                     <= 43.45 mW     49.90 mW at 1 GHz       43.29 mW (clock       43.62 mW (clock     43.6 mW
                                                                                        (clock 2.18, macros     1.63, macros 35.67)   1.81)
                                                                                        40.09), reported, not
                                                                                        a goal
Mean insertion delay of each branch against 1.1, SS and FF (own check)  within 5 ps     not held, issued anew   +3.1 ps worst         \-                  \-
                                                                                        (integration notes,     (clk_core, SS)
                                                                                        section 10.2)
Setup and hold uncertainty                                              35 ps, 8 ps     in the constraints of   in the constraints    same                same
                                                                                        both modes              of both modes
Insertion delay, clk_core                                               <= 350 ps       306.5 ps mean, 315.7    303.2 ps mean, 313.3  300.1 ps mean,      \-
                                                                                        ps max (SS)             ps max (SS)           312.5 ps max (SS)
Insertion delay, clk_half, clk_quarter                                  <= 420 ps       303.5 ps, 306.9 ps      310.0 ps, 317.3 ps    306.8 ps, 316.6 ps  \-
                                                                                        max, and 297.6 ps,      max (SS)              max (SS)
                                                                                        301.8 ps max (SS)
Skew within each clock                                                  <= 80 ps        15.2 ps (clk_core,      14.3 ps (clk_core,    32.2 ps (clk_core,  32.2 ps, 10.4 ps
                                                                                        SS), 12.7 ps            SS), 13.9 ps          SS), 10.2 ps
                                                                                        (clk_half, FF)          (clk_half)            (clk_half)
Skew clk_core to divided clocks on crossing paths, every register pair  <= 80 ps        -15.9 to +13.8 ps       -18.0 to +16.6 ps     -20.3 to +18.9 ps   -20.4 to +18.9
                                                                                        (SS), -17.3 to +16.3    (SS), -19.0 to +14.5  (SS), -16.4 to      ps, -16.5 to
                                                                                        ps (FF)                 ps (FF)               +17.2 ps (FF)       +17.2 ps
SLVT share                                                              <= 25% of       7.3% of 32,266 cells    0.4% of 31,827 cells  0.2% of 34,103      0.2% of 34,086
                                                                        cells                                                         cells               cells
Static IR drop, worst rail                                              <= 3%           1.02% (estimate with    0.79%                 0.93%               0.93% (VSS
                                                                                        the macros at 1 GHz:                                              0.82%)
                                                                                        1.11%)
Die area (outline at RTL freeze)                                        <= 31,655 um2   31,655 um2, the         31,655 um2            same                same
                                                                                        outline of 1.1          (31,654.5)
Top routing layer                                                       M7              M7, no wire above       M7, no wire above     same                same
Cells                                                                   <= 100,000      29,525 synthesized,     28,947 synthesized,   28,947, 34,103      28,966, 34,086
                                                                                        32,266 placed           31,827 placed
Poll rate, core cycles per line                                         <= 2.0          2.000 (12 of 12 runs    2.000                 2.000               2.000
                                                                                        of the amended bench
                                                                                        at 1.0 ns)
Fetch rate, clk_half cycles per fetch                                   <= 1.0          1.000                   1.000 (dense          1.000               1.000
                                                                                                                backlog)
Polls in 16 slots under combined load (goal of 1.1)                     >= 15           15.000 (goal of 1.3     15.000                15.000              14.000
                                                                                        too)
DRC, LVS                                                                no marker       0 violations, LVS       0 violations, LVS     same                same
                                                                        beyond a stock  clean                   clean
                                                                        block's
Coverage, lines and branches                                            >= 90%          99.692%, 98.502% at     99.7%, 98.5%          99.7%, 98.5%        \-
                                                                                        1.0 ns
Mutants caught, all and control                                         >= 26 of 30,    29 of 30, 19 of 20 at   29 of 30, 19 of 20    same                \-
                                                                        14 of 20        1.0 ns
======================================================================  ==============  ======================  ====================  ==================  ================

A dash means that the figure is not given for that release.

1.3.6 Sign-off
--------------

Release 1.3 is commit 97a85f4 (tag v1.3 where the tags are copied), and its
records follow in later commits. Run 47, ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone of 97a85f4 with an empty build
folder (64 min 44 s), rebuilt 1.0, 1.1 and 1.2 to the hashes of runs 18, 22
and 30 and laid out the 1 GHz grade. It gave SIGNOFF PASS for all four
configurations, with 28 checks passed for 1.0, 29 for 1.1, 29 for 1.2 and 30
for 1.3, and the figures of 1.0 to 1.2 unchanged in ``runs/signoff.csv``.
Every own check of the project passed, and its 64 damaged cases were all
rejected. Run 48, ``signoff run signoff/kajaani_txp_1_3.toml --release`` in
the same clone, gave SIGNOFF PASS with the release bars, 31 checks passed
(record included), and ``signoff lock`` gave LOCK PASS at 97a85f4.
``signoff/pending`` was empty.

The figures of 1.3 in this history come from runs 47 and 48 at 97a85f4,
which equal those of runs 35 to 39 on the same layout. The grade is laid out
anew from the same checkout by ``make final_1_3``. The evidence for the
testbench amendment (``make grade_candidate``, about 70 minutes) runs
outside ``make ci`` and ``make signoff``.

1.3.7 Hand-off
--------------

``make handoff_1_3`` builds the files of the grade in ``build/handoff_1_3``,
with timing views of both modes at SS, TT and FF (integration notes, section
10).

1.3.8 Make targets
------------------

The following table gives the make targets of the grade.

=============  ========================================  ========================================================
Step           Targets                                   Result
=============  ========================================  ========================================================
layout         ``make synth_1_3``, ``layout_1_3``,       the 1 GHz grade: synthesis, layout stages in
               ``final_1_3``, ``handoff_1_3``            ``build/layout_1_3``, final views in
                                                         ``build/final_1_3``, hand-off of both modes at SS, TT
                                                         and FF in ``build/handoff_1_3``
timing tables  ``make path_groups_1_3``,                 path-group table at SS, port slack by group, the grade
               ``port_slack_1_3``, ``early_1_3``         through placement with its early sign-off
own checks     ``make equiv_1_3``, ``scan_1_3``,         own checks of the grade, each with its damaged input (a
               ``four_state_1_3``, ``crossings_1_3``,    ``_cases`` target, or inside the target for scan and
               ``slvt_1_3``,                             SLVT), and ``hold_guard_cases_1_3`` for the hold stages
               ``post_route_checked_1_3``,
               ``hold_cells_1_3``, ``ss_setup_1_3``,
               ``power_1_3``, ``check_views_1_3``,
               ``abstract_1_3``
picture        ``make picture_1_3``                      ``doc/images/release_1_3.png``, the routed grade with
                                                         its hold cells
testbench      ``make grade_tb_sources``                 the grade's testbench, ``grade/tb.patch`` applied with
                                                         -F0 on the testbench of 1.1, in ``build/grade/src``
testbench      ``make grade_bench_ci_1_3``,              the grade's testbench built and run for reset_transfer
               ``grade_bench_cases_1_3``                 at 1.0 ns, and the same run on ring_gate_removed
                                                         rejected
mutants        ``make grade_mutants_1_3``,               the grade's mutants and coverage of a sign-off run
               ``grade_mutants_cases_1_3``               against run 39, mutant by mutant, and a caught mutant
                                                         turned to a survivor rejected
trace          ``make grade_lead_trace``,                the TICK writes of the last step of counterexamples
               ``grade_lead_trace_cases``                traced on a copy with displays at 0.9, 1.0 and 1.25 ns,
                                                         and damaged logs rejected
trials         ``make grade_trials``,                    trials of the amendment: bench and gate simulation at
               ``grade_trial_cases``                     0.9, 1.0, 1.1 and 1.25 ns, eight lanes, nudged resets,
                                                         coverage and mutants at 1.25 and 1.0 ns against run 39,
                                                         and damaged inputs of the summary and comparison scripts
trials         ``make grade_leave_one_out``,             the amendment with each part taken out, and the broken
               ``grade_broken_designs``                  designs that each amended check must reject
host paths     ``make host_paths_1_3``                   the worst host input and output paths of 1.1 and the
                                                         grade at the grade's budgets
=============  ========================================  ========================================================

1.3.9 Open items
----------------

The following items stand for the grade and its testbench.

* The leave-one-out of the whole of F3 (the LOST_LINE part of the grade's
  testbench amendment) does not fail at 1.0 ns. Without it the testbench
  passes with the seeds of the design description and 2 to 6, because the
  repeated swaps of F2 move the walk phase of the final swap. It fails at
  1.25 ns (seed 1) and at 0.9 ns (seeds 4 and 5), and with only F3's
  LOST_LINE rule taken out and its sweep kept it fails at every period.
  ``make grade_leave_one_out`` fails on this item (runs 42 and 45).
* The sweep of the last step of counterexamples predicts the time-out with a
  constant of 258 core cycles that is not derived in the testbench. The RTL
  gives 260 edges from the clk_ring edge of the TICK write to the first age
  walk, so the prediction is one edge early, and at some phases two (13 of
  42 writes at 0.9 ns). The testbench does not show by itself that the sweep
  met both outcomes. A trace copy showed that it did at 0.9, 1.0 and 1.25
  ns, and two writes at 0.9 ns released their beat a walk late, which the
  testbench accepts as a time-out (run 46, ``runs/bench_1_3.rst``, section
  7). A clk_ring edge on a clk_core edge, possible at 1.25 ns, and 1.1 ns
  were not traced.
* The grade's testbench counts nine clk_ring cycles for each register
  access, a bound from its ring master's pacing and not a figure of the
  specification. Waits while line 0 is itself held keep a cycle guard alone,
  and a model that leaves reset one ring cycle early passes as well as one
  that leaves it on time (``runs/bench_1_3.rst``, section 8).
* Gate simulation of the grade at eight lanes was not run, since its
  netlists are built at 16.
* The testbenches of 1.0 to 1.2 keep the race of the ring master at a reset
  that falls on its sampling edge. No reset of their twelve runs falls on a
  clk_ring edge at 1.25 ns (run 41 counts none outside the amendment's
  placed resets), but another seed or stimulus can place one there
  (``runs/bench_1_3.rst``, section 2).
* The shift-mode views of 1.3 are written with scan_en left free, because
  with scan_en held at 1 the view writer gave fch_ready up to 14.9 ps less
  hold than flat timing of the mode (runs 35 to 37). The cause inside the
  writer was not traced. Free, they agree with flat timing within 0.55 ps
  (run 38) and also carry the scan enable's own arcs (``tools/README.rst``).
* The host ports of 1.3 keep 112.2 ps (inputs) and 170.6 ps (outputs) of
  setup at the grade's budgets, where the layout of 1.1 misses by 27.2 ps on
  the inputs and keeps 23.5 ps on the outputs. The difference is in the
  cells. The grade's placement repair swapped the host paths to SLVT and
  sized them up, while 1.1, timed at 1.25 ns, kept slow cells there. Wire,
  register placement and clock arrival differ by 6 ps or less (run 40,
  ``runs/grade_1_3.rst``, section 10). The host strip was given no rows.
* The hold stages of 1.3 stop on a hold cell below their setup margin, but
  do not re-pad a long branch by themselves (finding G3). No stage of the
  grade needed it. The margins rest on the estimate errors of one layout
  (run 32).
* No power recovery in 1.3. It gives 49.90 mW at 1 GHz with +47.5 ps of
  setup (run 47), and the trial at the derived margins saved 0.4% for 29.5
  ps (run 34).
* The synchronizer failure rate of 1.3 is an estimate with an assumed tau
  and T0, which the kit does not characterize (specification, section 15.3),
  and the IR drop at 1 GHz beside sign-off's is an estimate by proportion,
  not an analysis.
* The insertion delays of 1.3 are issued anew. Crossing skew was compared
  with 1.1 by the reports' ranges, not pair by pair (integration notes,
  section 10.2).

Release 1.4, wide index memories and spare cells
================================================

Release 1.4 is a derivative of the function of 1.1 at 800 MHz in the same
abstract. Each index table is one fakeram7_256x256 in place of two
fakeram_256x128, six macros in all, and the block carries 352 spare cells in
44 groups, so that the chip can later change it in the metal layers alone. A
rehearsal of such a change, the ID revision 0x7A01 to 0x7A02 wired from four
spare gates, is signed off beside it and never released.

.. figure:: images/release_1_4.png

   Layout of release 1.4 with its hold cells and spare groups

1.4.1 Wide index memories
-------------------------

The RTL of 1.4 is that of 1.1 with one more patch, ``wide/rtl.patch``, which
puts each index table in one fakeram7_256x256 (u_last, u_fetched). At 8
lanes the other half of a wide word is written back as read. Ports, pins,
pin order and outline are those of 1.1, and the abstract equals 1.0's byte
for byte (specification, section 16; design review, findings D1 to D5).

The wide macro's model is the project's own (``wide/sim/``), because the
kit's model ORs its writes, and it equals two locked 256x128 models over
200,000 random cycles. The RTL of 1.4 is proved equal to 1.1's at 16 lanes
with each wide macro and its pair cut at their pins. The locked testbench
runs unchanged on it, and at 8 lanes it gives the figures of 1.1 (4.000 core
cycles per line, 1.000 clk_half cycles per fetch, 7 polls in 16 slots). 1.4
has its own constraints (``constraints_1_4/``, the wide macro's 10% derate),
sessions and stages (``flow/1_4/``), and its own sign-off configuration. No
file that 1.0 to 1.3 read is edited.

1.4.2 Floorplan and timing
--------------------------

The index group stands in the south arm, u_last and u_fetched with their pin
edges facing across a 26 um lane channel, derived from the 512 data pins on
each face, and u_ring_size's read pins at the channel's north end
(``runs/layout_1_4.rst``). The session of 1.4 times every endpoint within
1.10 ps of sign-off (run 61), and the hold margins were measured on a 1.4
database: 8.8 ps behind the trees and 9.7 ps at global route.

1.4.3 Targets
-------------

The following table gives the targets of 1.4 beside 1.2 with the run of each
figure of 1.4. The figures of run 63 are sign-off's on the layout that the
release run rebuilds, and those of run 64 come from the own checks on it.

======================================================================  ======================  ====================================  ==================
Target                                                                  Goal or limit           1.4                                   1.2
======================================================================  ======================  ====================================  ==================
Macros                                                                  6                       6 (two fakeram7_256x256)              8
Abstract                                                                1.1's, byte for byte    equal (run 64, ``make                 equal
                                                                                                abstract_1_4``)
Polls in 16 slots under combined load                                   >= 15                   15 (run 63)                           15
Cell area, spares included                                              <= 4,520 um2            4,319.4 um2 (run 63)                  4,393.6 um2
Power at the workload                                                   <= 43.45 mW             38.44 mW (run 63)                     43.29 mW
Hold cells of all stages (own check)                                    <= 80 um2               15.16 um2, 244 cells (run 64)         25.34 um2, 368
                                                                                                                                      cells
Setup at SS, func (shift)                                               >= 0                    +41.6 ps (+740.5 ps) (run 63)         +44.0 ps (+792.1
                                                                                                                                      ps)
Hold at SS, TT, FF, both modes                                          >= 0                    +18.6, +12.8, +4.6 ps (run 63)        +6.9, +5.4, +2.4
                                                                                                                                      ps
Mean insertion delay of each branch against 1.1, SS and FF (own check)  within 5 ps             not met: clk_core -8.3/-6.1,          +3.1 ps worst
                                                                                                clk_half +1.5/-4.4, clk_quarter
                                                                                                -6.0/-6.0, clk_ring +10.6/+5.5 ps
                                                                                                (run 64)
Spare cells                                                             about 1%, every         352 (1.1% of 31,085 placed cells),    none
                                                                        register within 25 um   worst register 19.01 um (run 62)
                                                                        of a group
Static IR drop, worst rail                                              <= 3%                   0.96% (run 63)                        0.79%
Coverage, lines and branches                                            >= 1.2's                99.692%, 98.502% (run 63)             99.7%, 98.5%
Mutants caught, all and control                                         >= 26 of 30, 14 of 20   29 of 30, 19 of 20 (run 63), every    29 of 30, 19 of 20
                                                                                                mutant of run 47 caught (run 64)
Rehearsal, frozen figures                                               metal alone             0 cells added, moved, removed or      \-
                                                                                                resized, 9 nets rerouted (run 63)
======================================================================  ======================  ====================================  ==================

1.4.4 Power by macro instance
-----------------------------

The following table gives the workload power of each macro instance, with
1.2's pair beside each wide macro (run 64, ``make power_breakdown_1_4``).
Each figure is the model's power plus the stated power of the configuration.

===========  ==========  ============  ============  ==========  ============  ============
Memory       1.2 macros  1.2 model mW  1.2 total mW  1.4 macros  1.4 model mW  1.4 total mW
===========  ==========  ============  ============  ==========  ============  ============
u_fetched    2           4.815         9.815         1           2.602         7.602
u_last       2           4.587         9.587         1           2.300         7.300
u_pend_act   1           2.288         3.788         1           2.288         3.788
u_ring_size  1           2.366         4.866         1           2.357         4.857
u_sched0     1           2.281         3.781         1           2.281         3.781
u_sched1     1           2.330         3.830         1           2.291         3.791
block                                  43.294                                  38.437
===========  ==========  ============  ============  ==========  ============  ============

The kit's Liberty view of fakeram7_256x256 has the arcs, clock energy per
edge and leakage of fakeram_256x128, so the models price an access of the
wide macro like an access of a 256x128 macro. Most of the 4.5 mW saved in
the two index tables is a property of the models, not of a compiled memory.

1.4.5 Insertion delay
---------------------

The insertion delay of clk_core, clk_quarter and clk_ring is the one target
that three attempts missed (runs 53 to 55, ``runs/layout_1_4.rst``, section
4), and the release goes on from the best routed database. A chip that drops
1.4 in must balance those branches again (integration notes, section 11.3).
``make insertion_1_4`` fails on it and stays in ``make signoff`` as a listed
miss.

1.4.6 Own checks
----------------

The own checks of 1.4 in ``make signoff`` are those of 1.2 (equivalence of
both netlists with the RTL of 1.4, scan shift with the spares filtered,
four-state reset, crossing reports at SS and FF, hold cells, insertion delay
against 1.1, post-route sessions, SLVT share, power breakdown, IR estimate,
view check of both modes at SS, TT and FF, abstract equal to 1.0's). To them
are added the spare check after every stage, the feed-list check on the 1.4
DEF, the model comparison, the RTL equivalence with 1.1, the bench at 8
lanes, the mutant comparison with run 47, the correlation, and the
rehearsal's metal check and equivalence. Each has a damaged input that it
must reject.

1.4.7 Sign-off
--------------

Release 1.4 is commit 3fa3803, and its records follow in later commits. Run
65, ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 3fa3803 with
an empty build folder, rebuilt 1.0, 1.1, 1.2 and 1.3 to the hashes of runs
18, 22, 30 and 47 and laid out 1.4 and its metal-only rehearsal. It gave
SIGNOFF PASS for all six configurations, with 28 checks passed for 1.0, 29
for 1.1, 29 for 1.2, 30 for 1.3, 29 for 1.4 and 29 for the rehearsal, and
``runs/signoff.csv`` unchanged.

Its recipe stopped at the testbench runs of change 1.1 when the disk filled
with old build folders ("No space left on device" while the simulator wrote
a header). After the folders were removed, the remaining steps of the recipe
ran in the same clone (run 65, continued, ``runs/release_1_4.rst``). Every
own check passed and every damaged case was rejected, except ``make
insertion_1_4``, which fails on the insertion-delay bound that 1.4 misses
(section 1.4.12). The picture of the run differs from
``doc/images/release_1_4.png`` in no pixel.

Run 66, ``signoff run signoff/kajaani_txp_1_4.toml --release`` in the same
clone, gave SIGNOFF PASS with the release bars, 30 checks passed (record
included), and ``signoff lock`` gave LOCK PASS. The rehearsal is never
released. ``signoff/pending`` is empty.

The figures of 1.4 come from runs 63 to 67 at 3fa3803 and the commits just
before it, on a layout that run 65 rebuilt byte for byte.

1.4.8 Continuous integration
----------------------------

The test command, which CI runs through ``.ci/run``, is ``make ci``. At
release 1.4 it runs the following steps:

* the sign-off command's lock, design, bench, coverage and mutant checks
* the flow through global placement, which stops on an unconstrained
  endpoint, a constraint that matches nothing, an illegal macro or an
  unconnected supply
* the equivalence proof of the placed netlist against the RTL
* the early sign-off on the placed DEF
* the floorplan and scan check with its damaged inputs
* the SLVT share, the scan shift simulation and the four-state reset check
* the lock, design and bench checks of change 1.1 on the patched sources
  (``make change_ci``)
* the flow of 1.2 through placement with its early sign-off (``make
  early_1_2``), and the same for the 1 GHz grade (``make early_1_3``)
* a build of the grade's amended testbench with its reset_transfer run at
  1.0 ns (``make grade_bench_ci_1_3``)
* for 1.4, the comparison of the wide macro's model and the lanes run of the
  locked testbench on the RTL of 1.4 (``make wide_ci_1_4``)

In a fresh clone of 3fa3803 with an empty HOME and an otherwise empty
environment it passed 15 of 15 steps in 8 min 23 s (run 67).

1.4.9 Hand-off
--------------

``make handoff_1_4`` builds the files of 1.4 in ``build/handoff_1_4``, with
the same six views as the grade and the spare list ``spares.csv`` from
``make spare_list_1_4`` (integration notes, section 11).

1.4.10 Make targets
-------------------

The following table gives the make targets of 1.4, and ``make signoff`` as
it stood at the release.

===================  ========================================  ========================================================
Step                 Targets                                   Result
===================  ========================================  ========================================================
layout               ``make final_1_4``, ``make handoff_1_4``  1.4 from the RTL of 1.1 and ``wide/rtl.patch`` to GDS,
                                                               and its hand-off set
rehearsal            ``make metal_1_4``, ``final_metal_1_4``   the metal-only rehearsal on the routed 1.4 database
function             ``make model_compare_1_4``,               the wide macro's model against two locked 256x128
                     ``equiv_rtl_1_4``, ``bench_8_1_4``,       models, the RTL of 1.4 against 1.1's, the bench at 8
                     ``mutants_1_4``                           lanes, the mutants against run 47, each with its damaged
                                                               input
spare cells          ``make spare_check_1_4``,                 the spare check of a stage (``SPARE_STAGE``), its
                     ``spare_cases_1_4``, ``spare_list_1_4``   damaged cases, and the hand-off list
clocks, correlation  ``make insertion_1_4``,                   branch delays against 1.1, the session of 1.4 against
                     ``correlation_1_4``,                      sign-off, and the stages' estimate errors
                     ``correlation_estimates_1_4``
whole sign-off       ``make signoff``                          1.0 to 1.4 and the rehearsal from a clean checkout to
                                                               GDS, the six sign-off configurations and the project's
                                                               own checks (``SIGNOFF_FLAGS=--record`` or ``--release``)
===================  ========================================  ========================================================

1.4.11 Documents
----------------

The following table lists the documents and run records as they stood at
release 1.4.

============================  ========================================================================
Document                      Content
============================  ========================================================================
``doc/specification.rst``     function, slots, clocks, resets, floorplan, clock tree, power, scan,
                              sizing
``doc/interface.rst``         ports, formats, registers, and the outcome wherever requests meet
``doc/design_review.rst``     review findings with their fixes and the tests that cover them, those of
                              change 1.1 in section 4, of release 1.2 in section 5, of the 1 GHz grade
                              in section 6, of its testbench amendment in section 7 and of release 1.4
                              in section 8
``doc/model_checking.rst``    the two protocol models and what they found
``doc/test_plan.rst``         testbench runs and checks
``doc/integration.rst``       integration notes: hand-off files, outline and pins, supplies, clocks,
                              resets, port budgets, scan, constraints, what the views leave out
``runs/README.rst``           run table and the records of the runs that decided something
``runs/release_1_1.rst``      sign-off of 1.1
``runs/change_eco.rst``       the layout stage of 1.1
``runs/change_bench.rst``     the testbench of 1.1
``runs/release_1_2.rst``      sign-off of 1.2
``runs/layout_1_2.rst``       the layout of 1.2 and its tree study
``runs/correlation_1_2.rst``  correlation and margins of 1.2
``runs/post_route_1_2.rst``   the post-route stage of 1.2
``runs/scan_order_1_2.rst``   the scan order of 1.2
``runs/power_1_2.rst``        power breakdown and hold cells of 1.2
``runs/grade_1_3.rst``        the 1 GHz grade: 1.2 kept, path groups before and after, host wire
                              budget, estimate errors and hold stages, sign-off, the testbench at 1.0
                              ns, power recovery, host port paths of 1.1 and the grade
``runs/bench_1_3.rst``        the amendment of the grade's testbench: faults, causes and fixes, trials
                              at 0.9 to 1.25 ns, mutants against run 39, leave-one-out, broken
                              designs, the delay from a TICK write to the first age walk
``runs/release_1_3.rst``      sign-off and release of 1.3 on the amended testbench, the release bars
                              and the lock
``runs/layout_1_4.rst``       layout of 1.4: floorplan and channel, setup by path group, the three
                              attempts at 1.1's insertion delays, correlation and margins
``runs/release_1_4.rst``      sign-off and release of 1.4 and its rehearsal, the release bars, the
                              lock and the ci trial
``tools/README.rst``          tool versions and which tool runs each step
============================  ========================================================================

1.4.12 Open items
-----------------

The following items stand for 1.4.

* Release 1.4 misses the mean insertion delay of 1.1 by more than 5 ps on
  three branches: clk_core -8.3/-6.1 ps, clk_quarter -6.0/-6.0 ps and
  clk_ring +10.6/+5.5 ps at SS/FF. clk_half is within (-4.4 ps at FF). Three
  attempts (runs 53 to 55) sized the delays ahead of the gates and held the
  ring node beside its pins, and the residues ask for about equal delay at
  both corners, which a cell cannot give. The trees themselves were not
  rebuilt. ``make insertion_1_4`` fails on it (run 64), and the chip must
  balance those branches of 1.4 again.
* The worst setup path of 1.4 (+41.6 ps) runs from u_fetched's read data
  through a lane to u_pend_act's write data, across u_fetched above M4,
  because u_pend_act stands east of u_fetched. No placement of u_pend_act
  beside the channel was tried.
* The equivalence of 1.4 with 1.1 is proved at 16 lanes only. At 8 lanes the
  testbench stands in (12 of 12 runs, the figures of 1.1), and gate
  simulation at 8 lanes was not run, since the netlists are built at 16.
* The sign-off's mutant draw of 1.4 took one mutant on the new wrapper and
  left out mutant 31 of run 47, which the project runs itself on the RTL of
  1.4 (``tests/bench_1_4/mutants``, caught by reset_ring). The survivors are
  those of 1.2 (18 and 108 in its draw, 19 and 108 in the draw of 1.4).
* The rehearsal cuts into two nets of the synthesized netlist by their
  synthesis names (``_12253_``, ``_12256_``), checked by their drivers. A
  new synthesis of 1.4 would stop the rehearsal's stage until its nets are
  chosen again. Nine groups of spares stand 7.6 to 17.8 um off their tiles'
  centres, pushed off the macros, and every register still lies within 19.01
  um of a group.
* On the release layout of 1.4 the placement estimate's 99th-percentile hold
  error is 7.74 ps and the global route's 8.11 ps (run 64), against the 7.66
  and 8.55 ps from which the margins of 8.8 and 9.7 ps were taken on the
  layout before (run 61).

Release 1.5
===========

1.5.1 Design and records
------------------------

Release 1.5 lays out the RTL, six macros and spare cells of 1.4 in a
rectangle of 140.616 x 147.960 um (20,805.5 um2, 59.98% starting
utilization) with a new abstract. The drawing, pins, grid, clock and
targets are given in specification section 17, the abstract, pin map,
straps, feed points and insertion delays in integration notes section 12,
the tests in test plan section 14 and the review in design review section
9. The layout runs are recorded in ``runs/layout_1_5.rst`` (runs 68 to 77)
and the release in ``runs/release_1_5.rst`` (runs 78 to 80). The targets of
1.5 against its results are in section 1.6.4, with run 78 for every figure.

1.5.2 Targets of 1.4 and 1.5
----------------------------

The README gave the targets of 1.4 and 1.5 side by side until release 1.6,
and the table is kept here. A limit marked with one release holds for that
release only. The figures of run 63 are sign-off's on the layout that the
release run of 1.4 rebuilds, and those of runs 62 and 64 come from the own
checks on the same layout (section 1.4.3). The figures of 1.5 come from run
78, the release run of commit 23fd769, whose layout equals that of runs 75
to 77 byte for byte. The insertion delays of 1.4 at SS and the skew of its
crossing pairs are those of the integration notes, section 11.3, and the
skew within each clock of 1.4 is not recorded.

============================================  ==============================  ======================================  ======================================
Figure                                        Limit or goal                   1.4                                     1.5
============================================  ==============================  ======================================  ======================================
Macros                                        6                               6, two of them fakeram7_256x256 (run    6, two of them fakeram7_256x256 (run
                                                                              63)                                     78)
Outline and abstract                          1.1's, byte for byte (1.4),     the L of 1.1, abstract equal (run 64,   140.616 x 147.960 um, 20,805.5 um2, a
                                              and a rectangle of at most      ``make abstract_1_4``)                  new abstract checked against the 1.5
                                              (A_cells + A_macro) / 0.60                                              DEF (run 78, ``make abstract_1_5``)
                                              rounded up to row and site
                                              pairs (1.5)
Utilization, cells and macros over die area   sized at 60% (1.5)              not a goal                              59.98% (run 78, ``make
                                                                                                                      utilization_1_5``)
Polls in 16 slots under combined load         >= 15                           15 (run 63)                             15 (run 78)
Cell area, spares included                    <= 4,520 um2                    4,319.4 um2 (run 63)                    4,300.8 um2 (run 78)
Power at the workload                         <= 43.45 mW (1.4), <= 38.8 mW   38.44 mW (run 63)                       38.104 mW (run 78)
                                              (1.5)
Setup at SS, func (shift)                     >= 0                            +41.6 ps (+740.5 ps) (run 63)           +30.7 ps (+830.0 ps) (run 78)
Hold at SS, TT, FF, both modes                >= 0                            +18.6, +12.8, +4.6 ps (run 63)          +30.5, +16.0, +5.5 ps (run 78)
Hold cells of all stages (own check)          <= 80 um2                       15.16 um2, 244 cells (run 64)           31.52 um2, 451 cells (run 78)
Insertion delay, clk_core                     <= 350 ps (1.5)                 291.8 ps mean at SS (run 64)            277.4 ps mean, 287.9 ps max at SS (run
                                                                                                                      78)
Insertion delay, clk_half, clk_quarter        <= 420 ps (1.5)                 303.5 ps, 310.3 ps mean at SS (run 64)  262.7 ps, 265.3 ps mean at SS (run 78)
Mean insertion delay of each branch against   within 5 ps (1.4)               not met: clk_core -8.3/-6.1, clk_half   no such goal: 1.5 issues its insertion
1.1, SS and FF (own check)                                                    +1.5/-4.4, clk_quarter -6.0/-6.0,       delays anew (integration notes,
                                                                              clk_ring +10.6/+5.5 ps (run 64)         section 12.4)
Skew within each clock, SS and FF             <= 80 ps (1.5)                  not recorded                            17.0 ps at most (run 78)
Skew clk_core to each divided clock, every    <= 80 ps (1.5)                  -26.4 to +21.5 ps (SS), -16.1 to +14.5  -28.7 to +23.4 ps (SS), -25.4 to +27.9
crossing pair                                                                 ps (FF) (run 64)                        ps (FF) (run 78)
Spare cells                                   about 1%, groups of eight,      352 (1.1% of 31,085 placed cells),      280 in 35 groups (0.9% of the placed
                                              every register within 25 um of  worst register 19.01 um (run 62)        cells), worst register 18.58 um (run
                                              a group                                                                 78)
Static IR drop, worst rail                    <= 3%                           0.96% (run 63)                          0.903% (run 78)
Coverage, lines and branches                  >= 1.2's                        99.692%, 98.502% (run 63)               99.692%, 98.502% (run 78)
Mutants caught, all and control               >= 26 of 30, 14 of 20           29 of 30, 19 of 20 (run 63), every      29 of 30, 19 of 20 (run 78)
                                                                              mutant of run 47 caught (run 64)
Rehearsal, frozen figures                     metal alone (1.4)               0 cells added, moved, removed or        no rehearsal on 1.5
                                                                              resized, 9 nets rerouted (run 63)
============================================  ==============================  ======================================  ======================================

Release 1.6
===========

1.6.1 Design and records
------------------------

Release 1.6 is the routed database of 1.5 with four of its spare gates
wired in and 15 nets routed again, and no cell added, moved, removed or
resized. A captured ring access is performed only in a cycle whose next
edge is a slot edge, the hold stays at a configuration's edge while a
revisit or a second half is due, and the ID register reads 0x7A03, so a
due revisit is never granted after a beat that the host interface accepted
while it was due. The change and its slot order are given in specification
section 18, the interface sheet's host port rules, what the chip sees in
integration notes section 13, the tests in test plan section 15 and the
review in design review section 10. The ECO runs are recorded in
``runs/eco_1_6.rst`` (runs 81 to 101) and the release in
``runs/release_1_6.rst``. The targets of 1.5 and 1.6 against their results
are in section 1.6.4.

1.6.2 Make targets
------------------

The following table gives the make targets of 1.6. Every check is listed
in ``CHECKS_1_6_ALL`` and runs in ``make signoff``, each with its damaged
cases.

==================================  ==============================================================
Target                              What it does
==================================  ==============================================================
``release_1_5_check``               the build of 1.5 against ``runs/release_1_5.sha256`` (run 81)
``sources_1_6``, ``synth_1_6``      the RTL and bench of 1.6 in ``build/src_1_6``, its synthesized
                                    netlist for sign-off
``eco_plan_1_6``                    points, cones, spares and the timing budget, nothing written
``eco_1_6``, ``final_1_6``          the metal-only ECO on the routed database of 1.5, its final
                                    views and the spare list of 1.6
``eco_cases_1_6``                   a renamed register and a wrong driver stop the stage
``metal_check_1_6``                 every cell of the routed 1.5 DEF kept, fill included
``eco_timing_1_6``                  the groups of the change on 1.5 and 1.6, both modes, SS/TT/FF
``equiv_1_6``                       the netlist of 1.6 against the RTL of 1.6
``bench_1_6``, ``bench_8_1_6``      the bench of 1.6 at 16 and 8 lanes
``displaced_1_6``, ``ci_1_6``       displaced revisits, none on 1.6 and some on the RTL of 1.5
``mutants_1_6``                     mutants of 1.6 against the verdicts of 1.5
``handoff_1_6``                     abstract, views of both modes at SS, TT and FF, spare list
``insertion_1_6``, ``skew_1_6``     insertion delays against integration notes 12.4, skew limits
``hold_cells_1_6``                  the hold cells of 1.5 unchanged
``spare_check_1_6``                 the spare list of 1.6 with the used spares named
``abstract_1_6``                    the abstract of 1.6 equal to that of 1.5 byte for byte
``eco_picture_1_6``                 the picture of the used spares and the changed nets
==================================  ==============================================================

1.6.3 Open items
----------------

* The ECO stage names nine synthesized nets of the 1.4 netlist, so it runs only on a build of 1.5 that passes ``make release_1_5_check``, and a new synthesis would stop it.
* No mutant of the sign-off's draw falls in the lines that 1.6 changes. The RTL of 1.5, which the bench of 1.6 rejects, is the only test of the two new terms.
* Sign-off's bench takes twelve runs, so its displaced-revisit figure comes from the fetch run, and the directed and random cases run in ``make displaced_1_6`` and ``make ci_1_6`` outside it.
* One or two trials of each run of the new cases are not compared, where the ring node's take falls on a clk_core edge.
* The netlists are built at 16 lanes, so the change at 8 lanes is shown by the bench only, and no gate simulation at 8 lanes was run.
* After 1.6, groups g03_05 and g05_07 hold five free cells each beside their tie cell.
* The review's premise that the phase register stands more than 100 um from the configuration unit does not hold in the database of 1.5 (about 12 um), so no spare buffer was needed to isolate the phase branch.
* Capture mode is not signed off, as in every release.

1.6.4 Targets of 1.5 and 1.6
----------------------------

The README gave the targets of 1.5 and 1.6 side by side until release 1.7,
and the table is kept here. A limit marked with one release holds for that
release only. The figures of 1.5 come from run 78, the release run of
commit 23fd769. The figures of 1.6 come from run 102, the release run of
commit 09f8587, whose database equals that of the ECO run 89 byte for byte
(``runs/eco_1_6.rst``, ``runs/release_1_6.rst``).

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Figure
     - Limit or goal
     - 1.5
     - 1.6
   * - Macros
     - 6
     - 6, two of them fakeram7_256x256 (run 78)
     - the 6 of 1.5 (run 102)
   * - Outline and abstract
     - a rectangle of at most (A_cells + A_macro) / 0.60 rounded up to row and site pairs (1.5), 1.5's byte for byte (1.6)
     - 140.616 x 147.960 um, 20,805.5 um2, a new abstract checked against the 1.5 DEF (run 78, ``make abstract_1_5``)
     - the abstract of 1.5, byte for byte (run 102, ``make abstract_1_6``)
   * - Metal alone, against the routed DEF of 1.5
     - base layers, ports, pins, pin order and outline kept; no cell added, moved, removed or resized (1.6)
     - not a goal
     - 0 changes; 0 cells added, moved, removed or resized, 15 nets routed again (run 102)
   * - Utilization, cells and macros over die area
     - sized at 60% (1.5)
     - 59.98% (run 78, ``make utilization_1_5``)
     - 59.98% (run 102)
   * - Polls in 16 slots under combined load
     - >= 15
     - 15 (run 78)
     - 15 (run 102)
   * - Displaced revisits in the bench of 1.6
     - 0 (1.6)
     - 119 and 118 at 16 and 8 lanes in the directed case (run 95)
     - 0 (run 102)
   * - ID register
     - a value of its own (1.6)
     - 0x7A01
     - 0x7A03 (run 102)
   * - Cell area, spares included
     - <= 4,520 um2
     - 4,300.8 um2 (run 78)
     - 4,300.8 um2 (run 102)
   * - Power at the workload
     - <= 38.8 mW
     - 38.104 mW (run 78)
     - 38.105 mW (run 102)
   * - Setup at SS, func (shift)
     - >= 0
     - +30.7 ps (+830.0 ps) (run 78)
     - +30.6 ps (+830.0 ps) (run 102)
   * - Hold at SS, TT, FF, both modes
     - >= 0
     - +30.5, +16.0, +5.5 ps (run 78)
     - +30.1, +16.0, +5.2 ps (run 102)
   * - Hold cells of all stages (own check)
     - <= 80 um2 (1.5), 1.5's unchanged (1.6)
     - 31.52 um2, 451 cells (run 78)
     - the 451 of 1.5 unchanged (run 102)
   * - Insertion delay, clk_core
     - <= 350 ps (1.5), within 2 ps of 1.5's mean and max at SS and FF (1.6)
     - 277.4 ps mean, 287.9 ps max at SS (run 78)
     - 277.4 ps mean, 287.9 ps max at SS; no figure moves by more than 0.1 ps (run 102)
   * - Insertion delay, clk_half, clk_quarter
     - <= 420 ps (1.5), as clk_core (1.6)
     - 262.7 ps, 265.3 ps mean at SS (run 78)
     - 262.7 ps, 265.3 ps mean at SS (run 102)
   * - Skew within each clock, SS and FF
     - <= 80 ps
     - 17.0 ps at most (run 78)
     - 17.0 ps at most (run 102)
   * - Skew clk_core to each divided clock, every crossing pair
     - <= 80 ps
     - -28.7 to +23.4 ps (SS), -25.4 to +27.9 ps (FF) (run 78)
     - -28.7 to +23.5 ps (SS), -25.4 to +27.9 ps (FF) (run 102)
   * - Feed points
     - 1.5's (1.6)
     - 104 VDD, 91 VSS (run 78)
     - equal to 1.5's (run 102)
   * - Spare cells
     - about 1%, groups of eight, every register within 25 um of a group
     - 280 in 35 groups (0.9% of the placed cells), worst register 18.58 um (run 78)
     - 276 free, 4 used (AO21 and AO22 of g03_05, NOR2 and AO21 of g05_07), worst register 18.58 um (run 102)
   * - Static IR drop, worst rail
     - <= 3%
     - 0.903% (run 78)
     - 0.903% (run 102)
   * - Equivalence with the RTL of the release
     - proved
     - the final netlist (run 78)
     - the netlist of the ECO (run 102); the netlist of 1.5 is rejected against the RTL of 1.6
   * - Coverage, lines and branches
     - >= 1.5's
     - 99.692%, 98.502% (run 78)
     - 99.692%, 98.502% (run 102)
   * - Mutants caught, all and control
     - >= 26 of 30, 14 of 20
     - 29 of 30, 19 of 20 (run 78)
     - 29 of 30, 19 of 20, every mutant that 1.5 caught caught again (run 102)

The following pictures show the layout of 1.6 (``make picture_1_6``) and
the spare cells that it uses with the nets that it routes again (``make
eco_picture_1_6``).

.. image:: images/release_1_6.png

.. image:: images/eco_1_6.png

Release 1.7
===========

1.7.1 Design and records
------------------------

Release 1.7 is the RTL of 1.6 with five repairs (``repair/rtl.patch``):
one read per line in flight, a read in flight from its first offered
cycle, no request of the old schedule after a swap's acknowledge, a core
side that gives a dropped access up at once after a ring reset, and no
register frame taken while the core is in reset. The repairs need logic
that the spare cells cannot make, so 1.7 is a new layout of its own
netlist in the floorplan of 1.5, with the abstract, pins, supply straps and
feed points of 1.5 and new clock trees. The ID register reads 0x7A03, as in
1.6. The repairs and the layout are given in specification section 19 and
sections 2.1, 2.8, 2.9 and 3.2, what the chip sees in integration notes
section 14, and the tests in test plan section 16. The layout runs are
recorded in ``runs/layout_1_7.rst`` (runs 105 to 122) and the release in
``runs/release_1_7.rst`` (runs 123 to 125). The targets of 1.6 and 1.7 against their results
are in the README.

Release 1.7 is commit d5360f2. It was signed off by run 123, ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone (62 min 31 s, every own check
passed), and run 124, ``signoff run signoff/kajaani_txp_1_7.toml
--release``, which gave SIGNOFF PASS with the release bars (29 checks,
record included); ``signoff lock`` passed.

From 1.7 on, ``make signoff`` builds and signs off the newest release alone.
Releases 1.0 to 1.6 and the rehearsal of 1.4 are rebuilt and signed off by
``make signoff`` at their release commit 09f8587 (tag v1.6). The ECO and
metal-only scripts of 1.1, 1.4 and 1.6 stay in the tree and run there.

1.7.2 Make targets
------------------

The following table gives the make targets of 1.7. The layout checks are
listed in ``CHECKS_1_7_ALL`` and the function checks in
``FUNCTION_CHECKS_1_7``, and both run in ``make signoff``, each with its
damaged cases.

==================================  ==============================================================
Target                              What it does
==================================  ==============================================================
``sources_1_7``, ``synth_1_7``      the RTL and bench of 1.7 in ``build/src_1_7``, its synthesized
                                    netlist
``layout_1_7``                      the layout in the floorplan of 1.5, with the pins of 1.5's pin
                                    stage, to the routed and padded database
``final_1_7``, ``handoff_1_7``      the final views, the abstract, views of both modes at SS, TT
                                    and FF, the spare list
``early_1_7``, ``place_1_7``        the flow through global placement and its early sign-off
``bench_1_7``, ``bench_8_1_7``      the bench of 1.7 at 16 and 8 lanes (19 runs)
``faults_1_7``, ``ci_1_7``          the four runs of the repairs, which fail on the RTL of 1.6
``mutants_1_7``                     mutants and uncovered points of 1.7 against those of 1.6, with
                                    own runs of the mutants that the draw of 1.7 lacks
``equiv_1_7``                       the synthesized and final netlists against the RTL of 1.7
``crossings_1_7``,                  the crossing report of 1.7 and its damaged cases
``crossing_cases_1_7``
``abstract_1_7``                    the abstract equal to 1.5's and to its released hash
``port_slack_1_7``                  the port slack of 1.7 beside that of 1.5
``utilization_figure_1_7``          the utilization of the die of 1.5, as a figure
``insertion_1_7``                   insertion delays and skew against the limits of section 9
``picture_1_7``                     the picture of the routed block
==================================  ==============================================================

The other checks of 1.5 run on the views of 1.7 under the same names with
``_1_7`` for ``_1_5``.

1.7.3 Open items
----------------

* The clock trees arrive up to 43.4 ps later than the insertion delays that 1.5 issued (clk_half at SS), so a chip balanced to 1.5 or 1.6 must balance clk_core, clk_half and clk_quarter again (integration notes, section 14.3).
* The cells and macros take 60.02% of the die of 1.5, above the 60% by which 1.5 sized it; the outline is kept for the drop-in.
* The ID register reads 0x7A03 in 1.6 and 1.7.
* fch_ready keeps 164.9 ps of setup at SS, 49.1 ps less than in 1.5.
* Sign-off's bench takes the twelve runs of 1.6, so the four runs of the repairs run outside it and its coverage does not count them; no own coverage run was made with them.
* The weaknesses of the new runs are listed in test plan section 16.4.
* The netlists are built at 16 lanes, so the repairs at 8 lanes are shown by the bench only.
* Capture mode is not signed off, as in every release.
