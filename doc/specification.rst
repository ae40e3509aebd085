=================================
Kajaani-TXP transmit queue poller
=================================

1. Design
=========

Kajaani-TXP is one of four transmit queue pollers of a cloud NIC. The engine
owns 4,096 transmit queues. Drivers keep each queue's 16-bit producer index in
host memory, sixteen queues to a 64-byte line, so the engine polls 256 lines.
A polled line is compared lane by lane with the engine's last-seen and fetched
copies of each index. An index that is ahead of the fetched index, and no
further ahead than the queue's ring size, becomes the new last-seen index when
it is further ahead than the old one. A queue whose last-seen index differs
from its fetched index is pending, and the fetch arbiter turns pending queues
into descriptor-fetch requests. Doorbell hints written by the driver through
MMIO are merged by the same rule, so a stale poll never rewinds a queue past a
hint.

The block is one flat hardened level, ``kajaani_txp``, in ASAP7 with a core
clock of 800 MHz (1.25 ns). It holds eight single-port SRAM macros and about
26,000 standard cells after synthesis (section 12). The register interface is a 32-bit register ring on
its own asynchronous clock.

The port list, frame formats and register map are given in the Kajaani-TXP
interface sheet. This document gives the function, timing and physical plan.

2. Operation
============

2.1 Polling
-----------

The poll scheduler walks lines 0 to 255 of the active schedule and sends one
64-byte read per eligible line on the host request port. The tag of the read
is the line number, and at most one read per line is in flight. The host
returns the line as one 512-bit completion beat with the same tag. Each 32-bit
slot of the line holds one queue's producer index in its low half.

2.2 Update slots
----------------

All table updates happen in update slots. A slot is two clk_core cycles long
and starts on a clk_core edge S that is also a rising edge of clk_half, so the
table ports alternate between a read and a write.

The following table gives the edges of one slot on line L.

========  ==================================================================
Edge      Action
========  ==================================================================
S         slot kind, line L and the slot payload are registered
S+1       u_last_lo/hi, u_fetched_lo/hi, u_ring_size and u_pend_act read L
S+1..S+2  lanes compare and merge, pending bits and the take are formed
S+2       the same macros are written, the line's summary bit and any
          hand-off record are captured in clk_half registers
========  ==================================================================

Every write is a read-modify-write of the whole word, because the macros have
no write mask. u_pend_act holds lines 2w and 2w+1 in word w, and a slot keeps
the other line's half unchanged. A slot's write at S+2 comes before the next
slot's read at S+3, so consecutive slots on one line need no bypass.

A slot is one of four kinds. They are granted in this order:

1. Hint slot, for the oldest buffered doorbell hint.
2. Completion slot, for the one accepted completion beat that waits.
3. Configuration slot, for a queue activation, deactivation or ring-size
   change.
4. Revisit slot, for the line that the fetch arbiter names.

At most one accepted beat waits for a slot. host_cpl_ready is decided in the
first cycle of a slot and is high only in the cycle that ends at the slot
edge, so beats are accepted only at slot edges, one per slot at most. It is
low when a beat will still be waiting after that edge. A due configuration or
revisit slot holds it low too, except in the slot whose edge grants that
held slot. The grant is predicted in the host interface from
hint_waiting_next and beat_present, which show in the first cycle whether a
hint or a beat will be waiting at the edge. A beat accepted at the edge of
the held grant waits one slot and is served at the next edge. With eight
lanes the hold stays at the edge that grants the low half of a revisit and
is lifted at the edge that grants the high half, so that no beat comes
between the halves.

host_cpl_ready is decided before the tag check has kept or dropped the beat
accepted at the slot's first edge, so that beat counts as waiting. A beat
that the tag check then drops (UNEXPECTED, STALE or LATE) keeps the port low
at the next slot edge when a hint is buffered or being captured, at eight
lanes always, and through the slot that grants a held configuration or
revisit. The prediction never lets a beat in ahead of a held grant. A
configuration that becomes valid in the
second cycle of a slot takes the edge that was predicted for the revisit,
and the revisit moves one slot later. RTL assertions bound the wait of a
held grant under any completion and hint traffic (section 6.2).

Release 1.0 held host_cpl_ready low whenever a configuration or revisit
slot was due, also in the slot whose edge granted it, so the slot after each
such grant stayed empty while completions waited. Release 1.1 lifts that
hold as described above (section 13).

A completion slot does not apply buffered
hints. Hints come first, and because the rule below keeps the largest valid
distance, applying a hint and a poll in two slots gives the same last-seen
index as merging them in one.

2.3 Lane rule
-------------

Each queue has a fetched index f, a last-seen index l, a ring-size code and
an active bit. All arithmetic is modulo 2^16. A polled or hinted value c is
valid when

    0 < (c - f) <= 2^code

and a valid value advances the queue when (c - f) > (l - f). An advance sets
l := c and the queue's pending bit. A value that is not valid, or does not
advance, changes nothing. Inactive queues never change in hint or completion
slots. The ring-size code is 0 to 14, so a ring holds 1 to 16,384
descriptors. A full ring (c - f equal to the ring size) is taken.

The largest ring size is held to 2^14 to keep stale polls out. A poll that
was read before a take moved f to f' returns a value c behind f'. Its
distance c - f' is then 2^16 - (f' - c), which is valid only if the queue
moved on by 2^16 - 2^14 = 49,152 descriptors or more while the read was in
flight, far beyond what a read that the time-out bounds can see. With a ring
size of 2^15 a poll one full ring behind would be valid and would rewind the
queue.

2.4 Takes and hand-off records
------------------------------

A queue is handed to the fetch arbiter only in a revisit slot. The revisit
slot on line L takes every queue of L whose pending bit is set. For each
taken queue the hand-off record gets the first descriptor index f and the
count l - f, and the slot writes f := l and clears the pending bit. The
stored pending bit therefore always equals (active and l != f). Completion
and hint slots only advance last-seen indices and set pending bits. A revisit
that finds no pending queue fills no record.

Filling records only from round-robin revisits keeps the fetch port fair. A
completion stream in line order can no longer claim every free record for
the lines that it happens to carry.

2.5 Fetch arbiter
-----------------

The fetch arbiter runs on clk_half. It keeps a 256-bit pending summary, one
bit per line, which every slot rewrites at S+2 with the OR of the line's new
pending bits. The round-robin pointer is a line number. The search finds the
first pending line after the pointer in line order, wrapping round, and the
pointer moves to the chosen line. The 128-bit word summary (the OR of lines
2w and 2w+1) is the first level of that search, and inside the pointer's
word the lines up to the pointer are masked, so the two lines of a word
cannot starve each other.

Three hand-off records form a FIFO. Each holds a line number, a take mask and
each taken queue's first index and count. Descriptors leave the fetch port
one per clk_half cycle, records strictly in the order they were filled and
the lowest lane first within a record, so two takes of one queue leave the
port in index order. A revisit is due when a record is free and not reserved
by a revisit in flight, and some line other than one being revisited is
pending.

The number of records follows from the revisit latency. A record freed at
clk_half edge H is filled at H+2 at the earliest, loaded into the port
register at H+3 and accepted at H+4, because the port loads from a record
and never from the lanes, which keeps a 16-way select off the slot loop.
Two records leave the port idle whenever the lines hold one or two pending
queues each. With three records, lines of two or more pending queues keep
the port busy as long as revisits get their slots. At sixteen lanes a
backlog of single queues per line runs at about three fetches in four
clk_half cycles. At eight lanes a revisit takes two slots, so such a backlog
runs at about one fetch in two clk_half cycles.

2.6 Doorbell hints
------------------

A hint names a global queue number and a producer index. It is captured by
clk_quarter registers at the north edge, checked against the ENGINE
register, and pushed into a four-entry hint buffer at the clk_core edge that
follows the clk_quarter edge. At one hint per clk_quarter cycle, hints use at
most every second slot, so the buffer never overflows and completions keep at
least half of the slots.

2.7 Activation and deactivation
-------------------------------

An activation or deactivation slot writes the queue's tables and, at its S+2
edge, clears the queue's take bits in all three records. A descriptor of
that queue already offered at the fetch port, or loaded into the port at that
same edge, stays until it is accepted. The ring acknowledge of the command is
given only once the port offers no descriptor of that queue. A driver that
has seen the acknowledge of a deactivation can therefore free the ring, and
descriptors after an activation start at the activation index.

2.8 Reads in flight
-------------------

Each line has an in-flight bit, a stale bit, a lost bit and a two-bit age.
A read is in flight from the first cycle that its request is offered on the
host port (host_req_valid high), because an offered request cannot be
withdrawn. A request that still waits in the block behind a held one is not
in flight, so it is neither aged nor made stale.

* Accepting a completion of a line in flight clears the line's in-flight,
  stale and lost bits and its age. The beat is dropped and counted as LATE
  if the line was lost, else dropped and counted as STALE if the line was
  stale, else applied.
* A completion whose tag has no read in flight is dropped and counted
  (UNEXPECTED).
* An activation or deactivation slot on a line in flight sets the line's
  stale bit at the slot's first edge S, and a schedule swap sets it for every
  line in flight at the wrap. host_cpl_ready is low at S, so no beat of the
  line can slip in between.
* A tick every TICK core cycles starts an age walk that visits lines 0 to
  255, one per core cycle. A visited line that is in flight and not lost has
  its age advanced, or times out if its age is already 3. A time-out is
  counted (TIMEOUT), the line goes to LOST_LINE and becomes lost. Ticks that
  come during an age walk are ignored, so TICK values below 256 act as 256.
  A write to TICK applies at once to the running tick count, so a smaller
  value can start an age walk in the next cycle, and reads already ageing
  are timed out by a mix of the old and new periods.
  A completion accepted at the visit's edge wins over the time-out.
* A lost line stays in flight and is not polled. Its late completion is
  dropped as above. Software can also release a lost line with the RELEASE
  command once the host reports the read as failed. RELEASE on a line that
  is not lost changes nothing and is rejected.

A dropped completion never takes a slot. A lost line is not polled again
until its late completion or a release, because a reissued read would carry
the same tag, and its completion could not be told from the late one.

The time-out also bounds the stale-poll argument of section 2.3. A read's
age is 0 in the first cycle that its request is offered, the next three
visits advance it, and the fourth times the read out, so a read is lost
three to four tick periods after its request is first offered. TICK resets
to 4,096, so at 800 MHz a read is lost after 15.4 to 20.5 us. Software that
raises TICK, or sets it to 0 to disable time-outs, must make sure that no
queue can move on by 49,152 descriptors while a read is in flight.

2.9 Schedules
-------------

