===========================================
Correlation of the flow with sign-off (1.2)
===========================================

1. Run
======

Run 23 times the released 1.1 database in the layout tool and compares every
endpoint with sign-off, on the same parasitics. It is the first two steps of release 1.2
(specification, section 14): each difference over 2 ps traced to its cause
and fixed in the 1.2 session, then the hold errors of the stages' parasitic
estimates measured, for the stage margins.

- Commit: the scripts of this record's commit, on fef440f, 8 threads.
- Database: ``build/change/7_change.odb`` of release 1.1 (runs 20 to 22,
  md5 f2e8087f), the flow's SPEF ``build/final_1_1/kajaani_txp.spef``.
- Sign-off: run 21's ``build/signoff_1_1``, its SPEF
  ``parasitics/{SS,TT,FF}.spef`` (one file, md5 e56457ba) and its slack rows
  ``timing/{func,shift}/{SS,TT,FF}/sta.tsv``. Its SDCs, ``constraints/``, are
  right by definition and were not changed.
- Tools: the flow's layout tool at the version that ``tools/README.rst``
  gives; sign-off's timer and extractor are OpenROAD 26Q2.
- Scripts: ``flow/1_2/correlate.tcl`` writes each endpoint's worst setup and
  hold slack at one corner in sign-off's row format,
  ``scripts/correlation.py`` compares two such files, and
  ``flow/1_2/correlation.mk`` holds the targets ``correlation_1_1``,
  ``correlation_causes``, ``correlation_extract``, ``correlation_modes``,
  ``correlation_estimates`` and ``correlation_cases`` (run here with
  ``make -f Makefile -f flow/1_2/correlation.mk``, before the Makefile
  includes it). ``correlation_1_1`` takes 24 s at ``-j4``.

A difference is the flow's slack less sign-off's, in ps: negative where the
flow is pessimistic, positive where it is optimistic. Each endpoint keeps its
worst row over the path groups. No endpoint was missing on either side in
any comparison below except where said.

2. Before: the released flow's session
======================================

The released stages' session (``flow/setup.tcl``: SS and FF in one session,
the SDC read, then the SPEF for each corner) on sign-off's SPEF. The flow's
setup has no TT corner. Columns give the count of endpoints by the size of
the difference (up to 0.5, 1, 2, 5, 10 ps and above), then the mean, the
least and the largest difference.

=====  ======  =====  ========  =====  ===  ===  ====  ====  ====  =====  ======  =====
Mode   Corner  Check  Compared  <=0.5  <=1  <=2   <=5  <=10   >10   Mean     Min    Max
=====  ======  =====  ========  =====  ===  ===  ====  ====  ====  =====  ======  =====
func   SS      setup     10279   8081  684  187   358   584   385  -1.10  -29.86  +2.29
func   SS      hold      10268   7554  356  184   301   285  1588  -2.84  -29.76  +1.62
func   FF      setup     10279   8643  260   93   953   235    95  -0.45  -16.31  +8.85
func   FF      hold      10268   7892   99  334   326  1450   167  -1.45  -17.58  +1.05
shift  SS      setup     10295   7872  666  191   356   689   521  -1.42  -43.48  +2.29
shift  SS      hold      10284   7555  356  184   301   285  1603  -2.88  -39.39  +1.62
shift  FF      setup     10295   8417  260   97  1015   366   140  -0.62  -25.34  +8.85
shift  FF      hold      10284   7893   99  334   326  1455   177  -1.47  -21.77  +1.05
=====  ======  =====  ========  =====  ===  ===  ====  ====  ====  =====  ======  =====

The released flow read hold pessimistically on 1,900 to 2,200 endpoints by
more than 2 ps (up to 18 and 22 ps at FF, 30 and 39 ps at SS), so it repaired
hold that sign-off did not need, and read setup up to 8.9 ps optimistically
at FF.

3. After: the 1.2 session
=========================

``flow/1_2/session.tcl`` with the fixes of section 4, on sign-off's SPEF
(``make correlation_1_1``, which fails if any row exceeds 2 ps):

