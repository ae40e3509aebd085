=============================
Kajaani-TXP integration notes
=============================

1. Block
========

``kajaani_txp`` is one flat hardened block in ASAP7 with a core clock of
800 MHz. It holds eight SRAM macros, runs on four clocks and has an L-shaped
outline around the NIC's MSI-X table. It is signed off in the functional
(func) and scan shift (shift) modes. The figures in these notes come from
run 17 of the run table (``make signoff`` in a fresh clone of commit
04e5ca9), whose layout is that of the post-route ECO stage (``6_eco``), and
each table names its source. Release 1.0 (commit 93e308d) was signed off by
run 18, which repeated every figure of run 17 on an identical layout. The
function is given in the specification and the port
list in the Kajaani-TXP interface sheet.

1.1 Hand-off files
------------------

``make handoff`` writes the hand-off files to ``build/handoff`` and runs the
flow from the RTL as far as it needs to. ``make final handoff`` rebuilds all
of them in a few minutes. Layout results repeat exactly only at
``THREADS=8``, the thread count of the recorded runs.

The following table lists the hand-off files and the make target that builds
each.

==================================  ===========================================  =========================
File                                Content                                      Target
==================================  ===========================================  =========================
kajaani_txp.gds                     merged layout, SRAM cells empty              ``make final``
kajaani_txp.def                     routed layout, die area drawn as the L       ``make handoff``
kajaani_txp.lef                     abstract                                     ``make handoff``
kajaani_txp.v                       routed netlist with scan and clock trees     ``make final``
kajaani_txp.spef                    parasitics of the routed block               ``make final``
kajaani_txp_SS.lib                  timing view at 0.63 V, 100 C                 ``make handoff``
kajaani_txp_TT.lib                  timing view at 0.70 V, 25 C                  ``make handoff``
kajaani_txp_FF.lib                  timing view at 0.77 V, 0 C                   ``make handoff``
kajaani_txp_func.sdc                flat constraints of the functional mode      ``make handoff``
kajaani_txp_shift.sdc               flat constraints of the shift mode           ``make handoff``
kajaani_txp_crossings_SS.rpt        crossing-path timing and skew at SS          ``make handoff``
kajaani_txp_crossings_FF.rpt        crossing-path timing and skew at FF          ``make handoff``
==================================  ===========================================  =========================

The GDS, netlist and SPEF are copied unchanged from the ECO stage, and the
timing views are in ps and fF. The SRAM macros (fakeram_256x128,
fakeram_256x64 and fakeram7_128x64) come without layout, and their cells stay empty in the GDS until the chip merge
fills them.

Release 1.1 is handed off from its own build. ``make handoff_1_1`` writes
the same files to ``build/handoff_1_1`` from the layout of the change
(``build/change/7_change.odb``), with the crossing reports and the view check
of 1.1, and stops unless its abstract equals the abstract of 1.0 byte for
byte. Outline, pins, supplies, clock entry and scan are those of 1.0. The
change moves only the rule of host_cpl_ready (interface sheet, section 2.2),
which can now be high at the slot edge that grants a revisit or
configuration. Under full completion load the port therefore refuses one
slot edge fewer for each revisit.

Release 1.2 is a new layout of 1.1, handed off from ``build/handoff_1_2``
by ``make handoff_1_2``, which stops unless its abstract equals the abstract
of 1.0 byte for byte. Outline, pins, pin order, supplies, clock entry, scan
ports and function are those of 1.1. Chip integration gets new timing views,
a new SPEF and netlist, the new insertion delays of section 4.1 and the
power of release 1.2. Its views and SPEF come from sign-off's own extractor,
which gives the clock paths 3.6 to 4.4 ps more than the extraction behind
the views of 1.0 and 1.1 (section 4.1).

``make handoff`` ends with a check that the abstract has the size of the die,
that its obstructions close the L on every layer up to M7 and that no
obstruction or pin shape lies in the notch, that the DEF gives the L as its
die area, and that the abstract and each timing view carry all ports of the
routed DEF with their directions. In run 17 it passed with 808 signal pins in
each view and 810 ports with the supplies. ``make check_views`` compares each
timing view with the flat routed block (section 9.4).

2. Outline and pins
===================

2.1 Outline
-----------

The outline was frozen with the RTL. The MSI-X table takes the northeast
quarter of the bounding box, and the block occupies the L around it.

The following table gives the outline in block coordinates.

==============================  ==============================================
Item                            Value
==============================  ==============================================
die (bounding box)              (0, 0) to (158.004, 200.340) um, 31,655 um2
notch (MSI-X table)             (79.002, 100.170) to (158.004, 200.340) um
L vertices                      (0, 0), (158.004, 0), (158.004, 100.170),
                                (79.002, 100.170), (79.002, 200.340),
                                (0, 200.340)
L area                          23,741 um2
core margin                     2.16 um from the die edge and from the notch
signal and supply layers        M1 to M7
==============================  ==============================================

The notch holds no cell, wire or supply strap of the block on any layer. It
is a routing blockage on M1 to M7 in the routed DEF.

2.2 Abstract
------------

The SIZE of the abstract is the bounding box, 158.004 by 200.340 um. The L
cannot be drawn as the outline of the macro because the technology LEF of the
kit has its overlap layer commented out. The obstructions cover the L on M1
to M7, and nothing lies in the notch. M8 and above are free over the whole
box.

The chip floorplan must allow the MSI-X table to overlap the bounding box of
the block in the notch, and must allow no other overlap of the box.

2.3 Pins
--------

Signal pins lie on the die edge, on M4 on the west and east edges and on M5
on the south and north edges. No pin lies on an edge of the notch. On the
west edge, completion slot k of host_cpl_data meets lane k of the index
tables, so the chip must keep the slot order given below.

The following table gives the pin groups by interface.

==========================================  =====  =====  ============================
Pins                                        Side   Layer  Span along the edge (um)
==========================================  =====  =====  ============================
host_cpl_data, slots 0 to 7                 west   M4     y = 2.316 to 85.980
host_cpl_valid, host_cpl_ready,             west   M4     y = 86.316 to 114.012
host_req_valid, host_req_ready, div_sync,
host_cpl_tag, host_req_tag, host_req_addr
host_cpl_data, slots 15 down to 8           west   M4     y = 114.348 to 198.012
(slot 15 lowest)
fch_valid, fch_ready, fch_desc              south  M5     x = 79.788 to 105.324
clk_core                                    south  M5     x = 34.380
scan_en, scan_in                            south  M5     x = 2.220 to 3.756
scan_out                                    south  M5     x = 58.284 to 62.316
test_mode, rst_core_n                       south  M5     x = 76.716 and 76.812
hint_valid, hint_data                       north  M5     x = 2.220 to 76.812
ring_in_valid, ring_in_data,                east   M4     y = 86.700 to 95.340
ring_out_valid, ring_out_data,
clk_ring, rst_ring_n
VDD, VSS                                    top    M7     straps, section 3.1
==========================================  =====  =====  ============================

3. Power
========

3.1 Supply pins
---------------

The supply pins of the block are its vertical M7 straps, which the chip grid
joins from above. Below them, M5 and M6 form the mesh and M1 and M2 follow the
rows. The macros bring their supplies on M4 rails, which the M5 straps pick
up. The straps are 0.544 um wide, and each rail repeats every 10.8 um.

The following table gives the straps of each rail.

====  ======  ==============================  =====================================
Rail  Straps  Centre x (um)                   Extent in y (um)
====  ======  ==============================  =====================================
VDD   14      5.216 + 10.8 k, k = 0 to 13     2.151 to 198.189 for x <= 70.016,
                                              2.151 to 100.098 for x >= 80.816
VSS   15      4.160 + 10.8 k, k = 0 to 14     2.151 to 198.189 for x <= 68.960,
                                              2.151 to 100.098 for x >= 79.760
====  ======  ==============================  =====================================

The straps east of x = 79.002 stop below the notch.

3.2 Feed points
---------------

The IR drop analysis feeds each rail only at the via sites where the chip
grid crosses the M7 straps of the block, not along whole straps. The chip grid is
taken to have horizontal M8 straps every 20 um for each rail, VDD at
y = 5 + 20 n um and VSS at y = 15 + 20 n um from the lower edge of the block,
with the block placed in orientation N. This gives 105 feed points for VDD and 110
for VSS, none over the notch. ``make ir_sources`` writes them from the routed
DEF into the power sources of the sign-off.