The two schedule macros hold one entry per line: the line's host address, a
poll divider d and an enable bit. The scheduler reads the active schedule and
configuration writes only the shadow one. A swap command takes effect when
the walk wraps to line 0, and it is acknowledged then, so no other register
access can meet a pending swap. A line is polled in walk w only when w is a
multiple of 2^d, where w counts completed walks modulo 2^16.

While the host holds a request on the port (host_req_ready low), the walk
goes on reading and passes every line that is not eligible, including lines
in flight and lines whose requests wait. It stops once three requests wait
behind the held one, in the spare register of the host interface and the
two candidate registers of the scheduler. A pending swap therefore takes
effect behind a held request if the walk reaches the wrap before it stops.
The held request stays offered until accepted, and the waiting requests are
dropped, so no other request read from the old schedule is offered after
the swap's acknowledge.

2.10 Register ring
------------------

The ring node forwards every frame one clk_ring cycle later and decrements
its hop count. A register write or read with hop count 0 is for this engine.
It is held in a ring-side register and crosses into clk_core through the
four-phase request and acknowledge handshake of "Multi-Bit Bus Handshake
Clock-Domain Crossing" (the reference design), with two-stage synchronizers
on the request and the acknowledge. The held access stays stable from request
until acknowledge. Read data returns in a core-side hold register that is
loaded only together with the acknowledge and has no reset, so a core reset
during the acknowledge cannot change a reply. The reply is placed in the next
cycle without an incoming frame. A frame for this engine that meets a busy
handshake or a core domain in reset passes with its acknowledge bit clear,
and the ring master retries.

2.11 Driver rules
-----------------

The protocol holds only if the driver keeps the following rules, which the
block cannot check. The protocol models (Kajaani-TXP protocol model checking,
section 4) needed each of them.

* The producer index is written into host memory before ACTIVATE with the
  same index is sent.
* RING_SIZE shrinks a ring only to a size that still holds every posted
  entry that has not been fetched.
* RELEASE is sent only after the host has reported the line's read as
  failed, and the host never returns a read that it reported as failed.
* TICK is set so that a read times out before any queue of its line can
  move on by 49,152 indices (section 2.8).

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The block has four clocks. clk_half and clk_quarter are made on the block by
clock gates on the clk_core root, so no divided clock passes through a
flip-flop output.

The following table lists the clocks.

===========  ==================================  ========  ===============
Clock        Source                              Period    Relation
===========  ==================================  ========  ===============
clk_core     port clk_core, south edge           1.25 ns   reference
clk_half     gate u_clkrst.u_half_gate           2.5 ns    synchronous 2:1
clk_quarter  gate u_clkrst.u_quarter_gate        5 ns      synchronous 4:1
clk_ring     port clk_ring, east edge            10 ns     asynchronous
===========  ==================================  ========  ===============

The root drives three identical clock gates side by side (kit cell
ICGx4_ASAP7_75t_R). Two are the dividers, and the third, u_core_gate, heads
the clk_core branch with its enable tied high, so the three branches start
with the same cell delay. Every clk_core register and all eight macros are
clocked from u_core_gate. The gates take test_mode as test enable.

A two-bit phase counter in clk_core becomes 0 at every rising edge of
clk_quarter. clk_half rises at the edges where the phase becomes 0 or 2.
Each divided clock rises with a clk_core edge and is high for half a
clk_core period. Its SDC definition is a generated clock on the gate output
with edges 1, 2 and 5 (clk_half) or 1, 2 and 9 (clk_quarter) of clk_core.

div_sync comes from the chip's own divider, high for one clk_core cycle at
every clk_quarter edge of the fetch engine and PCIe target. A high div_sync
sampled at clk_core edge E says that E is a clk_quarter edge. While the core
domain is in reset the counter takes that phase, and the next clk_quarter
edge comes four cycles after E. The counter has no other reset, so it is
phased within four cycles of any reset. Out of reset, a high div_sync at an
edge that is not a clk_quarter edge sets a sticky status bit and changes
nothing, because a re-phase would shorten a divided clock cycle.

Core-to-divided paths are timed at their natural edges. The design has no
multicycle path.

3.2 Resets
----------

rst_core_n resets the clk_core, clk_half and clk_quarter domains, and
rst_ring_n resets the clk_ring domain. Each passes through a two-stage reset
synchronizer with asynchronous assertion. Every other flip-flop is reset
synchronously from its domain's synchronized reset or has no reset, so that
every functional flip-flop maps to an ASAP7 scan flip-flop. Divided-domain
registers take the core's synchronized reset, and every legal reset holds it
across several clk_quarter edges.

The following table gives each reset's minimum length and what it clears.

==========  ========  ========================================================
Reset       Minimum   What the length covers
==========  ========  ========================================================
rst_core_n  80 ns     reset synchronizer (2 clk_core cycles), a clk_quarter
                      edge for the divided domains (4 cycles), and the ring
                      side dropping its request at its next edge (1 clk_ring
                      cycle, 10 ns) and the core side seeing it fall
                      (2 clk_core cycles) before the core side leaves reset
rst_ring_n  80 ns     reset synchronizer (2 clk_ring cycles) and the core side
                      seeing the request fall (3 clk_core cycles)
==========  ========  ========================================================

Each valid and ready output is low while its domain's synchronized reset is
asserted: host_req_valid, host_cpl_ready and fch_valid for the core reset,
ring_out_valid for the ring reset. Each is gated by the synchronized reset
after its register, so it falls as soon as the reset is asserted and no port
completes a transfer while the logic behind it is in reset. A hint that
arrives in reset is dropped.

rst_core_n is asserted only together with a reset of the host read path, so
that no completion of a read issued before the reset arrives after it. This
is a precondition on the system, not checked by the block.

A core reset alone has these effects:

* Every core, clk_half and clk_quarter register returns to its reset value.
  Records, the pending summary, reads in flight and the hint buffer are
  emptied, and the ENGINE register returns to 0.
* The SRAM contents are kept. After reset the initialization sweep clears
  u_pend_act and both schedules (section 3.3).
* The ring node keeps forwarding. Its own synchronizer of rst_core_n is
  cleared as soon as the reset is asserted, so every frame for this engine
  that is sampled from then on, until two clk_ring edges after the release,
  passes with its acknowledge bit clear. An access in the handshake is
  abandoned: its request falls, and a read gets a reply with the
  acknowledge bit clear, which the master retries.

A ring reset alone has these effects:

* The ring node's registers return to their reset values, and frames that
  arrive while the ring domain is in reset (including the two clk_ring
  cycles of the synchronizer) are not forwarded.
* The core side abandons an access whose request falls before it was
  acknowledged as soon as it sees the request fall, without waiting for the
  fetch port or the wrap. An access that the core has already performed
  stays performed, and a read's reply is lost. An ACTIVATE, DEACTIVATE or
  RING_SIZE still runs its slot, which comes within 11 slot edges
  (section 6.2), and its change stays. The core side is therefore idle
  before the ring reset can end, and the next access is served at once. A
  SWAP that the walk has not yet applied is cancelled, so that no later
  access meets a pending swap.
* The ring side starts no new access until it has seen the acknowledge low.

3.3 Initialization sweep
------------------------

After rst_core_n ends, the sweep clears u_pend_act (128 words) and both
schedules (256 entries each) in 256 core cycles. Until it ends,
host_cpl_ready is low, no request is issued, every hint is discarded, and
register accesses wait in the handshake. u_last, u_fetched and u_ring_size
are not cleared, because an activation writes all three before a queue is
used. After reset u_sched0 is the active schedule and every line is
disabled.

Hints are discarded during the sweep, not held. A hint read before the sweep
reaches its word would see an active bit from before the reset, and 64 hints
can arrive in 256 cycles against four buffer entries. No queue is active
during the sweep, so no valid hint is lost.

3.4 Modes
---------

There are two sign-off modes.

=======  =========  =======  ==============================================
Mode     test_mode  scan_en  Clocks
=======  =========  =======  ==============================================
func     0          0        as in section 3.1
shift    1          1        clk_core and clk_ring at 10 ns, the divided
                             domains clocked by clk_core through the gates
=======  =========  =======  ==============================================

4. Units
========

Each unit is one module in one file. The top contains only instances and
wires, and all eight macro wrappers are instantiated at the top.

The following table lists the units.

==================  ======================  ====================================
Module              Clock                   Function
==================  ======================  ====================================
kajaani_txp         all                     top level
txp_clkrst          clk_core, clk_ring      gates, phase counter, div_sync
                                            check, reset synchronizers
txp_host_if         clk_core                request queue, completion capture
txp_poll_sched      clk_core                walk, reads in flight, time-outs,
                                            schedule swap
txp_slot_arb        clk_core                slot kind and payload
txp_update          clk_core                table reads and writes, lanes,
                                            take, summary bits, records data
txp_lane            clk_core                compare and merge of one queue
txp_hint_if         clk_quarter, clk_core   hint capture, four-entry buffer
txp_fetch_arb       clk_half                records, descriptor issue,
                                            round-robin over the summary
txp_ring_node       clk_ring                forwarding, decode, request side
txp_cfg             clk_core                acknowledge side, registers,
                                            commands, initialization sweep
txp_sram_*          clk_core                macro wrappers
txp_clock_gate      any                     clock gate wrapper
txp_sync            any                     two-stage synchronizer
txp_reset_sync      any                     reset synchronizer
==================  ======================  ====================================

The parameter LANES is 16, or 8, in which case a slot handles the low or the
high half of a line and a line takes four core cycles.

5. Memories
===========

All eight macros are single-port memories with a registered read of one
cycle and no write mask, clocked from u_core_gate.

The following table lists the macros.

=============================  ==================  ========================================
Instance                       Macro               Contents
=============================  ==================  ========================================
u_sched0, u_sched1             fakeram_256x64      schedule entry of each line
u_last_lo, u_last_hi           fakeram_256x128     last-seen index, lanes 0-7 and 8-15
u_fetched_lo, u_fetched_hi     fakeram_256x128     fetched index, same split
u_ring_size                    fakeram_256x128     8-bit ring-size code of each queue
u_pend_act                     fakeram7_128x64     pending and active bits, lines 2w, 2w+1
=============================  ==================  ========================================

Lane k of a 128-bit index word occupies bits [16k+15:16k] (k = 0 to 7 of its
half). Lane k of a ring-size word occupies bits [8k+7:8k], of which bits
[8k+3:8k] hold the code and the rest are written as zero. Word w of
u_pend_act holds line 2w in bits [31:0] and line 2w+1 in bits [63:32], each
with the pending bits of lanes 0 to 15 in its low half and the active bits in
its high half. The kit ships no model of fakeram7_128x64, so the project
supplies one for simulation.

6. Latency and throughput
=========================

6.1 Completion latency
----------------------