=====  ======  =====  ========  =====  ===  ===  ===  ====  ===  =====  =====  =====
Mode   Corner  Check  Compared  <=0.5  <=1  <=2  <=5  <=10  >10   Mean    Min    Max
=====  ======  =====  ========  =====  ===  ===  ===  ====  ===  =====  =====  =====
func   SS      setup     10279  10279    0    0    0     0    0  -0.01  -0.47  +0.36
func   SS      hold      10268  10268    0    0    0     0    0  +0.00  -0.37  +0.29
func   TT      setup     10279  10279    0    0    0     0    0  -0.04  -0.40  +0.25
func   TT      hold      10268  10268    0    0    0     0    0  +0.01  -0.20  +0.39
func   FF      setup     10279  10279    0    0    0     0    0  -0.03  -0.39  +0.27
func   FF      hold      10268  10268    0    0    0     0    0  +0.01  -0.30  +0.37
shift  SS      setup     10295  10293    2    0    0     0    0  -0.01  -0.47  +0.70
shift  SS      hold      10284  10281    2    1    0     0    0  +0.00  -0.37  +1.06
shift  TT      setup     10295  10295    0    0    0     0    0  -0.04  -0.40  +0.31
shift  TT      hold      10284  10284    0    0    0     0    0  +0.01  -0.20  +0.45
shift  FF      setup     10295  10295    0    0    0     0    0  -0.03  -0.39  +0.27
shift  FF      hold      10284  10284    0    0    0     0    0  +0.01  -0.30  +0.37
=====  ======  =====  ========  =====  ===  ===  ===  ====  ===  =====  =====  =====

Every endpoint is within 1.06 ps, and all but five within 0.5 ps. The five
are scan outputs in shift at SS, behind the AND gate that scan_en, held at 1
by case analysis, opens: the two timers give that gate a different output
slew (17.9 ps against 15.3 ps on scan_out[0]), which the port buffer turns
into 0.9 ps.

The session's own extraction (``extract_signoff``, section 4.5) run on the
database gives a SPEF equal to sign-off's but for its date line, and the same
slacks (``make correlation_extract``: func SS and shift FF, within 0.47 ps).

4. Causes
=========

Each cause was measured by taking its fix back alone from the 1.2 session
(``make correlation_causes``, ``UNDO=`` of ``correlate.tcl``), or as stated.
The following table gives the steps from the released session to the 1.2
session, one fix at a time, at FF in func.

======================================  ===========  =========  =========  ==========  ========  ========
Session                                 Setup >2 ps  Setup min  Setup max  Hold >2 ps  Hold min  Hold max
======================================  ===========  =========  =========  ==========  ========  ========
released, SS and FF                            1283     -16.31      +8.85        1943    -17.58     +1.05
one corner (1.2 session of fef440f)            1276     -17.40      +3.87        2226    -17.58     +1.05
and inputs timed one by one                     515     -17.40      +3.87         446    -14.59     +1.05
and parasitics before the constraints           172     -14.99      +0.17         173    -15.03     +0.34
and port delays restated (1.2 session)            0      -0.39      +0.27           0     -0.30     +0.37
======================================  ===========  =========  =========  ==========  ========  ========

4.1 Joint inputs
----------------

The layout tool times the inputs of a gate that carry one signal as switching
together (``set_joint_inputs``, default 1), which makes a gate fed twice by
one net faster. Sign-off's timer takes each arc alone. On
``u_last_lo.u_macro/wd_in[12]`` at FF the tool gave the AO32x1 of the path
11.7 ps where every one of its conditional arcs gives 21.7 to 25.8 ps, and
read hold 17.6 ps below sign-off. Taken back alone:

=====  ======  =====  ========  =====  ===  ===  ===  ====  ====  =====  ======  =====
Mode   Corner  Check  Compared  <=0.5  <=1  <=2  <=5  <=10   >10   Mean     Min    Max
=====  ======  =====  ========  =====  ===  ===  ===  ====  ====  =====  ======  =====
func   SS      setup     10279   8515  687  131  109   584   253  -0.86  -20.63  +0.36
func   SS      hold      10268   7894  458  172   34   229  1481  -2.51  -24.90  +0.29
func   FF      setup     10279   9182  248   85  560   197     7  -0.39  -11.68  +0.27
func   FF      hold      10268   8337   90   60  274  1415    92  -1.27  -17.58  +0.37
shift  SS      setup     10295   8355  674  135  108   716   307  -1.01  -20.64  +0.70
shift  SS      hold      10284   7907  460  173   34   229  1481  -2.51  -24.90  +1.06
shift  FF      setup     10295   9006  252   89  650   290     8  -0.47  -11.68  +0.27
shift  FF      hold      10284   8353   90   60  274  1415    92  -1.27  -17.58  +0.37
=====  ======  =====  ========  =====  ===  ===  ===  ====  ====  =====  ======  =====

It is the largest single cause of the released flow's hold padding: about
1,780 endpoints read 2 to 25 ps short of sign-off. Fix: ``set_joint_inputs
0`` in ``session.tcl``, after the libraries.

4.2 Port delays with a reference pin
------------------------------------

Once the tree is built, ``at_mean_arrival`` gives every port delay a
reference register (``-reference_pin``). The two timers read such a delay
differently, as their path reports show:

- Inputs: sign-off counts from the reference pin's early arrival for hold
  and late one for setup, and credits the reconvergence of a generated
  clock's source path (14.5 ps on the hint inputs of clk_quarter at FF, 9.9 ps
  on fch_ready of clk_half). The layout tool credits none: hint inputs read
  14.6 ps short.
- Outputs: sign-off requires against the reference pin's late arrival for
  setup and early one for hold, with no reconvergence credit. The layout tool
  takes the early arrival for setup and the late one for hold, with the
  reconvergence to the launching register: host_req_addr read 15 to 17 ps
  short in setup, fch_desc in hold.
- The reference register is chosen from the arrivals at the time the SDC is
  read. The released stages read the SDC before any parasitics, so the
  register was chosen on arrivals without wires, 2 to 4 ps off the mean on
  about 600 port endpoints at FF (row 3 to 4 of the table above).

Fix: ``session.tcl`` restates each such delay as it is read
(``restate_port_delay``, wrapping ``set_input_delay`` and
``set_output_delay``): without the reference pin, with the pin's early or
late arrival, less the arrival at the clock's own source pin (which the tool
adds to a delay on a generated clock, with its reconvergence), taken into the
value. ``use_parasitics`` sets them again on new parasitics, with the
reference register chosen again by the SDC's own ``at_mean_arrival``, and
``read_design`` reads the parasitics before the SDC. Taken back alone (with
the parasitics still before the SDC):

=====  ======  =====  ========  =====  ===  ===  ===  ====  ===  =====  ======  =====
Mode   Corner  Check  Compared  <=0.5  <=1  <=2  <=5  <=10  >10   Mean     Min    Max
=====  ======  =====  ========  =====  ===  ===  ===  ====  ===  =====  ======  =====
func   SS      setup     10279  10074    0    0    0    73  132  -0.31  -29.84  +0.36
func   SS      hold      10268  10087    0    0    0    46  135  -0.32  -29.79  +0.20
func   FF      setup     10279  10107    0    0    0    47  125  -0.20  -14.99  +0.17
func   FF      hold      10268  10095    0    0   27    50   96  -0.17  -15.03  +0.34
shift  SS      setup     10295  10007    0    0    0    74  214  -0.49  -41.52  +0.35
shift  SS      hold      10284  10087    0    0    0    47  150  -0.37  -41.63  +0.20
shift  FF      setup     10295  10041    0    0    0    47  207  -0.29  -24.02  +0.17
shift  FF      hold      10284  10096    0    0   27    50  111  -0.20  -24.07  +0.34
=====  ======  =====  ========  =====  ===  ===  ===  ====  ===  =====  ======  =====

