# Kajaani-TXP

Kajaani-TXP is the transmit queue poller of a cloud NIC. It owns 4,096
transmit queues, polls their 16-bit producer indices from host memory, sixteen
queues to a 64-byte line, merges doorbell hints by the same wrap-aware rule,
and turns pending queues into descriptor-fetch requests in round-robin order.
The block is one flat hardened level, `kajaani_txp`, in ASAP7 at an 800 MHz
core clock, with eight SRAM macros, four clocks and an L-shaped outline around
the NIC's MSI-X table. It is signed off in functional and scan shift modes.

![Routed kajaani_txp](doc/images/routed.png)

## Release

Release 1.0 is commit 93e308d. The following table gives the release and
the run that signed it off.

| Version | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | 93e308d | 18, `make signoff SIGNOFF_FLAGS=--release` in a fresh clone (`runs/release_1_0.rst`) | SIGNOFF PASS with the release bars, 29 checks passed, every own check passed |

## Status

The block is signed off in both modes. Run 17 of the run table,
`make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit 04e5ca9,
gave SIGNOFF PASS with 28 checks passed (frozen, antenna, rebuilt, levels,
faults and record not applicable), and every check of the project passed in
the same target. It was the first run with the post-route ECO stage, the
crossing-path report at both corners and the locked outline goal. Run 18,
the release run at commit 93e308d, repeated every figure, with the record
check passed and the routed layout identical byte for byte. The figures
below come from run 17 and hold for release 1.0.

The RTL is frozen at commit 97d56c0, with the outline of 158.004 x 200.340 um
(31,655 um2) and the MSI-X notch over its northeast quarter (79.002 x 100.170
um), which leaves an L of 23,741 um2.

The following table gives the targets against the measured results.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, func | >= 0 | +131.7 ps (shift +813.9 ps) | 17 |
| Setup, TT and FF, func | >= 0 | +363.9 ps, +435.3 ps | 17 |
| Hold at SS, TT, FF, both modes | >= 0 | +58.4, +36.2, +21.2 ps | 17 |
| Setup and hold uncertainty | 35 ps, 8 ps | in the constraints of both modes | 17 |
| Insertion delay, clk_core | <= 350 ps | 300.1 ps mean, 312.5 ps max (SS) | 17, crossing report |
| Insertion delay, clk_half, clk_quarter | <= 420 ps | 306.8 ps, 316.6 ps max (SS) | 17, crossing report |
| Skew within each clock | <= 80 ps | 32.2 ps (clk_core, SS), 10.4 ps (clk_half) | 17, crossing report |
| Skew clk_core to divided clocks on crossing paths, every register pair | <= 80 ps | -20.4 to +18.9 ps (SS), -16.5 to +17.2 ps (FF) | 17, crossing report |
| SLVT share | <= 25% of cells | 0.2% of 34,086 cells | 17, `make slvt` |
| Static IR drop per rail | <= 3% | VDD 0.93%, VSS 0.82% | 17 |
| Die area (outline at RTL freeze) | <= 31,655 um2 | 31,655 um2 (31,654.5) | 17 |
| Starting utilization on the L | 53% | 53.0% at RTL freeze, 55.7% placed | floorplan, layout check |
| Top routing layer | M7 | M7, no wire above | 17 |
| Cells | <= 100,000 | 28,966 synthesized, 34,086 placed | 17 |
| Poll rate, core cycles per line | <= 2.0 | 2.000 | 17, workload |
| Fetch rate, clk_half cycles per fetch | <= 1.0 | 1.000 (dense backlog), 1.005 (sparse) | 17, workload |
| DRC, LVS | no marker beyond a stock block's | 0 violations, LVS clean | 17 |
| Power at the workload | none | 43.6 mW (macros 35.7 mW) | 17 |

The workload also runs polling and fetching at once while a dense backlog
drains. These figures are not goals and state what the design does (run 17):

| Figure | Value |
|---|---|
| `combined_half_cycles_per_fetch` | 1.000 clk_half cycles per fetch |
| `combined_polls_per_16_slots` | 14.000 polls in 16 slots |
| `combined_core_cycles_per_line` | 2.286 core cycles per line |

The specification first stated 15 of 16 slots for polling under this load.
Its own ready rule gives 14 of 16, because a revisit costs a second slot
while completions wait, so the statement was corrected and the bench checks
14 of 16 (design review, finding 36). The RTL was not changed after its
freeze.

Figures of the SRAMs rest on their typical-only timing views and the
locked macro powers, and are estimates. The block is one flat level, so no
flat-timing script across a hierarchy is needed.

## Hand-off

`make handoff` builds the files that chip integration receives in
`build/handoff`, from the ECO stage's routed database, and checks them. The
integration notes (`doc/integration.rst`) describe each file, the outline,
pins, supplies, clocks, resets, port budgets, scan and constraints.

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
with the flat routed block (every difference within 2 ps in run 17).

## Open items and known weaknesses

* One mutant survives: 108, which loads the slot-size register of
  txp_slot_arb in every cycle instead of at the grant. The register is used
  only inside a configuration slot, and the SIZE register that feeds it
  cannot change while a command is in flight, so no port shows the
  difference, and the sign-off command's own bounded proof was undecided
  (test plan, section 9).
* Under combined load polling keeps 14 of 16 slots, not 15 (see above).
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
* The ECO stage lifted 27 endpoints over the hold margin with 997 buffers,
  because hold repair also pads the paths just above the margin (+1.7% cell
  area, no setup lost).
* The crossing report is written at SS and FF, not at TT, and counts a pair
  from the structural fan-in of each timed endpoint.
* The poll scheduler's state is placed in the southeast quarter, not beside
  the schedules (specification, section 8).
* The DRC deck runs on 68 of the die's 336 windows, as the sign-off command
  samples them.
* Capture mode is not signed off.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | function, slots, clocks, resets, floorplan, clock tree, power, scan, sizing |
| `doc/interface.rst` | ports, formats, registers, and the outcome wherever requests meet |
| `doc/design_review.rst` | review findings with their fixes and the tests that cover them |
| `doc/model_checking.rst` | the two protocol models and what they found |
| `doc/test_plan.rst` | testbench runs and checks |
| `doc/integration.rst` | integration notes: hand-off files, outline and pins, supplies, clocks, resets, port budgets, scan, constraints, what the views leave out |
| `runs/README.rst` | run table and the records of the runs that decided something |
| `tools/README.rst` | tool versions and which tool runs each step |

## Building and testing

The project needs the installed sign-off command `signoff`, which is the
project's sign-off: only SIGNOFF PASS from it signs the block off. It also
needs the synthesis, layout, simulation and equivalence tools and their
versions listed in `tools/README.rst`, OpenROAD and KLayout for pictures and
the GDS merge, Verilator, and the ASAP7 platform of the OpenROAD flow scripts
under `$FLOW_HOME`. `build/` may be a link to a cache folder.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through global placement (which stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), the equivalence proof of the placed netlist against the
RTL, the early sign-off on the placed DEF, the floorplan and scan check with
its damaged inputs, the SLVT share, the scan shift simulation and the
four-state reset check.
In a fresh clone of 93e308d with an empty HOME it passed 10 of 10 steps in
5 min 27 s.

Other targets:

| Target | Result |
|---|---|
| `make synth` | netlist in `build/synth` (`LANES=8` for the sizing count) |
| `make floorplan place cts route eco final` | layout stages in `build/layout`, hand-off GDS, DEF, netlist and SPEF in `build/final` |
| `make eco_cases` | damaged cases on which the ECO stage must stop |
| `make handoff` | hand-off files in `build/handoff`, checked, with the crossing reports |
| `make crossing_report` (or `clock_report`) | crossing-path timing and skew report at SS and FF, with insertion delay and skew of each clock |
| `make crossing_cases`, `handoff_cases`, `check_views`, `check_views_cases` | damaged crossing and hand-off cases, timing views against the flat block |
| `make ir_sources`, `ir_sources_check` | IR feed points from the routed DEF, and the check that the committed ones match |
| `make routed_picture` | `doc/images/routed.png` from the ECO stage's layout |
| `make signoff` | every level from a clean checkout to GDS, then the whole sign-off and the project's own checks (`SIGNOFF_FLAGS=--record` or `--release`) |
| `make model` | the two protocol models (outside CI; needs the `rumur` package) |
