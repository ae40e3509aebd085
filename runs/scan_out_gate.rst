=====================================
Gated scan outputs and the IR sources
=====================================

1. Cause
========

The whole sign-off of run 10 failed its gate-level runs, power and IR on one
bench check::

    BENCH FAIL core cycle 20, ring cycle 2: scan_out fbff not low in functional mode

The interface requires scan_out to be low in functional mode, but each port
was a buffer on the last flip-flop of its chain. The same run failed the
crossings check on scan_out[15], which boundary.sdc timed against clk_core
while chain 15 holds the clk_ring flip-flops. The parasitics check missed
every scan input net. The IR analysis fed the rails along whole M7 straps.

2. Fix
======

Each scan output is now the last flip-flop ANDed with scan_en, followed by a
port buffer (run 14). The gate takes scan_en from the SE net of that
flip-flop. The scan check and the layout check follow the chain through a
gate whose other input comes from scan_en without inversion. A new scan case,
in which the gate is enabled by a tie cell, is rejected. scan_in[15] and
scan_out[15] are timed against clk_ring in both modes.

Run 13 gated the outputs without the port buffers. Sign-off's electrical
check then found 16 ports meeting logic. In the flow's own constraints, where
scan_en is free, the path from scan_en through a gate to its scan output had
to fit between the two port budgets in one period and missed by 221 ps. Both
sign-off modes hold scan_en constant, so that path is cut in the layout
constraints only.

The parasitics of the scan inputs were lost because the rebuffering step
named its buffers after the port, with the bus brackets (scan_in[2]_buffer).
Sign-off could not match those names to the netlist::

    error run: the parasitics do not fit the layout (net scan_in\[2\]_buffer2825 not found)

The brackets are now replaced by underscores.

The IR feed points come from ``make ir_sources``, which writes one point at
every crossing of a rail's M7 straps with the chip grid's M8 straps. There
are 105 points for VDD and 110 for VSS, and none over the notch.

3. Results
==========

The following table gives the whole sign-off runs.

=====================  ==============  ==============  ==============
Item                   Run 10          Run 13          Run 14
=====================  ==============  ==============  ==============
Setup slack SS ps      122.2           163.6           131.1
Hold slack ps          -19.6           5.9             18.8
Parasitics             14 nets         32 nets         pass
Electrical             pass            16 ports        pass
Crossings              1 unlisted      pass            pass
Power mW               error           error           43.5
IR drop VDD / VSS      error           error           0.93% / 0.82%
Gate-level runs        12 fail         2 fail          2 fail
Failed checks          8               7               2
=====================  ==============  ==============  ==============

In run 14 all checks pass except gatesim and mutants. Both fail on one bench
run (test=traffic,seed=2) that also fails on the RTL as Yosys reads it::

    BENCH FAIL core cycle 68514, ring cycle 8555: queue 121.3 descriptor (63d6, 15592) ends at a0be, which was never posted or hinted

That run came with the testbench change that holds queues behind one-shot
indices. With the testbench before it, gatesim passes all 24 items and
mutants passes on the same netlists. A whole run of the project with that
change committed, on the same netlists, fails the same two checks and passes
the other 27, record included. The scan check
passes all 16 chains (4,638 flip-flops) and the nine scan cases end as
expected.
