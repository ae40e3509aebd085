# Kajaani-TXP

Kajaani-TXP is the transmit queue poller of a cloud NIC. It owns 4,096
transmit queues, polls their 16-bit producer indices from host memory, sixteen
queues to a 64-byte line, merges doorbell hints by the same wrap-aware rule,
and turns pending queues into descriptor-fetch requests in round-robin order.
The block is one flat hardened level, `kajaani_txp`, in ASAP7 at an 800 MHz
core clock, with eight SRAM macros, four clocks and an L-shaped outline around
the NIC's MSI-X table. It is signed off in functional and scan shift modes.

Release 1.4 is a derivative of the function of 1.1 at 800 MHz in the same
abstract: each index table is one fakeram7_256x256 in place of two
fakeram_256x128, six macros in all, and the block carries 352 spare cells in
44 groups, so that the chip can later change it in the metal layers alone.
A rehearsal of such a change, the ID revision 0x7A01 to 0x7A02 wired from
four spare gates, is signed off beside it and never released.

Release 1.3 is a speed grade: the RTL of 1.1, unchanged, laid out anew for
a 1 GHz clk_core (clk_half 2.0 ns, clk_quarter 4.0 ns) inside the same
abstract. It meets timing at 1.0 ns in both modes at every corner and is
signed off on the testbench of 1.1 with one more patch, `grade/tb.patch`,
which removes three faults that the testbench of 1.1 shows at 1.0 ns (a
zero-delay race at the ring master, and a wait and an expectation timed
for 800 MHz).

Release 1.2 is a new layout of the RTL of 1.1 inside the same abstract. Its
hold repair is sized by measurement instead of a blanket margin: 368 hold
cells of 25.3 um2 against 2,205 of 176.4 um2 in 1.1, with every clock
branch within 3.1 ps of the insertion delay of 1.1. Release 1.1 accepts a
completion beat at the update-slot edge that grants a revisit or
configuration, so that polling keeps 15 of 16 slots under combined load
instead of 14. It was a functional ECO of the routed database of release
1.0.

![Layout of release 1.4 with its hold cells and spare groups](doc/images/release_1_4.png)

## Releases

Release 1.4 is commit 3fa3803 and release 1.3 commit 97a85f4 (tag v1.3
where the tags are copied); the records of each follow in later commits.
The figures of 1.4 come from runs 63 to 67 at 3fa3803 and the commits just
before it, on a layout that run 65 rebuilt byte for byte. Release 1.2 is commit 754b861 (tag
v1.2). Release 1.1 is commit 53e8184 (tag v1.1) and release 1.0 commit
93e308d (tag v1.0). The figures of 1.3 in this file come from runs 47 and
48 at 97a85f4, which equal those of runs 35 to 39 on the same layout, those
of 1.2 from runs 29 and 27 at 754b861, and those of 1.0 and 1.1 from runs
20 to 22. The following table gives each release and the run that signed
it off.

| Version | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | 93e308d | 18, `make signoff SIGNOFF_FLAGS=--release` in a fresh clone (`runs/release_1_0.rst`) | SIGNOFF PASS with the release bars, 29 checks passed, every own check passed |
| 1.1 | 53e8184 (tag v1.1) | 21, `make signoff SIGNOFF_FLAGS=--release` in a fresh clone (`runs/release_1_1.rst`) | SIGNOFF PASS with the release bars for both configurations, 29 checks passed for 1.0 and 30 for 1.1 (record included), every own check passed |
| 1.2 | 754b861 (tag v1.2) | 29, `make signoff SIGNOFF_FLAGS=--record` in a fresh clone, then `signoff run signoff/kajaani_txp_1_2.toml --release` (`runs/release_1_2.rst`) | SIGNOFF PASS for all three configurations (28, 29 and 29 checks passed), every own check passed; then SIGNOFF PASS with the release bars for 1.2, 30 checks passed (record included, `runs/release_1_2.rst`, section 5) |
| 1.4 | 3fa3803 | 65, `make signoff SIGNOFF_FLAGS=--record` in a fresh clone, then 66, `signoff run signoff/kajaani_txp_1_4.toml --release` (`runs/release_1_4.rst`) | SIGNOFF PASS for all six configurations (28, 29, 29, 30, 29 and 29 checks passed); every own check passed except `make insertion_1_4` (listed miss); then SIGNOFF PASS with the release bars for 1.4, 30 checks passed (record included); LOCK PASS |
| 1.3 | 97a85f4 (tag v1.3) | 47, `make signoff SIGNOFF_FLAGS=--record` in a fresh clone, then 48, `signoff run signoff/kajaani_txp_1_3.toml --release` (`runs/release_1_3.rst`) | SIGNOFF PASS for all four configurations (28, 29, 29 and 30 checks passed), every own check passed; then SIGNOFF PASS with the release bars for 1.3, 31 checks passed (record included); LOCK PASS |

Releases 1.0 to 1.2 stay buildable from the same checkout: `make final`,
`make final_1_1` and `make final_1_2` rebuild their routed databases, and
`make release_1_0_check`, `release_1_1_check` and `release_1_2_check`
compare their routed DEF, netlist and SPEF with the hashes of runs 18, 22
and 30 (`runs/release_1_0.sha256`, `runs/release_1_1.sha256`,
`runs/release_1_2.sha256`; the SPEF of 1.2 without its date line).
`make signoff` checks all three, each with an altered hash rejected, before
it signs off. The grade, 1.3, is laid out anew from the same checkout by
`make final_1_3`.

## Status

Releases 1.0 to 1.4 are signed off. Run 65, `make signoff
SIGNOFF_FLAGS=--record` in a fresh clone of 3fa3803 with an empty build
folder, rebuilt 1.0, 1.1, 1.2 and 1.3 to the hashes of runs 18, 22, 30 and
47, laid out 1.4 and its metal-only rehearsal, and gave SIGNOFF PASS for all
six configurations: 28 checks passed for 1.0, 29 for 1.1, 29 for 1.2, 30
for 1.3, 29 for 1.4 and 29 for the rehearsal, with `runs/signoff.csv`
unchanged. Its recipe stopped at the testbench runs of change 1.1 when the
disk filled with old build folders ("No space left on device" while the
simulator wrote a header); after the folders were removed, the remaining
steps of the recipe ran in the same clone (run 65, continued;
`runs/release_1_4.rst`). Every own check passed and every damaged case was rejected, except `make insertion_1_4`, which fails on the insertion-delay bound that 1.4 misses (open items); the picture of the run differs from `doc/images/release_1_4.png` in no pixel. Run 66, `signoff run
signoff/kajaani_txp_1_4.toml --release` in the same clone, gave SIGNOFF
PASS with the release bars (30 checks), and `signoff lock` gave LOCK PASS.
The rehearsal is never released. `signoff/pending` is empty.

