# Kajaani-TXP

Kajaani-TXP is the transmit queue poller of a cloud NIC. It owns 4,096
transmit queues, polls their 16-bit producer indices from host memory, sixteen
queues to a 64-byte line, merges doorbell hints by the same wrap-aware rule,
and turns pending queues into descriptor-fetch requests in round-robin order.
The block is one flat hardened level, `kajaani_txp`, in ASAP7 at an 800 MHz
core clock. Release 1.3 is a grade of the RTL of 1.1 at 1 GHz, release 1.6
is a metal revision of 1.5, and release 1.7 repairs the function of 1.6 in a
new layout in the floorplan of 1.5.

The block is made of the host interface, the poll scheduler, the slot
arbiter, the update unit with its sixteen lanes, the doorbell hint interface,
the fetch arbiter, the register ring node and the configuration unit. One
more unit holds the clock gates and the reset synchronizers. Releases 1.0 to
1.3 hold eight SRAM macros. Releases 1.4 to 1.7 hold six, because each index
table is one fakeram7_256x256 (u_last, u_fetched), and they carry spare
cells for later changes in the metal layers alone (352 in 44 groups in 1.4,
280 in 35 groups in 1.5 to 1.7). The block
runs on four clocks. clk_half and clk_quarter are divided from clk_core by
clock gates on the block, and clk_ring, the clock of the register ring, is
asynchronous at 10 ns. The block is signed off in the functional (func) and
scan shift (shift) modes.

Releases 1.0 to 1.4 share one abstract with an L-shaped outline around the
NIC's MSI-X table (31,655 um2). Release 1.5 lays out the RTL, macros and
spare cells of 1.4 in a rectangle of 140.616 x 147.960 um (20,805.5 um2)
with a new abstract. Release 1.6 changes the routed database of 1.5 in the
metal layers alone, on four of its spare cells: a due revisit is never
granted after a beat that the host interface accepted while it was due, and
the ID register reads 0x7A03. Every mask below the metal, the abstract,
pins, supply straps, feed points and clock trees of 1.5 stand. Release 1.7
repairs five faults of 1.6 at the ports (a second request of a line in
flight, a read counted in flight before it is offered, an old-schedule
request after a swap, a core side that waits on a dropped access after a
ring reset, and register frames taken in core reset). The repairs need new
logic, so 1.7 is a new layout of its own netlist in the floorplan of 1.5,
with the abstract, pins, supply straps and feed points of 1.5; its clock
trees are new. The function is given in the specification
(`doc/specification.rst`, section 18 for 1.6 and section 19 for 1.7), the
chip's view in the integration notes (`doc/integration.rst`, section 14
for 1.7), and the figures, checks and open items of releases 1.0 to 1.7 in
the release history (`doc/releases.rst`).

![Layout of release 1.7](doc/images/release_1_7.png)

## Targets

The following table gives the targets of 1.6 and 1.7 against their
measured results, with the run of each figure. A limit marked with one
release holds for that release only. The figures of 1.6 come from run 102,
the release run of commit 09f8587 (`runs/release_1_6.rst`). The figures of
1.7 come from run 123, the release run of commit d5360f2, whose layout
equals that of run 118 byte for byte (`runs/layout_1_7.rst`,
`runs/release_1_7.rst`). The targets of 1.4 and 1.5 are in the release
history, sections 1.5.2 and 1.6.4.

