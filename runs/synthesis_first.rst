================================
First synthesis of the full RTL
================================

1. Cell counts
==============

The first synthesis of the full RTL, at SS and 1.25 ns with RVT and LVT,
gave the counts below for both settings of LANES.

=====  ======  =========  ===================================
LANES  Cells   Registers  Area um2 (cells and macros)
=====  ======  =========  ===================================
16     25,542  4,632      12,119.5
8      24,881  4,509      12,004.1
=====  ======  =========  ===================================

Both counts are about half the planned 50,000 cells, and eight lanes save
only 2.6%, because the lanes are small next to the tables, records and
per-line state. By the sizing rule of the specification LANES stays at 16,
and the planned size should be corrected to about 26,000 cells. The outline
from these counts is 155.2 x 200.3 um (L of 23,300 um2), which leaves the
north tier a spine of 14 um and a host strip of 7 um, too narrow for rows,
so the floorplan keeps that strip for wires and the request queue and
completion capture take rows elsewhere.

2. A relaxed clock
==================

Synthesis reported clk_half missed by 300 ps, on the path from
u_clkrst.u_core_reset_sync.second_stage to fch_valid.

fch_valid and fch_desc are ANDed with the synchronized core reset after
their registers (txp_fetch_arb.sv, lines 283 and 284). The path from the
reset synchronizer gets 115 ps between a clk_core edge and the next clk_half
edge less the 1.1 ns budget. A path that misses by far makes synthesis build
the whole clock for what is in reach, so the lane-to-summary loop into
clk_half came out as ripple chains. Placed (run 2), the loop missed by
125 ps.

Synthesis alone now cuts that one path, which layout and sign-off still time.
Placement (run 3) then left -58 ps on the loop and -89 ps on the fetch
outputs.

3. Open
=======

The fetch outputs cannot meet their budget while they are gated after their
registers. Registering the gated value, or relying on the registers' own
synchronous reset, is an RTL change. The host outputs are gated the same
way and meet their 500 ps budget with 296 ps to spare.
