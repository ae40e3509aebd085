==============================
Layout of 1.4 (runs 50 to 64)
==============================

1. Runs
=======

Release 1.4 puts each index table in one fakeram7_256x256 and adds spare
cells, inside the abstract of 1.1 at 1.25 ns (specification, section 16).
Every run is on 8 threads unless its row says otherwise. Slacks marked
"flow" are the layout tool's at SS in the session of 1.4, the others are
sign-off's. The following table gives the runs.

=====  ==========================================  ==================================================  ============================
Run    Change                                      Result                                              Verdict
=====  ==========================================  ==================================================  ============================
50     first floorplan of six macros, no spares    flow setup +101.8 ps placed, +76.4 ps at global     frozen and electrical fail
                                                   route; 52 gcell edges one track over the adjusted
                                                   capacity at u_last's pin edge, all with free
                                                   tracks; 0 router violations
51     lane area (``make lane_area_1_4``)          txp_update 445.1 um2 (4,398 cells), one lane        figure
                                                   24.3 um2
52     function of 1.4                             model comparison, RTL equivalence with 1.1, bench   pass
                                                   at 8 lanes, bench, coverage and mutants
53     spares, host wire strip, input port         flow setup +10.1 ps (update loop to u_pend_act);    insertion delay fails
       buffers held in hold repair                 insertion delay 26 to 58 ps off 1.1
54     ring node region, buffers ahead of the      flow setup +67.3 ps; insertion delay up to 18.3 ps  insertion delay fails
       root and the quarter gate                   off
55     ring node region beside the pins, buffers   flow setup +47.6 ps; half and quarter within 5 ps,  insertion delay fails
       ahead of the half and quarter gates         clk_core -10.2 ps, clk_ring +10.2 ps (SS)
56     sign-off of run 55                          setup +47.7 ps, hold +2.7 ps (FF), 38.39 mW,        pass but record
                                                   4,321.0 um2; 43 hold cells of the trees gone at
                                                   global route
57     hold cells of the trees held at global      flow setup +23.6 ps; 177 + 2 hold cells, all in     6 threads
       route                                       the DEF
58     run 57 on 8 threads                         DEF and netlist equal to run 57 byte for byte;      spare check pass
                                                   worst register 19.01 um from a group
59     sign-off of run 58                          setup +23.7 ps, hold +4.6 ps (FF), 38.40 mW,        pass but record
                                                   4,318.9 um2, IR 0.96%
60     metal-only rehearsal on run 58              four spare gates, 9 nets rerouted, 0 cells          METAL PASS
                                                   changed
61     correlation of the session of 1.4 on run    every endpoint within 1.10 ps of sign-off; hold     pass
       58's database and run 59's sign-off         estimate error p99 7.66 ps (placement), 8.55 ps
                                                   (global route)
62     hold margins of 1.4 (8.8 ps, 9.7 ps)        flow setup +41.5 ps; 182 + 62 hold cells            the layout of the release
63     sign-off of run 62 and of its rehearsal,    see section 6                                       see section 6
       with ``--record``
64     own checks of 1.4 on run 62                 see section 6                                       see section 6
=====  ==========================================  ==================================================  ============================

2. Floorplan
============

The plan puts u_last and u_fetched with their pin edges facing across one
lane channel, and u_ring_size's read pins at the channel's north end
(specification, section 16.2). The group is wider than the west arm, so it
stands in the south arm, east of the clk_core pin and with its top at the
notch. The channel is 26.0 um wide, from the 512 data pins on each face
(24.6 um of M5 for the write-data nets of both faces, plus the straps),
which is more than the lanes' cells need (11.5 um, from run 51).

Run 50 placed and routed this floorplan without spares. Setup stood at
+101.8 ps after placement and +76.4 ps after global route, against +92.1 ps
placed in 1.2. Global route left 52 gcell edges one track over their
adjusted capacity, all with free tracks, along u_last's pin edge and in the
band under its south-east corner, and detailed routing ended with 0
violations. The picture showed the channel moderately filled, the host
logic massed in the west strip and the east strip nearly empty.

Sign-off on run 50 failed two checks, and both fixes stand in every later
run.

* frozen: the core of 1.1 starts at x = 10.692 um, where the host strip of
  1.0 ended without rows; 1.4 had rows from 2.16 um. The strip is now kept
  free of rows and carries the host wires.
* electrical: eight pins over the slew limit of 0.32 ns at SS, worst
  _45821_/A1 at 0.356 ns, all on host input nets. Hold repair had turned the
  input port buffers into delay cells (input175 became HB1xp67), which then
  drove the wire over u_last to the lanes. The input port buffers are now
  held during hold repair (``flow/1_4/repair.tcl``), and repair pads at the
  loads.

3. Setup
========

In run 53 the worst path at SS was the update loop from u_fetched's read
data through lane 14 to u_pend_act's write data, +10.1 ps in the flow, with
27.4 ps of wire, because u_pend_act stands east of u_fetched and its data
cross the macro. The following table gives the path groups of run 53's
routed database at SS (``flow/1_4/path_groups.tcl``).

=======================================  ========  =====  ========  =======
Group                                    Worst ps  Depth  Macro ps  Wire ps
=======================================  ========  =====  ========  =======
update loop (macro read to write data)   10.1      18     239.8     27.4
core to half                             40.3      22     \-        27.6
registers to macros                      40.8      20     \-        31.2
other clk_core to clk_core               44.1      18     \-        32.8
dividers and gates                       125.4     13     \-        29.8
other ports                              174.7     16     \-        48.7
host inputs (550 ps)                     220.6     5      \-        12.8
host outputs (500 ps)                    244.9     5      \-        27.2
=======================================  ========  =====  ========  =======

