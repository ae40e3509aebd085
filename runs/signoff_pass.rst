====================================
Run 15: whole sign-off from a clone
====================================

1. Run
======

Run 15 rebuilt the block from a fresh clone of commit 95acdfe with
``make final handoff`` (55 s on 8 threads) and then ran the sign-off command
on it with ``-j 8 --record`` (12 minutes), followed by the project's own
checks. The routed DEF came out identical, byte for byte, to that of run 14,
so the layout of run 14 is the one signed off here. The testbench of commit
95acdfe holds each queue behind a past-the-ring index until every read that
may have seen it has returned, which cleared the one bench run that failed
gatesim and mutants in run 14.

2. Result
=========

The command ended as follows.

::

   PASS  slack        42 of 42 items passed, 109 s
   PASS  crossings    5 of 5 items passed, 124 s
   PASS  gatesim      24 of 24 items passed, 555 s
   PASS  power        4 of 4 items passed, 618 s
   PASS  drc          3 of 3 items passed, 629 s
   PASS  ir           2 of 2 items passed, 670 s
   PASS  mutants      2 of 2 items passed, 739 s
   SIGNOFF PASS kajaani_txp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks then passed on the same build: clock report at SS
and FF, SLVT share (0.2% of 33,089 cells), layout check (55.7% of the L),
scan shift simulation (16 chains, 4,638 flip-flops) and the four-state reset
check.

The following table gives the main figures, which ``signoff.csv`` records.

=====================================  ==========================
Figure                                 Value
=====================================  ==========================
setup slack, func, SS / TT / FF        131.1 / 363.9 / 435.5 ps
hold slack, SS / TT / FF               49.3 / 29.2 / 18.8 ps
setup slack, shift, SS                 813.9 ps
clock latency, worst clock, SS         321 ps
clock skew                             22.2 ps
IR drop, VDD / VSS                     0.93% / 0.82%
power at the workload                  43.5 mW
DRC and router violations              0 / 0
cells, synthesized / placed            28,966 / 33,089
coverage, lines / branches             99.7% / 98.5%
=====================================  ==========================

3. Notes and what stays unchecked
=================================

The SRAM figures (timing paths through the macros, their power and so the
drop) rest on typical-only views and the locked macro powers, and are
estimates. The DRC deck ran on 68 of the die's 336 windows. One set of RC
rules serves every corner. Five mutants survived while the mutant check
passed its bar: 9 (txp_host_if beat_present stuck at 1), 17 and 18 (the
round-robin search tree of txp_fetch_arb), 30 (the age of line 52 stuck at
1) and 108 (the slot size condition of txp_slot_arb). Each is answered by a
stronger test in the bench, or stays listed in the README.

4. Run 16
=========

Run 16 was ``make signoff`` in the same clone, pulled to commit 8f45904. The
layout stages found their inputs unchanged and were not rerun. The bench now
holds the fetch-run checks that catch mutants 9, 17, 18 and 30.

::

   PASS  gatesim      24 of 24 items passed, 530 s
   PASS  mutants      2 of 2 items passed, 748 s
           note: survivor 108 (control): rtl/txp_slot_arb.sv:205: u_slot_arb.any_grant inverted ...
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kajaani_txp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The clock report, SLVT share, layout check, scan shift simulation and
four-state check passed after it, all from the same target.
