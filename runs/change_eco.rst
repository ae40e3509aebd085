========================================
Change 1.1 on the routed database of 1.0
========================================

1. Change
=========

Change 1.1 gives the completion_ready register of txp_host_if a new next
state, so that the hold of a due revisit or configuration on host_cpl_ready
is lifted in the slot whose edge grants it. The patched RTL is synthesized
in ``build/eco/synth``. The layout of 1.1 is the routed database of release
1.0 (``6_eco``) with the fan-in cone of every changed register replaced by
the cone of the new netlist. Nothing else of the layout is rebuilt.

2. Changed registers
====================

``make change_registers`` compares the synthesized netlists of 1.0 and 1.1
with registers paired by name and proves each of the 10,400 compare points
(4,649 stores, 164 outputs, 919 macro inputs). One point differs, and the
list of differences is complete::

   registers: 1 with a new next state: u_host_if.completion_ready$_SDFF_PP0_

The new output slot_hold_lift of txp_slot_arb is the constant 1 at
LANES = 16 and is swept by synthesis. No register is added or removed, so
the scan chains of 1.0 stay as they are.

3. Stage
========

``make change`` runs two layout sessions. ``flow/change_cone.tcl`` reads the
new netlist and writes the cone of each changed register, back to register
outputs, macro outputs and input ports, with each leaf named by instance and
pin. ``flow/change.tcl`` then reads ``6_eco`` and its SPEF at SS and FF,
and does the following:

* copies the cone cells under the prefix ``change`` and joins each leaf to
  the database by instance and pin (the synthesized DFFHQNx and the swapped
  SDFHx both drive QN), at the buffered copy of the signal that the
  released cone read where there is one,
* moves the data pin onto the new cone and removes, repeatedly, every gate
  whose outputs are no longer read (registers, macros, taps, fill and clock
  cells are never removed),
* places each new cell at the mean of its connections and legalizes with
  every other cell locked, then restores the old statuses,
* removes the wires of the changed nets only, ends the incremental global
  route, fills, and runs the detailed route,
* extracts, times both corners on the new SPEF and repairs only if an
  endpoint is below 0 ps of setup or the 20 ps hold margin.

It stops with ``CHANGE FAIL`` and writes no database on any setup or hold
violation at either corner, on any router violation, or when the router
stops. The record is ``build/change/7_change.rpt``. ``make final_1_1``
copies the DEF, netlist and SPEF to ``build/final_1_1`` and merges the GDS
as for 1.0.

4. Result
=========

The stage took 7.7 s on 8 threads, the register comparison 2.7 s and the
cone session about 1 s. The released cone of completion_ready holds 26 cells,
repair buffers among them, and the new cone holds 21 cells with 19 leaves,
all of them register outputs. Two leaves are joined behind the slow-net
buffers that repair of 1.0 had put on them (load_slew634 on the core reset
synchronizer and load_slew657). A first attempt joined every leaf at the
register pin itself, which put the new INVx8 on the x1 output of the core
reset synchronizer beside its two buffers, and the sign-off's shift setup at
SS fell from 813.9 ps to 754.4 ps. Joined behind the buffer, it is
802.4 ps. Of the old cone, four gates fed nothing
else and were removed: _53971_ (AND5x1), _53970_ (AO21x1), _53969_ (INVx1)
and rebuffer2830 (INVx1). The router had one M2 spacing marker in its first
pass and none from the third on. No endpoint needed repair.

The record at the end of ``7_change.rpt`` reads::

   cells in the released cone                     26
   cells in the new cones                         21
   leaves of the new cones                        19
   leaves joined behind a buffer                   2
   dead gates removed                              4
   cells added                                    21
   cells removed                                   4
   cells resized                                   0
   cells moved                                     0
   nets rerouted                                  46
   router violations                               0

   repair run                                   none

The following table gives the slack of the flow's own timing before and
after the change, on the extracted SPEF of each database.

=====================================  ==========  ==========
Slack, ps                              Before      After
=====================================  ==========  ==========
worst setup, SS                        136.23      136.42
worst hold, SS                         56.65       56.91
worst setup, FF                        362.69      362.67
worst hold, FF                         21.86       21.86
completion_ready data pin, setup SS    673.73      753.72
completion_ready data pin, hold SS     132.77      132.01
completion_ready data pin, setup FF    953.20      997.23
completion_ready data pin, hold FF     54.78       55.71
endpoints below 0 ps setup             0           0
endpoints below 20 ps hold             0           0
=====================================  ==========  ==========

Cell area rose from 13,484 um2 to 13,486 um2. Fill was removed and placed
again with the same cell list, and only the fill around the new and removed
cells changed.

5. Sign-off
===========

Both parts of the sign-off ran on ``build/final_1_1`` with
``signoff/kajaani_txp_1_1.toml``. ``--only frozen,equiv,rtl,structure,crossings
-j 8 --out build/signoff_change`` took 1.5 minutes and ended::

   PASS  structure    7 of 7 items passed
   PASS  crossings    5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 4 changes
   PASS  rtl          6 of 6 items passed

Without an except list, frozen placement failed on exactly the four removed
gates (``4 changes: _53969_ (removed), _53970_ (removed), _53971_
(removed), rebuffer2830 (removed)``). They are listed under ``except`` in the
[frozen] table with their reason. The following table gives the figures of
the frozen check.

=================  =====
Figure             Value
=================  =====
cells_added        21
cells_removed      4
cells_resized      0
cells_moved        0
nets_rerouted      50
=================  =====

The sign-off counts the four nets of the removed gates as rerouted. The
stage's 46 are the 21 new nets, the 19 leaf nets and the 6 input nets of
the removed gates. A comparison of the two DEFs found no other net with
changed wiring. Ports, pins, pin order, outline and clock tree are
unchanged.

