=======================================
Post-route hold stage of 1.2 (run 24)
=======================================

1. Cause
========

The ECO stage of 1.0 (``eco.rst``) repaired hold on the routed block with
the global repair and a 20 ps margin. The repair aims past its margin, so it
padded every path near it, and 997 buffers were inserted to lift 27
endpoints. The post-route stage of 1.2 does no global repair. Only the
endpoints whose hold slack on the extracted parasitics is below a threshold
get a cell, each at its own load pin. In 1.2 the threshold will be the
measured error between the flow's FF timing and sign-off's. This run tries
the stage on the route database of 1.0 and 1.1 at the old 20 ps, so that
the result can be set against the 997 cells.

2. Stage
========

``flow/1_2/post_route.tcl`` reads the routed database and its SPEF in the
one-corner session of the 1.2 flow at FF, with the constraints that
``POST_ROUTE_SDC`` names (``constraints/flow.sdc``). It lists every hold
endpoint whose slack is below ``HOLD_THRESHOLD`` and puts a cell in front of
its data or scan-in pin. The cell is chosen by timing with the cell in
place. The candidates are HB1xp67 to HB4xp67 and BUFx2 to BUFx4 in the R, L
and SL flavors, tried in order of area, and the first that lifts the
endpoint to the threshold is kept. At equal area the delay cell comes before
the buffer and R before L and SL, which leak more.

The new cells alone are legalized, with every other cell locked. Cell
insertion can shift a neighbour by one site before the lock, so such cells
are found by their places and their nets are rerouted too. The wires of the
touched nets are removed, and the incremental global route and the
detailed route wire them again before fill is placed back. The stage then
extracts, times again, and repeats for any endpoint still below the
threshold, stepping its cell up to the next candidate (three passes at
most). The stage ends with ``POST-ROUTE PASS`` or with ``POST-ROUTE FAIL``
and exit 1, and writes no database, if any of the following holds:

* setup or hold slack is below 0 in the stage's session,
* the router leaves a violation,
* an endpoint is left below the threshold, or no candidate lifts it.

The record at the end of the stage report lists the endpoints with their
slack before and after and their cell, the cells by type with their area,
and the rerouted nets. The names of the new cells go to
``hold_cells_post_route.txt`` in the layout folder.

``flow/1_2/post_route_check.tcl`` times the result afterwards in four
sessions of their own: func and shift at FF against the threshold, and func
and shift at SS against 0. ``flow/1_2/post_route.mk`` holds the stage rule
(any layout folder), these sessions, the trial and the cases.

3. Modes at FF
==============

A session holds one SDC, so the stage fixes in one FF session with
``flow.sdc``, which leaves scan_en and test_mode free. This was checked on
the database of 1.1 (``7_change`` with its own SPEF) and on ``5_route``.
The following table gives the hold endpoints below 60 ps at FF for each
constraint file.

===========================  ==================  ===============
Database                     SDC                 Endpoints
===========================  ==================  ===============
``7_change``                 ``flow.sdc``        9,017
``7_change``                 ``func.sdc``        8,676
``7_change``                 ``shift.sdc``       8,676
``5_route``, below 20 ps     each of the three   35
===========================  ==================  ===============

Every endpoint of func and shift is also timed with ``flow.sdc``, at a
slack no higher than in either mode (to 0.01 ps). The func and shift hold
slacks at FF agree to 0.01 ps endpoint by endpoint, both in the flow and in
sign-off's run 21 (``timing/{func,shift}/FF/sta.tsv``). The hold checks of
the scan flip-flops do not depend on scan_en, and the divided clocks keep
their same-edge hold checks in both modes. One session with ``flow.sdc``
therefore covers both modes at FF. The four sessions after the stage
confirm this on every result, and ``POST_ROUTE_SDC`` can name another file
if the correlation of the flow with sign-off calls for it.

Sign-off's FF hold slacks of run 21 were compared with the one-corner FF
session on the flow's SPEF of 1.1. Over the 1,943 endpoints below 30 ps in
the flow, sign-off was at most 2.23 ps lower
(``u_poll_sched.age[492]$_SDFFE_PP0P_/SI``), and 1% of them were more than
1.33 ps lower. Over all endpoints the largest difference was 5.41 ps, on a
fakeram data input at 52.6 ps. Sign-off also times 72 fakeram data inputs
between 56 and 60 ps that the flow puts above 60 ps.

4. Trial
========

The trial ran with::

   make -f Makefile -f flow/1_2/post_route.mk post_route_trial THREADS=4

in ``build/post_route_trial``, on links to ``build/layout/5_route.odb`` and
``5_route.spef``, at ``HOLD_THRESHOLD=20``. The stage took 6.5 s and the
whole target 21 s. Every endpoint got HB1xp67_R in the first pass, and no
second pass was needed. The router left no violation. Only the 70 touched
nets differ from ``5_route.def`` (the 35 new ones and the 35 nets they were
cut from), no earlier cell moved, and the wire length grew from 326,270 um
to 326,296 um.

The following table lists the new cells by type. The ECO stage of 1.0 is
given beside them, counted from ``6_eco.def`` without its 104 resized
cells.

==========================  ===============  ============  ===============
Stage                       Cell             Count         Area um2
==========================  ===============  ============  ===============
post-route, 1.2 (run 24)    HB1xp67_R        35            2.04
ECO, 1.0                    BUFx2_R          991           72.24
ECO, 1.0                    BUFx4_R          6             0.61
ECO, 1.0                    total            997           72.85
==========================  ===============  ============  ===============