A beat is accepted at a slot edge t0 and served by the slot that starts at
t0+2, whose write lands at t0+4. Behind one hint slot the write lands at
t0+6. The limit is six core cycles after acceptance absent hint traffic, and
an RTL assertion checks that every accepted beat's write comes within six
cycles when no hint slot intervened.

6.2 Throughput
--------------

The poll rate is one line per two core cycles. The scheduler reads one
schedule entry per core cycle and issues at most one request per two cycles,
exactly one per two at full rate, with no bubble where the walk wraps. Each
beat takes one slot, and slots come every two core cycles, so completions at
full rate use every slot. Revisits, configuration and hints take slots from
polling. The workload measures the poll rate with no fetch demand, and a
read's round trip must be shorter than one walk (512 core cycles, 640 ns),
or the walk reaches lines whose reads are still in flight.

The fetch rate is one descriptor per clk_half cycle while the backlog holds
lines with two or more pending queues (section 2.5). The workload measures it
over a backlog with fch_ready high.

The two rates share the slots, so each holds on its own path. A revisit of
a line with n pending queues feeds n fetch cycles, and each hint costs one
slot. With completions waiting at every slot edge a revisit costs one slot,
because a beat is accepted at the edge that grants it (section 2.2). With a
dense backlog of sixteen queues a line, polling keeps 15 of 16 slots
(2.133 core cycles per line) while the port runs at one fetch a cycle. The
macros are single-port, so a revisit cannot cost less. Release 1.0 kept
14 of 16 slots (2.286 core cycles per line), because its ready rule left the
slot after each revisit empty. Hints at the port's full rate take every
second slot.

A held grant waits only for hints, beats and one configuration. The hint
buffer holds four, the port adds at most one hint every second edge, and the
hold admits one beat accepted before it and one at a configuration's edge.
In W waiting edges a revisit therefore meets W <= 4 + ceil(W/2) + 3, so it
waits at most 15 edges. A configuration waits at most 11 and the second half
of an eight-lane revisit at most 13. RTL assertions check the three bounds.

The following table gives the goals that the workload prints.

==============================  ======  ============================================
Figure                          Goal    Measured over
==============================  ======  ============================================
core_cycles_per_line            2.0     whole walks, no fetch demand
half_cycles_per_fetch           1.0     a dense backlog with fch_ready high
combined_polls_per_16_slots     15      a dense backlog drained with completions
                                        waiting at every slot edge (from 1.1)
==============================  ======  ============================================

The workload also prints the fetch rate and the core cycles per line under
combined load. They state what the design does and are not goals.

At LANES = 8 a line takes two slots and the poll goal becomes 4.0, the
requirement's own figure for eight lanes.

7. Timing budget
================

The critical loop is the second cycle of a slot, from the macro read at S+1
to the macro write and the clk_half capture at S+2. The following table gives
its budget at the slow corner.

====================================================  =====
Item                                                   ps
====================================================  =====
macro clock to output, 218 ps with 10% derate          240
wire to the lanes and back to the macro inputs          60
compare, merge and pending                             430
take and write-data select                              80
macro setup with derate                                 55
setup uncertainty                                       35
clock skew between macros                               80
5% derate on wire and logic                             29
5% derate on the clock paths that are not shared        30
total, of 1,250                                       1,039
====================================================  =====

The clk_half capture of records and summary bits closes the same path into
clk_half registers, with up to 80 ps of core-to-half skew in place of the
macro skew. The records stand in the spine next to the lanes, so this path
has no long wire, and only the fetch port's issue logic sits in the
southeast quarter.

Port budgets are external delays from the port's clock edge. The host port
has 700 ps inside the block for inputs and 750 ps for outputs, so host inputs
go straight to registers and host outputs come straight from registers. The
fetch port outputs are clk_half registers, with 1.4 ns inside the block, and
fch_ready has 1.25 ns, which it spends only on load enables.

8. Floorplan
============

The outline is an L around the NIC's MSI-X table, which takes the northeast
quarter of the bounding box. That quarter is a hard placement blockage, a
routing blockage on M1 to M7 and free of power grid. Signals route on M1 to
M7.

The die is sized from the synthesized netlist. With A_cells the standard-cell
area and A_macro = 8,788 um2 (five 256x128 macros of 16.72 x 84 um, two
256x64 of 16.72 x 42 um and one 128x64 of 16.72 x 21.6 um), the L's area is
(A_cells + A_macro) / 0.53, and the bounding box is 4/3 of that. Two tiers of
84 um macros set the height at about 200 um, and the width follows from the
area.

The index group stands in the west half, close to the 512-bit completion
input, and leaves the southeast quarter to the fetch arbiter. u_last_lo and
u_last_hi form one column and u_fetched_lo and u_fetched_hi a second, with
the lane spine between them, low halves in the south tier and high halves in
the north. The macros' pins are all on one edge, and the orientations face
every pin edge into the spine. u_pend_act stands in the spine's middle if the
height allows, else at its south end. u_ring_size stands east of
u_fetched_lo across a narrow channel, oriented so that the high lanes' read
pins are at its north end. The schedule pair and the poll scheduler stand
east of u_fetched_hi, in the northwest quarter. The request queue sits at the
west edge, and host pins are ordered along it so that each lane's index bits
meet their lane. The fetch arbiter's issue logic and the fetch port take the
south edge of the southeast quarter, the ring node the east edge, and the
hint port the north edge of the west half.

The placed block departs from this plan in three points (run 12 of the run
table). The host strip at the west edge is 8.5 um wide, too narrow for rows,
so it carries the host wires and the request queue and completion capture
take rows east of the macros. u_pend_act stands in the band between the
tiers at the spine, because the spine between the columns is 14 um wide. The
placer put most of the poll scheduler's per-line state in the southeast
quarter rather than beside the schedule pair. No region holds it there, and
timing met without one.

8.1 Outline at RTL freeze
-------------------------

The RTL was frozen at commit 97d56c0, and the outline with it. The
synthesized netlist of that RTL holds 3,791.0 um2 of standard cells, so the
L is (3,791.0 + 8,788.0) / 0.53 = 23,734 um2 and the bounding box 31,645
um2. Rounded to whole row pairs and site pairs, the outline is as follows.

================================  ==================================
Item                              Value
================================  ==================================
die (bounding box)                158.004 x 200.340 um, 31,655 um2
notch (MSI-X table)               (79.002, 100.170) to (158.004,
                                  200.340), 79.002 x 100.170 um
L area                            23,741 um2
================================  ==================================

The floorplan takes these figures as fixed from now on. Later changes that
need a new outline go through the same review as the plan.

9. Clock tree
=============

clk_core enters at the south edge under the spine. The root drives the three
matched gates. The macro clock pins stay on the clk_core net while the tree
is built, so each macro gets a leaf buffer of the register tree and no
separate macro tree is built. Hanging the macros on a register's leaf after
the tree was tried and gave 77 ps of skew and 367 ps of insertion delay
(run 8 of the run table). clk_ring has its own small tree at the east edge.

The following table gives the clock targets.

==========================================================  ========
Target                                                       Limit
==========================================================  ========
insertion delay, clk_core                                    350 ps
insertion delay, clk_half and clk_quarter                    420 ps
skew within each clock                                       80 ps
skew between clk_core and each divided clock on crossings    80 ps
==========================================================  ========

10. Power
=========

M1 and M2 follow the rows, M5 and M6 form the mesh, and M7 straps are the
block's supply pins, which the chip grid joins from above. Macro grids join
the macros' M4 rails to the M5 straps. Static IR drop is at most 3% on each
rail, with 2.5 mW for each 256x128 macro and 1.5 mW for each other macro. The
analysis feeds each rail only at the chip grid's via sites on the M7 straps,
not along whole straps. The chip grid's horizontal M8 straps repeat every
20 um for each rail, at 5 um (VDD) and 15 um (VSS) above the die's lower edge.
The 3% holds for the block's own drop from those via sites. The chip
grid's drop above them adds to it, so the chip's budget for a rail is shared
between its grid and the block (integration notes, section 3.3).

11. Scan
========

Flip-flops are swapped for scan flip-flops after the floorplan and stitched
by location after a first global placement into 16 chains. Chain 15 holds the
clk_ring flip-flops and no others, no chain links flip-flops of two clock
branches, and no chain ends on a synchronizer's first stage. The reset
synchronizers stay out of the chains. scan_en is buffered as a tree.

12. Sizing
==========

Cells are counted at the first synthesis with LANES at 16 and at 8, and
LANES takes the value nearest 50,000 cells. The first synthesis of the full
RTL gave 25,542 cells at LANES = 16 and 24,881 at LANES = 8 (run 1 of the
run table). Both are about half the estimate, and eight lanes save only 2.6%,
because the lanes are small next to the tables, the records and the per-line
state. LANES therefore stays 16, and the planned size is corrected to about
26,000 cells after synthesis. The current synthesis gives 28,974 cells
(run 12), and scan, clock trees and repair bring the routed block to about
32,000. The sign-off cell ceiling stays at 100,000, because synthesis
settings alone move the count by half.

13. Change 1.1
==============

Release 1.1 changes the ready rule of the completion port and nothing else
(section 2.2). It is made as a functional ECO of the routed database of
release 1.0, so the 1.0 sources, scripts and database stay as they were
released and still build.

The RTL and testbench changes are patches of the 1.0 sources, which make
applies to a copy before anything of 1.1 is built. The patched RTL is
synthesized with the settings of 1.0. The two netlists are compared register
by register, and the fan-in cone of every register whose next state
differs is copied from the new netlist into the routed database of 1.0.
Gates that then drive nothing are removed. The new cells are placed with
every other cell locked, only the changed nets are rerouted, and the block
is extracted and timed at SS and FF. Repair runs only where a path fails.
The change gives one register a new next state (completion_ready), and it
adds no register, so the scan chains of 1.0 stay whole.

The change has its own sign-off configuration. It includes the locked
limits of the block unchanged, keeps the ports, pins, pin order, outline,
clock tree and placement of release 1.0, and adds the goal of at least
15 polls in 16 slots under combined load. The removed gates are listed as
exceptions to the kept placement, with their reason.

The following table gives the rates of 1.1 at both sizes, as the workload
measures them.

==============================  ==========  ==========  ===========
Figure                          16 lanes    8 lanes     Goal at 16
==============================  ==========  ==========  ===========
core_cycles_per_line            2.000       4.000       2.0
half_cycles_per_fetch           1.000       1.000       1.0
combined_polls_per_16_slots     15.000      7.000       15
combined_core_cycles_per_line   2.133       4.571       none
combined_half_cycles_per_fetch  1.000       1.000       none
half_cycles_per_fetch_sparse    1.984       3.953       none
==============================  ==========  ==========  ===========

