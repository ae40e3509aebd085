===========================
Kajaani-TXP interface sheet
===========================

1. Ports
========

Every interface stands on one edge of the outline and is timed on one clock.
Budgets are external delays from the port's clock edge, and every port is
driven by a BUFx2 and loads 4 fF outside the block.

The following table lists the ports.

==================  ===  =====  ===========  =====  ===============================
Port                Dir  Width  Clock        Edge   Budget
==================  ===  =====  ===========  =====  ===============================
host_req_valid      out  1      clk_core     west   500 ps
host_req_addr       out  58     clk_core     west   500 ps
host_req_tag        out  8      clk_core     west   500 ps
host_req_ready      in   1      clk_core     west   550 ps
host_cpl_valid      in   1      clk_core     west   550 ps
host_cpl_tag        in   8      clk_core     west   550 ps
host_cpl_data       in   512    clk_core     west   550 ps
host_cpl_ready      out  1      clk_core     west   500 ps
div_sync            in   1      clk_core     west   500 ps
fch_valid           out  1      clk_half     south  1.1 ns
fch_desc            out  46     clk_half     south  1.1 ns
fch_ready           in   1      clk_half     south  1.25 ns
hint_valid          in   1      clk_quarter  north  2.5 ns
hint_data           in   64     clk_quarter  north  2.5 ns
ring_in_valid       in   1      clk_ring     east   4 ns
ring_in_data        in   32     clk_ring     east   4 ns
ring_out_valid      out  1      clk_ring     east   4 ns
ring_out_data       out  32     clk_ring     east   4 ns
clk_core            in   1      \-           south  \-
rst_core_n          in   1      async        south  \-
test_mode           in   1      static       south  \-
scan_en             in   1      static       south  \-
scan_in[14:0]       in   15     clk_core     south  \-
scan_out[14:0]      out  15     clk_core     south  \-
scan_in[15]         in   1      clk_ring     south  \-
scan_out[15]        out  1      clk_ring     south  \-
clk_ring            in   1      \-           east   \-
rst_ring_n          in   1      async        east   \-
==================  ===  =====  ===========  =====  ===============================

The fetch and hint ports are timed on the divided clocks, whose edges are
clk_core edges. div_sync must be high for one clk_core cycle at every
clk_quarter edge of the chip's own divided clocks. The block takes its
phase from it (section 3.1 of the specification).

Scan chains 0 to 14 are clocked by clk_core or its divided branches, and
chain 15 by clk_ring.

Data outputs are zero while their valid is low: host_req_addr and
host_req_tag with host_req_valid, fch_desc with fch_valid, and ring_out_data
with ring_out_valid. In functional mode scan_out is low.

The following input bits are read by no function.

=========================================  ==========================================
Bits                                       Reason
=========================================  ==========================================
host_cpl_data[32k+31:32k+16], k = 0..15    upper half of each 32-bit slot
hint_data[63:30]                           reserved doorbell bits
scan_in, scan_en                           read only by the scan chains in layout
=========================================  ==========================================

2. Host read port
=================

2.1 Requests
------------

