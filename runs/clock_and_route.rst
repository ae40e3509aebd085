=====================
Clock trees and route
=====================

1. Insertion delay
==================

The first trees (24 sinks a cluster within 40 um, BUFx12 root) met every
skew target but not the insertion delay of clk_core at SS. The clock report
failed::

    clk_core       2583    325.1    331.0    383.2     58.1  FAIL

The latest sinks were the macros, hung on a register leaf after the tree
(u_fetched_hi 383 ps, u_fetched_lo 382 ps). Clusters of 32 sinks within
60 um and a BUFx16f root removed one level. The report then passed at both
corners.

The following table gives the routed clocks of run 7 at SS.

=============  =====  =======  =======  =======
Clock          Sinks  Mean ps  Max ps   Skew ps
=============  =====  =======  =======  =======
clk_core       2,583  293.3    336.7    49.0
clk_half       1,943  292.7    296.7    7.9
clk_quarter    31     294.4    295.0    1.2
clk_ring       83     81.0     81.7     1.5
=============  =====  =======  =======  =======

Skew on crossing paths from clk_core to clk_half lies between -45.7 and
8.9 ps at SS, and between -23.1 and 6.0 ps at FF.

2. Router DRC
=============

Run 6 left one M4 spacing fault at the shared edge of the two schedule
macros, which abutted::

    violation type: Metal Spacing
        srcs: net:_04633_ inst:u_sched0.u_macro
        bbox = (75.4140, 155.9520) - (75.4380, 156.0000) on Layer M4

A gap of two rows (0.54 um) between them cleared it in run 7. The global
route has no overflow, and 11 gcell edges exceed the adjusted capacity by 12
tracks while still having free tracks.

3. Timing after route
=====================

With extracted parasitics, every register and macro endpoint meets setup at
SS; the worst is the summary loop at 78.7 ps. Hold meets at both corners,
the worst at 5.2 ps, after 815 hold buffers at the tree and 686 at route,
most of them on scan paths. The only failing endpoints are fch_valid and
fch_desc (WNS -70 ps, TNS -3.2 ns), from the reset gating described in the record of
the first synthesis.

4. Not checked
==============

Sign-off has not been run on the routed design. The early sign-off on the
placed DEF passes lock, placement (taps), constrained and exceptions, and
fails sdc only because the locked limits give no budget to scan_in and
scan_out, nor to any port in the shift mode. The GDS is merged but not run
through DRC or LVS.