At eight lanes a revisit costs two slots, the halves of one line. The sparse
figure is measured with one pending queue on each line and polling at full
rate, so every fetch needs a revisit. Release 1.0 gave every slot to those
revisits while they were due and accepted no completion meanwhile (1.005).
In 1.1 a beat is accepted at each revisit's edge, so beats and revisits
alternate and the sparse fetch rate halves (1.984).

14. Release 1.2
===============

Release 1.2 is a new layout of the RTL of 1.1 inside the abstract of 1.1.
Ports, pins, pin order and outline are those of 1.1, the abstract is the one
of 1.0 byte for byte, and the function and bench figures are those of 1.1.
It recovers the area and power that the hold repair of 1.0 spent, and it is
built beside 1.0 and 1.1, whose sources and scripts stay as released.

The floorplan stage of 1.0 runs on the netlist of 1.1, and the signal pins
are then put back where the DEF of 1.1 has them, because the pin placer
orders them by the netlist. Every later stage times one corner a session,
as sign-off does: SS for setup repair, FF for hold repair. The session reads
the parasitics before the constraints, restates the port delays that refer
to a register's clock arrival as sign-off reads them, times the inputs of a
gate one by one, and the routed stages extract with sign-off's extractor and
cut resistances. On the database of 1.1 it gives every endpoint's setup and
hold slack within 1.1 ps of sign-off's in both modes at SS, TT and FF.

Hold is repaired with the delay cells HB1xp67 to HB4xp67, which only the
hold repair may use, and no endpoint that meets its margin gets a cell. The
margins come from measurement on 1.1 at FF, as the following table gives.

=============================  ==========  ======================================
Stage                          Margin, ps  Derivation
=============================  ==========  ======================================
behind the trees (placement)   10.7        placement estimate error, 99th
                                           percentile (9.6), plus the error of
                                           the flow against sign-off (1.1)
global route                   8.2         global-route estimate error (7.1)
                                           plus 1.1
after routing                  1.1         error of the flow against sign-off
=============================  ==========  ======================================

After routing, each endpoint below 1.1 ps gets the smallest delay cell that
covers its deficit, at its own load pin, and no global repair runs. The scan
chains keep their sixteen ports and their flip-flops. Behind the trees each
chain is reordered so that the flip-flops of one leaf buffer follow each
other, and a link between leaves runs from the later-clocked flip-flop to
the earlier one where the wire allows.

The trees keep the buffers, layers and skew bound of 1.0 and are built in
its session. Clusters of 28 sinks within 40 um, the wide spacing rule on
every level above the leaves and the sizes of the two buffers that feed the
half and quarter gates put the mean insertion delay of every branch within
5 ps of 1.1 at SS and FF (integration notes, section 4.1). The three clock
gates stay side by side at the root. Power recovery at placement and global
route keeps 50 ps of setup in hand.

The release has its own sign-off configuration. It includes the locked
limits unchanged, keeps the ports, pins, pin order and outline of the DEF of
1.1, and adds the goals of at most 4,520 um2 of cell area and 43.45 mW of
power beside the goal of 1.1. The hold cells of all stages may take at most
80 um2, and each branch's mean insertion delay must lie within 5 ps of 1.1's,
both by the project's own checks.

15. Release 1.3: 1 GHz grade
============================

Release 1.3 is a speed grade of the function of 1.1 for a part of the NIC
whose engines run from a 1 GHz root. clk_core runs at 1.0 ns, and the
divided clocks follow it at 2.0 ns (clk_half) and 4.0 ns (clk_quarter).
clk_ring stays asynchronous at 10 ns, and scan shift stays at 100 MHz with
the dividers bypassed. The grade is a new layout in the abstract of 1.1, so
ports, pins, pin order and outline are those of 1.1 and the block fits the
same chip floorplan. Macros and cells can move inside the L. The grade is a
new part for the chip, so its insertion delays are issued anew (integration
notes, section 10) and are not held to those of 1.1.

The RTL of 1.1 is used unchanged. The testbench of 1.1, with the
amendment of section 15.6, must pass on it at every throughput figure in
core and clk_half cycles, and the netlist of the
grade must be proved equivalent to it. Releases 1.0 to 1.2 keep their
sources, constraints and scripts and still build.

15.1 Clocks and constraints
---------------------------

The constraints of the grade are in ``constraints_1_3``. func.sdc and
shift.sdc give the two sign-off modes and flow.sdc the constraints that
synthesis and layout build against. Each sets the grade's periods, reads
the clock, boundary and port files of 1.0 and then the grade's own
crossings.sdc. The constraint files of 1.0 stay byte for byte as released,
because every earlier configuration and hand-off reads them.

The bounds on the handshake and reset crossings (integration notes,
section 8.2) are 1,000 ps in both modes, one clk_core period of the grade in the functional mode. The
bound is a fixed figure and not the period, because a bound tied to the
period would read 10 ns in shift, beyond the longest bound that the sign-off
limits allow (1.25 ns).

The port budgets of section 7 are external delays from the clock edge, and
they stay as absolute delays. The time inside the block is the period less
the external delay (for the host inputs 1,000 - 550 = 450 ps), and the setup
uncertainty of 35 ps comes off it as before. The following table gives the
budgets in ps.

=============================  ===========  ========  ==========  ==========
Ports                          Clock        External  Inside 1.1  Inside 1.3
=============================  ===========  ========  ==========  ==========
host inputs                    clk_core     550       700         450
host outputs                   clk_core     500       750         500
div_sync                       clk_core     500       750         500
fch_ready                      clk_half     1,250     1,250       750
fch_valid, fch_desc            clk_half     1,100     1,400       900
hint_valid, hint_data          clk_quarter  2,500     2,500       1,500
ring inputs and outputs        clk_ring     4,000     6,000       6,000
=============================  ===========  ========  ==========  ==========

The host port has no logic between its pins and registers, and its pins
are those of 1.1, so its registers must stand closer to the west edge than
in 1.1 to make up the 250 ps.

The flow constraints of the grade also cut the setup of test_mode and
scan_en. Both sign-off modes hold them constant, and timed at the grade's
core period they would have to reach the clk_ring flip-flops and the test
enables of the clock gates within one clk_core period, paths that no mode
times. Their hold stays timed, so the scan paths still get hold repair.

15.2 Times seen by the chip
---------------------------

Figures that this specification states in core cycles are a fifth shorter
in the grade. A poll walk at full rate takes 512 core cycles, 256 lines at
two cycles each (core_cycles_per_line 2.000, section 13). The host read
round trip must therefore stay below 512 ns in the grade, where 1.1 allows
640 ns (section 6.2). The testbench counts host latency in cycles and cannot
show this limit.

In the poll scheduler the tick counter restarts when an age walk starts,
so for TICK of 256 or more the visits of one line are exactly TICK cycles
apart. The first visit comes 1 to TICK cycles after a read's issue, three
visits advance its age to 3, the fourth times it out, and the time-out is
committed one cycle later. A read is therefore lost 3 x TICK + 2 to
4 x TICK + 1 core cycles after its issue, which agrees with the testbench's
time-out check (test plan, section 2) and the bound of the protocol models.
Section 2.8 stated 20 to 26 us at the reset TICK, one tick period too many,
and is corrected.

The following table gives the time-out.

======  ========  ==================================
TICK    clk_core  Read lost after
======  ========  ==================================
4,096   1.25 ns   15.4 to 20.5 us (1.0 to 1.2)
4,096   1.0 ns    12.3 to 16.4 us
5,120   1.0 ns    15.4 to 20.5 us
======  ========  ==================================

The reset value of TICK stays 4,096, because the RTL of 1.1 is unchanged.
Software that needs the time-out of 1.1 sets TICK to 5,120
(4,096 x 1.25). The shorter time-out at the reset value only makes the
driver rule of section 2.11 easier to keep.

The reset minimums of section 3.2 are times and stay 80 ns. The parts of
them that are counted in core cycles shrink, so rst_core_n needs 36 ns
(6 core cycles and 3 clk_ring cycles) and rst_ring_n 23 ns (2 clk_ring
cycles and 3 core cycles). The initialization sweep takes 256 ns.

15.3 Synchronizers
------------------

The request of the ring handshake enters clk_core through
u_cfg.u_request_sync, two SDFHx1 scan flip-flops with an inverter between
them, because the first stage drives its QN output. The synchronizers on
clk_ring keep their 10 ns clock and their failure rate. No earlier release
states a failure rate, so the estimate below is the first. The mean time
between failures of one synchronizer is

    MTBF = exp(t_r / tau) / (T0 x f_clk x f_data)

The resolution time t_r is one clk_core period less the first stage's clock
to output, the inverter and the second stage's setup. Timed alone on the
kit's SS libraries (0.63 V, 100 C) with an ideal clock of 30 ps transition,
these cells give 74.6, 17.3 and 42.0 ps, 133.9 ps in all, so t_r is
1,116.1 ps at 800 MHz and 866.1 ps at 1 GHz. The wire between the stages
is left out.

The request is a clk_ring register that rises once and falls once per ring
access. It falls only after the acknowledge has passed the two ring-side
stages, and the next access starts only after the fall of the acknowledge
has passed them too, so an access takes at least four clk_ring cycles.
f_data is therefore at most two transitions in 40 ns, 50 MHz, which is
taken as an upper bound.

The kit characterizes neither tau nor T0, so both are assumed. tau is taken
as 20 ps at SS, a little above the delay of the inverter in this path, and
T0 as 50 ps, the setup and hold window of the second stage (42.0 ps and
about 0) rounded up. A tau of 10 ps is shown beside it to give the sensitivity. The
following table gives the estimate per synchronizer.

=========  ====================  ====================
tau        800 MHz               1 GHz
=========  ====================  ====================
20 ps      2.7 x 10^10 years     8.1 x 10^4 years
10 ps      4.7 x 10^34 years     5.2 x 10^23 years
=========  ====================  ====================

The grade loses 250 ps of resolution time and clocks the synchronizer 1.25
times as often, so the estimate falls by exp(250 / tau) x 1.25, about
3.4 x 10^5 at a tau of 20 ps. The figures are estimates on assumed
parameters, and no sign-off check reads them.

15.4 Targets
------------

The grade has its own sign-off configuration. It includes the locked limits
unchanged, has modes of its own on the grade's constraint files, and its own
design description gives clk_core at 1.0 ns and clk_ring at 10 ns, so that
the testbench, the gate simulation and the power workload run at the
grade's clocks. It starts from the released database of 1.1 and keeps its
ports, pins, pin order and outline. The following table gives the goals of
the grade beside the locked limits, with the results of its sign-off in
run 47, which equal those of run 35 on the same layout.

