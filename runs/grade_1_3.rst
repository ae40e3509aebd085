=========================================
Layout of the 1 GHz grade (runs 30 to 40)
=========================================

1. Runs
=======

The grade is the RTL of 1.1 at clk_core 1.0 ns, clk_half 2.0 ns and
clk_quarter 4.0 ns, with clk_ring at 10 ns, inside the abstract of 1.1
(specification, section 15). Each run below started from the commit named in
its row of the run table. Figures marked "flow" are the layout tool's
one-corner sessions (``flow/1_3/session.tcl``), those marked "sign-off" are
from ``signoff run signoff/kajaani_txp_1_3.toml``.

======  ==============================================================
Run     What it did
======  ==============================================================
30      ``make final_1_2`` in a fresh clone of 754b861 (2 min 25 s),
        before any flow edit: DEF and netlist equal to run 29 byte for
        byte, the SPEF equal but for its ``*DATE`` line
31      synthesis of the RTL of 1.1 at the grade's periods and the 1.2
        flow on the grade's constraints through global route, no power
        recovery: the path-group table
32      the routed grade: setup estimate errors of the stages, the SS
        setup of each hold stage, sign-off's timing (``--only timing``)
33      whole sign-off of the routed grade
34      power recovery trial at the derived margins
35      the grade rebuilt from the committed files on a new machine
        (``make final_1_3``, 1 min 53 s, figures equal to run 33), its
        sign-off, the testbench traced at 1.0 and 1.1 ns, the bench probe,
        port slacks, crossing reports and the equivalence case; a second
        sign-off with the pending rows reads OPEN (commits up to f48bef1)
36      ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
        f48bef1: 1.0 to 1.2 SIGNOFF PASS, 1.3 SIGNOFF OPEN on the
        pending rows, 58 min 39 s; its log showed that the grade's checks
        of ``flow/1_3/checks.mk`` had not run, because make expanded the
        list before that file was included (mended in a871a4d)
37      ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
        a871a4d, 59 min 38 s: SIGNOFF PASS for 1.0 (28 checks), 1.1 (29)
        and 1.2 (29), SIGNOFF OPEN for 1.3 (25 passed; bench, gatesim,
        coverage and mutants open), the sign-off figures of 1.3 equal to
        runs 33 and 35 to the last digit, every own check passed but the
        view check of the shift mode; the picture equal pixel for pixel
        to the committed one
38      the shift views written with scan_en left free (this checkout,
        a74cdd0): view check of both modes at SS, TT and FF within
        0.55 ps, its damaged cases rejected, abstract equal to 1.0's
39      ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
        feb2333, 62 min 25 s, exit 0: SIGNOFF PASS for 1.0 (28 checks),
        1.1 (29) and 1.2 (29), SIGNOFF OPEN for 1.3 (25 passed; bench,
        gatesim, coverage and mutants open on the pending rows), sign-off
        figures of 1.3 equal to runs 33, 35 and 37, every own check
        passed (view check of both modes within 0.55 ps) and 63 damaged
        cases rejected; ``signoff.csv`` unchanged by its record; the
        picture equal pixel for pixel to the committed one
40      ``make host_paths_1_3`` (this checkout, 0f44304): the worst host
        paths of 1.1 and the grade at the grade's budgets (section 10)
======  ==============================================================

2. Release 1.2 kept
===================

Run 30 wrote ``runs/release_1_2.sha256``. ``make release_1_2_check``
compares ``build/final_1_2`` with it (the SPEF through its copy without the
date line) and ``release_1_2_cases`` shows that a hash with one digit changed
is rejected. The grade's files are new (``constraints_1_3/``, ``flow/1_3/``,
``tools/synth_1_3.tcl``, ``grade/design.json``,
``signoff/kajaani_txp_1_3*.toml``). Of the files that earlier releases read,
only ``scripts/crossing_report.tcl`` changed: it takes the constraint file
from ``CROSSING_SDC``, with the released file as its default.

3. First measurement (run 31)
=============================

