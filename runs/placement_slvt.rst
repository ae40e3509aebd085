=====================================
Placement of the lane-to-summary loop
=====================================

1. Spread between builds
========================

With the fetch outputs cut in synthesis, the worst register endpoint at
placement is the summary bit of u_fetch_arb, from a macro read through the
lane compare to the clk_half capture at the end of the slot::

    u_last_lo.u_macro/rd_out[48]  239.8 ps
    ... lane compare, 18 cells ...
    u_fetch_arb.summary[192]$_SDFFE_PP0P_/D   slack -58.3

Synthesis seeds and late derates moved this slack far, as the table below
shows for the worst register endpoint at placement.

============  ======  ======
Derate        Seed 1  Seed 2
============  ======  ======
0.05          -77     -49
0.08          -26     46
0.10          63      -3
============  ======  ======

2. Lane region, rejected
========================

The records and summary bits (1,864 flip-flops) were held to the spine and
the band between the tiers by an inclusive region, as the plan places the
records next to the lanes. The loop got worse, -92 and -104 ps for the two
seeds of derate 0.05, since the spine is 14 um wide and the region crowded
the lanes themselves. The region was dropped.

3. SLVT in repair
=================

Layout now reads the SLVT views, and repair swaps late cells to them.
Synthesis stays on RVT and LVT.

========  ==================  ==================  ===========
Seed      Loop before ps      Loop after ps       SLVT share
========  ==================  ==================  ===========
1         -77                 130                 7.7%
2         -49                 81                  7.6%
========  ==================  ==================  ===========

The flow's own run (run 5) ends placement with WNS -32 ps, all of it on the
fetch outputs, and the loop at 144 ps to spare. The SLVT share of the routed
netlist is 9.1% of 31,758 cells, under the 25% limit.