Releases 1.0 to 1.3 are signed off. Run 47, `make signoff
SIGNOFF_FLAGS=--record` in a fresh clone of 97a85f4 with an empty build
folder (64 min 44 s), rebuilt 1.0, 1.1 and 1.2 to the hashes of runs 18,
22 and 30, laid out the 1 GHz grade, and gave SIGNOFF PASS for all four
configurations: 28 checks passed for 1.0, 29 for 1.1, 29 for 1.2 and 30 for
1.3, with the figures of 1.0 to 1.2 unchanged in `runs/signoff.csv`. Every
own check of the project passed, and its 64 damaged cases were all
rejected. Run 48, `signoff run signoff/kajaani_txp_1_3.toml --release` in
the same clone, gave SIGNOFF PASS with the release bars, and `signoff lock`
gave LOCK PASS at 97a85f4. `signoff/pending` is empty.

The grade is signed off on the testbench of 1.1 with `grade/tb.patch`
applied on top of it, now a locked file (`runs/bench_1_3.rst`).
At 1.0 ns it passes all twelve runs on the RTL and on the synthesized and
final netlists, with 99.692% of lines and 98.502% of branches covered and
29 of 30 mutants and 19 of 20 control mutants caught; mutant by mutant,
every one of the 48 that the testbench of 1.1 caught at 1.25 ns in run 39
is caught (`make grade_mutants_1_3`). The three broken designs of run 43 are
faults of the grade's configuration, and each fails its bench run with
the amended check's message.

Release 1.2 was signed off by run 29,
`make signoff SIGNOFF_FLAGS=--record` in a fresh clone of 754b861, which rebuilt
1.0 and 1.1 with their routed DEF, netlist and SPEF equal to the hashes of
runs 18 and 22, laid out 1.2 anew, and gave SIGNOFF PASS for all three configurations: 28 checks passed for 1.0,
29 for 1.1 and 29 for 1.2. Every own check of
the project passed in the same target. The figures of 1.0 and 1.1 below come
from run 20, those of 1.2 from run 29.

The RTL of 1.0 is frozen at commit 97d56c0, with the outline of 158.004 x
200.340 um (31,655 um2) and the MSI-X notch over its northeast quarter
(79.002 x 100.170 um), which leaves an L of 23,741 um2. The RTL of 1.1 is
that RTL with `eco/rtl.patch`.

The following table gives the targets against the measured results of the
releases. 1.0 matches 1.1 except where its column says otherwise. The
figures of 1.3 are sign-off's of run 47, except the own checks (hold cells,
SLVT share, the insertion delays and skews of the crossing reports, and the
IR estimate), which come from `make` targets in the same run. Every figure
of 1.3 equals that of run 35 on the same layout.

| Target | Limit | 1.3 (1 GHz) | 1.2 | 1.1 | 1.0 |
|---|---|---|---|---|---|
| Clock period, clk_core (goal of 1.3) | 1.25 ns; <= 1.0 ns for 1.3 | 1.0 ns | 1.25 ns | 1.25 ns | 1.25 ns |
| Setup, SS 0.63 V 100 C, 5% OCV, func | >= 0 | +47.5 ps at 1.0 ns (shift +716.9 ps) | +44.0 ps (shift +792.1 ps), 87.7 ps less than 1.1 | +131.7 ps (shift +802.4 ps) | shift +813.9 ps |
| Setup, TT and FF, func | >= 0 | +200.1 ps, +242.4 ps | +329.6 ps, +419.6 ps | +362.8 ps, +434.3 ps | +363.9 ps, +435.3 ps |
| Hold at SS, TT, FF, both modes | >= 0 | +10.4, +7.0, +3.7 ps | +6.9, +5.4, +2.4 ps | +60.3, +36.2, +21.2 ps | SS +58.4 ps |
| Hold cells of all stages (own check, goal of 1.2) | <= 80 um2 | 27.12 um2, 420 cells (not a goal) | 25.34 um2, 368 cells | 176.40 um2, 2,205 cells | same as 1.1 |
| Cell area (goal of 1.2) | <= 4,520 um2 | 4,455.7 um2 (not a goal) | 4,393.6 um2 | 4,615.1 um2 | |
| Power at the workload (goal of 1.2) | <= 43.45 mW | 49.90 mW at 1 GHz (clock 2.18, macros 40.09), reported, not a goal | 43.29 mW (clock 1.63, macros 35.67) | 43.62 mW (clock 1.81) | 43.6 mW |
| Mean insertion delay of each branch against 1.1, SS and FF (own check) | within 5 ps | not held: issued anew (integration notes, section 10.2) | +3.1 ps worst (clk_core, SS) | | |
| Setup and hold uncertainty | 35 ps, 8 ps | in the constraints of both modes | in the constraints of both modes | same | same |
| Insertion delay, clk_core | <= 350 ps | 306.5 ps mean, 315.7 ps max (SS) | 303.2 ps mean, 313.3 ps max (SS) | 300.1 ps mean, 312.5 ps max (SS) | |
| Insertion delay, clk_half, clk_quarter | <= 420 ps | 303.5 ps, 306.9 ps max; 297.6 ps, 301.8 ps max (SS) | 310.0 ps, 317.3 ps max (SS) | 306.8 ps, 316.6 ps max (SS) | |
| Skew within each clock | <= 80 ps | 15.2 ps (clk_core, SS), 12.7 ps (clk_half, FF) | 14.3 ps (clk_core, SS), 13.9 ps (clk_half) | 32.2 ps (clk_core, SS), 10.2 ps (clk_half) | 32.2 ps, 10.4 ps |
| Skew clk_core to divided clocks on crossing paths, every register pair | <= 80 ps | -15.9 to +13.8 ps (SS), -17.3 to +16.3 ps (FF) | -18.0 to +16.6 ps (SS), -19.0 to +14.5 ps (FF) | -20.3 to +18.9 ps (SS), -16.4 to +17.2 ps (FF) | -20.4 to +18.9 ps, -16.5 to +17.2 ps |
| SLVT share | <= 25% of cells | 7.3% of 32,266 cells | 0.4% of 31,827 cells | 0.2% of 34,103 cells | 0.2% of 34,086 cells |
| Static IR drop, worst rail | <= 3% | 1.02% (estimate with the macros at 1 GHz: 1.11%) | 0.79% | 0.93% | 0.93% (VSS 0.82%) |
| Die area (outline at RTL freeze) | <= 31,655 um2 | 31,655 um2, the outline of 1.1 | 31,655 um2 (31,654.5) | same | same |
| Top routing layer | M7 | M7, no wire above | M7, no wire above | same | same |
| Cells | <= 100,000 | 29,525 synthesized, 32,266 placed | 28,947 synthesized, 31,827 placed | 28,947, 34,103 | 28,966, 34,086 |
| Poll rate, core cycles per line | <= 2.0 | 2.000 (12 of 12 runs of the amended bench at 1.0 ns) | 2.000 | 2.000 | 2.000 |
| Fetch rate, clk_half cycles per fetch | <= 1.0 | 1.000 | 1.000 (dense backlog) | 1.000 | 1.000 |
| Polls in 16 slots under combined load (goal of 1.1) | >= 15 | 15.000 (goal of 1.3 too) | 15.000 | 15.000 | 14.000 |
| DRC, LVS | no marker beyond a stock block's | 0 violations, LVS clean | 0 violations, LVS clean | same | same |
| Coverage, lines and branches | >= 90% | 99.692%, 98.502% at 1.0 ns | 99.7%, 98.5% | 99.7%, 98.5% | |
| Mutants caught, all and control | >= 26 of 30, 14 of 20 | 29 of 30, 19 of 20 at 1.0 ns | 29 of 30, 19 of 20 | same | |

