=====================================
Metal-only ECO of 1.6 (runs 81 and on)
=====================================

1. Runs
=======

Release 1.6 changes the routed database of 1.5 in metal alone, on the spare
gates that 1.5 carries (specification, section 18). Every run is on 8
threads unless noted. The following table gives the runs.

=====  ==========================================  ==================================================  ============================
Run    Change                                      Result                                              Verdict
=====  ==========================================  ==================================================  ============================
81     build of 1.5 in a fresh clone of 23fd769    final and hand-off views of 1.5 in 137 s; DEF,      the start of every ECO run
       (``make final_1_5 spare_list_1_5            netlist and undated SPEF equal to the development
       handoff_1_5``)                              build byte for byte
82     ECO plan at SS and FF (``make               points found, perform loads proved by their cones,  plan of section 3, written
       eco_plan_1_6``)                             four spares chosen, budget of section 3             before the first ECO run
83     ECO stage on the build of run 81 (``make    4 spares wired, 4 loads moved, 16 nets routed       the database of 1.6
       eco_1_6``)                                  again, 0 router violations, 0 of 72,851 cells
                                                   changed, worst +30.6 ps setup and +30.1 ps hold at
                                                   SS (layout session), 25 s
84     groups of the stage on 1.5 and 1.6 in both  36 group slacks of 1.6 at or above zero (section    pass
       modes at SS, TT and FF (``make              4), case at 0.70 ns rejected
       eco_timing_1_6``)
85     equivalence of the netlist of run 83 with   EQUIVALENT (exit 0); the netlist of 1.5 against     pass
       the RTL of 1.6                              the RTL of 1.6 NOT-EQUIVALENT (exit 1)
86     own checks of 1.6 on the views of run 83    every check passed and every damaged case was       superseded by run 89
                                                   rejected, except the power and IR checks, which
                                                   need the sign-off of 1.6
87     sign-off of run 83, physical checks         electrical FAIL: 360.5 ps slew at the AO21 of       the ID decode moved
       (``--only`` without the bench)              g05_07 (A1, A2), limit 320 ps; power and IR could
                                                   not run (bench of 1.6 not yet in place); the other
                                                   14 checks PASS
88     ECO plan with the output wire of a spare    NOR2 of the ID decode in g05_07 beside its AO21     plan of run 89
       weighted four times                         (1.19 um); no slew or load violation with
                                                   placement estimates
89     ECO stage again                             4 spares, 15 nets routed again, 0 router            the database of 1.6
                                                   violations, 0 of 72,851 cells changed, 0 slew and
                                                   0 load violations, ECO PASS
90     electrical, slack and frozen on run 89;     electrical 13 of 13, slack 42 of 42, frozen 5 of    pass
       groups in both modes (``make                5; 36 group slacks of 1.6 at or above zero; metal
       eco_timing_1_6``), metal check              check and its 7 cases, the stage's 2 cases as
                                                   expected
91     equivalence of the netlist of run 89 with   EQUIVALENT (exit 0)                                 pass
       the RTL of 1.6
92     own checks of 1.6 on the views of run 89    32 targets passed, every damaged case rejected      pass
       (``CHECKS_1_6`` less power, IR, equivalence
       and function)
93     ``make bench_1_6`` (16 lanes)               15 of 15 runs pass, 0 displaced revisits            pass
94     ``make bench_8_1_6`` (8 lanes)              15 of 15 runs pass, 4.000 cycles per line, 7        pass
                                                   polls in 16 slots
95     ``make displaced_1_6``: the bench of 1.6    every run of the new cases and the fetch run fails  pass
       on the RTL of 1.5 at 16 and 8 lanes         on 1.5 with displaced revisits (section 6)
96     ``make ci_1_6``                             passes on 1.6, rejected as expected on 1.5          pass
97     sign-off's bench, coverage and mutants of   PASS; 99.692% and 98.502%; 29 of 30 and 19 of 20;   pass
       1.6, then ``make mutants_1_6`` and its      every mutant that 1.5 caught is caught, the same
       case                                        survivors
98     ``make synth_1_6``                          28,612 cells, 4,646 registers, as 1.4 and 1.5       the sign-off's netlist of
                                                                                                       the RTL
99     sign-off of run 89 (without ``--record``)   29 checks PASS, record not yet possible (no row     pass but record
                                                   of 1.6 in signoff.csv)
100    ``make equiv_1_6 equiv_cases_1_6``          EQUIVALENT; the netlist of 1.5 rejected (exit 1)    pass
101    power and IR checks, mutant comparison,     38.11 mW by group, the macros as in 1.5; 3.52 GB    pass; free-space check set
       disk share of the folders of 1.6            for the folders of 1.6                              to 24.5 GB
