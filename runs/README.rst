=====================
Kajaani-TXP run table
=====================

1. Runs
=======

Every run is of the full RTL at LANES = 16, with the flow and RTL of its
commit, on 8 threads. Slacks are at SS with 5% OCV and 35 ps setup uncertainty (hold at
SS and FF, 8 ps), from the flow's own constraints, so they are the layout
tool's figures and not sign-off's. WNS and TNS count all endpoints, the fetch
outputs included. Overflow is the global route's, DRC the router's own count.
Area is the standard-cell and macro area of the stage. Figures that rest on
the fakerams' typical-only views are estimates.

The following table lists the runs, with the record that explains each.

=====  =========================  ============  =======  =========  =======  ========  =====  ==========  ==============================
Run    Change                     Stage         WNS ps   TNS ns     Hold ps  Overflow  DRC    Area um2    Record
=====  =========================  ============  =======  =========  =======  ========  =====  ==========  ==============================
1      first synthesis            synthesis     -171     -28.1      \-       \-        \-     12,120      ``synthesis_first.rst``
2      run 1 placed               placement     -125     -31.0      8.8      \-        \-     12,967      ``synthesis_first.rst``
3      reset-gated outputs cut    placement     -89      -16.8      -8.4     \-        \-     13,009      ``synthesis_first.rst``
       in synthesis
4      lane region (seed 2)       placement     -104     -16.4      1.1      \-        \-     \-          ``placement_slvt.rst``
5      SLVT in layout repair      placement     -32      -1.4       3.9      \-        \-     13,020      ``placement_slvt.rst``
6      run 5 to route             route         -53      -2.3       5.2      \-        1      13,209      ``clock_and_route.rst``
7      schedule gap, larger       route         -70      -3.2       5.2      0         0      13,201      ``clock_and_route.rst``
       clock clusters
8      RTL with port reset        route         50       0          6.8      0         0      13,395      ``port_resets.rst``
       synchronizers
9      macros kept on the clock   route         92       0          5.3      0         0      13,410      ``port_resets.rst``
       net in the tree
10     inputs rebuffered after    route         71       0          6.9      0         0      13,345      ``port_resets.rst``
       repair
11     hold margin 40 ps          route         85       0          40.0     0         0      13,802      ``scan_hold.rst``
12     scan input delay cells,    route         62       0          20.0     0         0      13,324      ``scan_hold.rst``
       hold margin 20 ps
13     scan outputs gated by      route         -221     -0.2       11.2     0         0      13,335      ``scan_out_gate.rst``
       scan_en
14     port buffers after the     route         28       0          20.0     0         0      13,408      ``scan_out_gate.rst``
       gates, scan_en to
       scan_out cut in layout
15     whole sign-off from a      sign-off      131      0          18.8     0         0      13,408      ``signoff_pass.rst``
       clone of 95acdfe
16     ``make signoff`` at        sign-off      131      0          18.8     0         0      13,408      ``signoff_pass.rst``
       8f45904, bench with
       the new fetch checks
17     ECO stage, ``make          sign-off      132      0          21.2     0         0      13,484      ``signoff_eco.rst``,
       signoff`` at 04e5ca9                                                                               ``eco.rst``
       with the outline goal
18     release 1.0, ``make        sign-off      132      0          21.2     0         0      13,484      ``release_1_0.rst``
       signoff`` with
       ``--release`` at 93e308d
19     change 1.1 on the          change        132      0          21.2     0         0      13,486      ``change_eco.rst``
       database of run 18,
       sign-off in part
20     1.0 and 1.1, ``make        sign-off      132      0          21.2     0         0      13,486      ``release_1_1.rst``
       signoff`` with
       ``--record`` at 7e34f8f
21     release 1.1, ``make        sign-off      132      0          21.2     0         0      13,486      ``release_1_1.rst``
       signoff`` with
       ``--release`` at 53e8184
22     rebuild of 1.0 and 1.1     final views   132      0          21.2     0         0      13,486      ``release_1_1.sha256``
       at 0fb09c8 (flow of
       53e8184), hashes kept
23     1.1 timed by the flow      correlation   \-       \-         \-       \-        \-     \-          ``correlation_1_2.rst``
       and by sign-off
24     post-route hold stage on   post-route    136      0          20.0     \-        0      \-          ``post_route_1_2.rst``
       the route database of 1.1
25     scan order behind the      clock tree    72       0          \-       \-        \-     \-          ``scan_order_1_2.rst``
       trees of 1.0