The chip grid must place a via stack at each of these sites. A chip
grid with another pitch or offset moves the feed points, and the drop must
then be analysed again with the new points.

3.3 IR drop and its share
-------------------------

The static drop in the block was measured at the workload power of 43.6 mW,
with the macro powers fixed at 2.5 mW for each 256x128 macro and 1.5 mW for
each other macro. The drop is counted from the feed points to the cells.

The specification limits static IR drop to 3% per rail. In the chip this
limit is shared between the levels, because the drop in the chip grid down
to the feed points adds to the drop in the block. The block uses less than a
third of the budget on each rail, and the chip grid must keep its drop down
to the feed points within the rest.

The following table gives the share of each rail (run 17).

====  ===========  ==============  ===============================
Rail  Block drop   Share of 3%     Left for the chip grid
====  ===========  ==============  ===============================
VDD   0.93%        31%             2.07%
VSS   0.82%        27%             2.18%
====  ===========  ==============  ===============================

4. Clocks
=========

4.1 Entry points and insertion delay
------------------------------------

clk_core enters on M5 at x = 34.380 um on the south edge, under the lane
spine, and drives three matched clock gates. One heads the clk_core branch
with its enable tied high, and the other two make clk_half and clk_quarter.
The eight macros are sinks of the clk_core tree. clk_ring enters on M4 at
y = 91.116 um on the east edge, has a small tree of its own and is
asynchronous to clk_core.

The following table gives the insertion delay in ps from each clock pin to
the register and macro clock pins, from the crossing reports of run 17
(``make crossing_report``). Each figure is the mean of the early and late
arrival, and the skew of each clock is its maximum less its minimum.

===========  =====  ======  =======  ======  ======  =======  ======
Clock        Sinks  SS min  SS mean  SS max  FF min  FF mean  FF max
===========  =====  ======  =======  ======  ======  =======  ======
clk_core     2,585  280.3   300.1    312.5   160.3   168.0    181.5
clk_half     1,955  296.4   302.0    306.8   162.2   166.7    171.3
clk_quarter  31     315.6   316.3    316.6   176.4   177.2    177.5
clk_ring     83     75.1    75.5     76.1    40.0    40.5     41.2
===========  =====  ======  =======  ======  ======  =======  ======

The following table gives the same delays of release 1.2, from its
crossing reports (run 29). Every branch mean lies within 5 ps of the one
above, so a chip balanced to 1.0 or 1.1 needs no new balance. The largest
change is +3.1 ps on clk_core at SS. The delays above came from the layout
tool's own extraction, and on sign-off's extraction the tree of 1.1 reads
304.4 ps and 171.7 ps for clk_core at SS and FF. Those of 1.2 are on
sign-off's extraction.

===========  =====  ======  =======  ======  ======  =======  ======
Clock        Sinks  SS min  SS mean  SS max  FF min  FF mean  FF max
===========  =====  ======  =======  ======  ======  =======  ======
clk_core     2,585  299.1   303.2    313.3   165.1   169.8    181.1
clk_half     1,955  296.1   302.8    310.0   162.0   167.8    174.4
clk_quarter  31     313.0   314.7    317.3   175.0   175.9    177.1
clk_ring     83     73.7    74.3     74.9    39.0    39.9     40.5
===========  =====  ======  =======  ======  ======  =======  ======

The chip must balance the sinks that exchange data with the block against
the mean delay of the matching branch in the block (300.1 ps at SS and
168.0 ps at FF for clk_core), because the flat constraints count each port
budget from the register nearest that mean. The timing views carry the
same delay as clock tree path tables against the transition at the pin.

4.2 Divider phase
-----------------

The block makes clk_half and clk_quarter in its gates, which a two-bit phase
counter on clk_core enables. Each divided clock rises with a clk_core
edge and is high for half a clk_core period. clk_quarter rises where the
phase becomes 0, and clk_half where it becomes 0 or 2. In shift, test_mode
opens both gates and the divided branches see each clk_core edge.

The counter takes its phase from div_sync. A div_sync sampled high at
clk_core edge E marks E as a clk_quarter edge. While the core domain is in
reset, that sample sets the counter, and the next clk_quarter edge of the
block falls at E+4 and its clk_half edges at E+2 and E+4. The counter has no
other reset, and the block is in phase within four clk_core cycles of any
core reset. Out of reset the block keeps its phase. A high sample at any other
edge sets the sticky STATUS bit 1 and changes nothing, because a re-phase
would shorten a divided clock cycle.

The fetch engine (fetch port, clk_half) and the PCIe target (hint port,
clk_quarter) stay in phase with the block when the chip keeps these rules:

* The divider of the chip launches div_sync from clk_core at the edge before
  each of its clk_quarter edges. div_sync is then high for one clk_core cycle
  and is sampled at the clk_quarter edge.
* div_sync keeps running whenever clk_core runs, including through
  rst_core_n.
* clk_half of the chip rises at each clk_quarter edge and two clk_core cycles
  later. div_sync carries only the clk_quarter phase, and a clk_half of the
  other phase would put the fetch port one clk_core cycle out of step
  without any status.
* The fetch engine and the PCIe target are clocked from the same divider and
  time their side against generated clocks with edges 1, 2 and 5 (clk_half)
  and 1, 2 and 9 (clk_quarter) of clk_core, as the block does.
* The divider phase is changed only while rst_core_n is asserted. Software
  can read STATUS bit 1 to find a mismatch.

4.3 Crossings inside the block
------------------------------

The crossing reports of the hand-off give, for each direction between
clk_core and a divided clock, the register pairs joined by a timed path, the
worst setup and hold slack into the capturing registers, and the capture
less launch clock arrival over every pair. The skew limit is 80 ps either
way. The slacks are given for the chip's own analysis and are judged by
sign-off, which passed on them.

The following table gives the crossings of run 17, with slack and skew in ps.

=======================  =====  =========  ========  ==============  =========  ========  ==============
Direction                Pairs  Setup, SS  Hold, SS  Skew, SS        Setup, FF  Hold, FF  Skew, FF
=======================  =====  =========  ========  ==============  =========  ========  ==============
clk_core to clk_half     7,156  136.2      130.8     -12.8 to 9.3    507.5      55.0      -16.5 to 2.9
clk_half to clk_core     1,232  317.5      166.5     -4.0 to 12.8    763.0      65.7      -2.0 to 17.2
clk_core to clk_quarter  1      750.4      249.2     18.9            988.9      114.1     11.3
clk_quarter to clk_core  466    448.8      161.0     -20.4 to -3.4   850.1      67.5      -10.4 to 2.7
=======================  =====  =========  ========  ==============  =========  ========  ==============

The reports also list each bounded crossing of clk_ring beside its bound of
1,250 ps. The largest delay is 390.3 ps at SS, from the core reset state to
the ring side's synchronizer (section 8.2).

5. Resets
=========

5.1 Reset inputs
----------------

Both resets are active low and asynchronous. Each is asserted at once into
two-stage synchronizers and released through them. The other registers are
reset synchronously, and the clock of a domain must run throughout its
reset.

The following table gives the reset inputs.

==========  =======  ========================  =============================================
Reset       Minimum  Domains                   Synchronizers
==========  =======  ========================  =============================================
rst_core_n  80 ns    clk_core, clk_half,       u_core_reset_sync and u_host_port_reset_sync
                     clk_quarter               on clk_core, u_fetch_port_reset_sync on
                                               clk_half
rst_ring_n  80 ns    clk_ring                  u_ring_reset_sync on clk_ring
==========  =======  ========================  =============================================

The minimum of rst_core_n covers its synchronizer, one clk_quarter edge for
the divided domains and the ring side dropping its request before the core
side leaves reset. The minimum of rst_ring_n covers its synchronizer and the
core side seeing the request fall.

host_req_valid, host_cpl_ready and fch_valid are gated by the synchronized
core reset after their registers, and ring_out_valid by the synchronized
ring reset. Each falls as soon as its reset is asserted, and no port
completes a transfer while the logic behind it is in reset.

5.2 Each reset alone
--------------------

The following table gives the effect of each reset when the other is not
asserted.

==========  ==================================================================
Reset       Effect
==========  ==================================================================
rst_core_n  Core and divided registers return to their reset values. Records,
            the pending summary, reads in flight and the hint buffer are
            emptied, and ENGINE returns to 0. The SRAM contents are kept.
            Hints are dropped. The ring keeps forwarding, frames for this
            engine pass with the acknowledge bit clear, and a register
            access in the handshake is abandoned (a read gets a reply with
            the acknowledge clear, which the master retries).