=====  ==========================================  ==================================================  ============================

2. Points of the change
=======================

The change is wired into the netlist that synthesis wrote for 1.4 and the
layout of 1.5 kept, so the stage finds its points by the register
instances and pins of the configuration unit, the host interface and the
clock unit, and by synthesized nets where no register pin will do. It runs
only on a 1.5 build whose hashes equal those of run 81, so that a net
numbered by synthesis is the same net in every build. Each point is checked
by its driver (instance, pin and cell) and by the loads that the change
moves, and a point that is missing or driven otherwise stops the stage with
a line that names it. The following table gives the points (run 82).

==================  ========  ===========================================  =====================================
Point               Net       Driver                                       Use
==================  ========  ===========================================  =====================================
sweep_busy_n        _04284_   u_cfg.sweep_busy register, QN, SDFHx3        input of the inverter below
sweep_busy          _05500_   _29215_, INVx5                               perform load _35511_/A, spare input
sweep_busy_copy     net638    load_slew638, BUFx4                          perform load _49424_/C2
phase_n             _04188_   u_clkrst.phase[0] register, QN, SDFHx1       spare input (~half_edge_next)
config_valid_n      _04359_   u_cfg.config_valid register, QN, SDFHx1      spare input
revisit_clear       _11827_   _35478_, AO221x1                             spare input (~revisit_due)
hold_open           _11828_   _35479_, AO32x1                              load _35481_/A moved
ready_gate          _11830_   _35481_, AND3x1                              feeds the completion_ready register
ready_next          _29029_   _52677_, OA21x2                              D of the completion_ready register
load_n              _12256_   _35907_, OR3x1                               spare input (~load of the read hold)
address_id_n        _12253_   _35904_, NAND2x1                             spare input (~address is ID)
read_hold_1_next    _12269_   _35920_, AO32x1                              D of read_hold[1], moved to a spare
==================  ========  ===========================================  =====================================

The perform term goes on the two loads of sweep_busy whose cones reach
only registers that perform feeds. The stage traces the cone of every load
of the three sweep_busy nets to the registers and stops if a changed load
reaches any other register, or if a kept load reaches one that perform
feeds. In run 82 _35511_/A reaches the 18 perform registers of the unit
(state, config_valid, read_hold and the rest) and nothing else, and
_49424_/C2 reaches only the state register. The other 43 loads reach the
sweep counter, the schedule and pending macros, the poll scheduler, the hint
buffer and completion_ready, and none reaches a perform register. The state
bits and request_synced are not touched, so the capture and the abandoned
access keep their logic.

3. Spares and budget
====================

Each gate is taken from the group that needs the least wire to the drivers
of its inputs and to the loads that its output reaches, and every gate
named below was unused in 1.5. The following table gives the plan of run 82
(distances in um, Manhattan, from cell centres).

========  =====================  ============  =======  ============  ========  =====================================
Role      Spare                  Cell          Group    To the cone   Wire      Function
========  =====================  ============  =======  ============  ========  =====================================
perform   spare_g03_05_andor_1   AO21x1        g03_05   8.76          100.52    sweep_busy | ~phase[0]
lift      spare_g03_05_mux_1     AO22x1        g03_05   8.45          28.70     hold_open & (~config_valid | ~revisit_due)
id_read   spare_g03_06_nor2_1    NOR2xp33      g03_06   41.55         81.41     load & address is ID
id_bit    spare_g05_07_andor_1   AO21x1        g05_07   9.69          19.74     read_hold[1] next | id_read
========  =====================  ============  =======  ============  ========  =====================================

The perform gate's wire is long only because sweep_busy is driven from
the inverter by the sweep counter (36.8, 140.7). sweep_busy is low from
the 257th cycle after reset, so that wire carries no timed change in
operation. The phase branch is 5.16 um long, from the phase net's pin at
u_cfg.swap_waiting/SI to the perform spare. The phase register stands at
(65.9, 97.2) in the 1.5 database and the two perform loads at (78.0, 97.5)
and (77.6, 96.7), about 12 um apart, not the hundred or more that the
plan's review assumed from the earlier floorplans, so no spare buffer is
needed to isolate the branch. The phase net's other loads (the clock-gate
enables, slot grants and the hint count) see one more input pin and about
5 um more wire.

The plan times the edited netlist with placement estimates on every net,
before and after the edit, so that the change of each group is the budget
of the new gates and wires. The following table gives the worst paths
through each spare (run 82, ps).

