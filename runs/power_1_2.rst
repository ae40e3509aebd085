==========================================
Hold cells, insertion delay and power, 1.1
==========================================

1. Hold cells of 1.1
====================

Release 1.1 kept no list of its hold cells. ``make hold_cells_1_1``
(``flow/1_2/checks.mk``, run 26) derives the lists from the 1.0 stage
databases in ``build/layout``, because change 1.1 added no hold cell. The
hold cells of a stage are its new instances named hold<N> against the DEF of
the stage before. Every stage's count equals the hold buffers that its log
reports, and the other new instances of the clock tree stage are tree
buffers, rebuffers and slew buffers. The ECO stage names its cells hold<N>
as well, and no hold cell was removed by a later stage::

   stage       database     new cells  hold cells  in the log  hold gone  other new cells by name
   cts         3_cts             1572         757         757          0  clkbuf 32, clkbuf_leaf 162, load_slew 4, rebuffer 617
   route       5_route          44590         451         451          0  none
   eco         6_eco             2971         997         997          0  none

The counts of the earlier records (815 at the tree and 686 at route) are
those of run 7 in the record of the clock trees and route (section 3),
taken before the scan input delay cells and the 20 ps margin. The release
has 2,205 hold cells, not 2,498.

The following table gives the hold cells of 1.1 by type and stage, with
each cell's master in the final DEF of 1.1 and its size from the cell LEFs.

===================  =====  =====  =====  =====  =====  =====  =====  ======
Cell type            cts           route         eco           All stages
-------------------  ------------  ------------  ------------  -------------
\                    Cells  um2    Cells  um2    Cells  um2    Cells  um2
===================  =====  =====  =====  =====  =====  =====  =====  ======
BUFx2_ASAP7_75t_R    370    26.97  307    22.38  991    72.24  1,668  121.60
BUFx4_ASAP7_75t_R    387    39.50  144    14.70  6      0.61   537    54.81
Total                757    66.47  451    37.08  997    72.86  2,205  176.40
===================  =====  =====  =====  =====  =====  =====  =====  ======

The hold cells take 176.40 um2, 3.8% of the 4,615.08 um2 of cell area that
sign-off gives for 1.1 (run 21), and about twice the 80 um2 bound of 1.2.
At insertion the area was 172.09 um2, and later repair sized 148 of the
cells up from BUFx2 to BUFx4. No delay cell appears, since the HB cells were
barred in every stage of 1.0.

The target holds the 1.1 table to 176.5 um2, so that any change in the
derivation shows. ``make hold_cells_1_2`` reads the lists that the 1.2
stages write (``hold_cells_cts.txt``, ``hold_cells_route.txt`` and
``hold_cells_post_route.txt``, with ``CHECKS_STAGES_1_2`` extended by ``eco``
when that stage is run) and the final DEF of 1.2, and fails above 80 um2. A
listed cell missing from the DEF is counted as removed. A missing list, a
list in the folder that is not among the stages given, an empty COMPONENTS
section and a master unknown to the cell LEFs are failures.

2. Insertion delay and crossing skew
====================================

``scripts/insertion_delay.py`` reads sections 1 and 2 of two crossing
reports at each of SS and FF. It fails when the mean insertion delay of any
of clk_core, clk_half, clk_quarter and clk_ring moves by more than 5 ps, and
when the skew of a crossing moves by more than that crossing's slack, the
hold slack at FF and the setup slack at SS. The skew change is the larger
shift of the two ends of the skew range, and the slack is the lower of the
two reports. A missing section, clock or direction fails.

The 1.2 reports do not exist yet, so ``make insertion_cases`` compares 1.1
with itself (it passes with no change) and then with four damaged reports.
The budgets that 1.2 will meet are those of 1.1, given in the following
table.

=========================  ==================  ==================
Crossing                   Hold slack at FF    Setup slack at SS
=========================  ==================  ==================
clk_core to clk_half       54.9 ps             136.4 ps
clk_half to clk_core       62.1 ps             302.2 ps
clk_core to clk_quarter    121.8 ps            733.7 ps
clk_quarter to clk_core    67.5 ps             438.1 ps
=========================  ==================  ==================

3. Power of 1.1
===============

``make power_breakdown_1_1`` splits the workload power of the 1.1 sign-off
(run 21, TT, mode func) by instance into groups. The clock network is the
tree buffers (clkbuf) and the three clock gates, sequential cells are the
flip-flops, and hold cells are those of the lists in section 1. The
following table gives the result of run 26.