rst_ring_n  Ring node registers return to their reset values, and frames that
            arrive in reset are not forwarded. The core side abandons an
            access that it has not acknowledged. An access already performed
            stays performed, and a read's reply is lost.
==========  ==================================================================

5.3 Sequencing
--------------

The two resets need no order between them. rst_core_n must be asserted only
together with a reset of the host read path, so that no completion of a read
issued before the reset arrives after it. The block cannot check this.

After rst_core_n is released, an initialization sweep takes 256 clk_core
cycles. Until it ends, host_cpl_ready is low, no request is issued, hints are
dropped and register accesses wait in the handshake.

6. Port budgets
===============

A port budget is an external delay from the clock edge at the register
nearest the mean insertion delay of the branch (section 4.1). The inputs are
driven by a BUFx2, the outputs load 4 fF, and the minimum external delay is
0 on all ports. rst_core_n and rst_ring_n have no budget and are bounded as given
in section 8.2.

The following table gives the functional budgets and the slack that the
routed block has on them. The slack is the flat side of the view comparison
of run 17 (``make check_views``), which times the routed block with its
SPEF, one corner a session, against the same budgets counted from the clock
port. Setup is worst at SS and hold at FF in each group.

================================  ===========  ========  =====  ======  =========  ========
Ports                             Clock        External  Share  Inside  Setup, SS  Hold, FF
================================  ===========  ========  =====  ======  =========  ========
host_req_ready, host_cpl_valid,   clk_core     550       44%    700     242.4      23.0
host_cpl_tag, host_cpl_data
host_req_valid, host_req_addr,    clk_core     500       40%    750     229.5      63.0
host_req_tag, host_cpl_ready
div_sync                          clk_core     500       40%    750     475.1      37.4
fch_ready                         clk_half     1,250     50%    1,250   529.3      45.0
fch_valid, fch_desc               clk_half     1,100     44%    1,400   860.5      59.9
hint_valid, hint_data             clk_quarter  2,500     50%    2,500   2,058.6    38.4
ring_in_valid, ring_in_data       clk_ring     4,000     40%    6,000   5,496.4    24.2
ring_out_valid, ring_out_data     clk_ring     4,000     40%    6,000   5,558.3    49.4
================================  ===========  ========  =====  ======  =========  ========

All times are in ps. Share is the external delay as a part of the clock
period. The slack comes from the timer of the router, not from sign-off.
Counted from the clock port, the output budgets lose the clock reconvergence
credit of the path, so their slacks read lower than sign-off's (by about
18 ps on the host outputs and 33 ps on the fetch outputs at SS). Sign-off of
run 17 passed every port budget, with 21.2 ps of hold slack at FF as the
worst over all endpoints.

7. Scan
=======

Flip-flops are stitched by location into 16 chains after placement. No chain
links flip-flops of two clock branches, and the reset synchronizers are in no
chain. Chains 0 to 14 shift on clk_core through its three gates, which
test_mode opens. Chain 15 holds the clk_ring flip-flops and shifts on
clk_ring, and scan_in[15] and scan_out[15] are timed against clk_ring.

The following table gives the chains of run 17 (4,638 flip-flops).

=======  ===========  ============================
Chains   Branch       Flip-flops in each chain
=======  ===========  ============================
0 to 6   clk_core     322
7        clk_core     319
8 to 12  clk_half     326
13       clk_half     323
14       clk_quarter  31
15       clk_ring     81
=======  ===========  ============================

The longest chain has 326 flip-flops, and one load takes 326 shift cycles.

In shift, test_mode and scan_en are high, and clk_core and clk_ring run at
10 ns. Each scan input reaches its chain through one delay cell beside the
chain head, added for hold. Each scan output is the last flip-flop of its
chain ANDed with scan_en and then buffered. scan_out is therefore low while
scan_en is low, in function as in capture. The tester must raise
scan_en before it strobes scan_out. The path from scan_en to scan_out is not
timed, because both modes hold scan_en constant.

The following table gives the scan port budgets in ps, the same in both
modes. Sign-off of run 17 timed the shift mode with 813.9 ps of setup slack
at SS and 21.2 ps of hold slack at FF, over all endpoints with the scan ports
among them.

========  ==================  ========
Ports     Clock               External
========  ==================  ========
scan_in   clock of the chain  550
scan_out  clock of the chain  500
========  ==================  ========

test_mode and scan_en are static, and both modes hold them constant. Only
shift is signed off. Capture (test_mode high, scan_en low) is not a sign-off
mode, so its timing is not checked.

8. Constraints by mode
======================

8.1 Modes
---------

Both flat constraint files are built from the same clock, boundary, port and
crossing constraints. They differ only in the clock periods, the divided
clock definitions and the case analysis.

The following table gives what each mode holds.

=============================  ==================================  ==================================
Item                           func                                shift
=============================  ==================================  ==================================
clk_core                       1.25 ns                             10 ns
clk_half, clk_quarter          generated on the gate outputs,      generated on the gate outputs,
                               edges 1, 2, 5 and 1, 2, 9           divide by 1
clk_ring                       10 ns                               10 ns
case analysis                  test_mode 0, scan_en 0              test_mode 1, scan_en 1
port budgets                   section 6 and section 7             the same delays against the 10 ns
                                                                   clocks
uncertainty                    35 ps setup, 8 ps hold              35 ps setup, 8 ps hold
derate                         5% early and late on cells and      5% early and late on cells and
                               nets, 10% on SRAM cell delays       nets, 10% on SRAM cell delays
clocks                         propagated                          propagated
exceptions                     section 8.2                         section 8.2
=============================  ==================================  ==================================

The 10% derate on the SRAMs stands for their missing corner views (section
9.1). The constraints of the layout flow, which leave test_mode and scan_en
free and cut scan_en to scan_out, are not handed off.

8.2 Exceptions
--------------

Each exception bounds an asynchronous crossing to one clk_core period
(1.25 ns) with the clock latency ignored, and cuts its hold check. A value
held across the crossing then settles long before the synchronized control
that qualifies it. Hold is not checked because the two clocks have no fixed
phase.

The following table lists the exceptions. They are the same in both modes.

====================================  ==========================================  ==================================
From                                  To                                          Reason
====================================  ==========================================  ==================================
u_ring_node.request                   first stage of u_cfg.u_request_sync         request into its synchronizer
u_ring_node.access_hold               clk_core                                    access held from request until
                                                                                  acknowledge
u_cfg.acknowledge                     first stage of u_ring_node.                 acknowledge into its synchronizer
                                      u_acknowledge_sync
u_cfg.read_hold                       clk_ring                                    read data loaded only with the
                                                                                  acknowledge
second stage of                       first stage of u_ring_node.                 core reset state into the ring
u_clkrst.u_core_reset_sync            u_core_state_sync                           side
port rst_core_n                       core, host port and fetch port reset        asynchronous reset assertion
                                      synchronizers
port rst_ring_n                       ring reset synchronizer                     asynchronous reset assertion
====================================  ==========================================  ==================================

In the crossing report of run 17 at SS, the two reset bounds leave 1,179.4 ps (rst_core_n)
and 1,244.1 ps (rst_ring_n) of slack.

9. What the views leave out
===========================

9.1 SRAM views
--------------

The kit has only a typical timing view of each SRAM macro, which stands at
SS, TT and FF alike with the 10% derate of section 8.1. The figures that
rest on the macros are estimates. These include the setup slack of 131.7
ps at SS (run 17), whose worst paths run from a macro read to a macro write,
the power of 43.6 mW (35.7 mW of it in the macros) and the IR drop of
section 3.3.

9.2 Parasitics
--------------

The extraction rules of the kit hold one RC model, and the one SPEF of the
route serves all corners. The timing views, the flat timing of section 6 and
sign-off all use it at SS, TT and FF, and wire delays do not follow the
corner.

9.3 Dropped exceptions
----------------------

The writer of the timing views leaves out every exception with -through or
-to, and all exceptions of section 8.2 have -to. Five of them lie between
registers inside the block and give no arc of the views. Dropping them
changes nothing at the chip. The two reset bounds start at ports and change
the reset pins of the views.

The following table gives the effect of each dropped exception on the views.

==========================  ===================================================================
Exception                   Effect on the timing views
==========================  ===================================================================
request, access_hold,       none, because the paths lie inside the block
acknowledge, read_hold,
core reset state
rst_core_n bound            the release of rst_core_n becomes a synchronous input with setup
                            and hold checks against clk_core, with a hold time of 224 to 348 ps
                            at SS and 129 to 189 ps at FF