``--only slack,electrical,clocks -j 8 --out build/signoff_change_timing``
took 6.5 minutes, and every item passed. The following table compares it
with release 1.0 (run 18).

==================================  ======================  ======================
Figure, ps                          1.0                     1.1
==================================  ======================  ======================
setup slack, func, SS / TT / FF     131.7 / 363.9 / 435.3   131.7 / 362.8 / 434.3
hold slack, SS / TT / FF            58.4 / 36.2 / 21.2      60.3 / 36.2 / 21.2
setup slack, shift, SS              813.9                   802.4
==================================  ======================  ======================

No pin is over its slew or capacitance limit, and every clock tree and port
skew item passed. The shift setup path runs from the core reset
synchronizer (u_clkrst.u_core_reset_sync.second_stage) to the first stage of
the ring node's synchronizer through load_slew634. It lost 11.5 ps because
the new INVx8 raises the load of that buffer from 25.3 fF to 30.8 fF (the
flow's own timing reads 809.1 and 797.9 ps).

6. Hand-off, equivalence, scan and reset state
==============================================

``make handoff_1_1`` writes the views of 1.1 in ``build/handoff_1_1`` from
``7_change`` and checks them: HANDOFF CHECK PASS, the DEF outline is the L,
and every view is within 2 ps of the flat block (0.60, 0.95 and 0.39 ps at
most at SS, TT and FF). The abstract is identical to that of 1.0
(``ABSTRACT PASS``). The crossing reports of 1.1 read::

   direction                  pairs  setup_ps   hold_ps skew_min_ps skew_max_ps  verdict
   clk_core to clk_half        7156     136.4     132.5       -12.6         9.2  PASS
   clk_half to clk_core        1232     302.2     164.9        -4.0        12.8  PASS
   clk_core to clk_quarter        1     733.7     263.8        18.9        18.9  PASS
   clk_quarter to clk_core      466     438.1     161.0       -20.3        -3.4  PASS
   CROSSING REPORT PASS at SS

   clk_core to clk_half        7156     507.6      54.9       -16.4         2.9  PASS
   clk_half to clk_core        1232     756.7      62.1        -2.0        17.2  PASS
   clk_core to clk_quarter        1     978.3     121.8        11.3        11.3  PASS
   clk_quarter to clk_core      466     845.7      67.5       -10.3         2.7  PASS
   CROSSING REPORT PASS at FF

The skew columns match those of 1.0 within 0.2 ps. The one clk_core to
clk_quarter pair lost 16.7 ps of setup at SS (750.4 to 733.7 ps) and keeps
more than half a period. Its path was not traced.

``make change_equiv`` proves the netlist of ``7_change``, scan outputs taken
off, equal to the patched RTL (``EQUIVALENT (exit 0)``, scan_en held at 0).
The netlist of 1.0 fails against the same RTL (``NOT-EQUIVALENT``, first at
host_cpl_ready), as it must.

``make change_scan`` flushes every chain of the 1.1 netlist with the chain
list of 1.0 (``SCAN CHECK PASS: 16 chains, 4638 flip-flops, 684 shift
cycles``) and runs the nine damaged scan cases on it (9 passed).

``make change_four_state`` runs the four-state reset check on the 1.1
netlist with the kit's cell models (``FOUR-STATE PASS``). A copy with the
output buffer of host_cpl_ready cut off its port fails with 1,365 cycles of
an unknown control output.

7. Failure cases and repeatability
==================================

``make change_cases`` runs the stage on the three cases of
``tests/cases/change``, and each stops it (24 s for all three)::

   CHANGE FAIL: setup slack -476.97 ps at SS
   CHANGE FAIL: setup slack -238.52 ps at FF
   rejected as expected: tests/cases/change/ready_bound_10ps.tcl
   CHANGE FAIL: hold slack -768.46 ps at SS
   CHANGE FAIL: hold slack -1140.59 ps at FF
   rejected as expected: tests/cases/change/ready_hold_1500ps.tcl
   CHANGE FAIL: 6 router violations, listed in 7_change_drc.rpt
   rejected as expected: tests/cases/change/stripe_on_ready_pin.tcl

The two bounds go through the repair branch, which is the only run of it.
Setup repair could not meet the 10 ps bound. Hold repair inserted 511
buffers on the bounded path and left it failing. The register comparison
stopped on a copy of the 1.1 netlist with the AND2 that drives
host_cpl_ready made an OR2, since that difference is at an output and not
at a register.

A second run of the stage at 8 threads wrote identical files. The
following table gives their SHA-256 prefixes.

=================  ================
File               SHA-256
=================  ================
``7_change.def``   41afc89324d8
``7_change.odb``   b3f5259f6dbc
``7_change.v``     5ce9851d1a01
``7_change.spef``  7be280dbee40
=================  ================

8. Open items
=============

* The bench, its combined-load goal (at least 15 polls in 16 slots), gate
  simulation, routing, antenna, DRC, LVS, power and IR checks of the sign-off
  were not run on 1.1 here.
* Hold repair also pads endpoints that meet the margin narrowly (606 in the
  10 ps case). Repair runs only when an endpoint misses, so the change itself
  added none.
* The router never stopped on a pin without an access point (DRT-1231). If
  it does, the stage ends with ``CHANGE FAIL`` and does not retry.
* The cone is copied at the sizes of synthesis. The INVx8 of the reset
  drives 309 loads in the synthesized netlist and one in the copy, and it
  costs the shift path above 11.5 ps. A smaller cell, or the inverted reset
  that the database already has, would return most of it.
* The names in the except list are gate names of the 1.0 database. A
  rebuild of 1.0 that renames them fails the frozen check until the list is
  written again from its failure.
