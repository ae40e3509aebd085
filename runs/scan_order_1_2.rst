=================================================
Scan order of 1.2 after the clock trees (run 25)
=================================================

1. Cause
========

The 16 scan chains are stitched by location after the first global
placement, before the clock trees exist. A chain is a stripe of the die,
while a leaf buffer of the tree drives a cluster of up to 32 flip-flops
within 60 um, so a chain passes from leaf to leaf every few flip-flops. On
the trees of 1.0 rebuilt by the 1.2 tree stage, 1,768 of the 4,622 links
between flip-flops join two leaves.

A scan link has no logic, and its hold slack rests on the skew between its
two clock pins. Between two flip-flops of one leaf, pessimism removal gives
back the whole tree down to the leaf. Between two leaves only the common
part is given back, and the capture clock is late by the derate of the
branches below it. Timed at FF on the rebuilt trees before any repair, the
2,854 links within a leaf had a median hold slack of 28.5 ps and none was
below 20 ps. The links between leaves had a median of 25.4 ps, and 235 of
them were below 20 ps. These links are where the 20 ps hold margin of the
tree stage puts its cells on the scan chains.

2. Order
========

``flow/1_2/scan_order.tcl`` is sourced by the tree stage of 1.2
(``flow/1_2/cts.tcl``) after the trees are read and before its design and
setup repair. That stage runs at SS, so the order is taken from SS arrivals.
Each chain keeps its flip-flops, its length and its ports. The order is
built as follows:

#. The flip-flops are grouped by the leaf buffer that drives their clock
   pins.
#. The leaves are put in the order of a walk down the tree. At every buffer
   the subtrees are taken latest first, so that a link between leaves runs
   from the later clock to the earlier one and neighbours share as deep a
   buffer as the chain allows.
#. The walk is refined by moving one leaf at a time to the place in the
   chain that lowers its cost most, until no move helps. A link between
   leaves costs its length plus 10 um for every ps by which the capture
   clock is late on the launch clock after pessimism removal. The first and
   last leaf also cost their distance from the scan_in and scan_out pins.
#. Within a leaf the flip-flops are walked nearest first, from where the
   previous leaf ended. The last leaf is walked back from the scan_out pin.
#. A chain that would end on a synchronizer's first stage ends on its last
   other flip-flop instead, as in the stitch.

Clock arrivals come from the timing session: the early and late rising
arrivals at the clock pins, with propagated clocks on placement parasitics.
The pessimism given back at a common buffer is its late less its early
arrival. The buffer levels of the tree were not used.

The head of a chain takes the output of its scan input delay cell, every
link takes the QN net of the flip-flop before it, and the scan output gate
takes the QN net and the SE net of the new tail. Buffers and inverters that
placement repair had put on the old links are removed once they drive
nothing (39 on the rebuilt trees). The delay cell, the gate and the output
port buffer are placed beside their new flip-flops, and the stage's own
legalization settles them. The chain list ``scan_chains.txt`` in the layout
folder is written again in the same format.

The script stops with an error if the chain list does not match the
netlist link by link, from scan_in through every flip-flop to the scan
output gate, if a chain lacks its delay cell or gate, or if a chain comes
out with another length.

3. Trial
========

The trial ran with::

   make -f Makefile -f flow/1_2/scan_order.mk THREADS=4 scan_order_trial

in ``build/scan_order_trial`` and took 79 s. It has two cases, each taken
through the tree stage of 1.2 once without the reorder and once with it:

* ``tree``: the trees built on ``build/layout/2_place.odb`` by
  ``flow/1_2/clock_tree.tcl``, before any hold repair.
* ``cts``: ``build/layout/3_cts.odb`` of 1.0, with its trees and the hold
  cells that 1.0 put in after them.

The stage without the reorder runs from a folder holding every script of
the stage except ``scan_order.tcl``. Each result is then timed with
``constraints/flow.sdc`` in its own session at SS, and at FF with the hold
repair of the 1.2 stage (``hold_repair`` of ``flow/1_2/repair.tcl``, delay
cells freed) at 5 ps and at 20 ps, each on the unrepaired database. A new
cell counts for the scan links when everything that it drives, through
other new cells, is an SI pin. A link's length runs from the QN pin to the
SI pin.