rst_ring_n bound            the release of rst_ring_n gets setup and hold checks against
                            clk_ring, with a hold time of 21 to 143 ps at SS and 19 to 78 ps
                            at FF
==========================  ===================================================================

The hold times depend on the transitions at the reset and clock pins. Both
resets are released through synchronizers, and these checks are not needed.
The chip must treat rst_core_n and rst_ring_n as asynchronous inputs and cut
the setup and hold checks of the views on them, and bound each reset net up
to the block's pin itself. The views also hold no arc from a reset pin to
the valid outputs that it gates (section 5.1).

Only the functional mode has timing views. Shift must be timed at the chip
with the netlist, the SPEF and the shift constraints. The constraints of the
views carry no driving cell, because a driver on the clock pin would be
counted into each arc, and the chip adds its own.

9.4 Views against the flat block
--------------------------------

No sign-off run has read the hand-off views. ``make check_views`` times each
view in a wrapper that wires every port straight through, and the flat
routed block in a session of its own, against the same port budgets moved
onto the clock ports, and compares the worst setup and hold slack of each
interface and direction. A difference of more than 2 ps fails it. The
differences come from the interpolation of the view's tables at the 4 fF
load, and a driving cell on the clock port (about 25 ps in every arc) would
exceed the tolerance.

The following table gives the largest difference at each corner in run 17.
Every one of the 18 rows of interface, direction and check was within the
tolerance at each corner.

======  ==================  ===================================
Corner  Largest difference  Where
======  ==================  ===================================
SS      0.60 ps             host outputs, setup
TT      0.95 ps             host outputs, setup
FF      0.39 ps             host outputs, setup
======  ==================  ===================================

The clock-to-output arcs of the views carry no derate, so the chip must
apply its own 5% derate to them. Their setup and hold constraints already
hold it. A chip that counts the budgets from the block's clock pins must add
the block's clock latency at the reference register of each branch, which
the following table gives in ps as late and early arrival (run 17, from the
clock pins clk_core and clk_ring).

======  ===============  ===============  ===============  ===============
Corner  clk_core         clk_half         clk_quarter      clk_ring
======  ===============  ===============  ===============  ===============
SS      305.7 / 261.7    307.9 / 263.3    320.4 / 279.4    61.1 / 51.4
TT      221.1 / 189.4    220.5 / 188.9    232.4 / 203.2    44.1 / 37.2
FF      172.9 / 148.4    171.1 / 147.0    180.8 / 158.4    34.6 / 29.3
======  ===============  ===============  ===============  ===============

10. Release 1.3, the 1 GHz grade
================================

Release 1.3 is the function of 1.1 with clk_core at 1.0 ns, clk_half at
2.0 ns and clk_quarter at 4.0 ns (specification, section 15). clk_ring stays
asynchronous at 10 ns, and shift stays at 100 MHz with the dividers
bypassed. The grade is a new layout in the abstract of 1.1 and is handed off
from its own build by ``make handoff_1_3`` into ``build/handoff_1_3``.
Outline, pins, pin order, supplies, clock entry and scan ports are those of
1.1, and the abstract (LEF) is that of 1.0 and 1.1 byte for byte, so the
grade takes the same place in the chip floorplan. The netlist, SPEF, timing
views and insertion delays are new. The grade was released at commit 97a85f4 and
signed off by run 47. Its layout is that of runs 35 to 45 byte for byte,
so the figures of runs 35 and 38 below are those of the release.

10.1 Timing views
-----------------

The views of 1.0 to 1.2 cover the functional mode only (section 9.3). The
grade has views of both modes at SS, TT and FF, six in all, and each corner
of each mode is written in a session of its own. The flat constraints of
both modes carry the grade's periods and the crossing and reset bounds of
1,000 ps, which take the place of 1.25 ns in section 8.2 in both modes. The
exceptions of section 8.2, the typical SRAM views and the single RC model of
section 9 apply to the grade as they do to 1.0.

The views agree with the flat routed block of their mode within 0.55 ps at
every corner (run 38, ``make check_views_1_3``). The shift views are written from
the shift mode's constraints with scan_en left free: written with scan_en
held at 1, they gave fch_ready up to 14.9 ps less hold slack than the flat
block. A view with scan_en free covers both of its values, so the shift
views also carry timing arcs of scan_en, which a top that holds scan_en at
1 in the shift mode does not use. The flat constraint file of the shift
mode keeps scan_en at 1.

10.2 Insertion delay
--------------------

The grade is a new part, so its insertion delays are issued anew and are not
held to those of 1.1. The limits are those of the specification: 350 ps for
clk_core, 420 ps for clk_half and clk_quarter, and 80 ps of skew within each
clock and between clk_core and each divided clock on crossing paths. The
chip balances the grade to its own means, as in section 4.1. The following
table gives the insertion delay in ps from each clock pin, from the crossing
reports of run 35 (``make crossings_1_3``).

===========  ==================================  ==================================  ==================================
Clock        SS mean                             FF mean                             Skew, SS and FF
===========  ==================================  ==================================  ==================================
clk_core     306.5                               175.4                               15.2 / 10.2
clk_half     303.5                               168.4                               8.9 / 12.7
clk_quarter  297.6                               161.3                               4.5 / 1.0
clk_ring     80.7                                42.6                                0.9 / 0.9
===========  ==================================  ==================================  ==================================

Between clk_core and the divided clocks, the crossing pairs' skew lies
within -15.9 to +13.8 ps at SS and -17.3 to +16.3 ps at FF (run 35), against
-20.3 to +18.9 ps and -16.4 to +17.2 ps in 1.1. The bounds moved by at most
5.1 ps, and the pairs' own worst slack in the same reports is 43.0 ps of
setup and 59.5 ps of hold (clk_core to clk_half, SS), and 22.1 ps of hold
(clk_quarter to clk_core, FF). The comparison is of the reports' ranges; the
change of each pair against 1.1 was not computed, since the grade is a new
layout whose pairs are not those of 1.1.

10.3 Port budgets
-----------------

The port budgets are the external delays of section 6 and section 7,
unchanged as absolute times. The time inside the block is the shorter
period less the same external delay, so the block, not the chip, takes the
whole loss. The following table gives the functional budgets in ps at the
grade's periods, with the slack of the routed block, setup at SS and hold
at FF, from the flow's one-corner sessions of run 35 (``make
port_slack_1_3``). Sign-off's own worst hold at FF in the same run lies on a
host input at +3.7 ps, 0.6 ps above the session's figure.

================================  ===========  ========  ======  ===================================  ===================================
Ports                             Clock        External  Inside  Setup, SS                            Hold, FF
================================  ===========  ========  ======  ===================================  ===================================
host_req_ready, host_cpl_valid,   clk_core     550       450     +112.2                               +3.1
host_cpl_tag, host_cpl_data
host_req_valid, host_req_addr,    clk_core     500       500     +170.6                               +83.5
host_req_tag, host_cpl_ready
div_sync                          clk_core     500       500     +238.4                               +19.9
fch_ready                         clk_half     1,250     750     +276.8                               +45.3
fch_valid, fch_desc               clk_half     1,100     900     +450.8                               +84.1
hint_valid, hint_data             clk_quarter  2,500     1,500   +998.6                               +63.7
ring_in_valid, ring_in_data       clk_ring     4,000     6,000   +5,546.0                             +9.5
ring_out_valid, ring_out_data     clk_ring     4,000     6,000   +5,652.3                             +55.4
================================  ===========  ========  ======  ===================================  ===================================

The scan port budgets of section 7 are unchanged, and shift still runs at
10 ns.

10.4 Host read path and time-out
--------------------------------

A poll walk takes 512 core cycles, so the host read round trip must stay
below 512 ns at 1 GHz, where 1.0 to 1.2 allow 640 ns. A longer round trip
lets the walk reach lines whose reads are still in flight, and polling falls
below one line per two core cycles.

A read times out three to four tick periods after its issue (specification,
section 15.2). TICK resets to 4,096 as before, which gives 12.3 to 16.4 us at
1 GHz where 1.0 to 1.2 give 15.4 to 20.5 us. Software that needs the
time-out of 1.1 writes TICK = 5,120.

10.5 Resets
-----------

