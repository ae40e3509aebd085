====================================
Kajaani-TXP protocol model checking
====================================

1. Models
=========

The ordering and replay rules of the poller were checked with two Murphi
models before the update pipeline, slot arbiter and fetch arbiter were
written. The message model follows one line with two queues through polls,
hints, configuration commands, takes and the fetch port, with every step
atomic. Lane 0 rings doorbells and lane 1 relies on polls alone, so that a
broken poll path cannot hide behind hints. The pipeline model follows two
lines of one queue each through the update slots edge by edge, with the
tables, the summary bits, the round-robin pointer, the hint buffer, the
waiting beat, three hand-off records and the fetch port.

Both models keep the design's ratio of largest ring to index range (1 to 4)
with 3-bit indices and rings of 1 or 2 entries. A poll can pass for an
advance only once its queue has moved on by the index range less the ring
size, which is 6 steps in the models and 49,152 indices in the design, so
wrap-around and the ring-size limit are both reached. What each model leaves
out is listed in Kajaani-TXP protocol models, section 3.

2. Properties
=============

A message that a state does not expect is an error in both models. The
following table lists the properties and the model that checks each.

===========================================================  ========  ========
Property                                                     Messages  Pipeline
===========================================================  ========  ========
stored pending bit equals active and last != fetched         yes       yes
last-seen index never moves back, never past the posted one  yes       yes
descriptors contiguous from the activation index             yes       yes
no descriptor beyond the posted index                        yes       yes
no descriptor after the deactivation acknowledge             yes       yes
completion accepted only for the read in flight              yes       no
no completion of another schedule accepted                   yes       no
every posted index is fetched (reachable from every state)   yes       no
summary bit equals the line's pending bit after every edge   no        yes
beat written within 6 core cycles of acceptance              no        yes
hint buffer empty at every push                              no        yes
due configuration slot passed over at most 4 times           no        yes
due revisit passed over at most 5 times                      no        yes
no hand-off record overflow                                  no        yes
no deadlock                                                  yes       no
===========================================================  ========  ========

In the message model a queue could meet the liveness property by being
deactivated, so the poll-only lane is deactivated only once every posted
index has left the port. The pipeline model has no liveness property,
because rumur could not prove one over its long clocked paths within the time
limit, and its clock never stops, so a deadlock check says nothing there. Its
bounds on every due slot, together with the round-robin pointer over two
lines, stand in for both.

3. Results
==========

Both models pass. The following table gives the run of ``make -C model`` at
commit 2070a3b, on two threads.

==============  ==========  ============  ==========
Model           States      Rules fired   Time
==============  ==========  ============  ==========
txp_messages    5,093,754   31,053,982    124 s
txp_pipeline    5,727,944   42,876,656    135 s
==============  ==========  ============  ==========

``make -C model variants`` turns on, one at a time, seven switches that put
back a rule the models found wrong, and each variant fails with its expected
error. Three further runs were made by hand and are not part of the make
targets. The pipeline model with two hand-off records and the reservation
rule in place passed (4,464,546 states, 105 s). The pipeline model with a
completion limit of five cycles failed with case 10, and with a revisit bound
of four it failed with case 9, so both bounds are tight.

The message model holds the driver to the ring-size rule of section 4. An
earlier run without that rule passed, because a driver that shrinks its ring below
the entries it has posted can grow it again, so the stall that follows is not
a counterexample that the liveness check can show.

4. Decisions
============

The models needed the following decisions, which the specification and the
RTL must follow.

* A completion of a line that is lost is dropped as LATE and clears the
  in-flight, lost and stale bits together, whether or not the line is also
  stale.
* RELEASE is used only after the host has reported the line's read as
  failed, and the host never returns a read that it reported as failed.
* The read time-out bounds how old an accepted poll can be. TICK must be
  set so that a read times out (at most 4 x TICK core cycles) before any
  queue of its line can advance by 49,152 indices. With TICK = 0 the host
  read path must give the same bound.
* Software writes a queue's producer index into host memory before it sends
  ACTIVATE with the same index.
* ACTIVATE is used only on an inactive queue, after the acknowledge of its
  DEACTIVATE.
* RING_SIZE may shrink a ring only to a size that holds every posted entry
  that the driver has not yet seen fetched. Otherwise the entries beyond the
  new size are never valid and the queue stalls until the ring grows again.
* The acknowledge of a DEACTIVATE is decided from the fetch port register
  after the slot's S+2 edge, never at that edge.
* A revisit is due only when a record is free that no revisit in flight has
  reserved, and it never names the line being revisited.
* host_cpl_ready is low while a configuration or revisit slot is due, so
  that at most the waiting beat and one more beat accepted at the same edge
  go first.
* The slot bounds of section 2 hold when commands reach the core at least
  two clk_quarter cycles apart. The ring handshake keeps them much further
  apart, since one access takes several clk_ring cycles.
* A swap is applied at the walk wrap. A beat accepted before the wrap is
  still applied, which is safe because software cannot reuse the old lines
  within the six cycles before its write.

5. Counterexamples
==================

Every counterexample is written out as a directed test in Kajaani-TXP model
counterexamples. The following table gives each with the design's answer.

====  ============================================  ==========================================
Case  Failing order                                 Design answer
====  ============================================  ==========================================
1     RELEASE of a line whose read is only late,    RELEASE only after a failure report
      reissue, old completion taken as new
2     stale line times out, completion clears       LATE case first, all three bits cleared
      stale only, line never polled again
3     poll held while the queue moves 49,152 on,    time-out before the horizon (TICK rule)
      returns as a full ring
4     ACTIVATE of an active queue, old record       ACTIVATE only on an inactive queue
      issued after it
5     DEACTIVATE acknowledged while the port        acknowledge decided after S+2
      loads the queue at S+2
6     revisit granted against the record that the   reservation in the due rule
      revisit in flight fills
7     completions at every slot starve a            host_cpl_ready held low while due
      configuration slot
8     beat, hint, beat, hint ahead of a             bound of 4 passed-over slots
      configuration slot
9     back-to-back commands delay a revisit         commands paced by the ring, bound of 5
      without bound
10    beat accepted at a slot edge, then a hint     write at t0+6, within the limit
      slot ahead of it
====  ============================================  ==========================================
