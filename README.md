# Kajaani-TXP

Kajaani-TXP is the transmit queue poller of a cloud NIC. It owns 4,096
transmit queues, polls their 16-bit producer indices from host memory, sixteen
queues to a 64-byte line, merges doorbell hints by the same wrap-aware rule,
and turns pending queues into descriptor-fetch requests in round-robin order.
The block is one flat hardened level, `kajaani_txp`, in ASAP7 at an 800 MHz
core clock. Release 1.3 is a grade of the RTL of 1.1 at 1 GHz, and release
1.6 is a metal revision of 1.5.

The block is made of the host interface, the poll scheduler, the slot
arbiter, the update unit with its sixteen lanes, the doorbell hint interface,
the fetch arbiter, the register ring node and the configuration unit. One
more unit holds the clock gates and the reset synchronizers. Releases 1.0 to
1.3 hold eight SRAM macros. Releases 1.4 and 1.5 hold six, because each index
table is one fakeram7_256x256 (u_last, u_fetched), and they carry spare
cells for later changes in the metal layers alone (352 in 44 groups in 1.4,
280 in 35 groups in 1.5). The block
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
pins, supply straps, feed points and clock trees of 1.5 stand. The function
is given in the specification (`doc/specification.rst`, section 18 for
1.6), and the figures, checks and open items of releases 1.0 to 1.5 in the
release history (`doc/releases.rst`).

![Layout of release 1.6](doc/images/release_1_6.png)

The following picture shows the spare cells that 1.6 uses and the nets
that it routes again (`make eco_picture_1_6`).

![Metal-only change of release 1.6](doc/images/eco_1_6.png)

## Targets

The following table gives the targets of 1.5 and 1.6 against their
measured results, with the run of each figure. A limit marked with one
release holds for that release only. The figures of 1.5 come from run 78,
the release run of commit 23fd769. The figures of 1.6 come from run 102,
the release run of commit 09f8587, whose database equals that of the ECO
run 89 byte for byte (`runs/eco_1_6.rst`, `runs/release_1_6.rst`). The
targets of 1.4 are in the release history, section 1.5.2.

| Figure | Limit or goal | 1.5 | 1.6 |
|---|---|---|---|
| Macros | 6 | 6, two of them fakeram7_256x256 (run 78) | the 6 of 1.5 (run 102) |
| Outline and abstract | a rectangle of at most (A_cells + A_macro) / 0.60 rounded up to row and site pairs (1.5), 1.5's byte for byte (1.6) | 140.616 x 147.960 um, 20,805.5 um2, a new abstract checked against the 1.5 DEF (run 78, `make abstract_1_5`) | the abstract of 1.5, byte for byte (run 102, `make abstract_1_6`) |
| Metal alone, against the routed DEF of 1.5 | base layers, ports, pins, pin order and outline kept; no cell added, moved, removed or resized (1.6) | not a goal | 0 changes; 0 cells added, moved, removed or resized, 15 nets routed again (run 102) |
| Utilization, cells and macros over die area | sized at 60% (1.5) | 59.98% (run 78, `make utilization_1_5`) | 59.98% (run 102) |
| Polls in 16 slots under combined load | >= 15 | 15 (run 78) | 15 (run 102) |
| Displaced revisits in the bench of 1.6 | 0 (1.6) | 119 and 118 at 16 and 8 lanes in the directed case (run 95) | 0 (run 102) |
| ID register | a value of its own (1.6) | 0x7A01 | 0x7A03 (run 102) |
| Cell area, spares included | <= 4,520 um2 | 4,300.8 um2 (run 78) | 4,300.8 um2 (run 102) |
| Power at the workload | <= 38.8 mW | 38.104 mW (run 78) | 38.105 mW (run 102) |
| Setup at SS, func (shift) | >= 0 | +30.7 ps (+830.0 ps) (run 78) | +30.6 ps (+830.0 ps) (run 102) |
| Hold at SS, TT, FF, both modes | >= 0 | +30.5, +16.0, +5.5 ps (run 78) | +30.1, +16.0, +5.2 ps (run 102) |
| Hold cells of all stages (own check) | <= 80 um2 (1.5), 1.5's unchanged (1.6) | 31.52 um2, 451 cells (run 78) | the 451 of 1.5 unchanged (run 102) |
| Insertion delay, clk_core | <= 350 ps (1.5), within 2 ps of 1.5's mean and max at SS and FF (1.6) | 277.4 ps mean, 287.9 ps max at SS (run 78) | 277.4 ps mean, 287.9 ps max at SS; no figure moves by more than 0.1 ps (run 102) |
| Insertion delay, clk_half, clk_quarter | <= 420 ps (1.5), as clk_core (1.6) | 262.7 ps, 265.3 ps mean at SS (run 78) | 262.7 ps, 265.3 ps mean at SS (run 102) |
| Skew within each clock, SS and FF | <= 80 ps | 17.0 ps at most (run 78) | 17.0 ps at most (run 102) |
| Skew clk_core to each divided clock, every crossing pair | <= 80 ps | -28.7 to +23.4 ps (SS), -25.4 to +27.9 ps (FF) (run 78) | -28.7 to +23.5 ps (SS), -25.4 to +27.9 ps (FF) (run 102) |
| Feed points | 1.5's (1.6) | 104 VDD, 91 VSS (run 78) | equal to 1.5's (run 102) |
| Spare cells | about 1%, groups of eight, every register within 25 um of a group | 280 in 35 groups (0.9% of the placed cells), worst register 18.58 um (run 78) | 276 free, 4 used (AO21 and AO22 of g03_05, NOR2 and AO21 of g05_07), worst register 18.58 um (run 102) |
| Static IR drop, worst rail | <= 3% | 0.903% (run 78) | 0.903% (run 102) |
| Equivalence with the RTL of the release | proved | the final netlist (run 78) | the netlist of the ECO (run 102); the netlist of 1.5 is rejected against the RTL of 1.6 |
| Coverage, lines and branches | >= 1.5's | 99.692%, 98.502% (run 78) | 99.692%, 98.502% (run 102) |
| Mutants caught, all and control | >= 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (run 78) | 29 of 30, 19 of 20, every mutant that 1.5 caught caught again (run 102) |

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