Synthesis at 1.0 ns gave 29,538 cells (4,646 registers, 12,457 um2 with the
macros). Its estimate missed the clock by 60 ps on one host output path
(``u_clkrst.u_host_port_reset_sync`` to ``host_req_tag[1]``). A first try
had read none of the released constraint files, because the synthesis tool
reads only from folders that it is given, so it built for area. The script
now names ``constraints/`` as a read folder.

Two faults of the first layout were mended before the table was taken.

- The feed sizing of the divided clocks in the 1.2 tree stage found two
  buffers on the clock pin of the half gate and stopped. The grade issues its
  insertion delays anew, so the sizes that the tree builder chooses stay.
- With test_mode and scan_en free, the flow timed the path from scan_en to
  the scan enables of the clk_ring flip-flops in one clk_core period, 10 ns
  being ten of them (-83.3 ps at global route, 1,900 endpoints), and to the
  test enables of the clock gates. Neither sign-off mode times these paths,
  because both hold the two ports by case analysis. The grade's flow
  constraints cut their setup, and hold stays timed.

The table gives the worst setup slack of each path group at SS in the
functional mode (``flow/1_3/path_groups.tcl``, ``make path_groups_1_3``), at
placement and global route of run 31 and on the routed SPEF of run 32, with
the figures of the worst path at global route. macro is the clock-to-output
of the launching macro, depth the cells that drive along the path, wire the
delays into their inputs. No endpoint of any group failed at any stage.

========================================  ========  ========  ========  =========  =====  =====  ====
Group                                     Placed    Global    Routed    Endpoints  Macro  Depth  Wire
========================================  ========  ========  ========  =========  =====  =====  ====
update loop (macro read to write data)    +102.0    +105.8    +126.7    377        239.8  18     32.8
core to half (index to summary)           +36.5     +24.0     +47.7     1,618      239.8  23     34.7
half to core                              +201.0    +564.8    +568.6    2          \-     5      4.2
registers to macros                       +222.4    +172.4    +246.5    470        \-     16     30.5
other clk_core paths                      +108.3    +104.6    +114.3    4,641      \-     16     16.6
host inputs (550 ps)                      +108.0    +95.0     +112.2    322        \-     11     28.6
host outputs (500 ps)                     +177.0    +154.8    +170.6    62         \-     5      21.6
other ports                               +90.7     +121.8    +148.6    243        \-     2      19.9
handshake and reset bounds (1,000 ps)     +732.7    +701.6    +716.8    52         \-     3      8.7
dividers and gates                        +247.1    +173.8    +228.5    468        \-     6      32.3
other clk_half paths                      +369.4    +297.6    +326.6    1,953      \-     27     39.4
========================================  ========  ========  ========  =========  =====  =====  ====

The index-to-summary path of the specification's known risks is still the
worst group. Synthesis at 1.0 ns and repair with the three threshold flavors
gave it 23 levels after a 240 ps macro read, against the 120 ps that the
1.1 netlist was short. The host ports keep 95 ps and more at global route
on the grade's own netlist and placement, where the layout of 1.1 misses the
inputs by 27.2 ps at the same budgets (section 10, run 40). No layout or
RTL change was needed on any group, and the plan's later steps were taken
only as far as the measurement asked.

4. Host port wire budget
========================

Inside the block the host inputs keep 450 ps and the outputs 500 ps, less
35 ps of setup uncertainty. On the routed grade (run 32) the worst input
path (``host_cpl_data[11]`` to ``u_host_if.beat_index[11]``) takes 8.4 ps of
wire and keeps 112.2 ps of slack, so its wire may grow to 120.6 ps before it
fails. The worst output path (from the host port's reset synchronizer to
``host_cpl_ready``) takes 23.4 ps of wire and keeps 170.6 ps, a budget of
194.0 ps. Both budgets are far beyond what the registers in the spine need to
reach the west edge, so the host strip was not given rows and the index
columns stay where 1.0 put them.

5. Estimate errors and hold stages (run 32)
===========================================

