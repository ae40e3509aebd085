==================================
ECO repair on extracted parasitics
==================================

1. Cause
========

The route stage repairs timing on parasitics estimated from the global
routes, and its report still times the block on those estimates after the
extraction. Sign-off times the extracted wires, and on them the routed block
of runs 15 and 16 held 18.8 ps of hold slack at FF, below the 20 ps margin
that the tree and route stages repair to. Timed in the flow on the extracted
SPEF of ``5_route``, at both corners, 27 endpoints were below that margin
(17.3 ps worst, at FF), and no endpoint failed setup.

2. Stage
========

``flow/eco.tcl`` (``make eco``, database ``6_eco``) reads the routed
database and its SPEF at SS and FF, and repairs setup, then hold with the
20 ps margin of the route stage. Fill is removed first and placed again
afterwards with the same cell list, which now lies in the shared setup. Every
cell that repair leaves in place is locked around the ECO placement, so only
new and resized cells are legalized. The wires of every net whose pins
changed or moved are removed before the incremental global route ends, and
the detailed route then wires only those nets. The stage extracts again,
times both corners on the new SPEF and appends its record to
``6_eco.rpt``. It stops with ``ECO FAIL`` and exit 1, and writes no
database, if setup or hold is negative at either corner or the router
leaves any violation. The final views and the GDS are now taken from
``6_eco``.

3. Result
=========

The stage took 9.5 s on 8 threads. Repair inserted 997 hold buffers (991
BUFx2, 6 BUFx4) and resized 104 cells, 100 of them hold buffers from BUFx2
to BUFx4. Nothing was removed, and no cell moved in legalization. Of the
2,192 nets that were rerouted, 997 are new. The router came down from 27
violations to none in its third pass, and it changed the wiring of 6 other
nets on the way. No clock net was changed.

The hold repair aims about 2 ps past its margin, so it also padded the
paths just above 20 ps. At FF, 426 endpoints were below 22 ps before and 4
after, and 1,231 were below 25 ps before and 435 after. That is why about a
thousand buffers were needed to lift 27 endpoints.

The record at the end of ``6_eco.rpt`` reads::

   cells inserted                                997
   cells resized                                 104
   cells removed                                   0
   cells moved                                     0
   nets rerouted                                2192
   router violations                               0

   endpoints                                  before    after
   setup below 0 ps, SS                            0        0
   hold below 20 ps, SS or FF                     27        0

   worst slack, ps                            before    after
   setup SS                                   136.22   136.23
   hold SS                                     44.46    56.65
   setup FF                                   362.64   362.69
   hold FF                                     17.27    21.86

   ECO PASS

4. Sign-off
===========

The whole sign-off ran once on the ECO build, with ``signoff run
signoff/kajaani_txp.toml -j 8 --out build/signoff_eco`` (12 minutes), and
ended::

   PASS  slack        42 of 42 items passed, 133 s
   PASS  routing      5 of 5 items passed, 321 s
   PASS  drc          3 of 3 items passed, 644 s
   SIGNOFF PASS kajaani_txp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The following table compares it with the sign-off of the route stage's
layout. The figures before are those of runs 15 and 16 in ``signoff.csv``,
which were not measured again.

===================================  ==========================  ==========================
Figure                               Before (``5_route``)        After (``6_eco``)
===================================  ==========================  ==========================
setup slack, func, SS / TT / FF      131.1 / 363.9 / 435.5 ps    131.7 / 363.9 / 435.3 ps
hold slack, SS / TT / FF             49.3 / 29.2 / 18.8 ps       58.4 / 36.2 / 21.2 ps
setup slack, shift, SS               813.9 ps                    813.9 ps
placed cells                         33,089                      34,086
cell area                            4,537.9 um2                 4,613.6 um2
wire length                          326,271 um                  326,946 um
power at the workload                43.5 mW                     43.6 mW
DRC and router violations            0 / 0                       0 / 0
===================================  ==========================  ==========================

The SLVT share of the ECO netlist is 0.2% of 34,086 cells.

5. Repeatability and failure cases
==================================

Two runs of the stage at 8 threads wrote identical files. The following
table gives their SHA-256 prefixes.

===============  ================
File             SHA-256
===============  ================
``6_eco.def``    1ef57eff0c63
``6_eco.odb``    86a730132be8
``6_eco.v``      9fc4b015c588
``6_eco.spef``   f2937847735d
===============  ================

Moving the fill list into the shared setup reran every layout stage, and
``5_route.def`` came out identical to the one before.

``make eco_cases`` runs the stage on two damaged cases in
``tests/cases/eco`` and expects it to stop (17 s for both)::

   ECO FAIL setup slack -588.66 ps at SS
   ECO FAIL setup slack -289.38 ps at FF
   rejected as expected: tests/cases/eco/register_input_10ps.tcl
   ECO FAIL 6 router violations, listed in 6_eco_drc.rpt
   rejected as expected: tests/cases/eco/stripe_on_data_pin.tcl

The first bounds one register input to 10 ps. The second puts an M2 stripe
of a foreign net over a register's data pin and removes that net's wire. A
short stops the extraction, so the stage checks the router's count before
it extracts.

6. Notes and what stays unchecked
=================================

None of the known ECO traps appeared on this block. The router reported no
pin without an access point, repair gave no warning about missing
parasitic estimates, and hold repair left no endpoint below its margin.

The hand-off views and the crossing report were written from ``5_route``
in this run. They read ``6_eco`` from run 17 on (``signoff_eco.rst``). The
scan shift simulation reads the placed netlist and was not run on the ECO
netlist, although the sign-off's gate-level simulation and equivalence
passed on it.