========  ============  ===========
Spare     Setup at SS   Hold at FF
========  ============  ===========
perform   234.3         103.2
lift      561.5         81.6
id_read   435.4         170.4
id_bit    313.8         88.9
========  ============  ===========

The following table gives the groups of endpoints that the change reaches,
the clock-gate enables and the slot grants, before and after the edit (run
82, placement estimates, ps).

==================  ===========  ===========  ==========  ==========
Group               Setup SS     after        Hold FF     after
==================  ===========  ===========  ==========  ==========
perform registers   119.7        119.7        40.0        40.0
read_hold[1]        379.1        313.8        62.3        88.9
completion_ready    622.9        561.5        71.9        72.0
clock-gate enables  276.8        276.7        201.9       201.9
slot grants         249.1        249.1        43.2        43.2
==================  ===========  ===========  ==========  ==========

The budget is met with more than 80 ps of setup and hold on every new
path, so the first ECO run routes the plan as it stands.

4. ECO runs
===========

Run 83 routed the plan of section 3 as it stood. The stage lifted the
dont_touch of each spare and of its group's tie net for the edit only,
moved the four loads, destroyed the wiring of the nets that gained or lost
a pin, and routed those nets alone with the incremental global route and
the detailed router. It passed with 16 nets routed again and no router
violation, but the sign-off's electrical check of run 87 failed on the ID
decode.

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst spare_g05_07_andor_1/A2 0.3608 ns (at most 0.32),
     spare_g05_07_andor_1/A1 0.3608 ns (at most 0.32)

The NOR2xp33 of g03_06, the weakest gate of a group, drove 51 um of wire to
the AO21 of g05_07, because the choice of group gave its output wire the
same weight as its inputs. A spare is always the weakest driver on the nets
that it joins, so its output wire now counts four times, a gate that feeds
another new gate is placed after it and by it, and the stage checks slew
and load against the library limits after extraction. The NOR2 moves into
g05_07, 1.19 um from its AO21, and the long wires go to its inputs, which
the OR3x1 of the read load and the NAND2x1 of the address decode drive. No
spare buffer and no longer route was needed. Run 89 made the database of
1.6. The following lines are from the record of the stage.

.. code-block:: text

   spares, distances in um
     role      instance                 cell                   group    to cone farthest     wire
     perform   spare_g03_05_andor_1     AO21x1_ASAP7_75t_R     g03_05      8.76    75.90   100.52
     lift      spare_g03_05_mux_1       AO22x1_ASAP7_75t_R     g03_05      8.45     9.04    28.70
     id_bit    spare_g05_07_andor_1     AO21x1_ASAP7_75t_R     g05_07      9.69    10.04    19.74
     id_read   spare_g05_07_nor2_1      NOR2xp33_ASAP7_75t_R   g05_07      1.19    69.82   116.53
   loads moved
     _35511_/A                          from _05500_      to eco_perform_block
     _49424_/C2                         from net638       to eco_perform_block
     _35481_/A                          from _11828_      to eco_hold_lift
     u_cfg.read_hold[1]$_DFFE_PP_/D     from _12269_      to eco_read_hold_1
   nets rerouted 15: _04188_ _04359_ _05500_ _11827_ _11828_ _12253_ _12256_ _12269_ eco_hold_lift
     eco_id_read eco_perform_block eco_read_hold_1 net638 spare_g03_05_low spare_g05_07_low
   router violations 0
   cells changed 0 of 72851
   phase branch  5.16 um from u_cfg.swap_waiting$_SDFFE_PP0P_/SI to the perform spare, phase net 18.08 um
     routed, was 12.26 um
   slew violations 0, capacitance violations 0

The metal check (``make metal_check_1_6``, the check of the 1.4 rehearsal)
finds every cell of the routed 1.5 DEF, fill included, in the DEF of 1.6
with its master, place and orientation. Its seven damaged DEFs are
rejected or passed as they should be. The stage's own two cases (``make
eco_cases_1_6``) stop it with the lines below, before any edit.

.. code-block:: text

   ECO FAIL point config_valid_n: register u_cfg.config_valid$_SDFFE_PP0P_ is not in the netlist
   ECO FAIL point revisit_clear: net _11827_ is driven by _35477_/Y/INVx2_ASAP7_75t_R, not by
     _35478_/Y/AO221x1_ASAP7_75t_R

The following table gives the worst paths through each spare after the
route, with the extracted parasitics of the stage (SS, ps), beside the
budget of the plan that each run routed.