26     hold cells and power of    analysis      \-       \-         \-       \-        \-     \-          ``power_1_2.rst``
       1.1
27     layout of 1.2 and its      route         44       0          2.5      0         0      13,182      ``layout_1_2.rst``
       candidates
28     1.0, 1.1, 1.2 (trees of    sign-off      63       0          3.5      0         0      13,183      ``release_1_2.rst``
       20), ``make signoff
       --record`` at 3d73596
29     release 1.2, ``make        sign-off      44       0          2.4      0         0      13,182      ``release_1_2.rst``
       signoff --record`` at
       754b861
30     rebuild of 1.2 in a fresh  final views   44       0          2.4      0         0      13,182      ``release_1_2.sha256``
       clone of 754b861, hashes
       kept
31     the grade (1 GHz) through  global route  24       0          \-       0         \-     \-          ``grade_1_3.rst``
       global route, no
       recovery: path groups
32     the routed grade, setup    post-route    48       0          \-       0         0      13,326      ``grade_1_3.rst``
       estimate errors, hold
       stages at SS
33     whole sign-off of the      sign-off      48       0          3.7      0         0      13,326      ``grade_1_3.rst``
       grade (bench fails 2 of
       12 runs)
34     power recovery trial of    sign-off      18       0          \-       0         0      \-          ``grade_1_3.rst``
       the grade, not adopted
35     the grade rebuilt on a     sign-off      48       0          3.7      0         0      13,326      ``grade_1_3.rst``
       new machine at 65273ec:
       bench traced and probed,
       sign-off OPEN on pending
36     ``make signoff --record``  sign-off      48       0          3.7      0         0      13,326      ``grade_1_3.rst``
       at f48bef1: 1.0 to 1.2
       PASS, 1.3 OPEN; grade
       checks left out by make
37     ``make signoff --record``  sign-off      48       0          3.7      0         0      13,326      ``grade_1_3.rst``
       at a871a4d: 1.0 to 1.2
       PASS, 1.3 OPEN
38     shift views of 1.3 with    hand-off      \-       \-         \-       \-        \-     \-          ``grade_1_3.rst``
       scan_en free: view check
       within 0.55 ps
39     ``make signoff --record``  sign-off      48       0          3.7      0         0      13,326      ``grade_1_3.rst``
       at feb2333: 1.0 to 1.2
       PASS, 1.3 OPEN
40     host paths of 1.1 and the  sign-off      \-       \-         \-       \-        \-     \-          ``grade_1_3.rst``
       grade at the grade's       timing
       budgets
41     trials of the candidate    bench, gate   \-       \-         \-       \-        \-     \-          ``bench_1_3.rst``
       testbench amendment        simulation
42     the amendment with one     bench         \-       \-         \-       \-        \-     \-          ``bench_1_3.rst``
       part taken out
43     broken designs against     bench         \-       \-         \-       \-        \-     \-          ``bench_1_3.rst``
       the amendment
44     trace of LOST_LINE 0x27    bench         \-       \-         \-       \-        \-     \-          ``bench_1_3.rst``
45     ``make grade_candidate``   bench, gate   \-       \-         \-       \-        \-     \-          ``bench_1_3.rst``
       in a fresh clone of        simulation
       0a03634
46     trace of the TICK writes   bench         \-       \-         \-       \-        \-     \-          ``bench_1_3.rst``
       of the last step of
       counterexamples
47     ``make signoff --record``  sign-off      48       0          3.7      0         0      13,326      ``release_1_3.rst``
       at 97a85f4: 1.0 to 1.3
       PASS, grade on its
       amended testbench
48     ``--release`` of 1.3 at    sign-off      48       0          3.7      0         0      13,326      ``release_1_3.rst``
       97a85f4: PASS
49     ci trial at 97a85f4, 14    ci            \-       \-         \-       \-        \-     \-          ``release_1_3.rst``
       of 14 steps
50     1.4: six macros, no        route         76       0          \-       52        0      13,084      ``layout_1_4.rst``
       spares (flow; frozen and
       slew fail in sign-off)
51     lane area of 1.4           synthesis     \-       \-         \-       \-        \-     \-          ``layout_1_4.rst``
52     function of 1.4: model,    bench         \-       \-         \-       \-        \-     \-          ``layout_1_4.rst``
       equivalence with 1.1, 8
       lanes, mutants
