========================
Release 1.0 of the block
========================

1. Run
======

Run 18 is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 93e308d, on 8 threads, in 13 min 37 s. The target rebuilt the block
from the RTL through the ECO stage to the GDS and the hand-off files, wrote
the crossing reports, checked the IR feed points, ran the sign-off command
with its release bars and then every check of the project. Release 1.0 is
commit 93e308d.

2. Sign-off
===========

The sign-off command ended::

   PASS  slack        42 of 42 items passed, 96 s
   PASS  bench        16 of 16 items passed, 319 s
   PASS  coverage     3 of 3 items passed, 478 s
   PASS  drc          3 of 3 items passed, 586 s
   PASS  ir           2 of 2 items passed, 608 s
   PASS  mutants      2 of 2 items passed, 687 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS kajaani_txp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars left nothing open, and signoff/pending holds no row. The
record check found every figure equal to that of run 17, and the routed DEF
of the ECO stage is identical, byte for byte, to that of run 17.

The following table gives the figures of the release.

===================================  ====================================
Figure                               Run 18
===================================  ====================================
setup slack, func, SS / TT / FF      131.7 / 363.9 / 435.3 ps
setup slack, shift, SS               813.9 ps
hold slack, SS / TT / FF             58.4 / 36.2 / 21.2 ps
IR drop, VDD / VSS                   0.93% / 0.82% of 3%
die area                             31,654.5 um2 (goal 31,655 um2)
placed cells, synthesized cells      34,086, 28,966
power at the workload                43.6 mW (macros 35.7 mW)
coverage, lines / branches           99.7% / 98.5%
mutants, all / control               30 of 30, 19 of 20 (survivor 108)
DRC violations, router violations    0, 0
===================================  ====================================

3. Own checks
=============

Every check of the project passed in the same target::

   CROSSING REPORT PASS at SS
   CROSSING REPORT PASS at FF
   HANDOFF CHECK PASS
   def outline: 0,0 0,200340 79002,200340 79002,100170 158004,100170 158004,0
   IR SOURCES PASS: signoff/power_sources.toml matches the routed grid
   VIEW CHECK PASS SS: every difference within 2 ps
   VIEW CHECK PASS TT: every difference within 2 ps
   VIEW CHECK PASS FF: every difference within 2 ps
   PASS slvt_share 0.2% of 34086 cells (L 723, R 33303, SL 60), limit 25%
   LAYOUT CHECK PASS
   SCAN CHECK PASS: 16 chains, 4638 flip-flops, 684 shift cycles
   FOUR-STATE PASS

Every damaged case of the target was rejected: the moved feed point, the two
ECO cases, the three crossing cases, the five damaged hand-off views (the
DEF with a box outline by both readers), the scaled timing arc and the
four-state case. The crossing reports of
the release hold the same figures as those of run 17 (``signoff_eco.rst``,
section 4).

4. Timing views against the flat block
======================================

``make check_views`` timed each hand-off view in a wrapper and the flat
routed block, one corner a session, against the same port budgets counted
from the clock ports. The following table gives the worst slack of the view
in ps and the view's slack less the flat block's, for each interface,
direction and check. The check holds 2 ps. The differences come from
interpolating the view's tables at the 4 fF load, and a driving cell left on
the clock port (about 25 ps in every arc) would exceed it.

=========  =========  =====  ==============  ==============  ==============
Interface  Direction  Check  SS view / diff  TT view / diff  FF view / diff
=========  =========  =====  ==============  ==============  ==============
div        input      hold   84.7 / +0.00    55.3 / -0.01    37.4 / -0.00
div        input      setup  475.1 / -0.01   551.9 / +0.01   590.7 / -0.00
fch        input      hold   92.1 / +0.01    62.7 / -0.00    45.0 / -0.00
fch        input      setup  529.3 / -0.00   749.7 / -0.00   866.7 / -0.01
fch        output     hold   139.4 / -0.12   88.8 / -0.15    59.9 / -0.02
fch        output     setup  860.2 / -0.36   1036.8 / -0.24  1126.3 / -0.27
hint       input      hold   81.0 / -0.00    55.5 / +0.00    38.4 / -0.00
hint       input      setup  2058.6 / +0.00  2198.8 / +0.01  2274.8 / +0.00
host       input      hold   56.8 / +0.00    34.5 / -0.01    23.0 / +0.01
host       input      setup  242.4 / +0.00   372.2 / -0.00   442.4 / -0.00
host       output     hold   147.5 / -0.22   94.7 / -0.07    62.9 / -0.08
host       output     setup  228.9 / -0.60   369.6 / -0.95   451.8 / -0.39
ring       input      hold   62.5 / +0.00    36.2 / +0.01    24.2 / -0.00
ring       input      setup  5496.4 / +0.00  5649.6 / -0.00  5735.4 / +0.01
ring       output     hold   117.2 / -0.08   73.8 / -0.01    49.3 / -0.01
ring       output     setup  5557.8 / -0.51  5695.0 / -0.14  5772.0 / -0.28
scan       input      hold   86.2 / +0.00    52.1 / -0.01    31.6 / -0.00
scan       input      setup  298.3 / +0.00   398.0 / -0.00   454.8 / -0.00
=========  =========  =====  ==============  ==============  ==============

The writer of the views dropped the seven crossing bounds with -to and their
hold cuts. Five lie between registers inside the block and give no arc. The
bounds of rst_core_n and rst_ring_n start at ports, so the views time the
release of each reset as a synchronous input (integration notes, section
9.3).

5. Layout picture
=================

``doc/images/routed.png`` was drawn by ``make routed_picture`` from the
release build.

6. Not signed off
=================

Nothing of the sign-off is open. The weaknesses that the README lists stand
for the release: mutant 108 survives, the timing views hold one RC set and
leave out the exceptions with -through or -to, no sign-off run has read the
hand-off views, capture mode is not signed off, and the SRAM figures are
estimates.