========  ===========  =================  ===========  =================
Spare     Setup plan   Setup, run 89      Hold plan    Hold, run 89
========  ===========  =================  ===========  =================
perform   234.3        276.2              237.6        233.8
lift      561.5        588.8              195.0        189.3
id_bit    315.1        380.8              199.2        194.5
id_read   598.8        629.7              280.6        254.7
========  ===========  =================  ===========  =================

Run 90 timed the stage's groups on the database of 1.5 and on that of 1.6,
each with its own extracted parasitics, in the functional and scan shift
modes at SS, TT and FF (``make eco_timing_1_6``). No slack of 1.6 is below
zero. The following table gives the functional mode (ps). The shift mode
differs only in its setup figures, which are those of a 10 ns shift clock.

==================  ======  =================  =================  ===============  ===============
Group               Corner  Setup 1.5          Setup 1.6          Hold 1.5         Hold 1.6
==================  ======  =================  =================  ===============  ===============
perform registers   SS      145.6              144.2              99.6             99.6
read_hold[1]        SS      442.9              380.8              141.2            194.5
completion_ready    SS      646.3              588.8              155.3            155.4
clock-gate enables  SS      304.0              303.8              399.3            399.8
slot grants         SS      228.5              228.3              102.7            102.7
whole design        SS      30.6               30.6               30.5             30.1
perform registers   FF      695.1              695.0              39.7             39.7
read_hold[1]        FF      850.9              823.9              59.3             86.8
completion_ready    FF      921.9              893.6              69.8             70.0
clock-gate enables  FF      741.4              741.3              194.0            194.2
slot grants         FF      732.0              731.8              42.3             42.3
whole design        FF      452.3              452.3              5.2              5.2
==================  ======  =================  =================  ===============  ===============

No hold or setup miss needed a repair. With clk_core at 0.70 ns the same
check fails ("ECO TIMING FAIL: 8 problems, first: perform registers setup
slack -404.7 ps at func SS").

5. Equivalence
==============

Runs 85 and 91 proved the netlists of runs 83 and 89, spare cells
included, equal to the RTL of 1.6 at 16 lanes with the equivalence checker (EQUIVALENT, exit 0,
with the synthesis stages of 1.4 as hints, because both netlists carry the
register names that synthesis gave the RTL of 1.4). The netlist of 1.5
against the same RTL is NOT-EQUIVALENT (exit 1), so the check sees the
change. At 8 lanes the testbench stands in, since the netlists are built
at 16.

6. Function
===========

Runs 93 to 97 ran the bench of 1.6 (``metal_eco/tb.patch``, test plan
section 15) on the RTL of 1.6 and, in run 95, on the RTL of 1.5 with the
model's ID set back to 0x7A01. The following table gives the displaced
revisits that each run counted. "Met" counts the trials in which
config_valid was high while the revisit was due.

===============================  ============  ======================  ===========  ===========
Run                              Lanes         Trials (met)            On 1.6       On 1.5
===============================  ============  ======================  ===========  ===========
config_revisit                   16 / 8        144 (118) / 144 (124)   0 / 0        119 / 118
config_revisit_random, seed 1    16 / 8        120 (55) / 120 (74)     0 / 0        56 / 69
config_revisit_random, seed 2    16 / 8        120 (42) / 120 (67)     0 / 0        51 / 61
fetch                            16 / 8        80 / 80                 0 / 0        20 / 4
===============================  ============  ======================  ===========  ===========

One or two trials in each run are not compared, where the ring node's take
falls on a clk_core edge and the synchronizer's sample is open. Every run
on the RTL of 1.5 fails its checks. The workload keeps 2.000 core cycles
per line and 15 polls in 16 slots at 16 lanes, 4.000 and 7 at 8 lanes.

7. Sign-off of the ECO database
===============================

Run 99 signed off the database of run 89 with every check of the
configuration of 1.6. Every check passed but the record, which needs the
row of 1.6 that only a run with ``--record`` writes (the release run). The
following lines are from its report.

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        8 of 8 items passed
   figures: bench_combined_polls_per_16_slots=15 bench_displaced_revisits=0 die_area_um2=20806
     cell_area_um2=4300.8 power_mw=38.105 setup_slack_ns=0.030636 hold_slack_ns=0.005196

The frozen check counts 0 cells added, moved, removed or resized and 15
nets rerouted against the routed DEF of 1.5, and 0 changes of the base
layers, ports, pins, pin order and outline. The worst setup path (+30.6 ps
at SS) and the worst hold path (+5.2 ps at FF) are those of 1.5, which the
change does not touch. The static IR drop is 0.888% on VDD and 0.903% on
VSS.