53     1.4 with spares (flow)     route         10       0          \-       \-        0      \-          ``layout_1_4.rst``
54     ring node region, root     route         67       0          \-       \-        0      \-          ``layout_1_4.rst``
       and quarter buffers
55     ring region at the pins,   route         48       0          \-       \-        0      \-          ``layout_1_4.rst``
       half and quarter buffers
56     sign-off of run 55         sign-off      48       0          2.7      \-        0      13,077      ``layout_1_4.rst``
57     tree hold cells held at    route         24       0          \-       \-        0      \-          ``layout_1_4.rst``
       global route, 6 threads
58     run 57 on 8 threads,       route         24       0          \-       \-        0      \-          ``layout_1_4.rst``
       equal byte for byte
59     sign-off of run 58         sign-off      24       0          4.6      \-        0      13,075      ``layout_1_4.rst``
60     metal-only rehearsal on    ECO           24       0          \-       \-        0      \-          ``layout_1_4.rst``
       run 58
61     correlation of 1.4         timing        \-       \-         \-       \-        \-     \-          ``layout_1_4.rst``
62     hold margins of 1.4        route         42       0          \-       \-        0      \-          ``layout_1_4.rst``
       (8.8, 9.7 ps)
63     sign-off of run 62 and     sign-off      42       0          4.6      \-        0      13,076      ``layout_1_4.rst``
       its rehearsal, --record
64     own checks of 1.4 on run   checks        \-       \-         \-       \-        \-     \-          ``layout_1_4.rst``
       62
65     ``make signoff --record``  sign-off      42       0          4.6      \-        0      13,076      ``release_1_4.rst``
       at 3fa3803: 1.0 to 1.4
       and the rehearsal PASS
66     ``--release`` of 1.4 at    sign-off      42       0          4.6      \-        0      13,076      ``release_1_4.rst``
       3fa3803: PASS
67     ci trial at 3fa3803, 15    ci            \-       \-         \-       \-        \-     \-          ``release_1_4.rst``
       of 15 steps
68     ``make signoff`` of        sign-off      \-       \-         \-       \-        \-     \-          ``layout_1_5.rst``
       248cabc in a fresh clone,
       disk peak 17.87 GB
69     unit areas for the 1.5     synthesis     \-       \-         \-       \-        \-     \-          ``layout_1_5.rst``
       drawing
70     first 1.5 layout, 148.50   route         19       0          \-       \-        0      \-          ``layout_1_5.rst``
       um tall
71     1.5 outline fixed at       route         26       0          \-       \-        0      \-          ``layout_1_5.rst``
       140.616 x 147.960 um
72     sign-off of run 71         sign-off      26       0          7.0      \-        0      13,059      ``layout_1_5.rst``
73     BUFx6f ahead of the half   route         23       0          \-       \-        0      \-          ``layout_1_5.rst``
       gate (not taken)
74     correlation of 1.5         timing        \-       \-         \-       \-        \-     \-          ``layout_1_5.rst``
75     hold margins of 1.5        route         31       0          \-       \-        0      \-          ``layout_1_5.rst``
       (9.9, 9.1 ps)
76     sign-off of run 75         sign-off      31       0          5.5      \-        0      13,057      ``layout_1_5.rst``
77     own checks of 1.5 on run   checks        \-       \-         \-       \-        \-     \-          ``layout_1_5.rst``
       75
78     ``make signoff --record``  sign-off      31       0          5.5      \-        0      13,057      ``release_1_5.rst``
       at 23fd769: all seven
       PASS, insertion_1_4 the
       only failing target
79     ``--release`` of 1.5 at    sign-off      31       0          5.5      \-        0      13,057      ``release_1_5.rst``
       23fd769: PASS
80     ci trial at 1b1ee74, 16    ci            \-       \-         \-       \-        \-     \-          ``release_1_5.rst``
       of 16 steps
81     1.5 rebuilt in a fresh     route         31       0          \-       \-        0      13,057      ``eco_1_6.rst``
       clone of 23fd769, hashes
82     ECO plan of 1.6 (SS, FF)   ECO           \-       \-         \-       \-        \-     \-          ``eco_1_6.rst``
83     first ECO of 1.6           ECO           31       0          \-       \-        0      13,057      ``eco_1_6.rst``
84     groups of run 83 in both   timing        31       0          5.5      \-        \-     \-          ``eco_1_6.rst``
       modes, SS/TT/FF