| Figure | Limit or goal | 1.6 | 1.7 |
|---|---|---|---|
| Macros | 6 | the 6 of 1.5 (run 102) | the 6 of 1.5 (run 123) |
| Outline and abstract | 1.5's byte for byte | the abstract of 1.5, byte for byte (run 102, `make abstract_1_6`) | the abstract of 1.5, byte for byte and equal to its released hash (run 123, `make abstract_1_7`) |
| Metal alone, against the routed DEF of 1.5 | no cell added, moved, removed or resized (1.6) | 0 cells added, moved, removed or resized, 15 nets routed again (run 102) | not a goal: a new layout |
| Utilization, cells and macros over die area | sized at 60% (1.5) | 59.98% (run 102) | 60.02% of the die of 1.5, a figure, since the outline is kept (run 123, `make utilization_figure_1_7`) |
| One read per line in flight, in flight from the first offer, no old schedule after a swap, no wait on a dropped access, no frame taken in core reset | the rules of the specification, sections 2.1, 2.8, 2.9 and 3.2 (1.7) | broken: each of the four runs of 1.7 fails on the RTL of 1.6 at 16 and 8 lanes (run 123) | the four runs pass at 16 and 8 lanes (run 123, `make faults_1_7`) |
| Polls in 16 slots under combined load | >= 15 | 15 (run 102) | 15 (run 123) |
| Displaced revisits in the sign-off bench | 0 | 0 (run 102) | 0 (run 123) |
| ID register | 0x7A03 (1.6) | 0x7A03 (run 102) | 0x7A03 (run 123) |
| Cell area, spares included | <= 4,520 um2 | 4,300.8 um2 (run 102) | 4,333.2 um2 (run 123) |
| Power at the workload | <= 38.8 mW | 38.105 mW (run 102) | 38.411 mW (run 123) |
| Setup at SS, func (shift) | >= 0 | +30.6 ps (+830.0 ps) (run 102) | +74.3 ps (+932.4 ps) (run 123) |
| Hold at SS, TT, FF, both modes | >= 0 | +30.1, +16.0, +5.2 ps (run 102) | +36.1, +20.6, +10.7 ps (run 123) |
| Hold cells of all stages (own check) | <= 80 um2 | the 451 of 1.5 unchanged, 31.52 um2 (run 102) | 416 cells, 30.09 um2 (run 123) |
| Insertion delay, clk_core | <= 350 ps | 277.4 ps mean, 287.9 ps max at SS (run 102) | 297.9 ps mean, 303.9 ps max at SS, 20.5 ps later than 1.5's mean (run 123) |
| Insertion delay, clk_half, clk_quarter | <= 420 ps | 262.7 ps, 265.3 ps mean at SS (run 102) | 306.1 ps, 306.9 ps mean at SS (run 123) |
| Skew within each clock, SS and FF | <= 80 ps | 17.0 ps at most (run 102) | 19.1 ps at most (run 123) |
| Skew clk_core to each divided clock, every crossing pair | <= 80 ps | -28.7 to +23.5 ps (SS), -25.4 to +27.9 ps (FF) (run 102) | -15.0 to +16.6 ps (SS), -16.9 to +20.8 ps (FF) (run 123) |
| Feed points | 1.5's | equal to 1.5's (run 102) | equal to 1.5's (run 123) |
| Spare cells | about 1%, groups of eight, every register within 25 um of a group | 276 free, 4 used, worst register 18.58 um (run 102) | 280 free in 35 groups, worst register 18.47 um (run 123) |
| Static IR drop, worst rail | <= 3% | 0.903% (run 102) | 0.902% (run 123) |
| Equivalence with the RTL of the release | proved | the netlist of the ECO (run 102) | the synthesized and the final netlist (run 123); the netlist of 1.6 is rejected against the RTL of 1.7 |
| Coverage, lines and branches | >= 90%, and no point that the release before covered left uncovered (own check) | 99.692%, 98.502% (run 102) | 99.688%, 98.513%: the same two lines and four branches of txp_cfg.sv uncovered as in 1.6, on a patch that removes lines (run 123, `make mutants_1_7`) |
| Mutants caught, all and control | >= 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (run 102) | 29 of 30, 19 of 20; every mutant that 1.6 caught caught again, the two that the new draw lacks by their own runs (run 123) |

## Releases

Every release is built from the same checkout, and the records of each
follow in later commits. The tags named below are present where the tags are copied. The
following table gives each release with its commit and the run that signed
it off.