The minimum lengths of rst_core_n and rst_ring_n are given in time and stay
80 ns (section 5.1). The parts of them counted in clk_core cycles shrink
with the period, so 80 ns covers them with more margin than before. The
initialization sweep after rst_core_n takes 256 clk_core cycles, 256 ns.

10.6 Power and IR drop
----------------------

The feed points and the chip grid's pitch of section 3.2 are unchanged. The
IR drop of sign-off takes the macro powers of the specification, which are
for 800 MHz, so an estimate with every macro power scaled by 1.25 stands
beside it (specification, section 15.5). The chip grid must keep its own
drop within what the estimate leaves. The following table gives the share of
each rail.

====  ==========================================  ==========================================  ==========================================
Rail  Block drop, sign-off                        Block drop, estimate at 1 GHz               Left for the chip grid, estimate
====  ==========================================  ==========================================  ==========================================
VDD   1.021% (run 35)                             1.108% (estimate)                           1.89% (estimate)
VSS   0.967% (run 35)                             1.050% (estimate)                           1.95% (estimate)
====  ==========================================  ==========================================  ==========================================

The workload's power at 1 GHz is 49.90 mW (run 35).

10.7 Testbench
--------------

The grade is signed off on the testbench of 1.1 with one more patch,
``grade/tb.patch``, applied with no fuzz on top of ``tb/`` and
``eco/tb.patch`` (``make grade_tb_sources``, into ``build/grade/src``).
Releases 1.0 to 1.2 keep the testbench that signed them off. The RTL is
that of 1.1, and the patch changes the testbench alone, because at
clk_core 1.0 ns the testbench of 1.1 fails two of its twelve runs for
reasons of its own (specification, section 15.6):

* the ring master sampled ring_out_valid on the clk_ring edge on which a
  ring reset could land, so its result depended on evaluation order. It
  now samples through a clocking block with an input skew of one step,
  and the testbench counts and places resets on clk_ring edges.
* waits for a poll were counted in core cycles, shorter than the 16 walks
  that a line with divider 4 may wait at 1 GHz. They now count walks of
  line 0's polls.
* LOST_LINE was expected unchanged where section 2.8 of the specification
  lets a line time out. A change is now accepted only for the line that
  TIMEOUT and LATE count, and a last step sweeps a completion across its
  time-out.

A chip testbench that reuses the block's ring master at 1 GHz should take
the amended master, or sample ring_out_valid and ring_out_data away from
the clk_ring edge on which it drives a ring reset.

11. Release 1.4, wide index memories and spare cells
====================================================

Release 1.4 is the function of 1.1 at clk_core 1.25 ns with each index table
in one fakeram7_256x256, six macros in all, and spare cells for later
changes in the metal layers alone (specification, section 16). It drops
into the place of 1.1: outline, pins, pin order, supplies, clock entry and
scan ports are those of 1.1, and the abstract (LEF) is that of 1.0 and 1.1
byte for byte (``make abstract_1_4``). The netlist, SPEF, timing views,
insertion delays, power and macro list are new. It is handed off from its
own build by ``make handoff_1_4`` into ``build/handoff_1_4``, with the spare
list ``spares.csv`` (``make spare_list_1_4``).

11.1 Macros
-----------

The chip's macro list changes from eight to six: u_last and u_fetched are
fakeram7_256x256 (33.25 x 84 um), and u_sched0, u_sched1, u_ring_size and
u_pend_act are as in 1.1. The macros stand inside the block, so only the
views and power change for the chip. The IR analysis loads each
fakeram7_256x256 with 5.0 mW, the sum of the two 256x128 macros that it
replaces.

11.2 Timing views
-----------------

Like the grade, 1.4 has views of both modes at SS, TT and FF, six in all,
each corner of each mode written in a session of its own, and the shift
views are written with scan_en free (section 10.1). The flat constraints of
both modes are those of 1.0 with the wide macro's delays derated by 10%, as
the other typical-only views are. The following table gives the worst port
slack of each functional group of the routed block in ps (``make
port_slack_1_4``, run 64).

==============  ============  ===========
Port group      Setup at SS   Hold at FF
==============  ============  ===========
host_inputs     250.4         4.6
host_outputs    218.8         92.6
div_sync        533.8         7.0
fch_ready       263.5         58.2
fetch_outputs   953.8         62.3
hint_inputs     2,295.9       11.9
ring_inputs     5,455.1       12.8
ring_outputs    5,641.9       53.8
==============  ============  ===========

11.3 Insertion delay
--------------------

The chip balances its sinks against the branch delays of 1.1 (section 4.1).
Release 1.4 keeps clk_half within 5 ps of them and misses the bound on the
other three branches, so a chip that drops 1.4 into the place of 1.1 must
balance those branches again. The following table gives the mean insertion
delay in ps, 1.1 against 1.4, from the crossing reports of run 64 (``make
insertion_1_4``).

===========  ==========  ==========  ==========  ==========
Clock        1.1 SS      1.4 SS      1.1 FF      1.4 FF
===========  ==========  ==========  ==========  ==========
clk_core     300.1       291.8       168.1       162.0
clk_half     302.0       303.5       166.8       162.4
clk_quarter  316.3       310.3       177.2       171.2
clk_ring     75.5        86.1        40.5        46.0
===========  ==========  ==========  ==========  ==========

The crossing pairs' skew between clk_core and the divided clocks lies within
-26.4 to +21.5 ps at SS and -16.1 to +14.5 ps at FF, inside the pairs' own
slack in the same reports (at least 98.1 ps of setup and 41.6 ps of hold).

11.4 Spare cells
----------------

The block carries 352 spare cells in 44 groups, named ``spare_*``, which the
chip's scan tools must leave out (interface sheet, section 7). Their places
are in ``spares.csv``. A spare flip-flop is already a sink of the clock tree
of its nearest registers, so using it adds no sink.

A change in metal alone was rehearsed on the routed block: the revision
byte of the ID register became 0x7A02 with four gates of one group, no cell
added, moved or resized and nine nets routed again (run 60,
``make metal_1_4``). The rehearsal is signed off in every run of the whole
sign-off on a configuration of its own and is never released.

11.5 Power
----------

The workload's power of 1.4 is 38.44 mW against 43.29 mW for 1.2 (run 63),
most of the difference in the macros. The kit's models price an access of a
256x256 macro as an access of a 256x128 macro, so the saving of the two
fewer macro accesses per slot is a property of the models and not of a
compiled memory. The power of each macro instance is given in the release
history, section 1.4.4, beside that of 1.2 (``make power_breakdown_1_4``).

12. Release 1.5, rectangular outline
====================================

Release 1.5 is the block of 1.4 for a chip that gives the MSI-X table a
block of its own, so that the engine gets a rectangle (specification,
section 17). The RTL, the synthesized netlist, the six macros, the spare
cells, the constraints of both modes and the port budgets are those of 1.4.
The abstract is new: outline, pin places, supply straps, feed points and
insertion delays change, and 1.5 does not drop into the place of 1.0 to 1.4.
It is handed off from its own build by ``make handoff_1_5`` into
``build/handoff_1_5``, with the spare list ``spares.csv`` (``make
spare_list_1_5``). The layout is that of run 75. Its sign-off (run 76)
gave +30.7 ps of setup at SS and +5.5 ps of hold at FF, and passed every
check but the record, which needs the first run with ``--record``. The
project's own checks ran on the same layout in run 77.

12.1 Abstract
-------------

The SIZE of the abstract is the die, and the outline is a rectangle with no
notch. The routed DEF gives the same rectangle as its die area. The
following table gives the abstract of run 77, which ``make abstract_1_5``
checked against the routed DEF.

==============================  ==============================================
Item                            Value
==============================  ==============================================
die                             (0, 0) to (140.616, 147.960) um, 20,805.5 um2
core                            (2.160, 2.160) to (138.456, 145.800) um
signal and supply layers        M1 to M7
signal pins                     808, on M4 on the west and east edges and on
                                M5 on the south and north edges
supply pins                     VDD and VSS, vertical M7 straps (section 12.3)
obstructions                    M1 to M7 and the threshold-voltage implant
                                layers, each closed over the whole die
free layers                     M8, M9 and Pad over the whole die
==============================  ==============================================

Sign-off reports the die as 20,806 um2 (run 76). The chip floorplan must
keep other blocks off the whole rectangle, since the overlap that section
2.2 allows in the notch of the L does not exist here.

The following table gives what changed against the abstract of 1.0 to 1.4.

