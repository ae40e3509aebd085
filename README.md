# Kajaani-TXP

Kajaani-TXP is the transmit queue poller of a cloud NIC. It owns 4,096
transmit queues, polls their 16-bit producer indices from host memory, sixteen
queues to a 64-byte line, merges doorbell hints by the same wrap-aware rule,
and turns pending queues into descriptor-fetch requests in round-robin order.
The block is one flat hardened level, `kajaani_txp`, in ASAP7 at an 800 MHz
core clock. Release 1.3 is a grade of the RTL of 1.1 at 1 GHz.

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
with a new abstract. The function is given in the specification
(`doc/specification.rst`), and the figures, checks and open items of
releases 1.0 to 1.4 in the release history (`doc/releases.rst`).

![Layout of release 1.5](doc/images/release_1_5.png)

## Targets

The following table gives the targets of 1.4 and 1.5 against their measured
results, with the run of each figure. A limit marked with one release holds
for that release only. The figures of run 63 are sign-off's on the layout
that the release run of 1.4 rebuilds, and those of runs 62 and 64 come from
the own checks on the same layout (release history, section 1.4.3). The
figures of 1.5 come from run 78, the release run of commit 23fd769, whose
layout equals that of runs 75 to 77 byte for byte (`runs/release_1_5.rst`).

| Figure | Limit or goal | 1.4 | 1.5 |
|---|---|---|---|
| Macros | 6 | 6, two of them fakeram7_256x256 (run 63) | 6, two of them fakeram7_256x256 (run 78) |
| Outline and abstract | 1.1's, byte for byte (1.4), and a rectangle of at most (A_cells + A_macro) / 0.60 rounded up to row and site pairs (1.5) | the L of 1.1, abstract equal (run 64, `make abstract_1_4`) | 140.616 x 147.960 um, 20,805.5 um2, a new abstract checked against the 1.5 DEF (run 78, `make abstract_1_5`) |
| Utilization, cells and macros over die area | sized at 60% (1.5) | not a goal | 59.98% (run 78, `make utilization_1_5`) |
| Polls in 16 slots under combined load | >= 15 | 15 (run 63) | 15 (run 78) |
| Cell area, spares included | <= 4,520 um2 | 4,319.4 um2 (run 63) | 4,300.8 um2 (run 78) |
| Power at the workload | <= 43.45 mW (1.4), <= 38.8 mW (1.5) | 38.44 mW (run 63) | 38.104 mW (run 78) |
| Setup at SS, func (shift) | >= 0 | +41.6 ps (+740.5 ps) (run 63) | +30.7 ps (+830.0 ps) (run 78) |
| Hold at SS, TT, FF, both modes | >= 0 | +18.6, +12.8, +4.6 ps (run 63) | +30.5, +16.0, +5.5 ps (run 78) |
| Hold cells of all stages (own check) | <= 80 um2 | 15.16 um2, 244 cells (run 64) | 31.52 um2, 451 cells (run 78) |
| Insertion delay, clk_core | <= 350 ps (1.5) | 291.8 ps mean at SS (run 64) | 277.4 ps mean, 287.9 ps max at SS (run 78) |
| Insertion delay, clk_half, clk_quarter | <= 420 ps (1.5) | 303.5 ps, 310.3 ps mean at SS (run 64) | 262.7 ps, 265.3 ps mean at SS (run 78) |
| Mean insertion delay of each branch against 1.1, SS and FF (own check) | within 5 ps (1.4) | not met: clk_core -8.3/-6.1, clk_half +1.5/-4.4, clk_quarter -6.0/-6.0, clk_ring +10.6/+5.5 ps (run 64) | no such goal: 1.5 issues its insertion delays anew (integration notes, section 12.4) |
| Skew within each clock, SS and FF | <= 80 ps (1.5) | not recorded | 17.0 ps at most (run 78) |
| Skew clk_core to each divided clock, every crossing pair | <= 80 ps (1.5) | -26.4 to +21.5 ps (SS), -16.1 to +14.5 ps (FF) (run 64) | -28.7 to +23.4 ps (SS), -25.4 to +27.9 ps (FF) (run 78) |
| Spare cells | about 1%, groups of eight, every register within 25 um of a group | 352 (1.1% of 31,085 placed cells), worst register 19.01 um (run 62) | 280 in 35 groups (0.9% of the placed cells), worst register 18.58 um (run 78) |
| Static IR drop, worst rail | <= 3% | 0.96% (run 63) | 0.903% (run 78) |
| Coverage, lines and branches | >= 1.2's | 99.692%, 98.502% (run 63) | 99.692%, 98.502% (run 78) |
| Mutants caught, all and control | >= 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (run 63), every mutant of run 47 caught (run 64) | 29 of 30, 19 of 20 (run 78) |
| Rehearsal, frozen figures | metal alone (1.4) | 0 cells added, moved, removed or resized, 9 nets rerouted (run 63) | no rehearsal on 1.5 |

The insertion delays of 1.4 at SS and the skew of its crossing pairs are
those of the integration notes, section 11.3. The skew within each clock of
1.4 is not recorded.

## Releases

Every release is built from the same checkout, and the records of each
follow in later commits. Tag v1.3 is present where the tags are copied. The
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

## Status

Releases 1.0 to 1.5 are signed off, and `signoff/pending` is empty. The
metal-only rehearsal of 1.4 (ID revision 0x7A01 to 0x7A02 wired from four
spare gates) is signed off beside it and never released. Release 1.5 meets
every target of its plan, 60% starting utilization included (59.98%, the
rectangle of the rule rounded up to row and site pairs).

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
* 1.5 has no metal-only rehearsal of its own, and its spare cells are 0.9% of the placed cells (35 groups on the smaller core).
* The outline of 1.5 leaves 5.1 um2 of cell or spare area before the netlist would no longer fit at 60%, so a larger netlist needs a new outline.

## Expected result of make signoff

`make signoff` checks the free space of the build folder first and stops
there when it is short. It then rebuilds releases 1.0 to 1.4 and checks each
against the hashes of its release run, makes the metal-only rehearsal of
1.4, lays out 1.5, and runs the seven sign-off configurations and the
project's own checks. The recipe runs every line whatever failed before it.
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
wide macro of 1.4, and the flow of 1.5 through placement with its early
sign-off. It ends with a line that counts the passed and failed
steps and names the failed ones. The steps are described in the release
history, section 1.4.8, and in the Makefile's CI_STEPS. The ci trial of run
80 (commit 1b1ee74, empty HOME and environment) passed 16 of 16 steps in
9 min 32 s.

`make signoff` builds every release and the rehearsal from a clean checkout
to GDS, runs the seven sign-off configurations and the project's own checks,
and takes `SIGNOFF_FLAGS=--record` or `--release`. It runs outside `make
ci`, takes about two hours on 8 threads and needs 26.1 GB free. The make targets of each release are listed in the release history.