## Status

Releases 1.0 to 1.6 are signed off, and `signoff/pending` is empty. The
metal-only rehearsal of 1.4 (ID revision 0x7A01 to 0x7A02 wired from four
spare gates) is signed off beside them and never released. Release 1.5
meets every target of its plan, 60% starting utilization included (59.98%,
the rectangle of the rule rounded up to row and site pairs). Release 1.6
meets every target of its plan in metal alone, with four spare gates and
15 nets routed again, and needed no timing repair.

The following items are open now. The full list of each release is in the
release history.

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
* The outline of 1.5 leaves 5.1 um2 of cell or spare area before the netlist would no longer fit at 60%, so a larger netlist needs a new outline.

## Expected result of make signoff

`make signoff` checks the free space of the build folder first and stops
there when it is short. It then rebuilds releases 1.0 to 1.5 and checks each
against the hashes of its release run, makes the metal-only rehearsal of
1.4 and the metal-only change of 1.6 from the routed databases of 1.4 and
1.5, and runs the eight sign-off configurations and the project's own
checks. The recipe runs every line whatever failed before it.
The following table gives the verdict that each configuration must give.

| Configuration | File | Verdict |
|---|---|---|
| 1.0 | `signoff/kajaani_txp.toml` | SIGNOFF PASS |
| 1.1 | `signoff/kajaani_txp_1_1.toml` | SIGNOFF PASS |
| 1.2 | `signoff/kajaani_txp_1_2.toml` | SIGNOFF PASS |
| 1.3 | `signoff/kajaani_txp_1_3.toml` | SIGNOFF PASS |
| 1.4 | `signoff/kajaani_txp_1_4.toml` | SIGNOFF PASS |
| 1.4 rehearsal | `signoff/kajaani_txp_1_4_metal.toml` | SIGNOFF PASS (never run with `--release`) |
| 1.5 | `signoff/kajaani_txp_1_5.toml` | SIGNOFF PASS |
| 1.6 | `signoff/kajaani_txp_1_6.toml` | SIGNOFF PASS |

Every own check must pass and every damaged case must be rejected, except
`make insertion_1_4`, which fails on the insertion-delay bound that 1.4
misses (a listed miss). The recipe ends with a summary that names the
failed sign-off runs and the failed targets. In a correct build it reads:

    make signoff: sign-off runs failed: none
    make signoff: targets failed: insertion_1_4

Because a target is named, `make signoff` then ends with an error. Any
other failed run or target is a fault of the build.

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
checks, the flows of 1.0, 1.2 and the grade through placement with their
early sign-off, the equivalence proof of the placed netlist of 1.0, its
floorplan and scan check, SLVT share, scan shift simulation and four-state
reset check, and short checks of change 1.1, the grade's testbench and the
wide macro of 1.4, the flow of 1.5 through placement with its early
sign-off, and the directed case of 1.6, which must pass on the RTL of 1.6
and fail on that of 1.5. It ends with a line that counts the passed and failed
steps and names the failed ones. The steps are described in the release
history, section 1.4.8, and in the Makefile's CI_STEPS. The ci trial of run
104 (commit 09f8587, empty HOME and environment) passed 17 of 17 steps in
12 min 54 s, while the release run of 1.6 ran beside it.

`make signoff` builds every release and the rehearsal from a clean checkout
to GDS, runs the eight sign-off configurations and the project's own checks,
and takes `SIGNOFF_FLAGS=--record` or `--release`. It runs outside `make
ci`, takes about three and a quarter hours on 8 threads and needs 30.6 GB free (a peak of
24.5 GB times 1.25). The make targets of each release are listed in the release history.