==========================  =========================================  =========================================
Item                        1.0 to 1.4                                 1.5
==========================  =========================================  =========================================
outline                     L in a box of 158.004 x 200.340 um, notch  rectangle of 140.616 x 147.960 um
                            for the MSI-X table (section 2.1)
area                        23,741 um2 (box 31,655 um2)                20,805.5 um2, 12.4% less than the L and
                                                                       34.3% less than its box
completion data pins        slots 0 to 7 low on the west edge, slots   slots 0 to 15 upwards over the macro
                            15 down to 8 above the control pins        tier, control pins above them
pin places                  section 2.3                                section 12.2
M7 straps                   14 VDD and 15 VSS, the eastern ones        13 VDD and 13 VSS, full height
                            stopped below the notch
feed points                 105 VDD and 110 VSS                        104 VDD and 91 VSS
insertion delays            section 4.1                                section 12.4
==========================  =========================================  =========================================

Port names, directions and widths, the edge of each interface, the pin
layers, the supply rule, the modes and the port budgets are unchanged.

12.2 Pin map
------------

Each interface keeps the edge of section 2.3. Completion slot k
(host_cpl_data[32k+31:32k]) feeds lane k, and the lanes climb the channel
from lane 0 at the tier's foot, so the 512 data pins are spread over the
height of the macro tier in bit order. Each data pin sits on an M4 track,
at least 0.144 um (three tracks) from the next and 0.164 um apart on
average, and each slot takes about 5.2 um of the edge. The other host pins
stand above the tier in a fixed order as well. The pins of the south, north
and east edges are placed by range, and their order within a range is that
of the abstract.

The following table gives the pins by edge, with the range that
specification section 17.3 reserves and the span of the pin centres in the
abstract of run 77. All coordinates are in um along the edge.

=====  ==================  =====  ====  ==========================================  ==================
Edge   Range               Layer  Pins  Pins, in order where one is kept            Pin centres
=====  ==================  =====  ====  ==========================================  ==================
west   13.770 to 97.770    M4     512   host_cpl_data[0] to [511] upwards, slot 0   13.836 to 97.692
                                        at the tier's foot
west   99.770 to 145.800   M4     79    host_cpl_valid, host_cpl_ready,             100.044 to 145.500
                                        host_req_valid, host_req_ready, div_sync,
                                        host_cpl_tag, host_req_tag, host_req_addr,
                                        upwards
south  69.468              M5     1     clk_core, under the lane channel            69.468
south  2.160 to 56.470     M5     35    scan_en, scan_in, scan_out, test_mode,      2.220 to 56.460
                                        rst_core_n
south  82.458 to 138.456   M5     48    fch_valid, fch_ready, fch_desc              82.476 to 102.924
north  57.112 to 81.864    M5     65    hint_valid, hint_data                       57.132 to 81.804
east   99.770 to 145.800   M4     68    ring_in_valid, ring_in_data,                102.732 to 142.668
                                        ring_out_valid, ring_out_data, clk_ring,
                                        rst_ring_n
=====  ==================  =====  ====  ==========================================  ==================

As in section 2.3, the chip must keep this slot order, with slot 0 at the
south end of the west edge and slot 15 at its north end.

12.3 Supply straps and feed points
----------------------------------

The supply pins are the block's vertical M7 straps, as in section 3.1. They
are 0.544 um wide, each rail repeats every 10.8 um, and every strap runs the
full height of the core. The following table gives the straps of the
abstract of run 77.

====  ======  ==============================  ==================
Rail  Straps  Centre x (um)                   Extent in y (um)
====  ======  ==============================  ==================
VDD   13      5.216 + 10.8 k, k = 0 to 12     2.151 to 145.809
VSS   13      4.160 + 10.8 k, k = 0 to 12     2.151 to 145.809
====  ======  ==============================  ==================

The chip grid is taken to have horizontal M8 straps every 20 um for each
rail, VDD at y = 5 + 20 n um and VSS at y = 15 + 20 n um from the lower
edge of the block, with the block placed in orientation N, as in section
3.2. The feed points are where these cross the M7 straps: eight rows of 13
for VDD (y = 5 to 145 um) and seven rows of 13 for VSS (y = 15 to 135 um),
104 and 91 points. ``signoff/power_sources_1_5.toml`` holds them, and ``make
ir_sources_check_1_5`` requires them to equal the points derived from the
final DEF (run 77). The chip grid must place a via stack at each of these
sites, and a grid with another pitch or offset needs a new analysis.

The drop is measured as in section 3.3, with the workload power of run 76
and the stated macro powers of section 12.7. The following table gives the
share of each rail (run 76). The worst point of both rails lies on
u_pend_act.

====  ==========  ===========  ======================
Rail  Block drop  Share of 3%  Left for the chip grid
====  ==========  ===========  ======================
VDD   0.888%      30%          2.11%
VSS   0.903%      30%          2.10%
====  ==========  ===========  ======================

12.4 Insertion delay
--------------------

The insertion delays of 1.5 are issued anew. The chip balances the sinks
that exchange data with the block against the means below, as in section
4.1, and no longer against those of 1.1. A chip balanced to 1.1 would find
clk_core 22.7 ps earlier at SS and 11.4 ps earlier at FF. The limits are
those of specification section 9: 350 ps for clk_core, 420 ps for clk_half
and clk_quarter, 80 ps of skew within each clock, and 80 ps either way
between clk_core and each divided clock on every crossing pair, at SS and
FF.

The following table gives the insertion delay in ps from each clock pin to
the register and macro clock pins, from the crossing reports of run 77
(``make insertion_1_5``, ``build/checks_1_5/clock_limits.rpt``). The spare
flip-flops count among the sinks of their branch. Every figure is within
its limit.

===========  =====  ======  =======  ======  =======  ======  =======  ======  =======  =========
Clock        Sinks  SS min  SS mean  SS max  SS skew  FF min  FF mean  FF max  FF skew  Insertion
                                                                                         limit
===========  =====  ======  =======  ======  =======  ======  =======  ======  =======  =========
clk_core     2,603  272.1   277.4    287.9   15.8     147.9   156.6    164.9   17.0     350
clk_half     1,967  258.3   262.7    267.4   9.1      131.9   137.5    146.8   15.0     420
clk_quarter  31     265.0   265.3    265.7   0.8      149.4   149.6    150.1   0.7      420
clk_ring     86     85.8    87.7     88.4    2.7      44.6    46.8     47.5    3.0      none
===========  =====  ======  =======  ======  =======  ======  =======  ======  =======  =========

Sign-off's mean arrivals of run 76 agree with these within 0.1 ps, and give
200.6, 182.7, 192.6 and 61.3 ps at TT for clk_core, clk_half, clk_quarter
and clk_ring.

The following table gives the crossing pairs of run 77, with the skew
(capture less launch arrival) and the pairs' own worst slack in the same
reports, all in ps.

=======================  =====  =============  =============  =========  ========
Direction                Pairs  Skew, SS       Skew, FF       Setup, SS  Hold, FF
=======================  =====  =============  =============  =========  ========
clk_core to clk_half     7,154  -28.7 to -5.8  -25.4 to -3.4  26.1       62.4
clk_half to clk_core     1,232  11.3 to 23.4   1.7 to 27.9    351.3      58.0
clk_core to clk_quarter  1      -15.1          -3.7           828.6      103.2
clk_quarter to clk_core  466    7.3 to 15.0    1.1 to 4.7     537.5      27.5
=======================  =====  =============  =============  =========  ========

The pairs' skew lies within -28.7 to +27.9 ps over both corners. The
largest at SS is a read of u_fetched captured on clk_half in the fetch
arbiter.

12.5 Timing views and port budgets
----------------------------------

As for 1.3 and 1.4 (section 10.1), 1.5 has views of both modes at SS, TT
and FF (``kajaani_txp_func_SS.lib`` to ``kajaani_txp_shift_FF.lib``), each
corner of each mode written in a session of its own, and the shift views
are written with scan_en free. The flat constraint files
``kajaani_txp_func.sdc`` and ``kajaani_txp_shift.sdc`` are those of 1.4.

``make check_views_1_5`` compares each view with the flat routed block as
in section 9.4, with the same tolerance of 2 ps. The following table gives
the largest difference of each mode at each corner (run 77).

======  ==========  ===========  ======================
Corner  func        shift        Where
======  ==========  ===========  ======================
SS      0.56 ps     0.56 ps      host outputs, setup
TT      0.71 ps     0.70 ps      fetch outputs, setup
FF      0.40 ps     0.40 ps      host outputs, setup
======  ==========  ===========  ======================