=======================================  ===================  ===================================================
Figure                                   Goal                 Result
=======================================  ===================  ===================================================
period_ns (clk_core, func)               at most 1.0          1.0 ns, clk_core's (bench clock line clk_core 1.000 ns; max_delays_ns 1.0), run 47
setup at SS, func                        at least 0 ps        +47.5 ps, macro read to u_fetch_arb.summary_bit (core to half), run 47
setup at SS, shift                       at least 0 ps        +716.9 ps, run 47
hold at SS, TT and FF, func              at least 0 ps        +3.7 ps at FF (SS +10.4, TT +7.0), host_cpl_data input, run 47
hold at SS, TT and FF, shift             at least 0 ps        +3.7 ps at FF (SS +10.4, TT +7.0), run 47
bench_core_cycles_per_line               2.0                  2.000, run 47 (12 of 12 runs of the amended bench, section 15.6)
bench_half_cycles_per_fetch              1.0                  1.000, run 47
bench_combined_polls_per_16_slots        at least 15          15.000, run 47
SLVT share of cells (own check)          at most 25%          7.3% of 32,266 cells, run 47
insertion delay, clk_core                at most 350 ps       315.7 ps (SS, mean 306.5), run 47
insertion delay, clk_half, clk_quarter   at most 420 ps       306.9 ps (clk_half, SS), run 47
skew within each clock                   at most 80 ps        15.2 ps (clk_core, SS), run 47
skew on crossings                        at most 80 ps        -17.3 to +16.3 ps (FF), run 47
cell count                               at most 100,000      29,448 (buffers and ties aside), run 47
die area                                 outline of 1.1       31,655 um2, outline of 1.1 (frozen check), run 47
top routing layer                        M7                   M7, 0 nets above, run 47
static IR drop                           at most 3% per rail  1.02% VDD, 0.97% VSS, run 47
DRC and LVS                              clean                pass both (LVS traces metal only), run 47
=======================================  ===================  ===================================================

15.5 Power
----------

The workload's power at 1 GHz is reported and is not a goal. The grade's
sign-off gives 49.90 mW (run 35), of which
2.18 mW is in the clock network and
40.09 mW in the macros.

The static IR drop of sign-off takes the cells at the workload's power at
1 GHz and the macros at the powers of section 10, which are for 800 MHz
(17.0 mW for the eight macros). Macro power follows the clock, so the same
analysis with every macro power scaled by 1.25 (3.125 mW for each 256x128
macro and 1.875 mW for each other macro, 21.25 mW in all) stands beside it
as an estimate. The following table gives both.

====  ==================================  ========================================  =====
Rail  Sign-off, macros at 800 MHz         Estimate, macros scaled by 1.25           Limit
====  ==================================  ========================================  =====
VDD   1.021% (run 35)                     1.108% (estimate)                         3%
VSS   0.967% (run 35)                     1.050% (estimate)                         3%
====  ==================================  ========================================  =====

15.6 Testbench at the grade's clock
-----------------------------------

The testbench of 1.1 (tb/ with eco/tb.patch) fails two of its twelve runs at
clk_core 1.0 ns, on the RTL and on both netlists (run 35), and the failures
lie in the testbench:

* reset_transfer: the ring reset that the testbench times in core cycles
  lands at 47,951.2 ns, the very clk_ring edge at which the testbench's ring
  master samples ring_out_valid (the ring clock starts at 3.3 ns with a half
  period of 5.005 ns). Which value the master reads is then a matter of
  evaluation order. At 1.25 ns no reset of its runs lands on a ring edge.
* counterexamples: the testbench waits 3,000 core cycles for a line whose
  divider of 4 polls it in every sixteenth walk (section 2.9), which is
  4,320 core cycles apart at 270 core cycles a walk. The testbench also
  keeps its expected LOST_LINE when a line that may already have timed out
  completes late, so a time-out in that window, which section 2.8 allows,
  reads as a mismatch.

The grade therefore runs an amended testbench, grade/tb.patch applied with
no fuzz on top of tb/ and eco/tb.patch. Releases 1.0 to 1.2 keep the
testbench that signed them off. The amendment makes the ring master sample
through a clocking block with an input skew of one step and counts the
resets that meet a clk_ring edge, counts the wait for a poll in walks of
line 0 (at most 2^d walks, section 2.9), runs the final step at TICK
0xFFFF, accepts a LOST_LINE change only with TIMEOUT and LATE moved for
the same line (section 2.8), and sweeps a completion across its time-out.
The grade is signed off on it, with three broken designs that its checks
must reject (runs 41 to 47). The throughput figures of the bench at
1.0 ns are core_cycles_per_line 2.000, half_cycles_per_fetch 1.000 and
combined polls 15 of 16 (run 47).

16. Release 1.4: wide index memories and spare cells
====================================================

Release 1.4 is a derivative of the function of 1.1 at clk_core 1.25 ns. Each
index table is one fakeram7_256x256 in place of two fakeram_256x128, which
takes the block from eight macros to six, and the block carries spare cells
for later changes in the metal layers alone. It stands inside the abstract
of 1.1: ports, pins, pin order and outline are those of 1.1, and the
abstract is that of 1.0 byte for byte. The chip sees new timing views, new
power, six macros and the spare list. Releases 1.0 to 1.3 keep their RTL,
testbenches, constraints, scripts and layouts.

16.1 Memories
-------------

The RTL of 1.4 is that of 1.1 with one more patch, ``wide/rtl.patch``,
applied to a copy. u_last and u_fetched take the place of the pairs, and
every other macro, latency and function is that of section 5 and change 1.1.
The following table lists the six macros.

=============================  ==================  ========================================
Instance                       Macro               Contents
=============================  ==================  ========================================
u_sched0, u_sched1             fakeram_256x64      schedule entry of each line
u_last                         fakeram7_256x256    last-seen index, lanes 0-15
u_fetched                      fakeram7_256x256    fetched index, lanes 0-15
u_ring_size                    fakeram_256x128     8-bit ring-size code of each queue
u_pend_act                     fakeram7_128x64     pending and active bits, lines 2w, 2w+1
=============================  ==================  ========================================

Lane k of a 256-bit index word occupies bits [16k+15:16k] (k = 0 to 15), so
the low half of a word holds what the low macro of the pair held and the
high half what the high macro held. At 16 lanes the pair shared enable,
write and address, so the wide macro takes them unchanged. At 8 lanes a
slot serves one half of a line, and with no write mask the other half is
written back as read, as for u_ring_size (section 2.2). The read data holds
from the read at S+1 to the write at S+2.

fakeram7_256x256 is 33.25 x 84 um with all pins on its west edge (read data
in the lower 37 um at a 0.144 um pitch, write data above it, address and
controls at the top). Its Liberty view has the arcs, clock energy per edge
and leakage of fakeram_256x128. The kit's Verilog model of the macro ORs
the write data into the stored word, so the project supplies its own model,
which is compared with two locked fakeram_256x128 models over a random run
(test plan, section 13).

16.2 Floorplan
--------------

The following table gives the places of the six macros (lower-left corner in
um, orientation as the layout tool names it).

==============  ===================  ===========  =========================================
Instance        Place                Orientation  Pin edge faces
==============  ===================  ===========  =========================================
u_last          (40.014, 13.770)     MY           east, the lane channel
u_fetched       (99.252, 13.770)     R0           west, the lane channel
u_ring_size     (56.538, 101.790)    MY           east, read pins at the channel's north end
u_sched0        (35.802, 101.790)    R0           west, the host strip
u_sched1        (35.802, 144.330)    R0           west, the host strip
u_pend_act      (136.512, 44.820)    R0           west, across u_fetched
==============  ===================  ===========  =========================================

The one-tier index group is wider than the 79 um west arm, so it stands in
the south arm. Its west end lies east of the clk_core pin (x = 34.38 um), so
that the three root gates keep their place above the pin, and its top meets
the notch, which leaves a band of rows along the south edge for the fetch
port and the gates. All 16 lanes stand in one channel between the facing
pin edges of u_last and u_fetched.

The channel's width is the larger of two needs. The lanes and their write
data take 445.1 um2 mapped for area (24.3 um2 a lane, run 51), and with the
timing and hold cells of the macro inputs about 1.3 times that; at the
placement density of 0.6 over the 84 um height that is 11.5 um. The pins
need more. Each face holds 512 data pins at 0.144 um, three M4 tracks
apiece, and a lane's read pins lie 36.9 um below its write pins, so the 256
write-data nets of each face leave the lanes vertically on M5. At the M5
pitch of 0.048 um that is 12.3 um for each face and 24.6 um for both, and
the M5 straps of the grid (0.12 um every 5.4 um with their spacing) add 5%.
The channel is therefore 26.0 um wide (25.988 um between the macros on the
site grid).

The other units are placed as follows.

* Host request queue and completion capture: the host strip west of the
  index group and of the schedule pair, beside the west-edge pins that
  feed them. The outermost 8.5 um (x up to 10.692 um) keeps no rows,
  because the abstract of 1.1 has its core from there; it carries the host
  wires.
* Schedule pair: west of u_ring_size in the west arm, pins facing the host
  strip, where the poll scheduler meets the host request pins.
* u_pend_act: east of u_fetched with its pins facing it. Its data cross
  u_fetched above M4 to the lanes. Its write data end the update loop, which
  is the worst path of the block (section 16.5).
* Poll scheduler's per-line state: not held. The placer puts it between
  the schedule pair and the host request pins, which it serves, and no
  region improved on that in earlier releases.
* Ring node: its registers are held in the east strip beside the ring pins
  (x from 140.0 um, y from 84.0 um). Left free, the placer spread them from
  the east edge to the host strip, and the clk_ring tree grew a level
  (run 53).

16.3 Spare cells
----------------

The block carries 352 spare cells (about 1.1% of the placed cells, 37.85 um2)
in 44 groups of eight, named ``spare_gCC_RR_KIND_N``. The core is cut into
tiles of 19.21 x 19.60 um, and each tile with free rows gets one group as
near its centre as the rows allow, so every register lies within 25 um
(Manhattan, centre to centre) of a group. The worst register lies 19.01 um
from its group (run 58). A group holds one SDFHx1 flip-flop, one NAND2, one
NOR2, one inverter, one buffer, one AO22 (the library has no multiplexer
cell, so the AO22 with the inverter on its select serves as one), one AO21
and one tie-low cell.

Gate inputs are tied to the group's tie-low cell and their outputs are left
open. The gates are dont_touch. A spare flip-flop has D, SI and SE tied, and
its clock pin joins the clock net of the register nearest to it before the
trees are built, so that it is a sink of that tree and a later use adds no
sink. Spare flip-flops are not dont_touch, because the tree builder stops on
one. The groups go in after global placement and are fixed. The spare check
runs after every stage and confirms that each spare is placed and connected
as it was and that every register lies within 25 um of a group. The name
pattern ``spare_*`` is left out of scan stitching, chain reordering and the
scan check, because the spare flip-flops belong to no chain.

16.4 Constraints, clocks and repair
-----------------------------------

