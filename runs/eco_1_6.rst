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