A plain delay holds one value for all corners, so a two-corner session
cannot carry these arrivals; it is one more reason for one corner a session.
The restatement refuses the flags that the SDCs do not use (``-clock_fall``,
``-rise``, ``-fall``, ``-add_delay`` and the latency flags) rather than guess.

4.3 Two corners in one session (suspect a)
------------------------------------------

Measured with a two-corner session that carries every other fix (the
released libraries of ``flow/setup.tcl``, ``set_joint_inputs 0``, the SPEF
for both corners before the SDC, the port delays restated on the reported
corner's arrivals), against the 1.2 session:

- Confirmed, by another mechanism: the FF library of SIMPLE (release 250407
  inside the file of 211120) gives XOR2 and XNOR2 a non-unate arc per input
  that the SS library lacks, and the tool drops arcs of a later corner that
  the first does not have (STA-1122, "passed by"). At FF the XOR2x2 B to Y
  arc read 21.7 ps instead of 30.7 ps: setup up to 9.0 ps optimistic (6
  endpoints over 2 ps, 36 over 0.5 ps) and hold up to 1.8 ps, in both modes.
  SS was the same as in one corner.
- Refuted on this tool: the port driver (``set_driving_cell -lib_cell
  BUFx2_ASAP7_75t_R``) and the divided clocks' latency up to their gates read
  the same at FF in both sessions (hint_data[0] input 9.134 ps, quarter gate
  output 93.81 and 108.35 ps early and late). The record "Hold on the scan
  inputs" (``scan_hold.rst``) saw the former on an earlier database; it does
  not occur on 1.1 with the layout tool of this run.

Fix: one corner a session, as ``session.tcl`` already had.

4.4 Sign-off's copies of the SEQ libraries (suspect b)
------------------------------------------------------

Sign-off reads run-time copies of the SEQ libraries in which the ICG cells'
``when : "(ENA) + (!ENA * SE)";`` of the falling arc is blanked (40 lines a
file). The 1.2 session on those copies (``LIBERTY_SEQ_DIR``, kind
``seq_copies`` of ``correlation_causes``) writes byte-identical slack files to
the session on the platform's, in both modes at SS and FF. Refuted: no flow
slack changes, so no copy is made and the session reads the platform's.

4.5 Extraction (suspect c)
--------------------------

The 1.2 session on the flow's own SPEF of 1.1, against sign-off (kind
``extraction`` of ``correlation_1_1``), which leaves the extraction as the
one difference:

=====  ======  =====  ========  =====  ====  ====  ====  ====  ====  =====  ======  ======
Mode   Corner  Check  Compared  <=0.5   <=1   <=2   <=5  <=10   >10   Mean     Min     Max
=====  ======  =====  ========  =====  ====  ====  ====  ====  ====  =====  ======  ======
func   SS      setup     10279    457  1234  2347  2407  2019  1815  -4.63  -38.05  +12.15
func   SS      hold      10268    874  2027  3911  2841   553    62  +1.92  -11.07  +21.53
func   TT      setup     10279   1119  2124  2392  2336  2210    98  -2.48  -17.09  +11.23
func   TT      hold      10268   1304  3481  3637  1623   209    14  +1.37   -9.51  +13.47
func   FF      setup     10279   2536  2486  1902  2620   733     2  -1.21  -11.13   +9.51
func   FF      hold      10268   3830  3705  1937   742    54     0  +0.83   -8.46   +8.75
shift  SS      setup     10295    369  1193  2273  2394  2015  2051  -4.99  -39.27  +12.15
shift  SS      hold      10284    875  2028  3914  2845   558    64  +1.93  -11.07  +21.53
shift  TT      setup     10295   1034  2027  2333  2318  2382   201  -2.76  -24.41  +11.23
shift  TT      hold      10284   1304  3484  3639  1632   211    14  +1.37   -9.51  +13.47
shift  FF      setup     10295   2490  2410  1826  2782   777    10  -1.37  -16.21   +9.51
shift  FF      hold      10284   3832  3705  1944   748    55     0  +0.83   -8.46   +8.75
=====  ======  =====  ========  =====  ====  ====  ====  ====  ====  =====  ======  ======