The constraints of 1.4 are those of 1.0, read from their files, with the
wide macro's delays derated by the 10% of the other typical-only views.
The constraints and sessions of 1.0 to 1.3 name the three macros of 1.1, so
1.4 has its own, and no file that 1.0 to 1.3 read is edited. The session of
1.4 times every endpoint's setup and hold within 1.10 ps of sign-off's on
the routed 1.4 database, in both modes at SS, TT and FF (run 61), so the
post-route threshold of 1.2 (1.1 ps) is kept. The stages' estimate errors
on hold at FF, measured against that session on the same database (99th
percentile, endpoints below 60 ps), are 7.66 ps at placement and 8.55 ps at
global route, so 1.4 repairs hold behind the trees at a margin of 8.8 ps and
at global route at 9.7 ps, against 10.7 ps and 8.2 ps in 1.2 (run 61).

The trees are built as in 1.2. The three gates stay side by side at the
root. The chip balances its sinks against the branch delays of 1.1, and
three attempts moved the branches of 1.4 towards them (runs 53 to 55).
clk_half ends within 5 ps of 1.1 at SS and FF. In the release layout
clk_core stays 8.3 ps (SS) and 6.1 ps (FF) early, clk_quarter 6.0 ps early
at both corners and clk_ring 10.6 ps and 5.5 ps late (run 64), which is
open (section 16.5). clk_quarter was within the bound (-4.6 and -4.8 ps) in
run 58, before the measured hold margins changed the cells behind the
trees.

Repair follows 1.2. Hold repair at the stages' measured margins never turns
an input port's buffer into a delay cell, because such a buffer then drives
the wire to the lanes and breaks the slew limit at SS. The hold cells of the
tree stage are held while the global-route stage repairs setup and recovers
power above 50 ps of setup margin, since that recovery removed 43 of them in
run 55. The post-route stage pads the endpoints below 1.1 ps at FF and is
the last stage.

16.5 Targets
------------

The following table gives the goals of 1.4 beside 1.2, with the run of each
figure of 1.4. The figures of run 63 are sign-off's on the layout of run 62,
which the release run rebuilds, and those of run 64 come from the own
checks on the same layout.

=============================================  ===================  ===================  ===========================
Figure                                         1.2                  1.4                  Goal of 1.4
=============================================  ===================  ===================  ===========================
macros                                         8                    6                    6
abstract                                       1.1's                1.1's (run 64)       1.1's, byte for byte
bench_combined_polls_per_16_slots              15                   15 (run 63)          at least 15
cell_area_um2, spare cells included            4,393.6              4,319.4 (run 63)     at most 4,520
power_mw at the workload                       43.29                38.44 (run 63)       at most 43.45
hold cells of all stages                       25.34 um2            15.16 um2 (run 64)   at most 80 um2
setup at SS, func                              +44.0 ps             +41.6 ps (run 63)    at least 0
hold at SS, TT and FF, both modes              +2.4 ps              +4.6 ps (run 63)     at least 0
mean insertion delay of each branch, SS, FF    within 3.1 ps of     -8.3 to +10.6 ps     within 5 ps of 1.1
                                               1.1                  (run 64)
spare cells                                    none                 352, worst register  about 1%, every register
                                                                    19.01 um (run 62)    within 25 um of a group
static IR drop                                 0.79%                0.96% (run 63)       at most 3%
=============================================  ===================  ===================  ===========================

The worst setup path runs from u_fetched's read data through a lane to
u_pend_act's write data (the update loop), across u_fetched above M4. The
insertion delay of clk_core, clk_quarter and clk_ring is the one target that
three attempts missed. A cell ahead of a branch adds about twice its delay
at SS as at FF, while the residues ask for nearly equal delay at both
corners (clk_core 8.3 ps and 6.1 ps), and the smallest buffer ahead of the
core gate adds 21.6 ps at SS. Meeting it needs the branches' own trees
rebuilt, which was not tried.

16.6 Power
----------

The configuration of 1.4 states 5.0 mW for fakeram7_256x256 in the static
IR analysis, the sum for the two fakeram_256x128 that it replaces. By the
letter of section 10, a macro holding the bits of two 256x128 macros would
load the grid with 1.5 mW, which understates the drop. The grid below M7 is
made again for the six macros by the same rules, and the M7 straps, which
are supply pins of the abstract, stay as in 1.1, as do the feed points
where the chip's M8 straps cross them. A check of 1.4 derives the feed list
from its DEF and requires it to equal the committed list.

The kit's models price an access of a 256x256 macro as an access of a
256x128 macro, so most of the power saved by fewer macro accesses is a
property of the models and not of a compiled memory.

16.7 Metal-only rehearsal
-------------------------

A rehearsal changes the revision byte of the ID register from 0x7A01 to
0x7A02 in the metal layers alone, on a copy of the routed 1.4 database with
its fill kept. The ID value is loaded into read_hold when a read of address
0 is acknowledged, so the rehearsal clears bit 0 and sets bit 1 of that load
with four spare gates of group g01_04 (a NOR2 decoding the read of address
0 from two existing nets, an inverter, the AO22 as an AND2 and the AO21 as
an OR2) and moves the two D pins onto their outputs. No cell is added,
moved or resized, and nine nets are routed again (run 60). The rehearsal
has its own sign-off configuration, with a [frozen] table that starts from
the routed 1.4 database and keeps base layers, ports, pins, pin order and
outline, and its own RTL (the 1.4 RTL with the new ID) and bench (the
locked testbench with the model's ID at 0x7A02). It is signed off in every
run of the whole sign-off and never released.

17. Release 1.5: rectangular outline
====================================

Release 1.5 is a cost-down derivative for a chip that gives the MSI-X table
a block of its own, so that each engine gets a rectangle. It takes the RTL,
the six macros and the spare cells of 1.4 unchanged (section 16) into a
rectangle sized at 60% starting utilization by the rule of section 8. It is
a new abstract: outline, pin places, supply straps, feed points and
insertion delays are new, while ports, interfaces, timing budgets and modes
are those of 1.4. Releases 1.0 to 1.4 keep their outlines. The synthesized
netlist of 1.4 is laid out as it stands, with the constraints and sessions
of 1.4.

17.1 Outline
------------

The rule of section 8 gives the area as (A_cells + A_macro) / 0.60. A_cells
is the standard-cell area of the synthesized 1.4 netlist, 3,692.0 um2, plus
the 280 spare cells of 1.5 (30.11 um2), and A_macro is 8,756.1 um2 for the
six macros, so the rectangle must hold 20,797.0 um2.

Two tiers of 84 um macros do not fit this area. The index pair with
u_ring_size stacked on it, as in 1.4, needs a die about 188 um tall with the
south band, and 20,800 um2 then leaves about 110 um of width, against 96.5
um for the index tier alone, so no rows would stand beside it. One tier
does fit, and the drawing of section 17.2 sets the height from the stack of
that tier:

=============================================  =========
Item                                           Height
=============================================  =========
core margin, south                             2.16 um
south band, rows and the tier's halo           11.61 um
index tier                                     84.00 um
halos between the tier and the north band      4.00 um
schedule macros                                42.00 um
halo above the schedules                       2.00 um
core margin, north                             2.16 um
total                                          147.93 um
=============================================  =========

Rounded up to whole row pairs (0.54 um) the height is 147.96 um, and the
width follows from the area, 20,797.0 / 147.96 = 140.56 um, rounded up to
whole site pairs (0.108 um). The outline is fixed as follows.

================================  ==================================
Item                              Value
================================  ==================================
die                               140.616 x 147.960 um, 20,805.5 um2
core                              (2.160, 2.160) to (138.456, 145.800)
starting utilization              60.0% (59.98%)
area against the L of 1.0 to 1.4  12.4% less, 34.3% less than its box
================================  ==================================

The first layout of 1.5 (run 70) used 1.4's spare area (352 cells, 37.85
um2) and so a height of 148.50 um. The tiles of the 1.5 core hold 35 groups,
and the height was fixed at 147.96 um before any sign-off of 1.5.

17.2 Drawing
------------

The drawing is one tier of 84 um macros above a south band, with a north
band above the tier. Every macro keeps a halo of 2.0 um, the core margin is
2.16 um, and no rows stand in a strip narrower than 14 um beside a macro.
The following table gives the macros (lower-left corner in um, orientation
as the layout tool names it).

==============  ===================  ===========  =========================================
Instance        Place                Orientation  Pin edge faces
==============  ===================  ===========  =========================================
u_last          (23.220, 13.770)     MY           east, the lane channel
u_fetched       (82.458, 13.770)     R0           west, the lane channel
u_ring_size     (119.718, 13.770)    R0           west, across u_fetched to the lanes
u_sched0        (40.392, 101.790)    R0           west, the northwest region
u_pend_act      (61.128, 101.790)    R0           west, over the channel's north end
u_sched1        (81.864, 101.790)    MY           east, the northeast region
==============  ===================  ===========  =========================================

The places follow the data flow as follows.

* The lane channel between the facing pin edges of u_last and u_fetched is
  25.988 um, as in 1.4, because its width is set by pin access (section
  16.2) and 1.5 changes neither the macros nor their pins.