A request is a transfer on a clock edge with host_req_valid and
host_req_ready high. host_req_addr is the byte address of the 64-byte line,
{line address, 6'b0}, where the line address is bits [51:0] of the line's
schedule entry. host_req_tag is the line number. Once host_req_valid is high,
it and the request stay unchanged until accepted. The block issues at most
one request per two clk_core cycles and never a second request for a line
whose read is in flight. A read is in flight from the first cycle that
host_req_valid offers its request. A request that is offered when a schedule
swap takes effect stays until accepted, and no other request read from the
old schedule is offered after the swap's acknowledge.

2.2 Completions
---------------

A completion is one beat, accepted on a clock edge with host_cpl_valid and
host_cpl_ready high. host_cpl_tag is the tag of the read. host_cpl_data holds
the line's sixteen 32-bit slots, slot k in bits [32k+31:32k], and the
producer index of lane k in bits [32k+15:32k]. Completions of different
lines may return in any order.

The host read path must be reset together with rst_core_n, so that no
completion of a read issued before a core reset arrives after it.

The following table gives the outcome of an accepted beat.

============================================  ==================================
Line state at acceptance                      Outcome
============================================  ==================================
in flight, not stale, not lost                applied in a completion slot
not in flight                                 dropped, UNEXPECTED + 1
in flight and stale                           dropped, STALE + 1, stale cleared
in flight and lost (the late completion)      dropped, LATE + 1, lost cleared
============================================  ==================================

Acceptance clears the in-flight bit in every case where the line was in
flight.

host_cpl_ready comes from a register and can be high only in the clk_core
cycle that ends at an update-slot edge, so at most one beat is accepted per
slot of two clk_core cycles. The decision is made in the first cycle of the
slot. The following table gives host_cpl_ready in the second cycle of a
slot, in release 1.0, in releases 1.1 to 1.5 and in releases 1.6 and 1.7.

.. list-table::
   :header-rows: 1
   :widths: 40 10 25 25

   * - State in the first cycle of the slot
     - Release 1.0
     - Releases 1.1 to 1.5
     - Releases 1.6 and 1.7
   * - core reset or initialization sweep
     - low
     - low
     - low
   * - an accepted beat will still wait after the edge
     - low
     - low
     - low
   * - a beat accepted at the slot's first edge is dropped by the tag
       check (UNEXPECTED, STALE or LATE), and a hint is buffered or being
       captured, or LANES = 8
     - low
     - low
     - low
   * - nothing is due
     - high
     - high
     - high
   * - a configuration or revisit slot is due, no hint is buffered or
       being captured, and no accepted beat is held
     - low
     - high: the edge grants the held slot, and the beat accepted there is
       served at the next edge
     - high, as in 1.1, unless the next row applies
   * - a configuration is due together with a revisit or the high half of
       one, no hint is buffered or being captured, and no accepted beat is
       held
     - low
     - high: the configuration takes the edge, and the beat accepted there
       goes ahead of the revisit
     - low: the configuration takes the edge, and the revisit the next one
   * - a configuration or revisit slot is due, and a hint is buffered or
       being captured, or a beat is held
     - low
     - low
     - low
   * - LANES = 8, the edge grants the low half of a revisit
     - low
     - low
     - low
   * - LANES = 8, the edge grants the high half of a revisit, as above
     - low
     - high
     - high

A beat accepted at the edge that grants a held slot is written four cycles
after acceptance, as every beat is.

In releases 1.1 to 1.5 a configuration can become valid in the second
cycle of a slot, after host_cpl_ready was decided. It then takes the edge
that was predicted for a due revisit, and the beat accepted there and the
revisit follow in the next two slots. In releases 1.6 and 1.7 the configuration unit
performs a captured access only in a cycle whose next edge is a slot edge,
so config_valid rises only at a slot edge and is seen by the decision. With
the hold of the table above, no beat accepted while a revisit is due is
granted before that revisit.

3. Fetch port
=============

A descriptor is a transfer on a clk_half edge with fch_valid and fch_ready
high. Once fch_valid is high, it and fch_desc stay unchanged until accepted.

The following table gives the descriptor format.

===========  =====  ==============================================================
Bits         Width  Field
===========  =====  ==============================================================
[13:0]       14     global queue number {ENGINE[1:0], line[7:0], lane[3:0]}
[29:14]      16     first descriptor index
[45:30]      16     descriptor count, 1 to 16,384
===========  =====  ==============================================================

For each queue, descriptors leave in index order and are contiguous: each
first index equals the previous first index plus the previous count, modulo
2^16, from the index given at activation. No descriptor of a queue leaves
after its deactivation has been acknowledged.

4. Doorbell hint port
=====================

A hint is sampled on a clk_quarter edge with hint_valid high. It is applied
only if its engine field equals ENGINE, the core domain is out of reset and
the initialization sweep has ended. Otherwise it is discarded.

The following table gives the doorbell format.

===========  =====  ==============================================================
Bits         Width  Field
===========  =====  ==============================================================
[15:0]       16     producer index
[29:16]      14     global queue number {engine[1:0], line[7:0], lane[3:0]}
[63:30]      34     reserved, unread
===========  =====  ==============================================================

5. Register ring
================

5.1 Frames
----------

A frame is one clk_ring cycle with ring_in_valid high. Every frame is
forwarded on ring_out one clk_ring cycle later with its hop count
decremented by one, modulo 4. A write or read frame that arrives with hop
count 0 and acknowledge 0 is addressed to this engine.

The following table gives the frame format.

===========  =====  ==============================================================
Bits         Width  Field
===========  =====  ==============================================================
[31:30]      2      operation: 0 write, 1 read, 2 read reply, 3 reserved
[29:28]      2      hop count
[27]         1      acknowledge
[26:24]      3      zero
[23:16]      8      register address
[15:0]       16     write data, or read data in a reply
===========  =====  ==============================================================

A frame addressed to this engine is taken when the handshake is idle and
rst_core_n has been high for two clk_ring edges, so no frame sampled while
rst_core_n is asserted is taken. It is then forwarded with the acknowledge
bit set, and the access is performed in clk_core. Otherwise it is forwarded
with the acknowledge bit clear, and the master retries. A write needs nothing
more. A read's reply is a frame with operation 2, hop count 0, the same
address and the read data, placed in the first cycle after the acknowledge
returns in which no frame arrives. The reply's acknowledge bit is set, or
clear when a core reset abandoned the read, in which case the master
retries. Frames of operation 2 or 3, and frames whose hop count is not 0 or
whose acknowledge bit is set, are only forwarded.

5.2 Registers
-------------

Registers hold 16 bits. Unlisted addresses and COMMAND read as 0, and
unlisted addresses ignore writes. The
following table gives the register map.

=======  ===========  ====  ======================================================
Address  Name         Type  Content
=======  ===========  ====  ======================================================
0x00     ID           RO    0x7A01 in releases 1.0 to 1.5, 0x7A03 in releases 1.6
                            and 1.7
0x01     ENGINE       RW    [1:0] engine number of hints and descriptors,
                            written only while no queue is active
0x02     QUEUE        RW    [11:0] queue of the next command, line [11:4], lane [3:0]
0x03     INDEX        RW    [15:0] index of the next activation
0x04     SIZE         RW    [3:0] ring-size code of the next command
0x05     COMMAND      WO    [2:0] command, see below
0x06     STATUS       RO    [1] div_sync mismatch, [2] active schedule,
                            [4] command rejected
0x07     SCHED_LINE   RW    [7:0] line of the next schedule write
0x08     SCHED_DATA0  RW    entry bits [15:0]
0x09     SCHED_DATA1  RW    entry bits [31:16]
0x0A     SCHED_DATA2  RW    entry bits [47:32]
0x0B     SCHED_DATA3  RW    entry bits [63:48]
0x0C     TICK         RW    [15:0] time-out tick in core cycles, 0 disables,
                            reset value 0x1000
0x10     UNEXPECTED   RO    completions dropped for no read in flight
0x11     STALE        RO    completions dropped as stale
0x12     TIMEOUT      RO    reads timed out
0x13     LATE         RO    late completions of lost lines
0x14     LOST_LINE    RO    [7:0] line of the last time-out
=======  ===========  ====  ======================================================

The counters wrap at 2^16. STATUS bits 1 and 4 are sticky and are cleared by
writing STATUS with the bit set. A set and a clear on one edge leave the bit
set. All registers except TICK reset to 0 with the core domain.

The following table gives the commands.

=====  ============  ==========================================================
Code   Command       Action
=====  ============  ==========================================================
1      ACTIVATE      queue QUEUE: last := fetched := INDEX, ring size := SIZE,
                     active := 1, pending := 0
2      DEACTIVATE    queue QUEUE: active := 0, pending := 0, taken work removed
3      RING_SIZE     queue QUEUE: ring size := SIZE
4      RELEASE       lost line QUEUE[11:4]: in-flight, lost, stale and age cleared
5      SWAP          swap the schedules when the walk next wraps to line 0
6      SCHED_WRITE   shadow schedule entry SCHED_LINE := SCHED_DATA0..3
=====  ============  ==========================================================

Other codes do nothing. ACTIVATE and RING_SIZE with a code above 14, and
RELEASE of a line that is not lost, are rejected: nothing changes and STATUS
bit 4 is set.

The acknowledge of a write to COMMAND is given once the command has taken
effect: for codes 1 to 3 after the configuration slot's write, for ACTIVATE
and DEACTIVATE also only once the fetch port offers no descriptor of the
queue, for SWAP at the wrap, and for SCHED_WRITE after the macro write.

The schedule entry is laid out as follows.

===========  =====  ==============================================================
Bits         Width  Field
===========  =====  ==============================================================
[51:0]       52     line address, host byte address bits [57:6]
[55:52]      4      poll divider d: polled in walks that are multiples of 2^d
[56]         1      enable
[63:57]      7      reserved, stored and read back by no function
===========  =====  ==============================================================

6. Requests that meet
=====================

The following table gives the outcome wherever two requests meet on one
queue, line or resource.

=====================================================  ============================================
Case                                                   Outcome
=====================================================  ============================================
completion and hint for one queue at the same time     the hint slot comes first; the last-seen
                                                       index ends at the larger valid distance,
                                                       whatever the order
two hints for one queue                                applied in arrival order; the result is
                                                       the larger valid distance
hint and take of one queue                             a hint behind the new fetched index is
                                                       not valid and changes nothing
activation or deactivation against a read in flight    the read's completion is dropped as stale
activation or deactivation against a waiting request   a request not yet offered is not in
                                                       flight, and its completion is applied
swap against reads in flight                           every line in flight at the wrap becomes
                                                       stale, and requests not yet offered are
                                                       dropped
revisit and completion on one line                     served in slot order; an advance that
                                                       comes after the revisit stays pending for
                                                       the next revisit
deactivation against a taken queue                     removed from the records; a descriptor
                                                       already offered is accepted first
two takes of one queue                                 leave the port in fill order, contiguous
ring access during the initialization sweep            waits in the handshake until the sweep ends
register write and command in flight                   QUEUE, INDEX and SIZE are read when the
                                                       command's slot starts; the ring carries one
                                                       access at a time, so none can change first
core reset during a ring access                        the access is abandoned; a read gets a
                                                       reply with acknowledge clear
ring reset during a ring access                        the core side gives the access up when it
                                                       sees the request fall; a configuration slot
                                                       still runs and its change stays, a SWAP not
                                                       yet applied is cancelled
hint during core reset or the sweep                    discarded
completion on a lost line                              dropped as late; the line is polled again
completion on a line both stale and lost               dropped as late; both bits cleared
time-out visit and completion of one line on one edge  the completion wins, no time-out
RELEASE and late completion of one line on one edge    counted as late; the release has no effect
sticky STATUS bit set and cleared on one edge          the bit stays set
activation or deactivation against a descriptor        the descriptor is issued; the acknowledge
loaded into the port at the slot's S+2 edge            waits until it is accepted
activation of an active queue                          its taken work is removed from the records
                                                       as for a deactivation
=====================================================  ============================================

7. Spare cells of release 1.4
=============================

Release 1.4 carries spare cells for changes in the metal layers alone. They
are not part of the function, have no ports, and are invisible at the pins.
Every spare instance is named ``spare_gCC_RR_KIND_N``, where ``gCC_RR`` is
its group (column and row of the tile that holds it). The chip's tools must
leave the pattern ``spare_*`` out of scan stitching, chain reordering and
scan checks, because the spare flip-flops are scan flip-flops that belong to
no chain.

The 44 groups stand one in each tile of about 19.2 x 19.6 um that has free
rows, so every register of the block lies within 25 um (Manhattan, centre to
centre) of a group. The following table gives the cells of one group.

==========  ======================  ==============================================
Kind        Cell                    Connection as delivered
==========  ======================  ==============================================
flop_1      SDFHx1_ASAP7_75t_R      D, SI and SE on the group's tie net; CLK on the
                                    clock tree of the nearest register; QN open
nand2_1     NAND2xp5_ASAP7_75t_R    inputs on the tie net, output open
nor2_1      NOR2xp33_ASAP7_75t_R    inputs on the tie net, output open
inv_1       INVx1_ASAP7_75t_R       input on the tie net, output open
buf_1       BUFx2_ASAP7_75t_R       input on the tie net, output open
mux_1       AO22x1_ASAP7_75t_R      inputs on the tie net, output open
andor_1     AO21x1_ASAP7_75t_R      inputs on the tie net, output open
tielo_1     TIELOx1_ASAP7_75t_R     drives the tie net ``spare_gCC_RR_low``
==========  ======================  ==============================================

The library has no multiplexer cell, so a multiplexer is built from mux_1
with its select inverted by inv_1 or by a NAND2 or NOR2 with both inputs
joined. The gates are dont_touch in the block's database. The hand-off
carries the list ``spares.csv`` (instance, cell, group, x and y in um,
orientation), written from the final DEF by the spare check.