The following table gives the slacks before (``5_route``) and after
(``6_post_route``), each from a session of its own on the flow's
extraction.

===============================  ===========  ===========
Figure                           Before       After
===============================  ===========  ===========
hold endpoints below 20 ps, FF   35 / 35      0 / 0
func / shift
worst hold, FF func / shift      16.45 ps     20.02 ps
worst setup, FF func             437.65 ps    437.65 ps
worst setup, FF shift            1038.83 ps   1038.83 ps
worst setup, SS func             136.22 ps    136.22 ps
worst setup, SS shift            809.11 ps    809.11 ps
worst hold, SS func / shift      44.46 ps     52.82 ps
hold endpoints below 22 ps, FF   435          400
hold endpoints below 25 ps, FF   1,234        1,199
===============================  ===========  ===========

The endpoints between 20 and 25 ps got no cell, and the few that left
those bands were the fixed ones. The ECO stage of 1.0 took 422 of the 426
endpoints below 22 ps past it. The fixed endpoints ended between 29.3 and
34.2 ps, because the smallest candidate gives about 12 to 14 ps at FF while
the largest deficit was 3.55 ps. The record in ``6_post_route.rpt`` ends::

   cell                      count   area um2
   HB1xp67_ASAP7_75t_R          35     2.0412
   total                        35     2.0412

                                              before    after
   endpoints below 20 ps                          35        0
   worst setup slack, ps                      363.84   363.84
   worst hold slack, ps                        16.45    20.02
   nets rerouted                                           70

   POST-ROUTE PASS

The stage was also run once outside the trial at 24 ps, into a folder
under ``/tmp``. It listed 942 endpoints and put in 943 HB1xp67_R (55.0 um2),
the last one in a second pass for an endpoint that the first pass had
pushed below 24 ps. Insertion had shifted two earlier cells by one site,
and 1,898 nets were rerouted. The router also changed the wiring of 20
other nets. The stage ended with ``POST-ROUTE PASS``. This run found that
the fill must be removed again before every pass, which the stage now does.

Two runs of the stage at 4 threads wrote identical files. The following
table gives their SHA-256 prefixes.

=======================  ================
File                     SHA-256
=======================  ================
``6_post_route.def``     0d0d2ab0dbe0
``6_post_route.odb``     dd06ae09e80d
``6_post_route.v``       baf61f16205d
``6_post_route.spef``    97778b269030
=======================  ================

5. Failure cases
================

``make -f Makefile -f flow/1_2/post_route.mk post_route_cases`` first runs
the four sessions on ``5_route`` as routed, which must fail, and then the
stage on three damaged cases in ``tests/cases/post_route``, each of which
must stop it (11 s in all)::

   POST-ROUTE FAIL 35 hold endpoints below 20 ps at FF, func.sdc
   POST-ROUTE FAIL 35 hold endpoints below 20 ps at FF, shift.sdc
   rejected as expected: 5_route as routed
   POST-ROUTE FAIL setup slack -289.36 ps at FF
   rejected as expected: tests/cases/post_route/max_delay_10ps.tcl
   POST-ROUTE FAIL u_cfg.access_read$_SDFFE_PP0P_/D at -249.50 ps, -205.43 ps with HB4xp67_ASAP7_75t_R, the best of the candidates
   rejected as expected: tests/cases/post_route/min_delay_300ps.tcl
   POST-ROUTE FAIL 6 router violations, listed in 6_post_route_drc_1.rpt
   rejected as expected: tests/cases/post_route/stripe_on_fixed_pin.tcl

The first case bounds a register input to 10 ps, the second holds it to
300 ps, which no candidate can cover, and the third puts a foreign M2 stripe
over the data pin of the worst endpoint.

6. Releases 1.0 and 1.1
=======================

No file that 1.0 or 1.1 reads was changed. ``release_1_0_check`` and
``release_1_1_check`` passed with the new make file read beside the
Makefile, and no stage of either was rebuilt.

7. Notes and what stays unchecked
=================================

The Makefile does not include ``flow/1_2/post_route.mk`` yet, so its
targets are run with ``-f`` as above.

No sign-off ran on the trial result, so its cell area, power and sign-off
slacks are not measured, and the TT corner was not timed. Every slack here
is the flow's, on the flow's extraction with the rules of the ECO stage,
because the 1.2 session has no extraction of its own yet. Sign-off extracts
its own parasitics with other via resistances and reads its own copies of
the sequential libraries.

Stepping a cell up after extraction never ran, neither in the trial nor in
the 24 ps run nor in any case, because every cell covered its endpoint once
extracted. The 300 ps case runs the first pass through every
candidate, and fails before any routing. No output port was below the threshold, so a cell in
front of a port was never tried. If the insertion refuses one, the stage
ends with a failure for that endpoint.

The stage touched no clock net and moved no cell. The new wires changed
the coupling of ten clock nets by at most 0.03 fF in the new extraction.
The mean late arrival at the register clock pins of each clock, in func at
SS and FF, moved by at most 0.001 ps (clk_core 180.71 ps at FF, 325.59 ps
at SS). This mean counts the late derate and leaves out the fakerams, so it
is not the insertion delay of the crossing report, which was not run. The
crossing skews were not measured again.