Under combined load (a dense backlog draining while completions wait at
every slot edge) the workload gives the following figures (run 20).

| Figure | 1.1 | 1.0 |
|---|---|---|
| `combined_polls_per_16_slots` | 15.000 | 14.000 |
| `combined_core_cycles_per_line` | 2.133 | 2.286 |
| `combined_half_cycles_per_fetch` | 1.000 | 1.000 |
| `half_cycles_per_fetch_sparse` (one queue a line, not a goal) | 1.984 | 1.005 |

At LANES = 8 the bench of 1.1 gives 4.000 core cycles per line, 1.000
clk_half cycles per fetch, and 7 polls in 16 slots under combined load, with
a revisit costing two slots (`make change_bench_8`, run 20).

Figures of the SRAMs rest on their typical-only timing views and the
locked macro powers, and are estimates. The block is one flat level, so no
flat-timing script across a hierarchy is needed.

## Release 1.4, wide index memories and spare cells

The RTL of 1.4 is that of 1.1 with one more patch, `wide/rtl.patch`, which
puts each index table in one fakeram7_256x256 (u_last, u_fetched); at 8
lanes the other half of a wide word is written back as read. Ports, pins,
pin order and outline are those of 1.1, and the abstract equals 1.0's byte
for byte (specification, section 16; design review, findings D1 to D5).
The wide macro's model is the project's own (`wide/sim/`), because the
kit's model ORs its writes, and it equals two locked 256x128 models over
200,000 random cycles. The RTL of 1.4 is proved equal to 1.1's at 16 lanes
with each wide macro and its pair cut at their pins, and the locked
testbench runs unchanged on it (at 8 lanes it gives the figures of 1.1: 4.000
core cycles per line, 1.000 clk_half cycles per fetch, 7 polls in 16
slots). 1.4 has its own constraints (`constraints_1_4/`, the wide macro's
10% derate), sessions and stages (`flow/1_4/`), and its own sign-off
configuration; no file that 1.0 to 1.3 read is edited.

The index group stands in the south arm, u_last and u_fetched with their
pin edges facing across a 26 um lane channel, derived from the 512 data
pins on each face, and u_ring_size's read pins at the channel's north end
(`runs/layout_1_4.rst`). The session of 1.4 times every endpoint within
1.10 ps of sign-off (run 61), and the hold margins were measured on a 1.4
database: 8.8 ps behind the trees and 9.7 ps at global route.

The following table gives the targets of 1.4 beside 1.2 with the run of
each figure of 1.4. The figures of run 63 are sign-off's on the layout that
the release run rebuilds, those of run 64 come from the own checks on it.

| Target | Goal or limit | 1.4 | 1.2 |
|---|---|---|---|
| Macros | 6 | 6 (two fakeram7_256x256) | 8 |
| Abstract | 1.1's, byte for byte | equal (run 64, `make abstract_1_4`) | equal |
| Polls in 16 slots under combined load | >= 15 | 15 (run 63) | 15 |
| Cell area, spares included | <= 4,520 um2 | 4,319.4 um2 (run 63) | 4,393.6 um2 |
| Power at the workload | <= 43.45 mW | 38.44 mW (run 63) | 43.29 mW |
| Hold cells of all stages (own check) | <= 80 um2 | 15.16 um2, 244 cells (run 64) | 25.34 um2, 368 cells |
| Setup at SS, func (shift) | >= 0 | +41.6 ps (+740.5 ps) (run 63) | +44.0 ps (+792.1 ps) |
| Hold at SS, TT, FF, both modes | >= 0 | +18.6, +12.8, +4.6 ps (run 63) | +6.9, +5.4, +2.4 ps |
| Mean insertion delay of each branch against 1.1, SS and FF (own check) | within 5 ps | not met: clk_core -8.3/-6.1, clk_half +1.5/-4.4, clk_quarter -6.0/-6.0, clk_ring +10.6/+5.5 ps (run 64) | +3.1 ps worst |
| Spare cells | about 1%, every register within 25 um of a group | 352 (1.1% of 31,085 placed cells), worst register 19.01 um (run 62) | none |
| Static IR drop, worst rail | <= 3% | 0.96% (run 63) | 0.79% |
| Coverage, lines and branches | >= 1.2's | 99.692%, 98.502% (run 63) | 99.7%, 98.5% |
| Mutants caught, all and control | >= 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (run 63); every mutant of run 47 caught (run 64) | 29 of 30, 19 of 20 |
| Rehearsal, frozen figures | metal alone | 0 cells added, moved, removed or resized, 9 nets rerouted (run 63) | \- |

The following table gives the workload power of each macro instance, with
1.2's pair beside each wide macro (run 64, `make power_breakdown_1_4`; each
figure is the model's power plus the stated power of the configuration).

| Memory | 1.2 macros | 1.2 model mW | 1.2 total mW | 1.4 macros | 1.4 model mW | 1.4 total mW |
|---|---|---|---|---|---|---|
| u_fetched | 2 | 4.815 | 9.815 | 1 | 2.602 | 7.602 |
| u_last | 2 | 4.587 | 9.587 | 1 | 2.300 | 7.300 |
| u_pend_act | 1 | 2.288 | 3.788 | 1 | 2.288 | 3.788 |
| u_ring_size | 1 | 2.366 | 4.866 | 1 | 2.357 | 4.857 |
| u_sched0 | 1 | 2.281 | 3.781 | 1 | 2.281 | 3.781 |
| u_sched1 | 1 | 2.330 | 3.830 | 1 | 2.291 | 3.791 |
| block | | | 43.294 | | | 38.437 |