* u_ring_size stands east of u_fetched with its pins facing west. Its lane
  k read pins lie at the same height as those of u_fetched (every 2.304 um
  from the tier's foot), so its read data, which are part of the update
  loop (read at S+1, written at S+2), cross the 4.0 um gap and u_fetched
  straight to the lanes above M4, 39.3 um. The drawing budgets 30 ps for
  this wire, the wire delay that the same crossing of u_fetched gave the
  worst path of 1.4 (27.4 ps, run 63). u_ring_size then leaves only the
  halo and the core margin at the east edge of the tier.
* u_pend_act stands over the channel's north end, centred on it, so that
  its data run down the channel to the lanes and cross no macro. It is
  21.6 um tall, so the band above the tier holds it.
* The schedule pair flanks u_pend_act with the pins facing away from it.
  u_sched0 faces the northwest region, where the request queue sits beside
  the host request pins, and u_sched1 faces the northeast region. The poll
  scheduler, which serves both, takes the rows on both sides.
* The fetch arbiter's issue logic and the fetch port take the south band
  beside the fetch pins, and the three root gates stand above the clk_core
  pin under the channel.
* The ring node's registers are held in the northeast region beside the
  ring pins (x from 123.0 um, y from 110.0 to 136.0 um), as in 1.4.
* The host strip at the west edge of the tier is what the width leaves,
  19.06 um. It holds the completion capture and the port buffers of the
  512 completion pins, whose wires then cross u_last above M4.

The following table gives the regions with rows, the free area in each (the
box less the macros and their halos), the units that the drawing gives
them and the cell area they must hold. The cell areas are those of each
unit mapped alone from the RTL of 1.4 (make unit_areas_1_5, run 69: 3,673.5
um2 in all against 3,692.0 um2 for the netlist), grown by 1.17, the growth
of 1.4 from the synthesized netlist to its signed-off layout (run 63), with
the lanes grown by 1.3 as in section 16.2, and taps and spare cells (66.1
um2 in run 70) shared by free area.

.. list-table::
   :header-rows: 1
   :widths: 18 24 10 36 12

   * - Region
     - Box (um)
     - Free um2
     - Units
     - Cells um2
   * - south band
     - (2.160, 2.160) to (138.456, 11.770)
     - 1,309.8
     - fetch arbiter (issue and port), root gates, reset synchronizers
     -
   * - host strip
     - (2.160, 11.770) to (23.220, 99.770)
     - 1,677.3
     - completion capture, host port buffers, fetch arbiter (records)
     -
   * - lane channel
     - (56.470, 11.770) to (82.458, 99.770)
     - 1,935.0
     - lanes, summary bits
     -
   * - south regions together
     -
     - 4,922.1
     - fetch arbiter 1,666.5, lanes 578.6, completion capture 109.4, clock and resets 6.2, taps and spares 37.2
     - 2,397.9
   * - northwest region
     - (2.160, 99.770) to (40.392, 145.800)
     - 1,667.7
     - request queue, poll scheduler, configuration
     -
   * - strip over u_pend_act
     - (57.112, 99.770) to (81.864, 145.800)
     - 424.9
     - hint port
     -
   * - northeast region
     - (98.584, 99.770) to (138.456, 145.800)
     - 1,743.1
     - poll scheduler, slot arbiter, ring node
     -
   * - north regions together
     -
     - 3,835.7
     - poll scheduler 1,450.6, slot arbiter 174.7, configuration 128.6, request queue 109.3, hint port 86.9, ring node 45.0, taps and spares 29.0
     - 2,024.1

The south regions must hold 2,397.9 um2 and the north regions 2,024.1 um2.
At the placement density of 0.60 they need 3,996.4 um2 and 3,373.4 um2 of
free area, 81% and 88% of what they have, so every unit's cells can stand
beside its pins at 60% utilization, and the rows stand at 50% density in
all.

17.3 Pins
---------

Each interface keeps the edge that the specification gives it. The
following table gives the pin ranges (coordinates in um along the edge).

=====  =============================  =====  ======  =========================================
Edge   Range                          Layer  Pins    Pins, in order
=====  =============================  =====  ======  =========================================
west   13.770 to 97.770               M4     512     host_cpl_data[0] to [511], slot 0 at the
                                                     tier's foot, 0.164 um apart on average
west   99.770 to 145.800              M4     79      host_cpl_valid, host_cpl_ready,
                                                     host_req_valid, host_req_ready, div_sync,
                                                     host_cpl_tag, host_req_tag, host_req_addr
south  69.468                         M5     1       clk_core, under the channel's middle
south  2.160 to 56.470                M5     35      rst_core_n, test_mode, scan_en, scan_in,
                                                     scan_out
south  82.458 to 138.456              M5     48      fch_valid, fch_ready, fch_desc
north  57.112 to 81.864               M5     65      hint_valid, hint_data
east   99.770 to 145.800              M4     68      ring_in_*, ring_out_*, clk_ring, rst_ring_n
=====  =============================  =====  ======  =========================================

Completion slot k feeds lane k, and the lanes climb the channel from lane 0
at the tier's foot, so the 512 data pins are spread over the tier's height
in slot order and each lane's index bits meet their lane. Each data pin sits
on an M4 track, at least three tracks (0.144 um) from the next, and the
other 79 host pins stand above the tier beside the request queue. The 591
west pins would need 0.24 um each along the whole edge, so only the data
pins are held to the tier.

17.4 Grid and feed points
-------------------------

The grid follows the rules of 1.0 (section 10): M1 and M2 rails, the M5 and
M6 mesh, and vertical M7 straps 0.544 um wide with each rail every 10.8 um,
which are the supply pins of the abstract. Over the 136.3 um core that is
13 straps of each rail. The macros' M4 rails are picked up by the M5
straps. The chip's M8 straps keep their rule (each rail every 20 um, VDD at
5 um and VSS at 15 um above the block's lower edge), so VDD is fed at 104
points and VSS at 91, where those straps cross the M7 straps. The project's
generator (``make ir_sources_1_5``) writes the list from the 1.5 DEF into
``signoff/power_sources_1_5.toml``, and a check requires the committed
list to equal the one derived from the DEF, and rejects a DEF with one M7
strap moved (run 77). The IR analysis states 5.0 mW for fakeram7_256x256,
as in 1.4 (section 16.6). The worst static drop is 0.903% on VSS under
u_pend_act (run 76).

17.5 Clock
----------

The trees are built as in 1.4: the three gates stand side by side at the
root above the clk_core pin, the macros hang on leaf buffers of the
register tree, and the ring tree stands at the east edge beside the ring
pins. 1.5 has no branch delays to match, so no cell stands ahead of a gate.
The insertion delays are issued anew in the integration notes (section
12.4). The following table gives them for the layout of run 75 (run 77),
against the targets of section 9.

===========  ======  =========  =========  =========  ========  ========
Clock        Corner  Min, ps    Mean, ps   Max, ps    Skew, ps  Limit
===========  ======  =========  =========  =========  ========  ========
clk_core     SS      272.1      277.4      287.9      15.8      350 ps
clk_half     SS      258.3      262.7      267.4      9.1       420 ps
clk_quarter  SS      265.0      265.3      265.7      0.8       420 ps
clk_ring     SS      85.8       87.7       88.4       2.7       none
clk_core     FF      147.9      156.6      164.9      17.0      350 ps
clk_half     FF      131.9      137.5      146.8      15.0      420 ps
clk_quarter  FF      149.4      149.6      150.1      0.7       420 ps
clk_ring     FF      44.6       46.8       47.5       3.0       none
===========  ======  =========  =========  =========  ========  ========

On every crossing pair between clk_core and a divided clock the skew lies
between -28.7 ps and +23.4 ps at SS and between -25.4 ps and +27.9 ps at
FF, against 80 ps (run 77). A cell ahead of the half gate that moved
clk_half after clk_core gave no setup back (run 73), so none is used.

17.6 Constraints, margins and repair
------------------------------------

1.5 reads the constraints and sessions of 1.4, which hold no geometry. The
stage margins of 1.4 came from a 1.4 database, so the correlation and the
estimate errors were measured again on the first routed 1.5 database (run
74). The session times every endpoint within 1.47 ps of sign-off in both
modes at SS, TT and FF, and the stages' hold estimates at FF err by 8.31 ps
at placement and 7.57 ps at global route (99th percentile), so 1.5 repairs
hold behind the trees at a margin of 9.9 ps, at global route at 9.1 ps, and
after routing pads the endpoints below 1.5 ps. Repair and recovery are
otherwise those of 1.2 and 1.4, with the post-route stage last.

17.7 Targets
------------

Every locked limit holds at 1.25 ns in both modes at SS, TT and FF. The
following table gives the goals of 1.5 beside 1.4, with the run of each
figure of 1.5. The figures of run 76 are sign-off's on the layout of run
75, and those of run 77 come from the own checks on the same layout. The
release run (run 78) rebuilt that layout byte for byte and gave the same
figures.

=============================================  ===================  ======================  ===========================
Figure                                         1.4                  1.5                     Goal of 1.5
=============================================  ===================  ======================  ===========================
die area (bounding box)                        31,655 um2           20,805.5 um2 (run 76)   at most the derived
                                                                                            rectangle, 20,805.5 um2
starting utilization                           53% of the L         59.98% (run 77)         60%
macros                                         6                    6                       6
bench_combined_polls_per_16_slots              15                   15 (run 76)             at least 15
cell_area_um2, spare cells included            4,319.4              4,300.8 (run 76)        at most 4,520
power_mw at the workload                       38.44                38.104 (run 76)         at most 38.8
hold cells of all stages                       15.16 um2            31.52 um2 (run 77)      at most 80 um2
setup at SS, func                              +41.6 ps             +30.7 ps (run 76)       at least 0
hold at SS, TT and FF, both modes              +4.6 ps              +5.5 ps (run 76)        at least 0
insertion delay, clk_core, SS                  291.8 ps mean        277.4 ps mean, 287.9    at most 350 ps
                                                                    ps max (run 77)
insertion delay, clk_half and clk_quarter, SS  303.5, 310.3 ps      262.7, 265.3 ps mean    at most 420 ps
                                               mean                 (run 77)
skew in each clock, SS and FF                  not recorded         17.0 ps at most         at most 80 ps
                                                                    (run 77)
skew clk_core to divided, every crossing       -26.4 to +21.5 ps    -28.7 to +27.9 ps       at most 80 ps
pair, SS and FF                                                     (run 77)
spare cells                                    352, worst register  280 in 35 groups,       about 1%, every register
                                               19.01 um             worst register 18.58    within 25 um of a group
                                                                    um (run 77)
static IR drop                                 0.96%                0.903% (run 76)         at most 3%
=============================================  ===================  ======================  ===========================

The worst setup path runs from u_fetched's read data through a lane to the
fetch arbiter's summary bit, a crossing from clk_core to clk_half. The
update loop through u_ring_size's crossing of u_fetched keeps +116.0 ps,
with 30.7 ps of wire along its worst path, within the budget of section
17.2, and u_pend_act's paths keep +192.3 ps (run 75, session of 1.4 at SS
on its SPEF). The spare cells are 0.9% of the placed cells, since the
smaller core holds 35 tiles with free rows against 44 in 1.4.

18. Release 1.6: revisit order in metal
=======================================

Release 1.6 is the first change that a chip takes as a metal revision of
1.5. It keeps the routed database of 1.5 below the metal layers, with its
abstract, pins, supply straps, feed points and clock trees, and changes the
order of slots where a configuration meets a due revisit, and the ID value.
Its RTL is that of 1.5 with ``metal_eco/rtl.patch`` applied to a copy, and
its testbench is the locked testbench of 1.1 with ``metal_eco/tb.patch``.
Releases 1.0 to 1.5 keep their RTL, testbenches and databases.

18.1 Change and rule
--------------------

A due revisit is never granted after a beat that the host interface
accepted while the revisit was due. Release 1.5 breaks this rule in two
cases, each with a beat offered at every slot edge:

1. A captured access is performed in the first cycle of a slot, so
   config_valid rises in its second cycle, after host_cpl_ready was decided
   for the revisit's edge. The configuration takes that edge, the beat
   accepted there goes at the next one, and the revisit follows one slot
   later than predicted.
2. config_valid and revisit_due are both high in the first cycle of a slot.
   The hold is lifted for the configuration's edge, and the beat accepted
   there ranks before the revisit, which follows one slot later.