85     equivalence of run 83      equivalence   \-       \-         \-       \-        \-     \-          ``eco_1_6.rst``
86     own checks on run 83       checks        \-       \-         \-       \-        \-     \-          ``eco_1_6.rst``
87     sign-off of run 83,        sign-off      31       0          5.2      \-        0      13,057      ``eco_1_6.rst``
       physical checks: slew
88     ECO plan, output wire      ECO           \-       \-         \-       \-        \-     \-          ``eco_1_6.rst``
       weighted four times
89     ECO of 1.6 (release)       ECO           31       0          \-       \-        0      13,057      ``eco_1_6.rst``
90     electrical, slack, frozen  timing        31       0          5.2      \-        \-     \-          ``eco_1_6.rst``
       and groups on run 89
91     equivalence of run 89      equivalence   \-       \-         \-       \-        \-     \-          ``eco_1_6.rst``
92     own checks on run 89       checks        \-       \-         \-       \-        \-     \-          ``eco_1_6.rst``
93     bench of 1.6, 16 lanes     simulation    \-       \-         \-       \-        \-     \-          ``eco_1_6.rst``
94     bench of 1.6, 8 lanes      simulation    \-       \-         \-       \-        \-     \-          ``eco_1_6.rst``
95     bench of 1.6 on the RTL    simulation    \-       \-         \-       \-        \-     \-          ``eco_1_6.rst``
       of 1.5 (displaced)
96     CI step of 1.6             simulation    \-       \-         \-       \-        \-     \-          ``eco_1_6.rst``
97     bench, coverage, mutants   sign-off      \-       \-         \-       \-        \-     \-          ``eco_1_6.rst``
       of 1.6; mutant compare
98     synthesis of the RTL of    synthesis     12       \-         \-       \-        \-     12,347      ``eco_1_6.rst``
       1.6
99     sign-off of run 89         sign-off      31       0          5.2      \-        0      13,057      ``eco_1_6.rst``
100    ``make equiv_1_6``,        equivalence   \-       \-         \-       \-        \-     \-          ``eco_1_6.rst``
       its case
101    power and IR checks,       checks        \-       \-         \-       \-        \-     \-          ``eco_1_6.rst``
       mutants; disk share
102    ``make signoff --record``  sign-off      31       0          5.2      \-        0      13,057      ``release_1_6.rst``
       at 09f8587: all eight
       PASS, insertion_1_4 the
       only failing target
103    ``--release`` of 1.6 at    sign-off      31       0          5.2      \-        0      13,057      ``release_1_6.rst``
       09f8587: PASS
104    ci trial at 09f8587, 17    ci            \-       \-         \-       \-        \-     \-          ``release_1_6.rst``
       of 17
105    1.7 trial on the netlist   route         142      0          \-       \-        0      \-          ``layout_1_7.rst``
       of 1.6, pins by the pin
       script of 1.5
106    first layout of the RTL    route         66       0          \-       \-        0      \-          ``layout_1_7.rst``
       of 1.7, margins of 1.5
107    trial with the pins of     route         30       0          \-       \-        0      \-          ``layout_1_7.rst``
       1.5
108    slack, clocks, power and   sign-off      30       0          8.4      \-        \-     \-          ``layout_1_7.rst``
       IR of run 107
109    sign-off of run 106,       sign-off      66       0          7.9      \-        0      13,088      ``layout_1_7.rst``
       no function checks,
       crossings failed
110    own checks on run 106      checks        \-       \-         \-       \-        \-     \-          ``layout_1_7.rst``
111    crossings with the         sign-off      \-       \-         \-       \-        \-     \-          ``layout_1_7.rst``
       crossing list of 1.7
112    power, IR and correlation  timing        \-       \-         \-       \-        \-     \-          ``layout_1_7.rst``
       on run 106
113    hold margins of 1.7        route         74       0          \-       \-        0      \-          ``layout_1_7.rst``
       (11.1, 11.4 ps)
114    whole sign-off of run 113  sign-off      74       0          10.7     \-        0      13,089      ``layout_1_7.rst``
115    own checks on run 113      checks        \-       \-         \-       \-        \-     \-          ``layout_1_7.rst``
116    power, IR and correlation  timing        \-       \-         \-       \-        \-     \-          ``layout_1_7.rst``
       on run 113
117    early sign-off of 1.7 on   sign-off      \-       \-         \-       \-        \-     \-          ``layout_1_7.rst``
       run 113's placement
118    layout of 1.7 with         route         74       0          \-       \-        0      \-          ``layout_1_7.rst``
       constraints_1_7, new
       build folder
