==========================================
Hand-off abstract, DEF and timing views
==========================================

1. Abstract over the L
======================

The abstract was written with every used layer closed over the whole die,
so it put obstructions on M1 to M7 and the six threshold implants over the
MSI-X notch as well. The MSI-X table could then place no cell and route no
wire there. The abstract is now written from the routed database in one
router session that removes the notch's routing blockages, adds the two
boxes of the L as obstructions on each layer that the writer finds in use,
and writes the abstract without bloat. Every shape of the block lies inside
the L, so each layer comes out as exactly the two boxes of the L. The pins
are unchanged. This was done in the database rather than by editing the
written LEF, so that the writer's own pin and layer handling stays in use.

The following table gives the obstructions before and after.

==============================  =========================  =========================
Figure                          Before                     After
==============================  =========================  =========================
layers obstructed               M1 to M7, 6 implants       M1 to M7, 6 implants
shape on each layer             box 158.004 x 200.340 um   L, two boxes
obstructions in the notch       13 layers                  none
pin shapes in the notch         none                       none
==============================  =========================  =========================

The macro's SIZE stays the bounding box, 158.004 x 200.340 um. The kit's
technology LEF has its OVERLAP layer commented out, so the L cannot be
drawn as an overlap shape, and the top must allow the table to overlap the
block's box in the notch only. The notch runs from (79.002, 100.170) to
(158.004, 200.340) um in block coordinates.

2. Hand-off DEF
===============

``build/handoff/kajaani_txp.def`` is the routed block with the L as a
six-point die area. The database takes a polygon die area only from DEF, so
the script writes the DEF and replaces its DIEAREA line. The hand-off check
reads it back in the router, which finds the L::

    die area: 0 0, 0 200340, 79002 200340, 79002 100170, 158004 100170, 158004 0

The router blocks the area outside a polygon die on every layer on reading,
which matches the notch. KLayout reads the same outline::

    def outline: 0,0 0,200340 79002,200340 79002,100170 158004,100170 158004,0
    def outline: PASS

3. Timing views against the routed block
========================================

Each corner is timed twice in sessions of its own on one set of port
budgets: flat on the routed database with its SPEF and the corner's
libraries, and as the corner's view in a wrapper that wires every port of
the block straight through. The budgets come from the functional hand-off
SDC without its commands that name inner pins or cells. The hand-off SDC
counts each budget from a reference register's clock arrival, which a view
cannot name, so each budget is moved onto the clock port by that arrival
(305.5 ps late and 261.6 ps early for clk_core at SS). The budgets of
clk_half and clk_quarter move to clk_core with multicycles of 2 and 4. The
global derates apply on both sides, because the view's clock-to-output arcs
carry none. At SS the flat output slacks are 18 ps (host) and 32 to 34 ps
(fch) below those of the hand-off SDC itself, because the clock
reconvergence credit against the reference register is lost once the
reference pin goes. Input slacks are the same.

The tolerance is 2 ps, twice the largest difference seen (0.95 ps, host
outputs at TT). The differences come from the view's tables, which are
interpolated between load points (4 fF lies between 2.88 and 23.04 fF). A
driving cell on the clock port, which adds about 25 ps to every arc, would
fail it. No interface has a feed-through, and the reset inputs have no row
on either side.

The following table gives the worst slack in ps at SS.

=========  =========  ==========  ==========  ==========  ==========
Interface  Direction  Setup view  Setup flat  Hold view   Hold flat
=========  =========  ==========  ==========  ==========  ==========
div        input          476.98      476.98       83.31       83.31
fch        input          529.34      529.33       92.18       92.19
fch        output         860.16      860.53      139.37      139.48
hint       input         2058.64     2058.64       81.00       81.00
host       input          242.59      242.59       30.15       30.14
host       output         228.44      229.03      147.61      147.83
ring       input         5521.90     5521.89       50.86       50.87
ring       output        5558.85     5559.35      117.13      117.21
scan       input          298.43      298.44       86.08       86.07
=========  =========  ==========  ==========  ==========  ==========

The following table gives the worst slack in ps at TT.

=========  =========  ==========  ==========  ==========  ==========
Interface  Direction  Setup view  Setup flat  Hold view   Hold flat
=========  =========  ==========  ==========  ==========  ==========
div        input          553.16      553.16       54.12       54.13
fch        input          749.93      749.93       62.72       62.72
fch        output        1036.79     1037.02       88.79       88.95
hint       input         2198.82     2198.83       55.49       55.49
host       input          372.36      372.35       17.81       17.81
host       output         369.68      370.63       94.88       94.94
ring       input         5666.98     5666.98       28.56       28.56
ring       output        5695.65     5695.79       73.72       73.72
scan       input          398.17      398.17       51.98       51.98
=========  =========  ==========  ==========  ==========  ==========

The following table gives the worst slack in ps at FF.

=========  =========  ==========  ==========  ==========  ==========
Interface  Direction  Setup view  Setup flat  Hold view   Hold flat
=========  =========  ==========  ==========  ==========  ==========
div        input          591.78      591.78       36.32       36.32
fch        input          866.56      866.56       45.01       45.02
fch        output        1126.34     1126.60       59.89       59.90
hint       input         2274.83     2274.84       38.42       38.42
host       input          442.56      442.57       11.80       11.80
host       output         451.81      452.21       63.03       63.10
ring       input         5748.15     5748.15       17.99       17.99
ring       output        5772.23     5772.51       49.29       49.30
scan       input          454.89      454.90       31.42       31.42
=========  =========  ==========  ==========  ==========  ==========

4. Damaged cases
================

The following table gives the damaged cases and the reason for each
rejection.

================  ===============================================  ==================================================
Case              Damage                                           Rejected with
================  ===============================================  ==================================================
lef_pin           abstract without scan_out[3]                     abstract lacks pin scan_out[3]
lef_notch         one M4 obstruction in the notch                  abstract obstruction on M4 reaches into the notch
lib_pin           fch_ready renamed in the FF view                 FF view lacks pin fch_ready
lib_cut           TT view cut at 200,000 bytes                     view not read
def_box           DEF with the box as die area                     die area is not the L, in the router and KLayout
view arc          late clock-to-output of host_req_valid x 1.5     host output setup differs by -151.44 ps
================  ===============================================  ==================================================

5. Open items
=============

The abstract and the DEF have not been read into a top, and no placement or
route of the MSI-X table into the notch has been tried. The shift mode has
no views and was not compared. The reset inputs are checked nowhere at the
block's boundary, because the bound on them names the synchronizer cells.
