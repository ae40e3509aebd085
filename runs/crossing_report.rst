==========================================
Crossing-path timing and skew at SS and FF
==========================================

1. Report
=========

Chip integration receives the crossing-path timing and skew of the block at
SS and at FF. ``make crossing_report`` writes them as
``build/handoff/kajaani_txp_crossings_SS.rpt`` and ``_FF.rpt``, from the
hand-off layout and SPEF, with one corner's libraries in each session. Each
file holds three tables:

1. Insertion delay and skew within each of the four clocks, judged against
   350 ps for clk_core, 420 ps for the divided clocks and 80 ps of skew.
2. The four directions between clk_core and the divided clocks. Each gives
   the number of register pairs, the worst setup and hold slack and the
   range of capture less launch clock arrival over every pair, judged
   against 80 ps either way.
3. Each set_max_delay between clk_core and clk_ring and on the two reset
   inputs, with its endpoints, worst delay, bound and slack.

The slacks are listed for integration and are judged by sign-off. A
direction that the RTL holds and the report does not find fails, as does a
bound without paths, a sink outside the four clock branches or a path
report that the script cannot read.

2. Cause
========

The clock report took the skew from the 16 worst setup paths into each
endpoint. A crossing endpoint fed mostly from its own clock then showed few
or no crossing paths, and a direction with none passed as "none found". The
ring crossings and the slacks were not reported at all.

3. Fix
======

The report now times the worst path into every endpoint of the capture
clock from the launch clock's registers and macros. Each launch register of
that clock in the endpoint's fan-in, traced through enabled arcs only, forms
a pair with the endpoint's register. Every pair enters the skew range. The
expected directions are listed in the script, all four core and divided
directions and both ring directions.

4. Results
==========

The report was run on the routed layout of commit 59119ad, rebuilt with
``make final handoff THREADS=8``. Each corner took about 4 s. Both corners
pass. The following lines are taken from the SS report.

::

   direction                  pairs  setup_ps   hold_ps skew_min_ps skew_max_ps  verdict
   clk_core to clk_half        7156     136.2     130.8       -12.7         9.3  PASS
   clk_half to clk_core        1232     317.7     166.6        -4.0        12.7  PASS
   clk_core to clk_quarter        1     750.4     249.2        18.9        18.9  PASS
   clk_quarter to clk_core      466     448.7     162.9       -20.5        -3.4  PASS

   bound              direction                    endpoints  delay_ps  bound_ps  slack_ps
   request            clk_ring to clk_core                 1     143.3    1250.0    1064.5
   access_hold        clk_ring to clk_core                25     213.7    1250.0    1004.8
   acknowledge        clk_core to clk_ring                 1     137.1    1250.0    1069.0
   read_hold          clk_core to clk_ring                16     194.2    1250.0    1018.7
   core_reset_state   clk_core to clk_ring                 1     390.3    1250.0     809.1
   rst_core_n         input to clk_core, clk_half          6      94.5    1250.0    1179.4
   rst_ring_n         input to clk_ring                    2      33.3    1250.0    1244.1

The following lines are taken from the FF report.

::

   direction                  pairs  setup_ps   hold_ps skew_min_ps skew_max_ps  verdict
   clk_core to clk_half        7156     507.5      55.1       -16.5         2.9  PASS
   clk_half to clk_core        1232     763.1      65.7        -2.5        17.2  PASS
   clk_core to clk_quarter        1     988.9     114.1        11.3        11.3  PASS
   clk_quarter to clk_core      466     850.0      68.4       -10.4         2.7  PASS

   bound              direction                    endpoints  delay_ps  bound_ps  slack_ps
   request            clk_ring to clk_core                 1      65.7    1250.0    1164.5
   access_hold        clk_ring to clk_core                25      97.3    1250.0    1136.1
   acknowledge        clk_core to clk_ring                 1      62.6    1250.0    1167.0
   read_hold          clk_core to clk_ring                16      88.8    1250.0    1143.3
   core_reset_state   clk_core to clk_ring                 1     187.4    1250.0    1038.8
   rst_core_n         input to clk_core, clk_half          6      48.1    1250.0    1216.1
   rst_ring_n         input to clk_ring                    2      16.5    1250.0    1245.8

The insertion delay table is unchanged. At SS clk_core reaches 312.5 ps
with 32.2 ps of skew, and the divided clocks reach 316.6 ps at most.

The following table compares the crossing skew of the old report, over the
16 worst paths an endpoint, with the new one over every pair, on the same
layout.

=======================  ======  ==============  =============  ==============
Direction                Corner  Old paths       Old skew ps    New skew ps
=======================  ======  ==============  =============  ==============
clk_core to clk_half     SS      22,215          -9.7 to 9.3    -12.7 to 9.3
clk_half to clk_core     SS      73              -3.9 to 3.5    -4.0 to 12.7
clk_core to clk_quarter  SS      2               18.9           18.9
clk_quarter to clk_core  SS      677             -20.4 to -3.4  -20.5 to -3.4
clk_core to clk_half     FF      22,230          -11.0 to 2.9   -16.5 to 2.9
clk_half to clk_core     FF      55              2.9 to 4.8     -2.5 to 17.2
clk_core to clk_quarter  FF      2               11.3           11.3
clk_quarter to clk_core  FF      708             -10.4 to 2.7   -10.4 to 2.7
=======================  ======  ==============  =============  ==============

The widest change is clk_half to clk_core. Its 1,232 pairs end mostly in
the slot arbiter, whose worst paths start at clk_core registers, so the old
report found only 73 crossing paths there. The largest skew is now 20.5 ps at SS and
17.2 ps at FF, well inside 80 ps.

5. Damaged cases
================

``make crossing_cases`` runs the report at SS with each case of
``tests/cases/crossing`` sourced after the constraints, and requires it to
fail. All three were rejected::

   rejected as expected: tests/cases/crossing/half_cut.tcl (FAIL clk_core to clk_half: no register pair found)
   rejected as expected: tests/cases/crossing/half_gate_late.tcl (FAIL clk_core to clk_half skew 89.8 to 111.9 ps beyond 80)
   rejected as expected: tests/cases/crossing/read_hold_cut.tcl (FAIL read_hold: 0 paths, 0 under a set_max_delay)

In half_gate_late the clk_half gate's delay is set to 130 ps. clk_half then
reaches 409.4 ps, still under its 420 ps, and both half directions fail on
skew (89.8 to 111.9 ps and -106.6 to -89.9 ps). half_cut declares every
clk_core to clk_half path false, which leaves that direction without a pair.
read_hold_cut does the same to the read data bound.

6. Limits and what stays unchecked
==================================

The pairs come from the structural fan-in of each timed endpoint, so an
exception between single registers would not remove a pair. The
constraints hold none between clk_core and the divided clocks. Six
clk_core to clk_half endpoints are scan inputs, which the functional mode
still times, and their pairs are counted. Clock arrival is taken midway
between early and late arrival, without pessimism removal. Both corners
read the same SPEF, because the kit has one extraction model.

The report does not check that every clk_ring crossing is under a bound,
which is left to sign-off's crossings check. TT is not reported. The cases
run at SS only. ``make handoff`` does not yet build the reports, and
``crossing_cases`` is not among the ci steps. Sign-off was not run again on
this commit.