The setup estimate error of each stage was measured as the hold error of 1.2
was: every endpoint's worst setup slack at SS, func, on the routed database
with the placement estimate, the global-route estimate and the extracted
SPEF (``flow/1_2/correlate.tcl``, ``scripts/correlation.py``), endpoints
below 200 ps on the SPEF.

==========================================  =====  ========  ========  ========
Comparison                                  Ends   p99 ps    max ps    median
==========================================  =====  ========  ========  ========
placement estimate against the SPEF         658    +14.3     +21.7     -12.8
global-route estimate against the SPEF      658    -2.8      +1.4      -16.1
flow session against sign-off (SPEF)        655    +0.2      +0.3      +0.0
==========================================  =====  ========  ========  ========

Positive is optimistic. The setup margins of the hold stages follow: 15 ps
after the trees (14.3 + 0.5), 2 ps at global route (1.4 + 0.5) and 0.5 ps
after detailed route. Each hold stage repairs at FF and its result is then
timed at SS (``flow/1_3/hold_guard.tcl``). A hold cell of the stage on a path
below the margin stops the flow. The damaged case puts an HB4 cell on the
worst setup path and is rejected at -86.8 ps.

===============  =====  =========  ===========  ============  ==============
Stage            Cells  Area um2   Worst SS     Worst SS      Guard
                                   before       after         (through cells)
===============  =====  =========  ===========  ============  ==============
after the trees  315    20.41      +21.7        +21.7         +126.4
global route     105    6.71       +24.0 (GR)   +47.7 (SPEF)  +112.2
post-route       0      0          +47.7        +47.7         \-
===============  =====  =========  ===========  ============  ==============

Every endpoint below 150 ps kept its setup slack through the tree stage's
hold repair. The hold cells went onto short branches only, since the repair
pads the loads that miss and every loaded path kept over 110 ps of setup.

Sign-off's timing of the routed grade: setup +47.5 ps at SS (func), hold
+10.4, +7.0 and +3.7 ps at SS, TT and FF in both modes, period 1.0 ns.

6. Whole sign-off (runs 33 and 35)
==================================

Every check of the layout passed: slack, electrical, clocks, crossings,
frozen abstract, placement, routing, DRC, LVS, IR drop (1.02% on VDD),
equivalence, power (49.90 mW at 1 GHz) and the goals (period 1.0 ns, 15 of
16 polling slots under combined load). The bench failed two of its twelve
runs at the grade's clock, on the RTL and on both netlists, and coverage and
mutants, which need a passing bench, could not run. Section 7 gives the
cause.

Run 35 rebuilt the grade on a new machine from the committed files, and
sign-off gave the same figures to the last digit (setup 0.047533 ns, hold
0.003743 ns, power 49.899 mW, 29,525 synthesized cells, wire length
325,460 um) and the same two failing bench runs (10 min 23 s at -j 8).
With the rows of ``signoff/pending`` the same run reads SIGNOFF OPEN:
25 checks pass, bench, gatesim, coverage and mutants are open, and antenna,
rebuilt, levels, faults and record (no earlier figures) are not
applicable.

7. Testbench at 1.0 ns
======================

Sign-off's bench check at clk_core 1.0 ns fails reset_transfer and
counterexamples; the other ten runs pass, with core_cycles_per_line 2.000,
half_cycles_per_fetch 1.000 and 15 of 16 polling slots under combined load
(runs 33 and 35). Gate simulation fails the same two runs on the
synthesized and the final netlist, and coverage and the mutant runs stop
because reset_transfer does not pass ("cannot run").

Run 35 traced both with the testbench's own traces (``+trace_line=5``,
``+verbose``) at 1.0 and 1.1 ns:

- counterexamples, step 1 (b): after the swap to a schedule that gives
  line 5 a divider of 4, the line is polled every sixteenth walk, 4,320
  core cycles apart at 270 a walk (specification, section 2.9). At 1.1 ns
  the next poll came 1,074 cycles after the line's last poll before the
  swap; at 1.0 ns the swap landed just past a sixteenth walk and the next
  poll came 4,290 cycles after the last one, and the testbench's wait of
  3,000 cycles ran out first. The walk count at the swap depends on
  the ring accesses before it, which take a fixed time in ns.