The flow's SPEF reads hold optimistically, by up to 8.8 ps at FF and 21.5 ps
at SS: a post-route stage on it would pass endpoints that sign-off fails.

- Refuted: the cut resistances. In the stages' sessions the database's cut
  layers already hold sign-off's 17.2, 11.8, 8.2 and 6.3 ohms (the
  platform's ``set_layer_rc -via`` in kohm, with the libraries' units); only
  V9, above the top routing layer, holds 0. The tool's extraction with the
  cuts set as sign-off sets them, with ``setRC.tcl``, or both, gives the same
  file, equal in timing to the flow's SPEF.
- Confirmed: the extractor. The layout tool extracts with an engine of its
  own, which from the same rules file gives a median 16% more total
  capacitance a net than sign-off's OpenRCX (58.1 pF against 54.3 pF in all,
  19.8 pF against 29.5 pF of it as couplings) and 2% less resistance. None of
  its options (``-coupling_threshold 0.1``, ``-max_res 50``, ``-lef_res``,
  the four older engines of ``set_extraction_version``) came within 2 ps; the
  best, the older engines, left 27 ps of setup and 20 ps of hold at SS.

Fix: ``extract_signoff SPEF`` in ``session.tcl`` runs sign-off's extractor
(openroad, or ``SIGNOFF_EXTRACTOR``) on the layout's DEF, with the LEFs that
sign-off reads, its cut resistances, ``define_process_corner -ext_model_index
0`` and the platform's ``rcx_patterns.rules``, then reads the SPEF with
``use_parasitics``. On the 1.1 database it takes 12 s of openroad and writes
sign-off's SPEF to the byte, but for its date. The route and post-route
stages of 1.2 should extract with it.

4.6 The SPEF read once or for each corner (suspect d)
-----------------------------------------------------