Release 1.6 removes both cases with two terms. The configuration unit
performs a captured access only in a cycle whose next edge is a slot edge
(its new input half_edge_next, phase[0]), so config_valid rises only at a
slot edge and the host interface sees it when it decides host_cpl_ready.
The held access stays stable until its acknowledge, so the wait of at most
one more core cycle is safe for the ring handshake. At a configuration's
edge the host interface lifts the hold only when no revisit or second half
is also due. An RTL assertion (a_config_at_slot_edge) checks that
config_valid rises only at a slot edge.

The following table gives slot_hold_lift, the term with which the slot
arbiter allows the hold to be lifted, in both releases.

==========  ==========================================  =============================================================
LANES       Release 1.1 to 1.5                          Release 1.6
==========  ==========================================  =============================================================
16          1                                           ~config_valid | ~(revisit_due | second_waiting)
8           config_valid ? ~second_waiting              config_valid ? ~(revisit_due | second_waiting)
            : second_waiting                            : second_waiting
==========  ==========================================  =============================================================

The ID register reads 0x7A03, a value that no earlier release and no
rehearsal has used, so that software can tell 1.6 from 1.5.

18.2 Slot order of 1.6
----------------------

Slots are granted at each slot edge in the order of section 2.2: hint,
beat, configuration, second half of an eight-lane revisit, revisit. A
configuration becomes valid at the first slot edge after its access is
captured, and it is granted at the first slot edge at which no hint or
beat waits. Under completion load a beat waits at nearly every edge, so the
configuration waits behind one beat and is not granted at the next edge. A
revisit is granted at the first slot edge at which no hint, beat,
configuration or second half waits.

host_cpl_ready follows the table of section 2.2 with the hold of the table
above. Where a configuration and a revisit are due together, the hold stays
at the configuration's edge and is lifted at the revisit's edge, so the
configuration and then the revisit are granted, and a beat is accepted at
the revisit's edge and served at the next one. Each such meeting costs one
beat slot against 1.5. An access waits at most one more core cycle before it
is performed. The wait bounds of section 6.2 still hold, since the hold now
admits fewer beats, and their RTL assertions pass in every run of the
testbench of 1.6.

The testbench's reference model predicts this order cycle by cycle from the
hints and beats at the ports, the revisit's due cycle and the clk_ring edge
at which the ring node took the command. Its checks, and the count of
displaced revisits (a revisit granted after a beat accepted while it was
due), are given in the test plan, section 15.

18.3 Metal-only change
----------------------

Release 1.6 is the routed database of 1.5 with four of its spare gates
wired in, and every cell of 1.5 keeps its master, place and orientation.
Fill stays, so every mask below the metal, the abstract, the pins, the
supply straps, the feed points and the clock trees of 1.5 stand. Only the
nets that gained or lost a pin are routed again (15 in run 89). The stage names its
points by register pins where it can and by synthesized nets of the 1.4
netlist where it must, and runs only on a build of 1.5 whose hashes equal
those of its release (runs/release_1_5.sha256), so that a numbered net is
the same net in every build. The following table gives the gates (run 89).

========  =====================  ============  ========================================  ==================================
Term      Spare                  Cell          Output                                    Loads
========  =====================  ============  ========================================  ==================================
perform   spare_g03_05_andor_1   AO21x1        sweep_busy | ~phase[0]                    the two loads of sweep_busy that
                                                                                         form perform (_35511_/A, _49424_/C2)
lift      spare_g03_05_mux_1     AO22x1        open term of the hold and not             _35481_/A, the gate of
                                               (config_valid and revisit_due)            completion_ready's next value
id_read   spare_g05_07_nor2_1    NOR2xp33      load of the read hold and address is ID   the AO21 below
id_bit    spare_g05_07_andor_1   AO21x1        read_hold[1] next value or id_read        D of read_hold[1]
========  =====================  ============  ========================================  ==================================

The perform term goes only on the loads of sweep_busy whose cones reach
the registers that perform feeds. The sweep counter's loads, the state
bits and request_synced keep their logic, because they also serve the
sweep, the capture and the abandoned access. The stage traces the cone of
every load of sweep_busy to the registers and stops if that split does not
hold. The hand-off spare list of 1.6 holds the 276 spares left unused.

18.4 Timing of the change
-------------------------

The phase register stands at (65.9, 97.2) um in the database of 1.5, about
12 um from the two perform loads, so the perform gate takes phase[0] from
the phase net directly, 5.16 um from its nearest pin, and no spare buffer
isolates the branch. The phase net grows from 12.26 to 18.08 um of wire.
Every new path was budgeted before the first ECO run with placement
estimates (run 82). After the route every path through a spare keeps more
than 180 ps of setup and hold at SS (run 89), and the endpoints that the
spares feed keep at least 70.0 ps of hold at FF (run 90). A spare is the
weakest driver of the nets that it joins, so its output wire is kept short
and the long wires go to its inputs, and the stage checks slew and load
after extraction (``runs/eco_1_6.rst``, section 4). The clock-gate enables, the slot grants and
the other endpoints that the change reaches move by at most 1.4 ps in
either mode at SS, TT and FF, except the paths that end at read_hold[1]
and completion_ready, which lose up to 62.1 ps of setup from several
hundred (run 90). No repair was needed.

19. Release 1.7: function repair in a new layout
================================================

Release 1.7 repairs the function of 1.6 in five places, each at the ports:
a second request of a line whose read is in flight, a read counted in
flight before its request is offered, a request of the old schedule after
the acknowledge of a swap, a core side that waits on a dropped access
after a ring reset alone, and register frames taken while the core is in
reset. Its RTL is that of 1.6 with ``repair/rtl.patch`` applied to a copy,
and its testbench that of 1.6 with ``repair/tb.patch``. The ID register
reads 0x7A03, as in 1.6. The repairs add registers and compares that the
spare cells of 1.5 cannot make, so 1.7 is a new layout of its own
netlist in the floorplan of 1.5, with the abstract, pins, supply straps and
feed points of 1.5. Releases 1.0 to 1.6 keep their RTL, testbenches and
databases.

19.1 Repairs
------------

The following table gives each repair, the section that states the rule,
and the testbench run that fails on the RTL of 1.6 and passes on that of
1.7 (test plan, section 16).

==================================  =========================================  ======================
Repair                              Change in the RTL                          Rule and run
==================================  =========================================  ======================
one read per line in flight         the walk passes a line that waits in the   2.1, 2.9;
                                    head or second candidate register or in    ``held_port``
                                    the host interface's spare register
in flight from the first offer      a line is in flight, and its age starts,   2.8; ``held_port``
                                    at the edge that loads the host port's
                                    output register
no old schedule after a swap        at the swap edge nothing new is offered    2.9; ``held_swap``
                                    and the spare request is dropped
core side after a ring reset        the port and command waits leave at once   3.2; ``ring_reset_access``
                                    on a dropped request; a SWAP not yet
                                    applied is cancelled
no frame taken in core reset        the ring node's copy of the core state is  3.2;
                                    a reset synchronizer cleared by            ``core_reset_frame``
                                    rst_core_n at once
==================================  =========================================  ======================

Two RTL assertions check the first two repairs in every run:
a_one_read (no request is offered for a line in flight) and a_idle_age (a
line out of flight has age 0).

19.2 Layout
-----------

The layout of 1.7 takes the floorplan of 1.5 as it stands (section 17):
outline, macros, grid, feed points, spare groups, clock gates and ring
node region, with the stage scripts of 1.4 and 1.5
(``flow/1_7/layout.mk``). The pin placer orders the pins of an edge range
by the netlist that it is given, so a pin stage after the floorplan puts
every signal pin where the pin stage of 1.5 has it, and the abstract of
1.7 equals that of 1.5 byte for byte. The constraints are those of 1.4
(``constraints_1_7``) with one change in the crossings: the ring node's
synchronizer of the core state is reset from rst_core_n, so it is bounded
as a reset synchronizer from that port and no longer as a crossing from
clk_core to clk_ring.

The hold margins are measured on a routed database of 1.7 by the rule of
1.5 (section 17.6): the 99th percentile of the stages' optimistic hold
error at FF plus the post-route threshold of 1.5 ps, which gives 11.1 ps
behind the trees and 11.4 ps at global route (``runs/layout_1_7.rst``,
section 4). The clock trees are built by the clock stage of 1.4 with the
leaf clusters of 1.5. On the placement of 1.7 it gives clk_core eight
levels where 1.5 had seven, so the insertion delays of 1.7 are later than
those that 1.5 issued. They meet the limits of section 9. The following
table gives the mean insertion delays in ps (run 121).

===========  ======  =====  =====  ======  =======
Clock        Corner  1.5    1.7    Change  Limit
===========  ======  =====  =====  ======  =======
clk_core     SS      277.4  297.9  +20.5   350
clk_half     SS      262.7  306.1  +43.4   420
clk_quarter  SS      265.3  306.9  +41.6   420
clk_ring     SS      87.7   86.7   -1.0    \-
clk_core     FF      156.6  169.1  +12.5   350
clk_half     FF      137.5  166.0  +28.5   420
clk_quarter  FF      149.6  172.0  +22.4   420
clk_ring     FF      46.8   45.4   -1.4    \-
===========  ======  =====  =====  ======  =======

The outline of 1.5 was sized at 60% utilization for the netlist of 1.4.
The cells and macros of 1.7 take 60.02% of it (3,732.2 um2 of cells and
spares and 8,756.1 um2 of macros in 20,805.5 um2, run 121). The outline is
kept for the drop-in, so the rule of section 17.1 is not applied to 1.7,
and the figure is given.

19.3 Results
------------

The following table gives the sign-off figures of 1.7 (run 119, the
sign-off of layout run 118) beside those of 1.6 (run 102).

=======================================  ==================  ==================
Figure                                   1.6                 1.7
=======================================  ==================  ==================
setup at SS, func (shift)                +30.6 ps (+830.0)   +74.3 ps (+932.4)
hold at SS, TT, FF                       +30.1, +16.0, +5.2  +36.1, +20.6,
                                         ps                  +10.7 ps
power at the workload                    38.105 mW           38.411 mW
cell area, spare cells included          4,300.8 um2         4,333.2 um2
synthesized cells, registers             \-                  28,406, 4,644
hold cells                               451, 31.52 um2      416, 30.09 um2
static IR drop, worst rail               0.903%              0.902%
skew within a clock                      17.0 ps             19.0 ps
router violations, DRC                   0, pass             0, pass
polls in 16 slots under combined load    15                  15
displaced revisits (sign-off bench)      0                   0
=======================================  ==================  ==================

The worst setup path at SS runs from u_fetched's read data to the fetch
arbiter's summary bit, the crossing from clk_core to clk_half that limits
1.5 as well.