- counterexamples, end of test: with the wait raised, LOST_LINE reads
  0x27 where the testbench expects 0x3c. The host model marks LOST_LINE
  unsure only for a line that it knows to be lost; a line that may have
  timed out (three to four tick periods old) and then completes late
  leaves it unchanged, although the poll scheduler may have timed it out
  and written LOST_LINE (section 2.8 allows both).
- reset_transfer: the testbench asserts the ring reset on a clk_core
  negative edge that falls at 47,951.2 ns, the same instant as a clk_ring
  negative edge (3.3 + 9,580 x 5.005 ns), at which the ring master samples
  ring_out_valid. The master reads the value before or after the reset
  acts depending on evaluation order. The simulator's Verilator interface
  reports the master's clocked block as its known fault 855 (a clocked
  block stores by = what logic hands on to a block on the same edge).

``make bench_probe_1_3`` (``tools/bench_probe.sh``,
``tests/bench_1_3/probe.patch``) builds the locked testbench and a copy
with three changes: the ring clock's first edge at 3.31 ns in place of
3.3 ns, waits of 5,000 core cycles for a held line in place of 3,000, and
LOST_LINE left unsure when a possibly timed-out line completes late. Run 35:

==========  ======  ======================  ========
Testbench   Period  Runs                    Result
==========  ======  ======================  ========
locked      1.0     counterexamples         fail
locked      1.0     reset_transfer          fail
copy        1.0     all twelve              pass
copy        1.25    the two above           pass
==========  ======  ======================  ========

``make bench_probe_cases_1_3`` gives the copy only the phase change, and
the probe rejects it (counterexamples still fails at 1.0 ns). The RTL
needs no change for these runs, so part 4 of the plan (RTL only where a
report demands it) did not start. The locked testbench is not changed, and
the grade is not signed off on the copy: ``signoff/pending`` lists the two
bench runs, their gate-simulation runs, coverage and mutants of
kajaani_txp_1_3 with these reasons, and the grade's sign-off is OPEN.

The amended testbench of ``grade/tb.patch`` (``bench_1_3.rst``) superseded
the probe. From 97a85f4 the grade's design file lists the amended
testbench, the six pending rows are gone, and ``make bench_probe_1_3``,
``bench_probe_cases_1_3`` and ``tools/bench_probe.sh`` are no longer part
of ``make signoff`` or ``make ci``. Their last version stands at 82433bc.
``tests/bench_1_3/probe.patch`` and ``probe_phase_only.patch`` and this
section are kept as the record of runs 35 to 39. The grade's sign-off on
the amended testbench is run 47 (``release_1_3.rst``).

8. Own checks and what was not checked
======================================

The own checks of the grade ran in this checkout in run 35 and in
``make signoff`` of runs 37 and 39. In run 35: equivalence of the final netlist with
the RTL of 1.1 EQUIVALENT, and the netlist with one AND2x2 turned into an
OR2x2 rejected as a difference; crossing reports pass at SS and FF; SLVT
7.3% of 32,266 cells; hold cells 420 (27.12 um2); power breakdown equal to
sign-off's figures; IR estimate 1.108% on VDD. The view check failed in
the shift mode at every corner in runs 35 to 37: the views gave fch_ready
14.93, 10.05 and 7.41 ps less hold slack at SS, TT and FF than the flat
block, whose slack is the same in both modes, while the functional views
passed within 0.54 ps. The shift views had been written from the mode's
file with scan_en held at 1. Written with scan_en free (run 38), every
figure of the view check lies within 0.55 ps in both modes. The cause
inside the view writer was not traced. A view with scan_en free covers both
of its values and so also holds the scan enable's own arcs; the flat file
of the shift mode keeps the case analysis.