Refuted. In one corner, reading the SPEF once before the SDC or again after
it (as sign-off does, for a timer that keeps each net's reduced model) gives
byte-identical slack files. What mattered was reading it before the SDC
(section 4.2).

5. Modes (suspect e)
====================

One session with ``constraints/flow.sdc`` (scan_en and test_mode free),
against the worse of sign-off's func and shift hold slack, endpoint by
endpoint (``make correlation_modes``):

======  ========  =============  =====  ===  =====  =====  =====
Corner  Compared  Only flow.sdc  <=0.5  >2   Mean   Min    Max
======  ========  =============  =====  ===  =====  =====  =====
FF         10284           4641  10284    0  +0.01  -0.30  +0.37
SS         10284           4641  10284    0  +0.00  -0.37  +0.29
======  ========  =============  =====  ===  =====  =====  =====

Every endpoint that sign-off times in either mode reads, in the one flow.sdc
session, the lesser of its func and shift hold slack within 0.37 ps. The
session also times 4,641 endpoints that neither sign-off mode times: the SE
pins of the scan flip-flops, from scan_en (4,638) and test_mode (3), which
both modes hold constant. Their hold slack is at least 42.0 ps at FF (239
below 60 ps) and 63.6 ps at SS.

So the 1.2 hold repair needs no session per mode: one FF session with
flow.sdc stands for both, as long as its margin stays below 42 ps (the
margins of section 6 do), or the repair leaves the SE pins out.

6. Estimate errors and margins
==============================

Hold at FF on the 1.1 database, in the 1.2 session (``make
correlation_estimates``): each estimate against the same session on
sign-off's SPEF, over the 8,464 endpoints whose hold slack there is below
60 ps. Placement: ``estimate_parasitics -placement`` with the clock wires
as M5, as the clock-tree stage models them. Global route: ``global_route``
with the route stage's layer adjustment of 0.25, then ``estimate_parasitics
-global_routing``, in a scratch session. The flow-to-sign-off error is the
1.2 session on sign-off's SPEF against sign-off. The error is estimate less
SPEF: positive where the estimate is optimistic, which leaves a hold miss
that the stage does not see. Func and shift give the same figures.

=================  =====  ======  =====  =====  =====  =====  =====  ======
Error, ps          Count  Min     p1     p5     p50    p95    p99    Max
=================  =====  ======  =====  =====  =====  =====  =====  ======
placement           8464   -8.74  -3.07  -1.34  +0.33  +3.98  +9.60  +38.80
global route        8464  -11.73  -2.58  -0.97  +0.53  +3.78  +7.11  +34.85
flow to sign-off    8465   -0.30  -0.05  -0.03  +0.01  +0.03  +0.04   +0.34
=================  =====  ======  =====  =====  =====  =====  =====  ======

The error grows with the path. Over the 2,075 endpoints below 30 ps the 99th
percentile is 2.4 ps (placement) and 2.7 ps (global route), the largest
7.2 ps and 7.1 ps. The largest errors are long nets: the scan inputs, whose
delay cell sits beside a distant chain head, host_cpl_data and
host_cpl_valid for placement, and the macros' write data (wd_in) for the
global route.

Each figure is chosen as follows:

- Flow-to-sign-off error: 1.1 ps, the largest optimistic hold difference of
  the 1.2 session over every endpoint, mode and corner (+1.06 ps, scan_out[0]
  in shift at SS), rounded up. At FF it is 0.37 ps (0.34 ps below 60 ps).
- Stage estimate error: the 99th percentile of the optimistic error, 9.6 ps
  (placement) and 7.1 ps (global route). The post-route stage fixes the
  remaining 1% one endpoint at a time (84 and 85 endpoints of 1.1 lie beyond
  it); the largest errors, 38.8 ps and 34.9 ps, would pad thousands of
  endpoints that sign-off passes.

=================================  ==========================  ========
Margin                             Sum                         Hold, ps
=================================  ==========================  ========
clock-tree and placement stages    9.6 + 1.1                   10.7
route stage                        7.1 + 1.1                   8.2
post-route threshold               1.1                         1.1
=================================  ==========================  ========

These hold only for stages that time in the 1.2 session (one corner,
``read_stage`` or ``read_design``, ``use_parasitics`` after every new
estimate or SPEF) and extract with ``extract_signoff``. With the flow's own
extraction the post-route threshold would have to cover 8.8 ps at FF and
21.5 ps at SS (section 4.5).

7. Damaged inputs
=================

``make correlation_cases`` passes: an excerpt of sign-off's func FF slack
rows (``tests/cases/correlation/signoff_excerpt.tsv``) passes against itself
and with one hold slack moved by 1.5 ps, and is rejected with the same slack
moved by 5 ps, with an output endpoint left out, and with a slack that is no
number (status 2). ``correlate.tcl`` stops on constraints with no clock
(``no_clocks.sdc``): "correlate: no max paths".

8. Not checked
==============

- The estimate errors at SS, and of setup; the margins above are for hold
  at FF.
- The estimates at the moment of their stages: they were measured on the
  final 1.1 placement and routing, with its 2,498 hold cells in place.
- The two-corner measurement (section 4.3) is a scratch session, not a make
  target.
- Why the two timers read reference pins differently: the rules of section
  4.2 are read from their path reports, not from their sources. A port delay
  with other flags than those of ``constraints/`` stops the session.
- Whether the tool's repair commands honour ``set_joint_inputs 0`` and the
  restated port delays in their own trial timing; only ``report_checks`` and
  ``find_timing_paths`` were compared.
- Why sign-off blanks the clock gates' arc condition: only that it changes
  no slack of the layout tool was measured.
- ``extract_signoff`` follows sign-off's extractor of today (openroad 26Q2
  on a DEF with sign-off's LEFs and cuts); a change of sign-off's extraction
  needs the same change there.
