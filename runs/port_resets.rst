===========================================
Port reset synchronizers and the macro tree
===========================================

1. Timing with the revised RTL
==============================

The RTL now gates the host and fetch ports from reset synchronizers of their
own, the fetch one on clk_half, and writes the pending summary one clk_half
edge after the slot. Synthesis gave 28,974 cells and 4,646 registers at
LANES = 16. The fetch outputs no longer fail, and placement of run 8 ended
with 112 ps to spare and no failing endpoint. The synthesis-only cut of the
fetch outputs from the core reset synchronizer then matched no path and was
removed; the netlist stayed the same byte for byte.

2. Macros on the register tree
==============================

Run 8 hung each macro on the leaf net of the nearest clk_core register after
the tree, as was done in run 7. The macros were then the latest sinks, and
the clock report failed at SS::

    clk_core       2585    289.9    296.7    366.8     76.9  FAIL

u_sched1, u_sched0 and u_ring_size stood 44 to 62 um from the nearest
register of their branch, and their leaves were 20 to 45 ps later than the
rest. In run 9 the macros stayed on the clock net while the tree was built.
The tree builder gave each its own leaf buffer inside the clk_core register
tree and balanced it with the registers, without a separate macro tree.

The following table gives clk_core at SS before and after.

==========================  =======  =======  =======
Run                         Mean ps  Max ps   Skew ps
==========================  =======  =======  =======
8, macros hung after tree   296.7    366.8    76.9
9, macros in the tree       307.3    320.3    18.6
10                          293.0    304.7    17.1
==========================  =======  =======  =======

3. Port buffers
===============

The sign-off electrical check on run 9 failed one item::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: host_req_ready

Repair had taken the port buffer off host_req_ready, and the scan inputs,
stitched after the ports were buffered, had none. Run 10 puts a buffer back
on every bare input after each repair.

4. Results of run 10
====================

The following table gives the routed design of run 10.

==================================  ==========================
Figure                              Value
==================================  ==========================
setup WNS at SS, flow               71.4 ps
hold WNS at SS and FF, flow         6.9 ps
router DRC                          0
global route overflow               0 (114 gcell edges over
                                    the adjusted capacity)
standard cells and macros           13,345 um2
utilization on the L at placement   55.8%
SLVT share                          0.6% of 32,488 cells
hold buffers at tree and route      1,291
clk_core insertion at SS            304.7 ps (max), 17.1 skew
crossing skew core to half at SS    -17.3 to 6.8 ps
==================================  ==========================

Sign-off's slack and clocks groups on run 9 passed every item in both modes
at SS, TT and FF, with 124 ps of setup slack and 6.8 ps of hold slack. The
early run on the placed DEF fails only its sdc check, because the locked
limits give no budget to scan_in and scan_out, nor to any port in the shift
mode. DRC, LVS, IR drop and power have not been run.