Not checked: the grade's bench at eight lanes (the RTL is that of 1.1, whose
eight-lane runs are in ``make change_bench_8`` at 1.25 ns); coverage and
mutants at 1.0 ns, which cannot run while reset_transfer fails; capture
mode; the host round trip of 512 ns, which the testbench counts in cycles.

9. Power recovery (run 34)
==========================

A candidate with power recovery at placement and global route down to the
derived margins (15 and 2 ps) reached sign-off with 49.71 mW and setup
+18.0 ps at SS, against 49.90 mW and +47.5 ps without. The 0.19 mW (0.4%)
is not worth 29.5 ps of a speed grade's setup, and power is no goal of the
grade, so the release has no recovery.

10. Host port paths of 1.1 and the grade
=========================================

Run 40 timed the worst host paths of the final layouts of 1.1 and of the
grade at SS in the grade's session, each layout on its own SPEF and both with the
grade's functional constraints (``constraints_1_3/func.sdc``, clk_core
1.0 ns). ``make host_paths_1_3`` (this checkout, 0f44304) ran ``flow/1_3/host_paths.tcl`` on the DEF and
SPEF of ``build/final_1_1`` and ``build/final_1_3``, and wrote its reports to
``build/host_paths_1_3``. The rows of 1.0 below come from the same script on
``build/layout/6_eco.def`` and its SPEF, run outside the target. The grade's
figures of section 4 are reproduced to the digit. At the same budgets the
layout of 1.1 misses on the host inputs by 27.2 ps and keeps +23.5 ps on the
host outputs.

The miss of 3 to 7 ps of section 3 is not reproduced, because it was never a
timing of the 1.1 layout. It is the slack of the host inputs of 1.0 in its
view check, 242.4 ps at SS ("Release 1.0 of the block", section 4), less the
250 ps that the grade takes from the budgets ("Kajaani-TXP design review",
section 6, finding G1). Timed with its own constraints at 1.25 ns, the 1.1
layout keeps exactly 250.0 ps more on both worst paths, so the two constraint
sets read the budgets alike. The database of 1.0 gives -25.7 and +23.5 ps at
the grade's budgets. The 18 ps between the 242.4 ps of run 18 and the 224.3 ps
that the session now gives on the same database at 1.25 ns were not traced.
Run 18 timed before the session's corrections of run 23.

The difference lies in the cells on the paths. Both syntheses built the same
gates on the host_req_ready path (an AO221x2, an OA332x1 and an inverter into
``u_host_if.request_line_address``), but synthesis at 1.0 ns gave the request
registers LVT flip-flops where 1.0 has RVT ones. The grade's placement stage
then repaired the host paths against the 450 and 500 ps budgets. Its netlist
shows every cell of the host_req_ready path swapped to SLVT there and the
branch rebuffered with x5 and x6 inverters, and the tree stage added three
more SLVT buffers. At 1.25 ns the same paths of 1.0 kept more than 220 ps, so
its repair left them with RVT and LVT cells, x1 inverters and an input buffer
sized down to BUFx2. On the request address outputs, 1.1 drives the port
branch through two INVx1 rebuffers (130.7 ps) and a NOR2x1, where the grade
has one INVx1 and an AND2x2. Cell delay and the flip-flop's setup make up
147.7 of the 148.3 ps between the two host_req_ready paths, and cell delay
146.9 of the 152.7 ps between the two request address paths.

The other causes are small. The wire share is 8 to 24 ps on every worst path
of both layouts. The port registers of the grade sit up to 39 um nearer their
pins, but this changes no wire delay by more than 6 ps. The clock reaches the
port registers of both layouts within 6 ps of each other. The reference
register of the grade's budgets is 6.9 ps later, which costs its inputs and
credits its outputs 6.9 ps each. Extracted as sign-off extracts it, the 1.1
layout gains 5.8 ps on the inputs and 2.5 ps on the outputs over the router's
SPEF. The worst input path of the grade (``host_cpl_data[11]``) carries a hold
delay cell (HB1xp67, 124.1 ps) that the route stage put in place of the input
buffer, and still keeps +112.2 ps.