The port budgets are those of section 6 at clk_core 1.25 ns. The following
table gives the worst port slack of each functional group of the routed
block in ps, 1.5 (run 77, ``make port_slack_1_5``) beside 1.4 (run 64,
section 11.2).

==============  ===========  ===========  ==========  ==========
Port group      Setup at SS  Setup at SS  Hold at FF  Hold at FF
                1.4          1.5          1.4         1.5
==============  ===========  ===========  ==========  ==========
host_inputs     250.4        277.8        4.6         5.2
host_outputs    218.8        274.6        92.6        67.1
div_sync        533.8        527.8        7.0         12.8
fch_ready       263.5        214.0        58.2        58.4
fetch_outputs   953.8        870.8        62.3        72.8
hint_inputs     2,295.9      2,325.9      11.9        10.4
ring_inputs     5,455.1      5,480.5      12.8        9.5
ring_outputs    5,641.9      5,485.9      53.8        56.4
==============  ===========  ===========  ==========  ==========

The slack comes from the flow's one-corner sessions. Sign-off's own worst
hold at FF lies in the same group, on host_cpl_data[37], at +5.5 ps in run
76, 0.3 ps above the session's figure.

12.6 Spare cells
----------------

The block carries 280 spare cells in 35 groups of eight (30.11 um2), named
``spare_*`` as in 1.4, which the chip's scan tools must leave out
(interface sheet, section 7). Each group holds one of each of AO21x1,
AO22x1, BUFx2, INVx1, NAND2xp5, NOR2xp33, SDFHx1 and TIELOx1. Their places
are in ``spares.csv`` of the hand-off, which is written only when the final
DEF passes the spare check. Every register lies within 25 um of a group,
the worst at 18.58 um (run 77, ``make spare_check_1_5``). A spare
flip-flop is already a sink of the clock tree of its nearest registers. No
change in metal alone has been rehearsed on 1.5.

12.7 Power
----------

The workload's power of 1.5 is 38.104 mW (run 76), against 38.44 mW for 1.4
(run 63). As in 1.4, sign-off and the IR analysis load each
fakeram7_256x256 with a stated 5.0 mW (section 11.1), each fakeram_256x128
with 2.5 mW and each other macro with 1.5 mW. The following table gives
the power by group (run 76, ``make power_breakdown_1_5``).

==========================  ========
Group                       Power mW
==========================  ========
clock network               1.592
sequential cells            3.544
combinational cells         1.743
hold cells                  0.027
macros, kit's models        14.198
macros, stated power        17.000
total                       38.104
==========================  ========

The macro figures rest on typical-only views and on the stated powers, so
they are estimates, as in section 9.1.

13. Release 1.6, metal revision of 1.5
======================================

Release 1.6 is the routed block of 1.5 changed in the metal layers alone
(specification, section 18). Four spare cells of 1.5 are wired into the
configuration unit, the host interface and the read path of the ID
register, and 15 nets are routed again. No cell is added, moved, removed or
resized, and the fill is kept, so a chip that has placed 1.5 takes 1.6 on
the same masks below the metal. The database is that of run 89. It is
handed off by ``make handoff_1_6`` into ``build/handoff_1_6``, with the
spare list ``spares.csv``. The figures of this section come from the
project's own checks on the views of run 89 (run 92), each named with its
figure.

13.1 What changes for the chip
------------------------------

The following table gives the changes that the chip sees. The interface
sheet gives the rule of host_cpl_ready for 1.6 (section 2.2).

=========================  ================================  ================================================
Item                       1.5                               1.6
=========================  ================================  ================================================
captured ring access       performed in any core cycle       performed only in the cycle whose next edge is a
                                                             slot edge, so config_valid rises only at a slot
                                                             edge and an access waits at most one core cycle
                                                             more
hold at a configuration's  lifted                            lifted only when no revisit or second half is
edge                                                         also due, at the cost of one beat slot at each
                                                             such meeting
displaced revisits         above zero in the testbench       zero
ID register                0x7A01                            0x7A03
timing views               ``kajaani_txp_*_*.lib`` of 1.5    new files from the database of 1.6 (section 13.4)
=========================  ================================  ================================================

A revisit that is due is therefore never granted after a beat that the host
interface accepted while it was due. Software can tell 1.6 from 1.5 by the
ID register alone.

13.2 What does not change
-------------------------

The abstract of 1.6 is written from the database of 1.6 by the abstract
writer of 1.5, and it equals the abstract of 1.5 byte for byte. Outline,
pins, pin map, supply straps and obstructions of sections 12.1 to 12.3
therefore stand. The following table gives each item with the check that
holds it and its figure.

==================  ===============================================  ==================================
Item                1.6 against 1.5                                  Check
==================  ===============================================  ==================================
abstract            equal byte for byte, 130,771 bytes               ``make abstract_1_6``
signal pins         808, places of section 12.2                      ``make abstract_1_6``
supply straps       13 VDD and 13 VSS on M7, section 12.3            ``make abstract_1_6``
feed points         104 VDD and 91 VSS, ``power_sources_1_5.toml``   ``make ir_sources_check_1_6``
                    equal to the points of the DEF of 1.6
cells               none of 72,851 added, moved, removed or          ``make metal_check_1_6``
                    resized, fill included
hold cells          451, each with its master, place and             ``make hold_cells_1_6``
                    orientation of 1.5
insertion delays    within 0.1 ps of section 12.4 (section 13.3)     ``make insertion_1_6``
die utilization     59.98%                                           ``make utilization_1_6``
==================  ===============================================  ==================================

A chip grid that was built for 1.5 needs no new analysis of its feed
points.

13.3 Insertion delay
--------------------

The chip keeps the balance that it made for 1.5. Every mean and largest
insertion delay of 1.6 must lie within 2 ps of the figures issued in
section 12.4, at SS and FF. The following table gives both, in ps, from the
crossing reports of the views of run 89.

===========  ======  ========  ========  ======  ========  ========
Clock        Corner  Mean 1.5  Mean 1.6  Change  Max 1.5   Max 1.6
===========  ======  ========  ========  ======  ========  ========
clk_core     SS      277.4     277.4     0.0     287.9     287.9
clk_half     SS      262.7     262.7     0.0     267.4     267.4
clk_quarter  SS      265.3     265.3     0.0     265.7     265.7
clk_ring     SS      87.7      87.7      0.0     88.4      88.4
clk_core     FF      156.6     156.6     0.0     164.9     164.9
clk_half     FF      137.5     137.4     -0.1    146.8     146.8
clk_quarter  FF      149.6     149.6     0.0     150.1     150.0
clk_ring     FF      46.8      46.8      0.0     47.5      47.5
===========  ======  ========  ========  ======  ========  ========

The largest change of any figure is 0.1 ps. The skew within each clock is
at most 17.0 ps (clk_core at FF), and the skew of the 8,853 crossing pairs
lies within -28.7 to +27.9 ps over both corners, against the limit of 80 ps
of specification section 9 (``make skew_1_6``).

13.4 Timing views and port budgets
----------------------------------

The views of 1.6 are written as those of 1.5 (section 12.5), in both modes
at SS, TT and FF, each corner of each mode in a session of its own, because
with several corners loaded the fast view gets the slow delays. The flat
constraint files are those of 1.4. ``make check_views_1_6`` compares each
view with the flat routed block of 1.6 within 2 ps. The following table
gives the largest difference of each mode and corner.

======  ==========  ===========  ======================
Corner  func        shift        Where
======  ==========  ===========  ======================
SS      0.56 ps     0.56 ps      host outputs, setup
TT      0.71 ps     0.71 ps      fetch outputs, setup
FF      0.40 ps     0.40 ps      host outputs, setup
======  ==========  ===========  ======================

The views must replace those of 1.5 in the chip's timing, although the
port budgets of section 6 are unchanged. The following table gives the
worst port slack of each functional group in ps, 1.5 (section 12.5) beside
1.6 (``make port_slack_1_6``).

==============  ===========  ===========  ==========  ==========
Port group      Setup at SS  Setup at SS  Hold at FF  Hold at FF
                1.5          1.6          1.5         1.6
==============  ===========  ===========  ==========  ==========
host_inputs     277.8        277.4        5.2         5.2
host_outputs    274.6        275.0        67.1        67.1
div_sync        527.8        527.5        12.8        12.7
fch_ready       214.0        213.9        58.4        58.4
fetch_outputs   870.8        870.9        72.8        72.8
hint_inputs     2,325.9      2,325.9      10.4        10.4
ring_inputs     5,480.5      5,480.5      9.5         9.5
ring_outputs    5,485.9      5,485.9      56.4        56.4
==============  ===========  ===========  ==========  ==========