| Version | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | 93e308d | 18, `make signoff SIGNOFF_FLAGS=--release` in a fresh clone (`runs/release_1_0.rst`) | SIGNOFF PASS with the release bars, 29 checks passed, every own check passed |
| 1.1 | 53e8184 (tag v1.1) | 21, `make signoff SIGNOFF_FLAGS=--release` in a fresh clone (`runs/release_1_1.rst`) | SIGNOFF PASS with the release bars for both configurations, 29 checks passed for 1.0 and 30 for 1.1 (record included), every own check passed |
| 1.2 | 754b861 (tag v1.2) | 29, `make signoff SIGNOFF_FLAGS=--record` in a fresh clone, then `signoff run signoff/kajaani_txp_1_2.toml --release` (`runs/release_1_2.rst`) | SIGNOFF PASS for all three configurations (28, 29 and 29 checks passed), every own check passed, then SIGNOFF PASS with the release bars for 1.2, 30 checks passed (record included, `runs/release_1_2.rst`, section 5) |
| 1.3 | 97a85f4 (tag v1.3) | 47, `make signoff SIGNOFF_FLAGS=--record` in a fresh clone, then 48, `signoff run signoff/kajaani_txp_1_3.toml --release` (`runs/release_1_3.rst`) | SIGNOFF PASS for all four configurations (28, 29, 29 and 30 checks passed), every own check passed, then SIGNOFF PASS with the release bars for 1.3, 31 checks passed (record included), LOCK PASS |
| 1.4 | 3fa3803 | 65, `make signoff SIGNOFF_FLAGS=--record` in a fresh clone, then 66, `signoff run signoff/kajaani_txp_1_4.toml --release` (`runs/release_1_4.rst`) | SIGNOFF PASS for all six configurations (28, 29, 29, 30, 29 and 29 checks passed), every own check passed except `make insertion_1_4` (listed miss), then SIGNOFF PASS with the release bars for 1.4, 30 checks passed (record included), LOCK PASS |
| 1.5 | 23fd769 | 78, `make signoff SIGNOFF_FLAGS=--record` in a fresh clone, one uninterrupted run of 125 min 34 s with a peak of 20.86 GB, then 79, `signoff run signoff/kajaani_txp_1_5.toml --release` (`runs/release_1_5.rst`) | SIGNOFF PASS for all seven configurations (28, 29, 29, 30, 29, 29 and 28 checks passed), every own check passed except `make insertion_1_4` (listed miss of 1.4), then SIGNOFF PASS with the release bars for 1.5, 29 checks passed (record included), LOCK PASS |
| 1.6 | 09f8587 (tag v1.6) | 102, `make signoff SIGNOFF_FLAGS=--record` in a fresh clone, one uninterrupted run of 196 min 27 s with a peak of 23.92 GB (25.17 GB with run 103 beside it), then 103, `signoff run signoff/kajaani_txp_1_6.toml --release` (`runs/release_1_6.rst`) | SIGNOFF PASS for all eight configurations (28, 29, 29, 30, 29, 29, 28 and 29 checks passed), every own check passed except `make insertion_1_4` (listed miss of 1.4), then SIGNOFF PASS with the release bars for 1.6, 30 checks passed (record included), LOCK PASS |
| 1.7 | d5360f2 (tag v1.7) | 123, `make signoff SIGNOFF_FLAGS=--record` in a fresh clone, one uninterrupted run of 62 min 31 s with a peak of about 5.12 GB (6.31 GB with run 124 beside it), then 124, `signoff run signoff/kajaani_txp_1_7.toml --release` (`runs/release_1_7.rst`) | SIGNOFF PASS for 1.7 (28 checks passed), every own check passed, then SIGNOFF PASS with the release bars, 29 checks passed (record included), LOCK PASS |

## Status

Releases 1.0 to 1.7 are signed off, and `signoff/pending` is empty. The
metal-only rehearsal of 1.4 (ID revision 0x7A01 to 0x7A02 wired from four
spare gates) is signed off beside them and never released. Release 1.5
meets every target of its plan, 60% starting utilization included (59.98%,
the rectangle of the rule rounded up to row and site pairs). Release 1.6
meets every target of its plan in metal alone, with four spare gates and
15 nets routed again, and needed no timing repair. Release 1.7 repairs the
five faults of 1.6, each shown by a run of the testbench that fails on 1.6
and passes on 1.7, and meets every sign-off target in the floorplan and
abstract of 1.5 (run 123); its clock trees arrive later than those that 1.5
issued.