The following table gives the ``tree`` case, the one the 1.2 flow will
see.

==================================  ==========  ==========
Item                                Before      After
==================================  ==========  ==========
Links between leaves                1,768       423
Scan link length, um                16,450      12,711
Longest link, um                    103.9       109.7
Links over 50 um                    23          20
Chain ends to scan ports, um        3,945       3,744
SI hold below 20 ps, FF             233         29
SI hold below 0 ps, FF              0           0
Worst SI hold, FF, ps               0.70        13.59
Worst SI setup, SS, ps              236.9       266.6
Stage setup WNS, SS, ps             72.0        78.3
Hold cells at 5 ps, all             265         262
Hold cells at 5 ps, scan links      4           0
Hold cells at 20 ps, all            554         348
Hold cell area at 20 ps, um2        39.86       27.77
Hold cells at 20 ps, scan links     233         29
Scan link cell area at 20 ps, um2   13.66       1.69
==================================  ==========  ==========

The 423 links between leaves are one fewer than the leaf groups of each
chain, so the flip-flops of every leaf are consecutive. Of the 29 links
still below 20 ps, 26 join two leaves and 3 lie within one. No chain head
is among them. The stage's repair left no slew or capacitance violation in
either state. After the reorder it put back the port buffers of scan_in[14]
and scan_in[15].

The following table gives the ``cts`` case. Its hold cells of 1.0 on the
old links were removed with the rewiring (273 buffers and inverters in all),
so its counts after the reorder include the links that those cells had
covered.

==================================  ==========  ==========
Item                                Before      After
==================================  ==========  ==========
Scan link length, um                16,449      12,660
SI hold below 20 ps, FF             194         27
Worst SI hold, FF, ps               7.54        13.59
Hold cells at 5 ps, all             16          11
Hold cells at 20 ps, all            476         293
Hold cells at 20 ps, scan links     194         27
Scan link cell area at 20 ps, um2   11.31       1.57
==================================  ==========  ==========

Two other versions of the order were tried on the ``tree`` case. The walk
down the tree alone, without the refinement, left 13 scan-link cells at
20 ps but gave 15,284 um of links with one of 256 um. A weight of 30 um a
ps gave 24 cells, 13,261 um and again a link of 256 um. The weight of 10 um
a ps was kept.

4. Scan check
=============

``tests/scan/scan_check.py`` passed on the reordered netlist (``3_tree.v``)
of both cases with the new chain list::

   SCAN CHECK PASS: 16 chains, 4638 flip-flops, 684 shift cycles

``tests/cases/scan/run.sh`` against the same inputs ended ``9 passed, 0
failed``, with every damaged case rejected and the added inverter passed.
Every chain keeps its flip-flops and its branch, 11 of the 16 chains have a
new head, and no chain ends on a synchronizer's first stage. The scan check
needed no change.

``make -f Makefile -f flow/1_2/scan_order.mk scan_order_cases`` runs the
tree stage with a chain list in which two flip-flops of chain 3 are
exchanged. The reorder stopped as it must::

   scan order: chain 3 reaches u_poll_sched.age\[344\]$_SDFFE_PP0P_ from u_poll_sched.age\[343\]$_SDFFE_PP0P_ instead of u_poll_sched.age\[341\]$_SDFFE_PP0P_

5. Not checked
==============

The following items were not run:

* The 1.2 build itself. The trial used the placement of 1.0, and the order
  of the 1.2 netlist and placement will differ.
* Any timing after the tree stage other than the trial's own. No route,
  extraction or sign-off ran, so the hold gain on extracted wires and in
  sign-off is unmeasured.
* The func and shift constraints, and the TT corner. Only ``flow.sdc`` was
  timed, at SS and FF.
* Insertion delay, clock skew and crossing skew. The reorder does not touch
  the trees, but the figures were not taken.
* Power. The scan wire is shorter, but no power analysis ran.

The gain at the 20 ps margin rests on links between leaves. With a margin
near the flow-to-sign-off error (5 ps) the scan links needed 4 cells before
the reorder and none after, so the saving there is small.