No group moves by more than 0.4 ps.

13.5 Spare cells
----------------

The change uses four of the 280 spare cells of section 12.6. The other 276
stay in their 35 groups, tied as in 1.5, and are listed in ``spares.csv``
of the hand-off, which is written only when the DEF of 1.6 passes the spare
check with the used cells named (``make spare_check_1_6``). The following
table gives the used cells.

=====================  ====================  ======  =================  =================
Instance               Cell                  Group   Output net         Use
=====================  ====================  ======  =================  =================
spare_g03_05_andor_1   AO21x1_ASAP7_75t_R    g03_05  eco_perform_block  perform term
spare_g03_05_mux_1     AO22x1_ASAP7_75t_R    g03_05  eco_hold_lift      hold lift
spare_g05_07_nor2_1    NOR2xp33_ASAP7_75t_R  g05_07  eco_id_read        ID read decode
spare_g05_07_andor_1   AO21x1_ASAP7_75t_R    g05_07  eco_read_hold_1    ID bit 1
=====================  ====================  ======  =================  =================

Every register is still within 25 um of a group, the worst at 18.58 um.
Groups g03_05 and g05_07 hold fewer free cells than the others,
which a later change in metal must take into account.

14. Release 1.7, function repair in a new layout of 1.5's floorplan
===================================================================

Release 1.7 repairs five faults of the function of 1.6 (specification,
section 19) and is laid out anew in the floorplan of 1.5. Every cell and
wire is new, so a chip takes it as a new block on all masks, but it drops
into the place of 1.5 and 1.6: the abstract, pins, supply straps and feed
points are those of 1.5. The database is that of layout run 118. It is
handed off by ``make handoff_1_7`` into ``build/handoff_1_7``, with the
spare list ``spares.csv``. The figures of this section come from sign-off
run 119 and from the project's own checks on its views (run 121), each
named with its check.

14.1 What changes for the chip
------------------------------

The following table gives the changes that the chip sees.

=========================  ===============================  ==================================================
Item                       1.6                              1.7
=========================  ===============================  ==================================================
host request port          a line could be requested again  one request per line until its completion; a read
                           while its read was in flight,    is in flight and ages from its first offered cycle
                           and a queued request aged and    (interface sheet, section 2.1)
                           could be made stale
swap behind a held         a request of the old schedule    after the acknowledge only the request already
request                    could follow the acknowledge     offered at the wrap carries an old address
ring reset alone           the core side could wait on a    the core side gives the access up at once, and a
                           dropped access until the fetch   SWAP not yet applied is cancelled (interface
                           port drained or the walk         sheet, section 6)
                           wrapped
frames in core reset       taken and acknowledged up to     refused from the assertion of rst_core_n until two
                           three clk_ring cycles after the  clk_ring edges after its release
                           assertion
rst_core_n                 into the synchronizers of        also clears the ring node's synchronizer of the
                           u_clkrst                         core state, in the clk_ring domain, at once
masks                      metal revision of 1.5            new on every layer
insertion delays           those of 1.5 (section 12.4)      later by up to 43.4 ps (section 14.3)
timing views               from the database of 1.6         new files from the database of 1.7 (section 14.4)
=========================  ===============================  ==================================================

The ID register reads 0x7A03 in 1.6 and 1.7, so software cannot tell the
two apart by the ID register alone.

rst_core_n keeps its minimum of 80 ns and its asynchronous assertion. Its
crossing row in the hand-off constraints bounds it to one clk_core period
into every reset synchronizer that it clears, the ring node's among them,
and cuts hold there.

14.2 What does not change
-------------------------

The abstract of 1.7 is written from its database by the abstract writer of
1.5 and equals the abstract of 1.5 byte for byte. The following table gives
each item with the check that holds it.

==================  =================================================  ==================================
Item                1.7 against 1.5                                    Check
==================  =================================================  ==================================
abstract            equal byte for byte, 130,771 bytes, and to the     ``make abstract_1_7``
                    hash of the released abstract of 1.5
signal pins         808, places of section 12.2                        ``make abstract_1_7``
supply straps       13 VDD and 13 VSS on M7, section 12.3              ``make abstract_1_7``
feed points         104 VDD and 91 VSS, ``power_sources_1_5.toml``     ``make ir_sources_check_1_7``
                    equal to the points of the DEF of 1.7
outline             140.616 x 147.960 um                               ``make handoff_1_7``
port budgets        section 6, every group of 1.5 timed                ``make port_slack_1_7``
==================  =================================================  ==================================

A chip grid that was built for 1.5 needs no new analysis of its feed
points. The static IR drop of 1.7 is 0.902% on the worst rail (run 119).

14.3 Insertion delay
--------------------

The clock trees of 1.7 are built anew and arrive later than those of 1.5,
so a chip balanced to 1.5 must balance the branches of clk_core, clk_half
and clk_quarter again. The following table gives both, in ps, from the
crossing reports of the views of run 118 (``make insertion_1_7``, run 121).

===========  ======  ========  ========  ======  ========  ========
Clock        Corner  Mean 1.5  Mean 1.7  Change  Max 1.5   Max 1.7
===========  ======  ========  ========  ======  ========  ========
clk_core     SS      277.4     297.9     +20.5   287.9     303.9
clk_half     SS      262.7     306.1     +43.4   267.4     312.2
clk_quarter  SS      265.3     306.9     +41.6   265.7     307.3
clk_ring     SS      87.7      86.7      -1.0    88.4      87.0
clk_core     FF      156.6     169.1     +12.5   164.9     175.2
clk_half     FF      137.5     166.0     +28.5   146.8     173.2
clk_quarter  FF      149.6     172.0     +22.4   150.1     172.4
clk_ring     FF      46.8      45.4      -1.4    47.5      45.9
===========  ======  ========  ========  ======  ========  ========

Every figure meets the limits of specification section 9 (350 ps for
clk_core, 420 ps for the divided clocks). The skew within each clock is at
most 19.1 ps (clk_half at FF), and the skew of the crossing pairs lies
within -16.9 to +20.8 ps over both corners, against the limit of 80 ps.
Sign-off gives a clock skew of 19.0 ps (run 119).

14.4 Timing views and port budgets
----------------------------------

The views of 1.7 are written as those of 1.5 (section 12.5), in both modes
at SS, TT and FF, each corner of each mode in a session of its own, from
the constraints of 1.7 (``constraints_1_7``). ``make check_views_1_7``
compares each view with the flat routed block of 1.7 within 2 ps. The
largest difference is 0.55 ps at SS (ring output setup), 0.72 ps at TT
(fetch output setup) and 0.35 ps at FF (ring output setup), the same in
both modes (run 121).

The port budgets of section 6 are unchanged. The following table gives the
worst port slack of each functional group in ps, 1.5 (section 12.5) beside
1.7 (``make port_slack_1_7``, run 121).

==============  ===========  ===========  ==========  ==========
Port group      Setup at SS  Setup at SS  Hold at FF  Hold at FF
                1.5          1.7          1.5         1.7
==============  ===========  ===========  ==========  ==========
host_inputs     277.8        321.2        5.2         10.6
host_outputs    274.6        273.6        67.1        83.0
div_sync        527.8        515.7        12.8        10.6
fch_ready       214.0        164.9        58.4        71.0
fetch_outputs   870.8        850.1        72.8        61.1
hint_inputs     2,325.9      2,307.8      10.4        12.2
ring_inputs     5,480.5      5,570.8      9.5         10.7
ring_outputs    5,485.9      5,482.5      56.4        57.0
==============  ===========  ===========  ==========  ==========

The port budgets count from the mean clock arrival, so these slacks do not
show the later trees. fch_ready loses 49.1 ps of setup, on a path of 14
cells into the fetch arbiter's port descriptors, and keeps 164.9 ps.

14.5 Spare cells and power
--------------------------

1.7 places the 280 spare cells of 1.5 in its 35 groups, all free, tied as
in 1.5 and listed in ``spares.csv`` of the hand-off. Every register is
within 25 um of a group, the worst at 18.47 um (``make spare_check_1_7``).
The block takes 38.411 mW at the workload (run 119), against 38.105 mW in
1.6, with the macro powers of section 12.7.