The following items are open now. The full list of each release is in the
release history.

* The clock trees of 1.7 arrive up to 43.4 ps later than the insertion delays that 1.5 issued (clk_half at SS), within the limits of specification section 9, so a chip balanced to 1.5 or 1.6 must balance clk_core, clk_half and clk_quarter again (integration notes, section 14.3). A leaf cluster diameter of 50 um gave seven tree levels in a trial outside the flow, but the divided clocks then lost the lead on clk_core that the fetch arbiter's crossing paths use, about 50 ps of setup at SS, so it was not taken (`runs/layout_1_7.rst`, section 6).
* The cells and macros of 1.7 take 60.02% of the die of 1.5, above the 60% by which 1.5 sized it; the outline is kept for the drop-in, so this is a figure and no target (`make utilization_figure_1_7`).
* The ID register reads 0x7A03 in 1.6 and 1.7, so software cannot tell them apart by it.
* fch_ready keeps 164.9 ps of setup at SS in 1.7, 49.1 ps less than in 1.5 (integration notes, section 14.4).
* Sign-off's bench takes the twelve runs of 1.6, so the four runs of the repairs run in `make bench_1_7`, `make faults_1_7` and `make ci_1_7` outside it, and sign-off's coverage does not count them. Its coverage leaves the dropped-access exits of the slot and command waits of txp_cfg.sv uncovered, as in 1.6; no own coverage run was made with the four runs.
* The draw of 1.7 lacks two mutants that 1.6 caught (13 and 100); each is run on the RTL of 1.7 as an own patch (`tests/bench_1_7/mutants`) and caught.
* Weaknesses of the runs of 1.7: `held_port` makes 1.6 request a line twice only with holds of 600 cycles and more (line 250) or 800 and more (lines 41 and 79), not with its holds of 400 to 550; the host model accepts either schedule for about 30 core cycles after a swap's acknowledge; the limit of 24 clk_ring cycles in `ring_reset_access` is a choice of the testbench; a cancelled swap is modelled in the directed run only; a ring reset before a configuration's slot has run and a RING_SIZE command across a ring reset are not tried; 36 of the 84 trials of `core_reset_frame` pass on 1.6 by design, where the frame is sampled after the old synchronizer has seen the reset.
* `make signoff` builds and signs off 1.7 alone; releases 1.0 to 1.6 and the rehearsal are rebuilt and signed off by `make signoff` at their release commit 09f8587 (tag v1.6).
* 1.4 misses 1.1's mean insertion delay by more than 5 ps on clk_core, clk_quarter and clk_ring, so `make insertion_1_4` fails.
* A chip that drops 1.4 in place of 1.1 must balance those branches again (integration notes, section 11.3).
* The worst setup path of 1.4 (+41.6 ps) crosses u_fetched above M4 to u_pend_act, and no place of u_pend_act beside the channel was tried.
* The RTL of 1.4 is proved equal to 1.1's at 16 lanes only, and no gate simulation at 8 lanes was run for 1.3 or 1.4.
* The rehearsal of 1.4 names two synthesized nets (`_12253_`, `_12256_`), so a new synthesis of 1.4 would stop its stage until the nets are chosen again.
* Mutant 108 of the sign-off's control draw survives in 1.0, 1.1, 1.2 and 1.4, beside mutant 18 of the 1.1 and 1.2 draws (19 in the draw of 1.4).
* The leave-one-out of F3 in the grade's testbench does not fail at 1.0 ns, so `make grade_leave_one_out` fails.
* The grade's testbench predicts the time-out with a constant of 258 core cycles that it does not derive.
* The testbenches of 1.0 to 1.2 keep the race of the ring master at a reset that falls on its sampling edge.
* The timing views use one RC set and leave out the exceptions with -through or -to, and no sign-off run has read them.
* The abstract and the L-shaped DEF have not been read into a chip floorplan.
* The figures of the SRAMs rest on typical-only views and locked macro powers, and are estimates.
* The DRC deck runs on 68 of the L-shaped die's 336 windows, as the sign-off command samples them.
* Capture mode is not signed off.
* 1.5 is a new abstract: its insertion delays, pins and feed points differ from those of 1.0 to 1.4, and it has not been read into a chip floorplan (integration notes, section 12).
* The hold margins of 1.5 were measured on a routed database that had its hold cells, and the global-route estimate's pessimistic tail on the hint port's entries (p1 -15.19 ps) was not traced (`runs/layout_1_5.rst`, section 4).
* The spare cells of 1.5 are 0.9% of the placed cells (35 groups on the smaller core), and after 1.6 groups g03_05 and g05_07 hold five free cells each beside their tie cell.
* The ECO stage of 1.6 names nine synthesized nets of the 1.4 netlist, so it runs only on a build of 1.5 that passes `make release_1_5_check`, and a new synthesis would stop it.
* No mutant of the sign-off's draw falls in the lines that 1.6 changes; the RTL of 1.5, which the bench of 1.6 rejects, is the only test of the two new terms.
* Sign-off's bench takes twelve runs, so its displaced-revisit figure comes from the fetch run, and the directed and random cases of 1.6 run in `make displaced_1_6` and `make ci_1_6` outside it.
* One or two trials in each run of the new cases are not compared, where the ring node's take falls on a clk_core edge and the synchronizer's sample is open.