The following table gives the worst host slack of each timing.

=============  ===========  =====================  =========  ==========
Layout         Parasitics   Constraints            Inputs ps  Outputs ps
=============  ===========  =====================  =========  ==========
1.1            router       grade, 1.0 ns          -27.2      +23.5
1.1            sign-off     grade, 1.0 ns          -21.4      +26.0
1.3            sign-off     grade, 1.0 ns          +112.2     +170.6
1.1            router       release, 1.25 ns       +222.8     +273.5
1.0            router       grade, 1.0 ns          -25.7      +23.5
1.0            router       release, 1.25 ns       +224.3     +273.5
=============  ===========  =====================  =========  ==========

The next table compares the worst input path of 1.1 with the grade's path of
the same port and with the grade's worst input path, at the grade's budgets.
Registers are those of ``u_host_if``, clock arrivals are late arrivals at
the register's clock pin, and the distance is Manhattan from the register's
data pin to the port pin.

=====================  ========================  ========================  =================
Item                   1.1 worst                 1.3, same port            1.3 worst
=====================  ========================  ========================  =================
startpoint             host_req_ready            host_req_ready            host_cpl_data[11]
endpoint               request_line_address[4]   request_line_address[46]  beat_index[11]
port register          SDFHx1, RVT               SDFHx1, LVT               SDFHx1, RVT
cells                  8                         11                        2
flavors                RVT, LVT, one SLVT        SLVT                      RVT
cell delay ps          333.1                     197.7                     197.1
wire delay ps          23.4                      17.7                      8.4
library setup ps       34.6                      22.3                      33.6
capture clock ps       280.4                     286.0                     284.0
reference register ps  324.8                     331.7                     331.7
distance to pin um     95.5                      78.6                      102.4
slack ps               -27.2                     +121.1                    +112.2
=====================  ========================  ========================  =================

The last table compares the output paths in the same way. The cells include
the launching register, whose clock-to-output counts as cell delay, and the
grade's worst output starts at the host port's reset synchronizer in
``u_clkrst``.

=====================  ========================  ========================  ======================
Item                   1.1 worst                 1.3, same port            1.3 worst
=====================  ========================  ========================  ======================
startpoint             request_line_address[50]  request_line_address[33]  u_host_port_reset_sync
endpoint               host_req_addr[56]         host_req_addr[39]         host_cpl_ready
port register          SDFHx1, RVT               SDFHx1, LVT               DFFASRHQNx1, SLVT
cells                  5                         4                         6
flavors                RVT                       LVT, RVT                  RVT, LVT, SLVT
cell delay ps          419.3                     272.4                     277.3
wire delay ps          10.8                      12.8                      23.4
launch clock ps        336.2                     335.3                     325.4
reference register ps  324.8                     331.7                     331.7
distance to pin um     111.1                     72.4                      122.4
slack ps               +23.5                     +176.2                    +170.6
=====================  ========================  ========================  ======================

The two port groups of the tables read as follows in ``1_1_grade.rpt``::

    group           dir       slack cells  cell ps  wire ps  startpoint                   endpoint
    host_req_ready  input     -27.2     8    333.1     23.4  host_req_ready               u_host_if.request_line_address[4]$_SDFFE_PP0P_/D
    host_req_addr   output     23.5     5    419.3     10.8  u_host_if.request_line_address[50]$_SDFFE_PP0P_/QN host_req_addr[56]

and in ``1_3_grade.rpt``::

    group           dir       slack cells  cell ps  wire ps  startpoint                   endpoint
    host_req_ready  input     121.1    11    197.7     17.7  host_req_ready               u_host_if.request_line_address[46]$_SDFFE_PP0P_/D
    host_req_addr   output    176.2     4    272.4     12.8  u_host_if.request_line_address[33]$_SDFFE_PP0P_/QN host_req_addr[39]

Only setup at SS in the functional mode was timed. Hold, the other corners
and the shift mode of these paths were not examined.