The ring node region of run 54 moved the ring node's registers out of the
channel's north end, and setup rose to +67.3 ps. Holding the tree stage's
hold cells at global route (run 57) kept 43 cells on paths that setup
repair had freed, and setup at SS fell to +23.7 ps in sign-off (run 59).
With the measured margins (run 62) fewer cells go in behind the trees, and
the flow reads +41.5 ps. Every group keeps positive slack at every stage.

4. Clock trees
==============

The chip balances its sinks against the branch delays of 1.1, so every
branch's mean insertion delay should stay within 5 ps of 1.1's at SS and FF
(``make insertion_1_4``). The following table gives the change against 1.1
in ps of each attempt. Figures are from the final SPEF of each run.

===========  ==============  ==============  ==============  ==============
Clock        Run 53, SS/FF   Run 54, SS/FF   Run 55, SS/FF   Run 58, SS/FF
===========  ==============  ==============  ==============  ==============
clk_core     -25.7 / -15.1   +15.7 / +7.7    -10.2 / -7.7    -9.6 / -7.2
clk_half     -27.0 / -20.0   +1.2 / -4.9     +1.8 / -4.5     +0.7 / -5.0
clk_quarter  -50.0 / -26.6   +18.3 / -2.0    -4.4 / -4.8     -4.6 / -4.8
clk_ring     +58.5 / +35.6   +13.2 / +7.9    +10.2 / +5.3    +10.7 / +5.6
===========  ==============  ==============  ==============  ==============

The three attempts were these.

1. Run 53, the trees of 1.2 as they come: the index group leaves the
   registers nearer the root, so the core branches were short, and the
   ring node's registers were spread from the east edge to the host strip,
   which gave clk_ring a third level.
2. Run 54: the ring node's registers held in the east strip, a BUFx2 ahead
   of the clk_core root and one ahead of the quarter gate, sized from the
   arrivals at the gate pins in the tree stage's database.
3. Run 55: the ring region cut to the ring pins (x from 140.0 um, y from
   84.0 um), no cell at the root, a BUFx6f ahead of the half gate and a
   BUFx4 ahead of the quarter gate.

The half and quarter branches now lie within 5 ps, while clk_core stays 10 ps
early and clk_ring 11 ps late at SS. A cell ahead of a branch adds about
twice its delay at SS as at FF, and the residue of clk_core asks for 10 ps
at SS and 8 ps at FF. Root sizes moved the gates by at most 9 ps, and the
smallest buffer ahead of the core gate added 21.6 ps at SS (tree-stage
estimate). Meeting the bound needs the core and ring trees rebuilt with
another structure, which was not tried. The target stays open with the
figures of run 58, which run 62 keeps (same trees). The crossing pairs'
skew lies inside the pairs' own slack in every run.

5. Correlation and margins
==========================

Before the margins of 1.2 were taken for 1.4, the session of 1.4 was timed
on run 58's routed database with sign-off's SPEF of run 59, endpoint by
endpoint against sign-off's slack rows (``make correlation_1_4``, run 61).
The following table gives the differences (flow less sign-off) in ps.

===========  =====  ========  =====  =====  ======
Mode/corner  Side   Compared  Mean   Min    Max
===========  =====  ========  =====  =====  ======
func/SS      setup  10,259    +0.04  -0.90  +0.84
func/SS      hold   10,248    +0.03  -0.75  +0.94
func/TT      setup  10,259    +0.01  -0.92  +0.88
func/TT      hold   10,248    +0.02  -0.41  +0.92
func/FF      setup  10,259    +0.03  -0.88  +0.82
func/FF      hold   10,248    +0.03  -0.22  +0.86
shift/SS     setup  10,275    +0.04  -0.90  +1.10
shift/SS     hold   10,264    +0.03  -0.75  +0.94
shift/TT     setup  10,275    +0.01  -0.91  +0.89
shift/TT     hold   10,264    +0.02  -0.41  +0.92
shift/FF     setup  10,275    +0.03  -0.88  +0.82
shift/FF     hold   10,264    +0.03  -0.22  +0.86
===========  =====  ========  =====  =====  ======

The post-route threshold of 1.2 (1.1 ps) therefore stands. The stages'
estimates of hold at FF against the same session (``make
correlation_estimates_1_4``, endpoints below 60 ps) gave a 99th percentile
of optimistic error of 7.66 ps at placement and 8.55 ps at global route,
against 9.6 ps and 7.1 ps on 1.1 (run 23). The margins of 1.4 are those
errors plus 1.1 ps: 8.8 ps behind the trees and 9.7 ps at global route.
Run 62 is the layout with these margins.

6. Sign-off of the release layout
=================================

Run 63 signed off the layout of run 62 and its rehearsal with ``--record``,
which wrote their rows of ``runs/signoff.csv``: SIGNOFF PASS for
kajaani_txp_1_4 and kajaani_txp_1_4_metal, 29 checks passed each. The
following table gives the figures of 1.4.

====================================  ==========================
Figure                                Run 63
====================================  ==========================
setup at SS, func (shift)             +41.6 ps (+740.5 ps)
hold, worst of SS, TT and FF          +4.6 ps (FF)
power at the workload                 38.44 mW
cell area, spares included            4,319.4 um2
synthesized cells                     28,319
====================================  ==========================

The rehearsal reads +41.6 ps of setup and +4.6 ps of hold, and its frozen
check (base layers, ports, pins, pin order and outline against the routed
1.4 DEF) passed with no cell added, removed, resized or moved and nine nets
rerouted.
