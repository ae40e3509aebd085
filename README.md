# Kajaani-TXP

Kajaani-TXP is the transmit queue poller of a cloud NIC. It owns 4,096
transmit queues, polls their 16-bit producer indices from host memory, sixteen
queues to a 64-byte line, merges doorbell hints by the same wrap-aware rule,
and turns pending queues into descriptor-fetch requests in round-robin order.
The block is one flat hardened level, `kajaani_txp`, in ASAP7 at an 800 MHz
core clock, with eight SRAM macros, four clocks and an L-shaped outline around
the NIC's MSI-X table. It is signed off in functional and scan shift modes.

![Routed kajaani_txp](doc/images/routed.png)

## Status

The block is signed off. `make signoff` in a fresh clone, run 16 of the run
table at commit 8f45904, gave SIGNOFF PASS with 29 checks passed, and the
project's own checks passed in the same target. The figures below come from
run 15, the first passing run on the same layout (commit 95acdfe), and run 16
repeated them. The routed layout is identical, byte for byte, to that of run
14 (layout commit e307b2a).

The RTL is frozen at commit 97d56c0, with the outline of 158.004 x 200.340 um
(31,655 um2) and the MSI-X notch over its northeast quarter (79.002 x 100.170
um), which leaves an L of 23,741 um2.

The following table gives the targets against the measured results.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, func | >= 0 | +131.1 ps (shift +813.9 ps) | 15 |
| Setup, TT and FF, func | >= 0 | +363.9 ps, +435.5 ps | 15 |
| Hold at SS, TT, FF, both modes | >= 0 | +49.3, +29.2, +18.8 ps | 15 |
| Setup and hold uncertainty | 35 ps, 8 ps | in the constraints of both modes | 15 |
| Insertion delay, clk_core | <= 350 ps | 300 ps mean, 313 ps max (SS) | 15, clock report |
| Insertion delay, clk_half, clk_quarter | <= 420 ps | 307 ps, 317 ps max (SS) | 15, clock report |
| Skew within each clock | <= 80 ps | 32.2 ps (clk_core, SS), 10.4 ps (clk_half) | 15, clock report |
| Skew clk_core to divided clocks on crossings | <= 80 ps | -20.4 to +18.9 ps (SS), -11.0 to +11.3 ps (FF) | 15, clock report |
| SLVT share | <= 25% of cells | 0.2% of 33,089 cells | 15, `make slvt` |
| Static IR drop per rail | <= 3% | VDD 0.93%, VSS 0.82% | 15 |
| Starting utilization on the L | 53% | 53.0% at RTL freeze, 55.7% placed | floorplan, layout check |
| Top routing layer | M7 | M7, no wire above | 15 |
| Cells | <= 100,000 | 28,966 synthesized, 33,089 placed | 15 |
| Poll rate, core cycles per line | <= 2.0 | 2.000 | bench, workload |
| Fetch rate, clk_half cycles per fetch | <= 1.0 | 1.000 (dense backlog), 1.005 (sparse) | bench, workload |
| DRC, LVS | no marker beyond a stock block's | 0 violations, LVS clean | 15 |
| Power at the workload | none | 43.5 mW (macros 35.7 mW) | 15 |

Figures of the SRAMs rest on their typical-only timing views and the
locked macro powers, and are estimates. The block is one flat level, so no
flat-timing script across a hierarchy is needed. The project's own checks
passed on run 15: the four-state reset simulation (no control output unknown
after reset), the scan shift simulation through all 16 chains, the clock
report at SS and FF, the SLVT share and the floorplan and scan check.

Open items and known weaknesses:

* One mutant survives: 108, which loads the slot-size register of
  txp_slot_arb in every cycle instead of at the grant. The register is used
  only inside a configuration slot, and the SIZE register that feeds it
  cannot change while a command is in flight, so no port shows the
  difference, and the sign-off command's own bounded proof was undecided
  (test plan, section 8). Four more that survived run 15 (9, 17, 18 and 30)
  are caught by checks added to the fetch run since.
* The hand-off timing views (`make handoff`) use the one set of extraction
  rules that the kit has at every corner, and leave out the crossing
  exceptions with -through or -to, which the view writer drops. The abstract
  is the full bounding box with M1 to M7 blocked over the notch, because the
  kit's technology file has no overlap layer to draw the L. No sign-off run
  has read the hand-off views.
* The poll scheduler's state is placed in the southeast quarter, not beside
  the schedules (specification, section 8).
* The DRC deck runs on 68 of the die's 336 windows, as the sign-off command
  samples them.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | function, slots, clocks, resets, floorplan, clock tree, power, scan, sizing |
| `doc/interface.rst` | ports, formats, registers, and the outcome wherever requests meet |
| `doc/design_review.rst` | review findings with their fixes and the tests that cover them |
| `doc/model_checking.rst` | the two protocol models and what they found |
| `doc/test_plan.rst` | testbench runs and checks |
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

Other targets:

| Target | Result |
|---|---|
| `make synth` | netlist in `build/synth` (`LANES=8` for the sizing count) |
| `make floorplan place cts route eco final` | layout stages in `build/layout`, hand-off GDS, DEF, netlist and SPEF in `build/final` |
| `make eco_cases` | damaged cases on which the ECO stage must stop |
| `make clock_report` | insertion delay and skew at SS and FF, the crossing-path timing and skew report |
| `make signoff` | every level from a clean checkout to GDS, then the whole sign-off and the project's own checks |
| `make model` | the two protocol models (outside CI; needs the `rumur` package) |