119    whole sign-off of run 118  sign-off      74       0          10.7     \-        0      13,089      ``layout_1_7.rst``
120    bench, coverage and        sign-off      \-       \-         \-       \-        \-     \-          ``layout_1_7.rst``
       mutants of 1.6
121    own checks on runs 118     checks        \-       \-         \-       \-        \-     \-          ``layout_1_7.rst``
       and 119
122    function checks of 1.7     bench         \-       \-         \-       \-        \-     \-          ``layout_1_7.rst``
123    make signoff --record in   release       74       0          10.7     \-        0      13,089      ``release_1_7.rst``
       a fresh clone of d5360f2:
       PASS
124    --release of 1.7: PASS     release       \-       \-         \-       \-        \-     \-          ``release_1_7.rst``
125    ci trial at d5360f2, 11    ci            \-       \-         \-       \-        \-     \-          ``release_1_7.rst``
       of 11
=====  =========================  ============  =======  =========  =======  ========  =====  ==========  ==============================

In runs 5 to 7 all failing endpoints are fch_valid and fch_desc, whose paths
start at the core reset synchronizer. From run 8 on, with the RTL that gates
each port from a synchronizer of its own, no functional endpoint fails. The
misses of run 13 are the scan outputs alone, reached from scan_en.

2. Checks seen to fail
======================

Each of the project's own checks has been seen to fail on a bad input. The
layout check rejects the four damaged layouts and the SLVT check the netlist
in ``tests/cases/flow`` at every ci run. The clock report failed on the
first tree of the full RTL (clk_core at 383 ps, run 6) and on run 8 (367 ps). The equivalence job
returned NOT-EQUIVALENT (exit 1) on a copy of the placed netlist in which one
AND2 cell had been turned into an OR2. The scan check rejects the eight
damaged cases of ``tests/cases/scan`` on run 14, a scan output gate enabled
by a tie cell among them. Run 17 ran every further damaged case in ``make
signoff`` and each was rejected: a moved IR feed point, the two ECO cases of
``tests/cases/eco``, the three crossing cases of ``tests/cases/crossing``, the
five damaged hand-off views (an obstruction in the notch and the DEF with a
box outline among them) and a timing view with one arc scaled. Their
development is recorded in ``eco.rst``, ``crossing_report.rst`` and
``handoff_views.rst``.

3. Early sign-off
=================

Up to run 11 the early sign-off on the placed DEF failed its sdc check only,
because the limits gave no budget to the scan ports or to any port in the
shift mode. With those budgets in the limits, the early run on the placed
DEF of run 12 passes lock, placement, exceptions, constrained and sdc.

4. Whole sign-off
=================

The whole sign-off of run 14 fails gatesim and mutants only, both on one
bench run (test=traffic,seed=2) that fails on the RTL as Yosys reads it, and
that passed before the testbench change that holds queues behind one-shot
indices. Runs 15 to 18 pass the whole sign-off. Run 18, the release run of 1.0,
passed the record check against the figures of run 17. Run 20 signed off
both configurations, 1.0 and change 1.1, and run 29 all three, 1.0, 1.1
and 1.2. ``signoff.csv`` holds the figures of the three from run 29 (those of
1.0 and 1.1 unchanged). The figures of runs 28 and 29 are sign-off's. Runs
36 and 37 signed off 1.0 to 1.2 again and the 1 GHz grade 1.3, which reads
OPEN on the pending rows of the locked testbench (``grade_1_3.rst``,
section 7); ``signoff.csv`` holds the grade's figures from runs 37 and 39. Run 47 signed off all four, the grade on its amended testbench
(``release_1_3.rst``), and left ``signoff.csv`` unchanged; run 48 passed
the grade's release bars. Run 63 signed off release 1.4 and its metal-only
rehearsal and wrote their rows of ``signoff.csv``. Run 65 signed off all
six configurations from a fresh clone, with the figures of 1.0 to 1.4 and
of the rehearsal unchanged in ``signoff.csv``, and run 66 passed the
release bars of 1.4 (``release_1_4.rst``). Run 78 signed off all seven,
1.5 included, in one uninterrupted make signoff from a fresh clone, wrote
the row of 1.5 and left the others unchanged, and run 79 passed the
release bars of 1.5 (``release_1_5.rst``). Run 102 signed off all eight, 1.6
included, in one uninterrupted make signoff from a fresh clone, wrote the
row of 1.6 and left the others unchanged, and run 103 passed the release
bars of 1.6 (``release_1_6.rst``).