## Expected result of make signoff

`make signoff` checks the free space of the build folder first and stops
there when it is short. It then builds release 1.7 from its RTL to the
hand-off views, with the pin stage of 1.5 that its pins come from, checks
its feed points, runs its sign-off configuration
`signoff/kajaani_txp_1_7.toml`, which must give SIGNOFF PASS, and then the
project's own checks of its layout (`CHECKS_1_7_ALL`) and of its function
(`FUNCTION_CHECKS_1_7`). The recipe runs every line whatever failed before
it. Every own check must pass and every damaged case must be rejected. The
recipe ends with a summary that names the failed sign-off runs and the
failed targets. In a correct build it reads:

    make signoff: sign-off runs failed: none
    make signoff: targets failed: none

Any failed run or target is a fault of the build. Releases 1.0 to 1.6 and
the rehearsal of 1.4 are signed off by `make signoff` at commit 09f8587
(tag v1.6), whose README gives their verdicts, with `make insertion_1_4`
as the listed miss of 1.4.

## Building and testing

The project needs the installed sign-off command `signoff`, which is the
project's sign-off. Only SIGNOFF PASS from it signs the block off. The
synthesis, layout, simulation and equivalence tools and their versions are
listed in `tools/README.rst`, with the tool that runs each step. The
project also needs OpenROAD and KLayout for pictures and the GDS merge,
ImageMagick for the floorplan picture, Verilator, and the ASAP7 platform of
the OpenROAD flow scripts under `$FLOW_HOME`. `build/` may be a link to a
cache folder.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on 1.7, the flow of 1.7 through global placement with its early
sign-off, the equivalence proof of the placed netlist with the RTL of 1.7,
its outline and feed points with two damaged cases, its SLVT share, scan
chains and four-state reset check, each with its damaged cases, the
comparison of the wide macro's model that the testbench uses, and the run
`held_port`, which must pass on the RTL of 1.7 and fail on that of 1.6. It
ends with a line that counts the passed and failed steps and names the
failed ones. The steps are listed in the Makefile's CI_STEPS. The ci trial
of run 125 (commit d5360f2, empty HOME and environment) passed 11 of 11
steps in 8 min 22 s, beside the release run of 1.7.

`make signoff` builds and signs off 1.7 from a clean checkout, runs the
project's own checks, and takes `SIGNOFF_FLAGS=--record` or `--release`.
It runs outside `make ci`, took 62 min 31 s on 8 threads in run 123 with a
peak of about 5.12 GB, and checks for 30.6 GB free, the peak of 24.5 GB of
releases 1.0 to 1.6 times 1.25, which it keeps as its bound. The make targets of each
release are listed in the release history.