======================  =======  ===========  ============  ==========  ==========
Group                   Cells    Internal mW  Switching mW  Leakage mW  Total mW
======================  =======  ===========  ============  ==========  ==========
Clock network           197      0.669        1.143         0.000       1.812
Sequential              4,646    3.472        0.042         0.001       3.516
Combinational           27,055   0.614        1.883         0.005       2.501
Hold cells              2,205    0.095        0.025         0.000       0.120
Fill, taps, decaps      47,069   0.000        0.000         0.000       0.000
Macros, Liberty views   8        17.285       0.356         1.031       18.672
Macros, stated power    8        \-           \-            \-          17.000
Total                   81,180   22.135       3.448         1.037       43.620
======================  =======  ===========  ============  ==========  ==========

The instance table sums to 26.620 mW. Sign-off adds to each macro the power
that its limits state beside the Liberty view (2.5 mW for each of the five
fakeram_256x128, 1.5 mW for each of the two fakeram_256x64 and for the
fakeram7_128x64), 17.000 mW in all, so macro_power_mw is 18.672 + 17.000 =
35.672 mW and power_mw 43.620 mW. The groups reproduce every figure of the
report to better than 0.5 uW: clock_power_mw 1.812, sequential_power_mw
3.516, combinational_power_mw 2.621 (combinational, hold cells and fill
together), internal, switching and leakage. Nearly all leakage is in the
macros (1.031 of 1.037 mW).

The 43.45 mW goal of 1.2 asks for 0.17 mW less than 1.1. The hold cells of
1.1 draw 0.120 mW, so removing every one of them does not reach the goal by
itself. The rest has to come from the 7.95 mW of the other standard cells
(clock network, flip-flops and logic), because the macro share is fixed.

4. Damaged cases
================

Each target below ran in run 26 and rejected every case.

``make hold_cells_cases`` (1.5 s), with the cases in
``tests/cases/hold_cells``::

   rejected as expected: tests/cases/hold_cells/components_empty (FAIL the COMPONENTS section of tests/cases/hold_cells/components_empty/kajaani_txp.def is empty)
   rejected as expected: tests/cases/hold_cells/large_buffers (FAIL 96.18 um2 of hold cells, above the bound of 80.00 um2)
   rejected as expected: tests/cases/hold_cells/list_missing (FAIL missing hold-cell list: [Errno 2] No such file or directory: 'tests/cases/hold_cells/list_missing/hold_cells_post_route.txt')
   rejected as expected: tests/cases/hold_cells/macro_listed (FAIL u_sched0.u_macro of stage route has master fakeram_256x64, unknown to the cell LEFs)

The large_buffers case lists the 693 buffers of BUFx4 and up in the final
DEF of 1.1 that are neither hold cells nor tree buffers.

``make insertion_cases`` (0.3 s), with the reports in
``tests/cases/insertion``::

   passed as expected: 1.1 against itself
   rejected as expected: tests/cases/insertion/crossings_missing_SS.rpt (FAIL tests/cases/insertion/crossings_missing_SS.rpt has no section "2. Crossings between clk_core and the divided clocks")
   rejected as expected: tests/cases/insertion/half_mean_6ps_FF.rpt (FAIL clk_half mean moved +6.0 ps at FF, bound 5.0 ps)
   rejected as expected: tests/cases/insertion/half_skew_past_hold_FF.rpt (FAIL clk_core to clk_half skew moved 57.1 ps at FF, above its hold slack of 54.9 ps)
   rejected as expected: tests/cases/insertion/ring_missing_SS.rpt (FAIL clk_ring at SS is missing from tests/cases/insertion/ring_missing_SS.rpt)

``make power_breakdown_cases`` (2.2 s) damages copies of the 1.1 inputs
under ``build``::

   rejected as expected: gates_dropped (FAIL the groups give 1.8064 mW for clock_power_mw, the report 1.8119 mW)
   rejected as expected: root_listed (FAIL hold cell clkbuf_0_clk_core (BUFx16f_ASAP7_75t_R) falls in the group clock network)

The targets of 1.2 (``hold_cells_1_2``, ``insertion_1_2`` and
``power_breakdown_1_2``) were run once without a 1.2 build and each failed
on its missing input.

5. Notes and what stays unchecked
=================================

None of the checks has been run on a 1.2 build, and no layout or sign-off
tool ran in run 26. The scripts read the outputs of runs 21 and 22 alone.

The 1.1 lists rest on the name hold<N> and on the resizer's count in each
stage log. A hold cell that a later stage renamed, or one inserted by a
command that reports no count, would be missed. The table gives each cell
the master of the final DEF, so a hold cell sized up by a later stage is
charged to the stage that inserted it.

The insertion check takes the means and skew ranges of the crossing reports,
which are the flow's timing of the final views and not sign-off's. It sees
a pair whose skew moves within the range of the others only when an end of
the range moves.

The power groups follow cell names and masters (clkbuf, ICG, DFF and SDF
cells, fakeram), so a clock cell named otherwise would fall among the
logic. The match with the report's clock and sequential figures would then
fail, which is why the check requires it. The stated macro power is read
from the sign-off limits that the configurations of 1.0 and 1.1 both
include.