The kit's Liberty view of fakeram7_256x256 has the arcs, clock energy per
edge and leakage of fakeram_256x128, so the models price an access of the
wide macro like an access of a 256x128 macro. Most of the 4.5 mW saved in
the two index tables is a property of the models, not of a compiled memory.

The insertion delay of clk_core, clk_quarter and clk_ring is the one target
that three attempts missed (runs 53 to 55, `runs/layout_1_4.rst`, section
4), and the release goes on from the best routed database; a chip that
drops 1.4 in must balance those branches again (integration notes, section
11.3). `make insertion_1_4` fails on it and stays in `make signoff` as a
listed miss.

The own checks of 1.4 in `make signoff` are those of 1.2 (equivalence of
both netlists with the RTL of 1.4, scan shift with the spares filtered,
four-state reset, crossing reports at SS and FF, hold cells, insertion
delay against 1.1, post-route sessions, SLVT share, power breakdown, IR
estimate, view check of both modes at SS, TT and FF, abstract equal to
1.0's), the spare check after every stage, the feed-list check on the 1.4
DEF, the model comparison, the RTL equivalence with 1.1, the bench at 8
lanes, the mutant comparison with run 47, the correlation, and the
rehearsal's metal check and equivalence, each with a damaged input that it
must reject.

## Release 1.3, the 1 GHz grade

A faster part of the NIC runs the engines from a 1 GHz root. 1.3 takes the
RTL of 1.1 unchanged to clk_core 1.0 ns, clk_half 2.0 ns and clk_quarter
4.0 ns, with clk_ring asynchronous at 10 ns and scan shift at 100 MHz
(specification, section 15; design review, findings G1 to G5). Ports, pins,
pin order and outline are those of 1.1, and the abstract equals 1.0's byte
for byte (`make abstract_1_3`). The grade has its own constraint files
(`constraints_1_3/`, handshake and reset bounds of 1,000 ps in both modes,
port budgets as absolute external delays), its own synthesis script and
stages (`flow/1_3/`, the 1.2 scripts on the grade's constraints) and its own
sign-off configuration (`signoff/kajaani_txp_1_3.toml`, with its design
description at 1.0 ns so that the testbench, gate simulation and power
workload run at the grade's clocks). The files of 1.0 to 1.2 are unchanged,
and 1.2 rebuilds to the hashes of run 30.

The path groups were measured first (run 31, `make path_groups_1_3`), with
no power recovery. The following table gives the worst setup slack at SS in
ps; no endpoint of any group failed at any stage (`runs/grade_1_3.rst`,
section 3).

| Group | Placed | Global route | Routed |
|---|---|---|---|
| update loop (macro read to write data) | +102.0 | +105.8 | +126.7 |
| core to half (index to summary) | +36.5 | +24.0 | +47.7 |
| host inputs (550 ps external, 450 inside) | +108.0 | +95.0 | +112.2 |
| host outputs (500 ps external, 500 inside) | +177.0 | +154.8 | +170.6 |
| handshake and reset bounds (1,000 ps) | +732.7 | +701.6 | +716.8 |
| dividers and gates | +247.1 | +173.8 | +228.5 |

So no RTL change was made, the host strip kept the floorplan of 1.1 (its
worst paths leave wire budgets of 120.6 ps in and 194.0 ps out), and SLVT
stayed where repair put it (7.3%). Each hold stage times its result at SS
and stops the flow if a hold cell lies on a path below the stage's setup
margin, which comes from the measured estimate error of the stage (15, 2
and 0.5 ps; `make hold_guard_cases_1_3` rejects a delay cell on the worst
path at -86.8 ps). The stages kept their setup: +21.7 ps at SS before and
after the tree stage's 315 hold cells, +47.7 ps after the 105 of global
route, and the post-route stage needed none. A power recovery trial down to
the same margins saved 0.19 mW (0.4%) for 29.5 ps of setup and was not
adopted (run 34). The synchronizer failure rate at 1.0 ns is an estimate on
assumed parameters (specification, section 15.3). The host read round trip
must stay below 512 ns at 1 GHz, and the time-out at the reset TICK is
12.3 to 16.4 us; TICK = 5,120 keeps that of 1.1 (specification, section
15.2; integration notes, section 10.4).

The own checks of 1.3 in `make signoff` are: equivalence of the grade's
netlist with the RTL of 1.1, scan shift, four-state reset, crossing reports
at SS and FF, SLVT share, the hold guard of each stage, the SS setup of each
hold stage, hold cells, post-route sessions, power breakdown and IR
estimate, view check of both modes at SS, TT and FF, abstract equal to
1.0's, the short run of the amended testbench and the mutant comparison
with run 39, each with a damaged input that it must reject, and the
path-group and port-slack tables and the picture, which are figures.

The testbench of 1.1 fails two of its runs at 1.0 ns for three faults of
its own (`runs/grade_1_3.rst`, section 7), so the grade runs it with a
third patch, `grade/tb.patch`, applied with -F0 on top of `tb/` and
`eco/tb.patch` for the grade only (`make grade_tb_sources`). The ring
master samples through a clocking block and the testbench places resets on
clk_ring edges of each kind, waits for a poll count walks, and LOST_LINE is
decided by the counter check that follows a possible time-out
(`runs/bench_1_3.rst`, design review section 7). The amendment's trials of
runs 41 to 45 passed at 0.9, 1.0, 1.1 and 1.25 ns on the RTL and both
netlists, at 16 and 8 lanes. Run 47 signed the grade off on it. The
following table gives the faults of the grade's configuration, which run
47 planted one at a time in a copy of the project, each caught with the
amended check's own message.

| Fault | Change in the RTL | Run | Message |
|---|---|---|---|
| ring_gate_removed | ring_out_valid no longer gated by the synchronized ring reset | reset_transfer, core cycle 45,879 | ring_out_valid high in ring reset |
| first_walk_skipped | the first due walk after a schedule swap skipped | counterexamples, core cycle 17,898 | held read: the poll of line 5 came later than 2^4 = 16 walks |
| lost_line_pending | LOST_LINE written on a pending time-out, not on its commit | counterexamples, core cycle 280,674 | LOST_LINE 08 differs from the line counted as timed out |

The last step of counterexamples predicts a time-out with a constant of 258
core cycles from the clk_ring edge of a TICK write. The RTL gives 260 to the
first age walk (two synchronizer stages, capture, load and 256 cycles of
tick), so the constant is one edge early, and the host model's 1 to 3
cycles of acceptance keep the sweep across the visit edge. A trace copy
showed that the sweep met both outcomes at 0.9, 1.0 and 1.25 ns (run 46,
`make grade_lead_trace`, `runs/bench_1_3.rst`, section 7).

## Release 1.2

Release 1.1 carried 2,205 cells (176.4 um2) that hold repair had inserted,
because every stage of 1.0 repaired hold to a blanket 20 ps over the 8 ps
uncertainty and the delay cells were barred. 1.2 lays the RTL of 1.1 out
anew inside the same abstract (specification, section 14; design review,
findings R1 to R5). Its stages time one corner a session, as sign-off does,
and the 1.2 session gives every endpoint of 1.1 within 1.1 ps of sign-off's
slack (run 23, `runs/correlation_1_2.rst`). Hold margins come from the
measured estimate errors (10.7 ps behind the trees, 8.2 ps at global route,
1.1 ps after routing), the delay cells serve hold repair alone, the
post-route stage fixes each endpoint at its own pin, the scan chains are
reordered by clock leaf behind the trees, and the trees are set so that
every branch keeps the insertion delay of 1.1. The following table gives the
hold cells by stage (run 29, `make hold_cells_1_2`; 1.1 from run 26).

| Stage | 1.2 cells | 1.2 um2 | 1.1 cells | 1.1 um2 |
|---|---|---|---|---|
| behind the trees | 289 (HB1 94, HB2 165, HB3 30) | 20.13 | 757 | 66.47 |
| global route | 79 (HB1 38, HB2 41) | 5.21 | 451 | 37.08 |
| after routing | 0 | 0.00 | 997 | 72.86 |
| all | 368 | 25.34 | 2,205 | 176.40 |

On the route database of 1.1 at the old 20 ps threshold the post-route stage
inserts 35 cells (2.04 um2) where the ECO stage of 1.0 inserted 997 (run 24).
The reorder of the chains cut the scan links below 20 ps of hold at FF from
233 to 29 on the trees of 1.0 (run 25). The poll scheduler's state was held
beside the schedule pair in one candidate, and its global route overflowed
with 2,767 nets crossing into the southeast quarter, so it stays where the
placer puts it (run 27, `runs/layout_1_2.rst`).

The own checks of 1.2 in `make signoff` are: hold-cell area at most 80 um2
with the table by type and stage, each branch's mean insertion delay within
5 ps of 1.1's at SS and FF with the crossing skew change against the pairs'
own slack, equivalence of the 1.2 netlist with the patched RTL, scan shift,
four-state check, crossing reports at SS and FF, view check, abstract equal
to 1.0's, SLVT share, the post-route sessions of every mode at SS and FF,
the power breakdown, the feed points and the picture, each with a damaged
input that it must reject.

## Change 1.1

Release 1.0 held host_cpl_ready low whenever a revisit or configuration slot
was due, also in the slot whose edge granted it, so the slot after each such
grant stayed empty while completions waited. 1.1 lifts that hold in the slot
whose edge grants the held slot. The grant is predicted in the host interface
from hint_waiting_next and beat_present (specification, sections 2.2 and 13;
interface sheet, section 2.2; design review, findings C1 to C4).

The change is a patch of the RTL and of the testbench (`eco/rtl.patch`,
`eco/tb.patch`), which make applies to a copy of the 1.0 sources in
`build/eco/src`. The frozen files of 1.0 are not edited. The layout of 1.1 is
the routed database of 1.0 with the fan-in cone of the one changed register
replaced (`make change`, `flow/change.tcl`). The following table gives the
figures of the change stage and of the sign-off's frozen check (run 20).

| Figure | Value |
|---|---|
| registers with a new next state | 1 (`u_host_if.completion_ready`), of 10,400 compare points |
| cells of the released cone, of the new cone | 26, 21 (19 leaves, all register outputs) |
| cells added, removed, resized, moved | 21, 4, 0, 0 |
| nets rerouted | 46 by the stage, 50 by the frozen check (the 4 deleted nets counted) |
| router violations | 0 |
| repair | none needed |
| worst setup at SS, before and after (stage) | 136.23 ps, 136.42 ps |
| worst hold at SS and FF, before and after (stage) | 56.65 and 21.86 ps, 56.91 and 21.86 ps |

The change was checked on its own as follows (run 20, except where stated).

| Check | Result |
|---|---|
| equivalence of the netlist of 1.1 with the patched RTL (`make change_equiv`) | EQUIVALENT; the netlist of 1.0 against the same RTL rejected |
| scan shift on the netlist of 1.1 (`make change_scan`) | 16 chains, 4,638 flip-flops, every chain flushed; 9 damaged cases told apart |
| four-state reset check on the netlist of 1.1 | PASS; a copy with host_cpl_ready cut off its port rejected |
| change stage damaged cases (`make change_cases`) | a 10 ps bound, a 1,500 ps hold bound and a stripe on the changed register's pin each stop the stage |
| hand-off of 1.1 | crossing reports pass at SS and FF, views within 2 ps of the flat block, abstract equal to 1.0's |
| bench at 16 and 8 lanes, damaged copies, own mutants | 12 of 12 runs at each size, both damaged copies rejected; own mutants 19 of 19 at 16 lanes, and 29 of 30 at 8 lanes with the bench of the release, outside run 20 (25 listed as a survivor) |

The review of the change (design review, section 4) gave one serious
finding, a prediction from the slot arbiter's lagging signals that starves
a revisit, and three minor ones, each with the test that covers it.

## Hand-off

`make handoff` builds the files of release 1.0 that chip integration
receives in `build/handoff`, from the ECO stage's routed database, and checks
them. `make handoff_1_1` builds the same files of release 1.1 in
`build/handoff_1_1`, from the change stage's database, and also checks that
its abstract equals that of 1.0. `make handoff_1_2` builds those of release
1.2 in `build/handoff_1_2` from its post-route database, with the same
checks, and `make handoff_1_3` those of the grade in `build/handoff_1_3`,
with timing views of both modes at SS, TT and FF (integration notes,
section 10), and `make handoff_1_4` those of 1.4 in `build/handoff_1_4`,
with the same six views and the spare list `spares.csv` from `make
spare_list_1_4` (integration notes, section 11). The integration notes (`doc/integration.rst`)
describe each file, the outline, pins, supplies, clocks, resets, port
budgets, scan and constraints.

| File | Content |
|---|---|
| `kajaani_txp.gds` | merged layout, SRAM cells empty |
| `kajaani_txp.def` | routed layout with the L as its die area |
| `kajaani_txp.lef` | abstract: SIZE is the bounding box, obstructions cover the L only, nothing in the notch |
| `kajaani_txp.v`, `kajaani_txp.spef` | routed netlist and its parasitics |
| `kajaani_txp_SS.lib`, `_TT.lib`, `_FF.lib` | timing views, one corner a session |
| `kajaani_txp_func.sdc`, `kajaani_txp_shift.sdc` | flat constraints of each mode |
| `kajaani_txp_crossings_SS.rpt`, `_FF.rpt` | crossing-path timing and skew report at each corner |

`make handoff_cases`, `make check_views` and `make check_views_cases` check
the abstract and DEF against damaged copies and compare each timing view
with the flat routed block. In run 20 every difference was within 2 ps at SS, TT and FF for 1.0 and 1.1, and run 29 passed the same check for 1.2.

## Open items and known weaknesses

* Release 1.4 misses the mean insertion delay of 1.1 by more than 5 ps on
  three branches: clk_core -8.3/-6.1 ps, clk_quarter -6.0/-6.0 ps and
  clk_ring +10.6/+5.5 ps at SS/FF; clk_half is within (-4.4 ps at FF). Three
  attempts (runs 53 to 55) sized the delays ahead of the gates and held the
  ring node beside its pins, and the residues ask for about equal delay at
  both corners, which a cell cannot give. The trees themselves were not
  rebuilt. `make insertion_1_4` fails on it (run 64), and the chip must
  balance those branches of 1.4 again.
* The worst setup path of 1.4 (+41.6 ps) runs from u_fetched's read data
  through a lane to u_pend_act's write data, across u_fetched above M4,
  because u_pend_act stands east of u_fetched. No placement of u_pend_act
  beside the channel was tried.
* The equivalence of 1.4 with 1.1 is proved at 16 lanes only. At 8 lanes
  the testbench stands in (12 of 12 runs, the figures of 1.1), and gate
  simulation at 8 lanes was not run, since the netlists are built at 16.
* The sign-off's mutant draw of 1.4 took one mutant on the new wrapper and
  left out mutant 31 of run 47, which the project runs itself on the RTL of
  1.4 (`tests/bench_1_4/mutants`, caught by reset_ring). The survivors are
  those of 1.2 (18 and 108 in its draw, 19 and 108 in the draw of 1.4).
* The rehearsal cuts into two nets of the synthesized netlist by their
  synthesis names (`_12253_`, `_12256_`), checked by their drivers; a new
  synthesis of 1.4 would stop the rehearsal's stage until its nets are
  chosen again. Nine groups of spares stand 7.6 to 17.8 um off their tiles'
  centres, pushed off the macros; every register still lies within 19.01 um
  of a group.
* On the release layout of 1.4 the placement estimate's 99th-percentile
  hold error is 7.74 ps and the global route's 8.11 ps (run 64), against the
  7.66 and 8.55 ps from which the margins of 8.8 and 9.7 ps were taken on
  the layout before (run 61).

* The leave-one-out of the whole of F3 (the LOST_LINE part of the grade's
  testbench amendment) does not fail at 1.0 ns: without it the testbench
  passes with the seeds of the design description and 2 to 6, because the
  repeated swaps of F2 move the walk phase of the final swap. It fails at
  1.25 ns (seed 1) and at 0.9 ns (seeds 4 and 5), and with only F3's
  LOST_LINE rule taken out and its sweep kept it fails at every period.
  `make grade_leave_one_out` fails on this item (runs 42 and 45).
* The sweep of the last step of counterexamples predicts the time-out with
  a constant of 258 core cycles that is not derived in the testbench. The
  RTL gives 260 edges from the clk_ring edge of the TICK write to the first
  age walk, so the prediction is one edge early, and at some phases two (13
  of 42 writes at 0.9 ns). The testbench does not show by itself that the
  sweep met both outcomes. A trace copy showed that it did at 0.9, 1.0 and
  1.25 ns, and two writes at 0.9 ns released their beat a walk late, which
  the testbench accepts as a time-out (run 46, `runs/bench_1_3.rst`,
  section 7). A clk_ring edge on a clk_core edge, possible at 1.25 ns, and
  1.1 ns were not traced.
* The grade's testbench counts nine clk_ring cycles for each register
  access, a bound from its ring master's pacing and not a figure of the
  specification. Waits while line 0 is itself held keep a cycle guard
  alone, and a model that leaves reset one ring cycle early passes as well
  as one that leaves it on time (`runs/bench_1_3.rst`, section 8).
* Gate simulation of the grade at eight lanes was not run, since its
  netlists are built at 16.
* The testbenches of 1.0 to 1.2 keep the race of the ring master at a reset
  that falls on its sampling edge. No reset of their twelve runs falls on a
  clk_ring edge at 1.25 ns (run 41 counts none outside the amendment's
  placed resets), but another seed or stimulus can place one there
  (`runs/bench_1_3.rst`, section 2).
* The shift-mode views of 1.3 are written with scan_en left free, because
  with scan_en held at 1 the view writer gave fch_ready up to 14.9 ps less
  hold than flat timing of the mode (runs 35 to 37); the cause inside the
  writer was not traced. Free, they agree with flat timing within 0.55 ps
  (run 38) and also carry the scan enable's own arcs
  (`tools/README.rst`).
* The host ports of 1.3 keep 112.2 ps (inputs) and 170.6 ps (outputs) of
  setup at the grade's budgets, where the layout of 1.1 misses by 27.2 ps
  on the inputs and keeps 23.5 ps on the outputs. The difference is in the
  cells: the grade's placement repair swapped the host paths to SLVT and
  sized them up, while 1.1, timed at 1.25 ns, kept slow cells there. Wire,
  register placement and clock arrival differ by 6 ps or less (run 40,
  `runs/grade_1_3.rst`, section 10). The host strip was given no rows.
* The hold stages of 1.3 stop on a hold cell below their setup margin, but
  do not re-pad a long branch by themselves (finding G3); no stage of the
  grade needed it. The margins rest on the estimate errors of one layout
  (run 32).
* No power recovery in 1.3: 49.90 mW at 1 GHz with +47.5 ps of setup (run
  47); the trial at the derived margins saved 0.4% for 29.5 ps (run 34).
* The synchronizer failure rate of 1.3 is an estimate with an assumed tau
  and T0, which the kit does not characterize (specification, section
  15.3), and the IR drop at 1 GHz beside sign-off's is an estimate by
  proportion, not an analysis.
* The insertion delays of 1.3 are issued anew; crossing skew was compared
  with 1.1 by the reports' ranges, not pair by pair (integration notes,
  section 10.2).
* Setup at SS in 1.2 is +44.0 ps, 87.7 ps less than in 1.1. Power recovery
  at placement and global route gives every slack above 50 ps to power and
  area, and the flow times as sign-off does, so little is left in hand.
* Hold in 1.2 is +2.4 ps at FF. The post-route threshold is the measured
  error of the flow against sign-off (1.1 ps on 1.1), and the estimate
  errors behind the stage margins were measured on the final layout of 1.1
  only, for hold at FF only (run 23).
* Every routed tree candidate moved the branch means by up to 5 ps as other
  stages changed, so the tree settings and feed sizes of 1.2 were chosen on
  the whole flow (run 27). A later change of any stage can move a branch
  out of the 5 ps window, which `make insertion_1_2` then reports.
* The hand-off views of 1.0 and 1.1 came from the layout tool's extraction,
  which puts 3.6 to 4.4 ps less on the clock paths of clk_core than
  sign-off's extraction (integration notes, section 4.1). Those of 1.2 come
  from sign-off's extractor, which the routed stages of 1.2 run as a stand-in
  for the layout tool's own (`tools/README.rst`).
* The SPEF of 1.2 carries the date of its extraction, so a rebuild of 1.2
  equals the released DEF and netlist byte for byte but its SPEF only apart
  from that line (runs 27 and 29). No hash check of 1.2 is kept yet.
* The post-route stage's step to a larger cell, when the first falls short
  after extraction, has not run on any input (run 24), and the hold cells on
  the core-to-half index paths were not counted apart (finding R5).
* Mutant 108 of the sign-off's control draw survives in both releases. It
  loads the slot-size register of txp_slot_arb in every cycle instead of at
  the grant. The register is used only inside a configuration slot, and the
  SIZE register that feeds it cannot change while a command is in flight, so
  no port shows the difference, and the sign-off command's bounded proof was
  undecided (test plan, section 9).
* Mutant 18 of the 1.1 draw survives: one bit of the fetch arbiter's search
  tree stuck at 0. The round-robin step over the upper pair of every group of
  four lines was added as a better test and does not catch it.
* Own mutant 25 of the changed lines survives at LANES = 8. It lets a beat in
  at a configuration's edge while the high half of a revisit waits, which the
  ports cannot tell from the design's late-configuration case
  (`tests/cases/change/survivors.tsv`).
* The review of 1.1 (finding C2) names loading config_valid only at slot
  edges. 1.1 leaves the configuration unit as in 1.0, so a configuration that
  becomes valid in the second cycle of a slot still moves a revisit one slot
  later. The outcome is checked in the fetch run, but that the trials reach
  the case was seen only with a probe outside the bench.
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
* The timing views use the one set of extraction rules that the kit has at
  every corner, and leave out the exceptions with -through or -to, which the
  view writer drops. Two of them bound the reset inputs, whose release then
  appears in the views as a synchronous input (integration notes, section
  9.3). Only the functional mode has views. No sign-off run has read the
  hand-off views. They were compared with the flat block by the project's
  own script only.
* The abstract and the L-shaped DEF have not been read into a chip floorplan.
  The kit's technology file has no overlap layer, so the abstract's SIZE is
  the bounding box.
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

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | function, slots, clocks, resets, floorplan, clock tree, power, scan, sizing |
| `doc/interface.rst` | ports, formats, registers, and the outcome wherever requests meet |
| `doc/design_review.rst` | review findings with their fixes and the tests that cover them, those of change 1.1 in section 4, of release 1.2 in section 5, of the 1 GHz grade in section 6, of its testbench amendment in section 7 and of release 1.4 in section 8 |
| `doc/model_checking.rst` | the two protocol models and what they found |
| `doc/test_plan.rst` | testbench runs and checks |
| `doc/integration.rst` | integration notes: hand-off files, outline and pins, supplies, clocks, resets, port budgets, scan, constraints, what the views leave out |
| `runs/README.rst` | run table and the records of the runs that decided something |
| `runs/release_1_1.rst`, `runs/change_eco.rst`, `runs/change_bench.rst` | sign-off of 1.1, its layout stage and its testbench |
| `runs/release_1_2.rst`, `runs/layout_1_2.rst`, `runs/correlation_1_2.rst`, `runs/post_route_1_2.rst`, `runs/scan_order_1_2.rst`, `runs/power_1_2.rst` | sign-off of 1.2, its layout and tree study, correlation and margins, post-route stage, scan order, power breakdown and hold cells |
| `runs/grade_1_3.rst` | the 1 GHz grade: 1.2 kept, path groups before and after, host wire budget, estimate errors and hold stages, sign-off, the testbench at 1.0 ns, power recovery, host port paths of 1.1 and the grade |
| `runs/bench_1_3.rst` | the amendment of the grade's testbench: faults, causes and fixes, trials at 0.9 to 1.25 ns, mutants against run 39, leave-one-out, broken designs, the delay from a TICK write to the first age walk |
| `runs/release_1_3.rst` | sign-off and release of 1.3 on the amended testbench, the release bars and the lock |
| `runs/layout_1_4.rst` | layout of 1.4: floorplan and channel, setup by path group, the three attempts at 1.1's insertion delays, correlation and margins |
| `runs/release_1_4.rst` | sign-off and release of 1.4 and its rehearsal, the release bars, the lock and the ci trial |
| `tools/README.rst` | tool versions and which tool runs each step |

## Building and testing

The project needs the installed sign-off command `signoff`, which is the
project's sign-off: only SIGNOFF PASS from it signs the block off. It also
needs the synthesis, layout, simulation and equivalence tools and their
versions listed in `tools/README.rst`, OpenROAD and KLayout for pictures and
the GDS merge, ImageMagick for the floorplan picture, Verilator, and the
ASAP7 platform of the OpenROAD flow scripts under `$FLOW_HOME`. `build/` may
be a link to a cache folder.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through global placement (which stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), the equivalence proof of the placed netlist against the
RTL, the early sign-off on the placed DEF, the floorplan and scan check with
its damaged inputs, the SLVT share, the scan shift simulation, the
four-state reset check, the lock, design and bench checks of change 1.1
on the patched sources (`make change_ci`), and the flow of 1.2 through
placement with its early sign-off (`make early_1_2`), the same for the
1 GHz grade (`make early_1_3`), and a build of the grade's amended
testbench with its reset_transfer run at 1.0 ns (`make grade_bench_ci_1_3`),
and for 1.4 the comparison of the wide macro's model and the lanes run of
the locked testbench on the RTL of 1.4 (`make wide_ci_1_4`).
In a fresh clone of 3fa3803 with an empty HOME and an otherwise empty
environment it passed 15 of 15 steps in 8 min 23 s (run 67). The evidence for the
testbench amendment (`make grade_candidate`, about 70 minutes) runs outside
`make ci` and `make signoff`.

Other targets:

| Target | Result |
|---|---|
| `make synth` | netlist in `build/synth` (`LANES=8` for the sizing count) |
| `make floorplan place cts route eco final` | layout stages of 1.0 in `build/layout`, hand-off GDS, DEF, netlist and SPEF in `build/final` |
| `make release_1_0_check`, `release_1_0_cases` | the rebuilt routed DEF, netlist and SPEF of 1.0 against the hashes of run 18, and an altered hash rejected |
| `make eco_cases` | damaged cases on which the ECO stage must stop |
| `make handoff` | hand-off files of 1.0 in `build/handoff`, checked, with the crossing reports |
| `make crossing_report` (or `clock_report`) | crossing-path timing and skew report at SS and FF, with insertion delay and skew of each clock |
| `make crossing_cases`, `handoff_cases`, `check_views`, `check_views_cases` | damaged crossing and hand-off cases, timing views against the flat block |
| `make ir_sources`, `ir_sources_check` | IR feed points from the routed DEF, and the check that the committed ones match |
| `make change_sources`, `change_synth` | the patched sources of 1.1 in `build/eco/src`, and their netlist |
| `make change_registers`, `change`, `final_1_1` | registers with a new next state, the change stage on the routed database of 1.0, the final views of 1.1 in `build/final_1_1` |
| `make handoff_1_1` | hand-off files of 1.1 in `build/handoff_1_1`, with crossing reports, view check and the abstract compared with 1.0's |
| `make change_equiv`, `change_scan`, `change_four_state` | equivalence of the netlist of 1.1 with the patched RTL, scan shift and four-state checks on it, each with a bad input rejected |
| `make change_cases` | damaged cases on which the change stage must stop |
| `make change_bench`, `change_bench_8`, `change_bench_cases`, `change_mutants` | the patched bench at 16 and 8 lanes, damaged copies of the change it must reject, mutants of the changed lines |
| `make change_picture`, `floorplan_picture` | `doc/images/release_1_1.png` and `floorplan_1_0.png` from the final DEFs |
| `make routed_picture` | `doc/images/routed.png`, every routing layer of 1.0 |
| `make layout_1_2`, `post_route_1_2`, `final_1_2`, `handoff_1_2` | the layout stages of 1.2 in `build/layout_1_2`, its final views in `build/final_1_2` and its hand-off in `build/handoff_1_2` |
| `make hold_cells_1_2`, `insertion_1_2`, `equiv_1_2`, `scan_1_2`, `four_state_1_2`, `slvt_1_2`, `picture_1_2` | own checks of 1.2 (`make hold_cells_cases`, `insertion_cases`, `post_route_cases`, `picture_1_2_cases` for their damaged inputs) |
| `make correlation_1_1`, `post_route_trial`, `scan_order_trial`, `power_breakdown_1_2` | the correlation of the flow with sign-off, the post-route stage and the scan order on the databases of 1.1 and 1.0, the power breakdown of a sign-off run |
| `make release_1_1_check`, `release_1_1_cases` | the rebuilt routed views of 1.1 against the hashes of run 22, and an altered hash rejected |
| `make release_1_2_check`, `release_1_2_cases` | the rebuilt routed views of 1.2 against the hashes of run 30 (SPEF without its date line), and an altered hash rejected |
| `make synth_1_3`, `layout_1_3`, `final_1_3`, `handoff_1_3` | the 1 GHz grade: synthesis, layout stages in `build/layout_1_3`, final views in `build/final_1_3`, hand-off of both modes at SS, TT and FF in `build/handoff_1_3` |
| `make path_groups_1_3`, `port_slack_1_3`, `early_1_3` | path-group table at SS, port slack by group, the grade through placement with its early sign-off |
| `make equiv_1_3`, `scan_1_3`, `four_state_1_3`, `crossings_1_3`, `slvt_1_3`, `post_route_checked_1_3`, `hold_cells_1_3`, `ss_setup_1_3`, `power_1_3`, `check_views_1_3`, `abstract_1_3` | own checks of the grade, each with its damaged input (a `_cases` target, or inside the target for scan and SLVT), and `hold_guard_cases_1_3` for the hold stages |
| `make picture_1_3` | `doc/images/release_1_3.png`, the routed grade with its hold cells |
| `make grade_tb_sources` | the grade's testbench, `grade/tb.patch` applied with -F0 on the testbench of 1.1, in `build/grade/src` |
| `make grade_bench_ci_1_3`, `grade_bench_cases_1_3` | the grade's testbench built and run for reset_transfer at 1.0 ns, and the same run on ring_gate_removed rejected |
| `make grade_mutants_1_3`, `grade_mutants_cases_1_3` | the grade's mutants and coverage of a sign-off run against run 39, mutant by mutant, and a caught mutant turned to a survivor rejected |
| `make grade_lead_trace`, `grade_lead_trace_cases` | the TICK writes of the last step of counterexamples traced on a copy with displays at 0.9, 1.0 and 1.25 ns, and damaged logs rejected |
| `make grade_trials`, `grade_trial_cases` | trials of the amendment: bench and gate simulation at 0.9, 1.0, 1.1 and 1.25 ns, eight lanes, nudged resets, coverage and mutants at 1.25 and 1.0 ns against run 39, and damaged inputs of the summary and comparison scripts |
| `make grade_leave_one_out`, `grade_broken_designs` | the amendment with each part taken out, and the broken designs that each amended check must reject |
| `make host_paths_1_3` | the worst host input and output paths of 1.1 and the grade at the grade's budgets |
| `make final_1_4`, `make handoff_1_4` | 1.4 from the RTL of 1.1 and `wide/rtl.patch` to GDS, and its hand-off set |
| `make metal_1_4`, `final_metal_1_4` | the metal-only rehearsal on the routed 1.4 database |
| `make model_compare_1_4`, `equiv_rtl_1_4`, `bench_8_1_4`, `mutants_1_4` | the wide macro's model against two locked 256x128 models, the RTL of 1.4 against 1.1's, the bench at 8 lanes, the mutants against run 47, each with its damaged input |
| `make spare_check_1_4`, `spare_cases_1_4`, `spare_list_1_4` | the spare check of a stage (`SPARE_STAGE`), its damaged cases, and the hand-off list |
| `make insertion_1_4`, `correlation_1_4`, `correlation_estimates_1_4` | branch delays against 1.1, the session of 1.4 against sign-off, and the stages' estimate errors |
| `make signoff` | 1.0 to 1.4 and the rehearsal from a clean checkout to GDS, the six sign-off configurations and the project's own checks (`SIGNOFF_FLAGS=--record` or `--release`) |
| `make model` | the two protocol models (outside CI; needs the `rumur` package) |
