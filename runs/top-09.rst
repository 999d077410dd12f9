.. ===========================================================================
.. top-09.rst : release 2.0, merge, extraction, lane hold, spares, release
.. ===========================================================================

##############################################################
X1, L16 to L20, P1, P2, L21, S7, B1, E1 to E8, X2, L22, S8: release 2.0
##############################################################

1 Change
========

Release 2.0 is the next base-layer tape-out of the block. The
replay-control change, which release 1.2 made as an ECO on release 1.1's
routed top, is merged into the RTL and the bench, both levels are laid out
again from the RTL with spare cells, the lane's hold buffers are recovered
at their cause, and the flow's last timing of the top reads sign-off's
extraction.

2 Merge
=======

``rtl/`` took release 1.2's RTL patch exactly, and ``tb/`` its bench patch,
which is the locked bench. Applied to commit cbc4bf8's sources in a scratch
folder, both patches give files equal to the merged ones:

::

    $ git archive cbc4bf8 rtl tb eco | tar -x -C merge && cd merge
    $ patch -p1 < eco/replay_control/rtl.patch
    $ patch -p1 < eco/replay_control/tb.patch
    $ diff -r rtl ../rtl && echo "rtl: no difference"
    rtl: no difference
    $ diff -r tb ../tb && echo "tb: no difference"
    tb: no difference

RTL freeze moves to commit 9a99795, the merge. The change's six bench runs
stay in a design file of their own (``designs/cfec_top_runs.json``),
because a bench holds twelve runs at most, and count for coverage and
mutants as the top's extra bench. On 9a99795, ``make bench-top`` passed
lock, design, bench (16 of 16 items), coverage (98.6% of lines, 99.3% of
branches by the design's own bench) and mutants, and the second design
file's bench (10 of 10 items).

3 Extraction: X1
================

3.1 Cause
---------

The router and sign-off extract the same routed DEF with the kit's rules
file, but with different extractors. The flow's final stage and the top's
hold-buffer ECO use the router's own extractor, and sign-off uses
OpenROAD's. ``make extraction-compare`` compares both files of release
1.2's top and lane net by net. Names match once escapes and the hierarchy
divider are taken off (sign-off writes ``|``). All 84,133 nets of
sign-off's top file are found in the router's. The router's file has 1,477
more nets. 1,400 of them are the PHY nets drawn on the lanes' pins, which
have no wire of the top, and 77 are unused inputs.

On the top, the router's extraction holds 8.7% more wire capacitance
(197.7 pF against 181.8 pF), and on the lane 10.7% more (21.5 pF against
19.4 pF). Most of the surplus is ground capacitance on the lower layers.
Wire resistance per um agrees within 0.1% on every layer, and each via
reads 0.5 to 0.7 ohm less in the router's file. Each tool writes the same
values for every corner (the router's differ in the sixth digit on a few
nets), and both sessions hold the kit's via resistances (17.2, 11.8 and
8.2 ohm). Pin capacitance is in neither file. A missing ``-corner`` read,
a corner factor, a derate or a wire setting is therefore not the cause.
The router's own options (coupling threshold, neighbour reach, context
depth and its older engine versions) moved its total between 0.89 and 1.11
of sign-off's on the lane, and none matched it net by net. With the
closest, a context depth of one layer, sign-off's capacitance still ran
from 0.68 to 1.09 of the router's per net between the 1st and 99th
percentiles. The comparison stops on a SPEF that ends inside a net and on
names that do not match, as it did on a truncated and on a renamed copy.

The figures per layer are fitted by least squares over each net's routed
length per layer and its vias per cut, from the routed DEF (top, FF).

======  ==========  ===================  ===================  ======
layer   length um   router C (fF/um)     sign-off C (fF/um)   ratio
======  ==========  ===================  ===================  ======
M2         217,346  0.198                0.164                0.825
M3         217,451  0.135                0.126                0.928
M4         314,599  0.168                0.162                0.960
M5         192,773  0.131                0.119                0.908
M6         186,573  0.147                0.153                1.037
M7          58,283  0.130                0.137                1.053
======  ==========  ===================  ===================  ======

Resistance per via is 17.13 against 17.63 ohm on V1, 17.02 against 17.74
on V2, 11.66 against 12.25 on V4 and 8.10 against 8.56 on V6.

With less capacitance, data and clock edges arrive earlier at sign-off, so
hold reads lower there. The same timer on both files gives these per-end
differences at FF (hold ends under 50 ps, register to register).

=========  ======  ===============  ===========  ===========  =========
level      ends    sign-off minus   1st          median       least
                   router, mean     percentile
=========  ======  ===============  ===========  ===========  =========
cfec_top   36,407  -0.84 ps         -4.28 ps     -0.63 ps     -7.83 ps
cfec_lane  10,151  -0.78 ps         -2.48 ps     -0.70 ps     -5.37 ps
=========  ======  ===============  ===========  ===========  =========

3.2 Fix
-------

The top's final stage now extracts the routed DEF with OpenROAD, from the
LEFs that sign-off reads and with the cut resistances of the session, into
``6_final_openroad.spef``, and reads that file for each corner
(``flow/cfec_top/final_report.tcl``). ``6_final.spef`` stays the router's,
because OpenROAD's file leaves out the 1,400 PHY nets and the route gate's
check for opens needs every net. On release 1.2's top the new file equals
sign-off's ``FF.spef`` line for line but for the divider. The stage took
123 to 150 s on 4 threads in four runs, against 20 s on 8 before, most of
it in the extraction.

The final report's core_clk line on release 1.2's top (setup at SS and
hold at FF, with both corners loaded and the flow's constraints), before
and after:

::

    core_clk   18.0   0.0   0   1.3   0.0   0     (router's extraction)
    core_clk   21.4   0.0   0   0.5   0.0   0     (OpenROAD's, as sign-off)

3.3 Flow and sign-off
---------------------

The table gives the worst slack in ps of each mode and corner, each timed
in a session with one corner loaded (``scripts/extraction_compare.tcl``),
on the router's extraction (before) and on OpenROAD's (after), beside
sign-off's runs S5 and L14. The lane's "after" column reads sign-off's
lane file, which OpenROAD's extraction of the lane's DEF reproduced
exactly. The lane's flow is not yet changed.

=========  =====  ======  ===============  ===============  ===============
level      mode   corner  setup before /   hold before /    setup / hold
                          after            after            at sign-off
=========  =====  ======  ===============  ===============  ===============
cfec_top   func   SS      +5.50 / +5.61    +5.70 / +5.75    +10.31 / +10.45
cfec_top   func   FF      +5.98 / +6.03    +3.59 / +0.46    +8.22 / +0.45
cfec_top   shift  SS      +6175.5 /        +19.43 / +18.34  +6173.9 / +13.60
                          +6173.9
cfec_top   shift  FF      +6425.8 /        +3.59 / +0.46    +6424.4 / +0.45
                          +6424.4
cfec_lane  func   SS      +5.83 / +5.93    +5.74 / +5.85    +5.96 / +5.82
cfec_lane  func   FF      +6.38 / +6.35    +9.44 / +9.27    +6.37 / +9.26
cfec_lane  shift  SS      +6148.0 /        +24.23 / +23.78  +6148.1 / +23.80
                          +6148.2
cfec_lane  shift  FF      +6299.0 /        +9.44 / +9.27    +6299.3 / +9.26
                          +6299.3
=========  =====  ======  ===============  ===============  ===============

On the same parasitics the lane and the top's register-to-register ends
agree with sign-off within 0.55 ps (top at SS: setup +35.91 against
+36.46, hold +18.34 against +18.36). The top's remaining differences lie
at its ports and are the timers', with the same SPEF in both. At the TX
ports sign-off credits 4.7 ps (SS) and 2.2 ps (FF) of clock reconvergence
on the tx_clk port net, which the router's timer does not. The NoC ports'
delays are referenced to the register whose clock arrives nearest the
mean, and at SS the two timers pick different registers (556.7 ps at
sign-off, 566.2 ps in the router's timer), which moves setup on the NoC
inputs by 9.5 ps and hold in shift mode by 9.2 ps. At TT, hold reads +7.64
ps on the top and +15.19 ps on the lane on OpenROAD's extraction, against
sign-off's +7.62 and +15.19 (+9.33 and +15.60 on the router's).

3.4 Margins
-----------

Repair before routing works on estimates, whose margins were measured
against the router's extraction. On release 1.1's route (the same as
release 1.2's) at FF, the global route's estimate of hold against the
routed top timed both ways gives these figures (ends compared in
brackets):

=========  =====================  ========================
level      router's extraction,   OpenROAD's extraction,
           1st percentile         1st percentile
=========  =====================  ========================
cfec_top   -4.74 ps (32,563)      -6.83 ps (32,813)
cfec_lane  -2.85 ps (9,008)       -3.67 ps (9,092)
=========  =====================  ========================

Sign-off's extraction adds 2.1 ps on the top and 0.8 ps on the lane to the
estimate's error at the 1st percentile. The top's global-route hold
margin, taken as that error plus 2 ps as before, becomes 6.8 + 2 = 9 ps (8
ps now). The lane's margin carries the same 0.8 ps on top of its own
parts.

3.5 What changed and what did not
---------------------------------

The top's hold ECO between routing and the final stage
(``flow/cfec_top/eco.tcl``) now times OpenROAD's extraction too, through
the same script (``flow/extraction.tcl``), and the top's views copy the
final stage's file for each corner. A dry run of the ECO on OpenROAD's
extraction of release 1.2's route took 27 buffers off instead of 26, with
hold through the candidates 1.1 ps lower on average. Global route's hold
margin at the top went from 8 to 9 ps (section 3.4).

The lane's flow still extracts with the router: its worst ends read
within 0.2 ps of sign-off's in every mode and corner (section 3.3), and its
margins carry the extraction term instead (specification section 13.7).
Lane views written from OpenROAD's extraction lowered the top's hold on the
lanes' outputs by up to 4.5 ps in a trial (rxf_flit to in_head, all above
+32 ps) and moved none of the top's worst ends. The route gate's timing
and the lane's forwarded-clock window read the router's extraction as
before. X1 ran on release 1.2's databases; release 2.0's figures are in
section 6.

4 Lane hold: L16 to L20
=======================

Release 1.2's lane (release 1.0's layout) has 1,406 hold buffers: 788 on
the receive capture inputs, whose worst hold at FF before repair is -91.8
ps, 550 on the transmit stage's inputs, and 272 of global route's 274 on
ends that already met the 10 ps margin. The tree builder balanced the
capture bank against the FIFO entries behind their clock gates, so the
bank was clocked late, and scan shift, where the top gives rx_data no
minimum delay, made each pin need about 84 ps more data delay than its
clock insertion (specification section 10.2).

The receive tree is now built by hand after the tree builder
(``flow/cfec_lane/receive_clock.tcl``): a root beside the rx_fclk pin, two
buffers over the capture bank, the FIFO entries' clock gates on the root,
and a buffer for the write pointer and the synchronizers. Hold repair
takes only the ends that miss margins of 12 ps at the tree and 13 ps at
global route (specification section 13.7), and may use the kit's delay
cells. L16 to L20 ran in work trees of the change, L19 with the spare
cells and the others without. Columns give hold buffers by the stage that
added them and the class of end, and the capture pins' worst FF hold
before repair in ps.

=====  ==========================================  =========  =======  ========  ======
run    change                                      tree, GR,  capture  transmit  worst
                                                   total                stage
=====  ==========================================  =========  =======  ========  ======
1.2    release 1.2                                 1132, 274, 788      550       -91.8
                                                   1,406
L16    first receive tree, write pointer and       456, 45,   181      281       -68.5
       synchronizers on the old tree, 12 / 12 ps   501
L17    own buffer for pointer and synchronizers    461, 72,   200      290       -64.9
                                                   533
L18    final scripts, 12 / 13 ps                   488, 84,   241      289       -65.1
                                                   572
L19    L18 with the spare cells                    461, 123,  207      320       -64.9
                                                   584
L20    L18 with the delay cells barred             1145, 85,  512      674       -65.0
                                                   1,230
=====  ==========================================  =========  =======  ========  ======

The new tree alone took the capture inputs from 788 to 512 buffers (L20),
which misses the target of 400. The delay cells give 2.4 times a BUFx2's
hold delay at FF for 1.4 times its area, and took it to 241 (L18). A whole
sign-off run of L18 passed every check but the record (its figures were
not yet in ``runs/signoff.csv``): setup +5.7 / +4.8 / +4.3 ps at SS / TT /
FF (the TX window), hold in functional mode +7.2 / +20.2 / +12.9 ps and in
shift mode +35.1 / +20.2 / +12.9 ps, rx_fclk port skew 36.8 ps against 50,
drop 0.49%, 7.82 mW at TT (8.60 in release 1.2). Its capture figures are
in the specification's section 10.2.

The lane's placement gate row for tx_data[36] (-7.1 ps at placement) came
from its launch flop ending scan chain 1, which made it drive the far
scan_out[1] buffer until the tree step. No tx_data launch flop may now end
a chain (``CFEC_SCAN_TAIL_EXCLUDE``), chain 1 ends on a flop of the launch
bank's row register instead, and the pin read +10.4 ps at placement.

The core clock's insertion in the lane rose from 206 to 216 ps to 238 to
250 ps at the tree step, and to 253 ps at SS routed, against the lane's
share of 250 ps in the specification's section 10.1. The same scripts on
release 1.2's placement gave 206 to 216 ps, so the tree builder changed
its depth after the small placement change of the chain fix. Its
clustering settings did not bring it back. The top balances to the lane
views it reads, and flat timing checks the block's spread (section 6).

5 Spare cells: P1, P2
=====================

P1 (lane) and P2 (top) ran the spare cells of the specification's section
9.5 in work trees, the lane to its final stage and the top through the
tree, global and detailed routing, its hold ECO and final stage. The
spares stayed fixed, tied and unloaded at every stage, and the spare check
passed at the tree, global route and final stages.

=========================  ============  =============  ======  ================
level, stage               design cells  spares, ties   placed  spares / placed
=========================  ============  =============  ======  ================
lane, placed (P1)          17,386        208, 32        17,626  1.18%
lane, routed (P1)          18,398        208, 32        18,638  1.12%
top, placed (P2)           76,261        910, 140       77,311  1.18%
top, global route (P2)     79,134        910, 140       80,184  1.13%
top, final (P2)            79,058        910, 140       80,108  1.14%
=========================  ============  =============  ======  ================

With two clusters a retry region, one group's retry reached only 95.7% of
its cells within 60 um of a whole mix on P2's first placement, so each
retry has three. The floorplan and scan gate of the previous commit failed
on the first spare flop of each level (spare_decode_c0_0 in the lane), and
passes with the spare_ prefix exempt (8 spare flops in the lane, 35 at the
top). Sign-off's structure, placement, crossings, clocks, constrained,
electrical, routing and parasitics checks, run with --only on P1 and P2,
accepted the spares with no entry of the configuration. The first tie nets
carried their tie cell's name, which broke sign-off's parasitics check on
32 nets and its power check's netlist reader. They are named ``..._low``
since. The tree builder accepted the spare flops, which are dont_touch,
because their clocks are tied and so not on a clock net.

6 Release 2.0
=============

6.1 Runs
--------

A fresh clone of commit eee2c78 ran ``make signoff`` on an empty build
folder (L21 and S7, then the project's checks), and a second fresh clone ran
CI's ``.ci/run`` beside it. A fresh clone of cbc4bf8 built release 1.2 again
(B1) for the figures that its record lacks: power at SS and FF, the lane's
slack at each corner, the receive capture's figures and the hold census. The
checks of L21's run failed six checks, five of them on faults of the
checks themselves, mended in
the commits that follow eee2c78 and run again on L21's layout (section 6.6).
A fresh clone of commit a6e7f3e, which adds those mends and changes the
layout flow only in the top's final report, then ran ``make signoff`` again
(L22 and S8, section 6.7).

6.2 Verdicts
------------

=====  =========  =======  ====================================================
run    level      commit   verdict
=====  =========  =======  ====================================================
L21    cfec_lane  eee2c78  SIGNOFF PASS: 26 passed, 8 not applicable
S7     cfec_top   eee2c78  SIGNOFF OPEN: 26 passed; parasitics and electrical
                           open on their 'tool:' rows, tried again with sign-off
                           1.6d with the same result; 6 not applicable
=====  =========  =======  ====================================================

The top's bench passed 16 of 16 items, its gate-level runs 24 of 24,
coverage 98.6% of lines and 99.3% of branches, mutants 29 of 30 (the clock
gate's survivor of release 1.2) and 20 of 20 in control. The lane's bench
passed 16 of 16 items, gate level 22 of 22, coverage 96.4% and 100%,
mutants 30 of 30 and 20 of 20.

6.3 Figures against release 1.2
-------------------------------

Release 1.2's figures are those of L14/L15 and S5/S6, and B1's where those
runs gave none (power at SS and FF, the lane's slack at TT, the top's
utilization). Slack is sign-off's worst in ps, and TNS is 0 in every mode
and corner of both releases. Power is the sustained workload's: the lane's
whole, the top's own cells without lanes and SRAMs.

==========================================  ==================  ==================
lane                                        release 1.2         release 2.0 (L21)
==========================================  ==================  ==================
placed cells                                19,336              18,689
spares, ties                                none                208, 32
hold buffers (capture, transmit)            1,406 (788, 550)    584 (207, 320)
cell area                                   3,583.8 um2         3,504.8 um2
routed utilization                          72.3%               70.7%
power SS / TT / FF                          7.10 / 8.60 /       6.45 / 7.87 /
                                            11.18 mW            10.22 mW
setup, func SS / TT / FF                    +5.96 / +6.10 /     +5.76 / +5.68 /
                                            +6.37               +5.82
setup, shift SS / TT / FF                   +6,148.1 /          +6,205.0 /
                                            +6,247.4 /          +6,283.0 /
                                            +6,299.3            +6,320.6
hold, func SS / TT / FF                     +5.82 / +15.19 /    +5.56 / +19.15 /
                                            +9.26               +10.08
hold, shift SS / TT / FF                    +23.80 / +15.19 /   +29.29 / +19.23 /
                                            +9.26               +10.08
core_clk insertion, SS (midway)             199.1 ps            220.4 ps
core_clk skew, SS                           12.5 ps             14.2 ps
rx_fclk port skew, SS (sign-off)            2.6 ps              39.0 ps (limit 50)
static drop                                 0.64%               0.48%
==========================================  ==================  ==================

==========================================  ==================  ==================
top                                         release 1.2         release 2.0 (S7)
==========================================  ==================  ==================
synthesized cells                           54,905              54,763
placed cells                                77,784              79,784
spares, ties                                none                910, 140
hold buffers                                2,667               3,962
cell area                                   12,643.2 um2        12,770.2 um2
utilization, macros included                91.3%               91.5%
own cells' power SS / TT / FF               30.71 / 37.80 /     29.65 / 36.66 /
                                            48.50 mW            46.99 mW
block power at TT                           220.8 mW            213.8 mW
setup, func SS / TT / FF                    +10.3 / +8.9 / +8.2 +4.96 / +8.54 /
                                                                +7.75
setup, shift SS / TT / FF                   +6,173.9 /          +6,177.1 /
                                            +6,333.0 /          +6,349.0 /
                                            +6,424.4            +6,444.1
hold, func SS / TT / FF                     +10.5 / +7.6 / +0.4 +10.24 / +5.23 /
                                                                +2.05
hold, shift SS / TT / FF                    +13.6 / +7.6 / +0.4 +10.24 / +5.23 /
                                                                +2.05
core_clk port skew, SS (sign-off)           39.6 ps             14.1 ps
core_clk skew over the block, SS (flat)     96.4 ps             83.3 ps
core_clk insertion to lane flops, SS        531.9 ps            559.6 ps (limit
                                                                650)
static drop (VSS)                           1.63%               1.50%
==========================================  ==================  ==================

The lane's routed utilization fell 1.6 points with the 822 hold buffers that
it no longer needs, inside the outline that release 2.0 keeps, which leaves
the project's 71 to 73% check open (``signoff/pending``). The top's setup
at SS fell from +10.3 to +5.0 ps on a NoC input to a skid buffer's spare
entry, whose clock climbs early for hold (S7: noc_tx1_data[173]).

6.4 Hold buffers
----------------

``make hold-census`` on L21/S7 (FF, by stage and end class):

=========================  =========  ====  ============  =====
top class                  placement  tree  global route  final
=========================  =========  ====  ============  =====
SRAM data                  489        988   23            1,500
skid entry                 0          1205  432           1,637
retry                      0          52    402           454
stream hop                 0          138   145           283
other                      6          26    56            88
total                      495        2409  1058          3,962
=========================  =========  ====  ============  =====

Release 1.2 had 137, 1,931 and 599 (2,667): SRAM data 722, skid entries
1,728, retry 23, stream hops 47. The lane's 584 are 461 from the tree and
123 from global route: 207 on the capture inputs, 320 on the transmit
stage, 57 elsewhere. Both lane targets are met (at most 900 and 400); the
top misses its 3,200.

The top's tree before repair explains it (``4_1_cts.log``, SS late
arrivals): the top registers sat at 630 to 666 ps (mean 650, spread 35)
against 593 to 611 (mean 599, spread 19) in release 1.2, and hold TNS
before repair was -41,745 ps on 2,372 ends against -32,615 on 1,784. Four
builds to the tree stage, three with one of the release's changes taken back and one with all three
(E1 to E4, clones of commit d20d135, whose flow is eee2c78's) sorted the causes. The flow itself is
unchanged: with release 1.1's RTL, release 1.2's lane views and no spares
it built release 1.2's tree exactly (E4: 1,868 tree buffers, hold TNS
-32,614.7 ps, as B1).

====  ================================  ===============  =============  =========
run   change from S7's flow             top registers,   hold TNS       tree
                                        mean / spread    before repair  buffers
====  ================================  ===============  =============  =========
S7    none                              650 / 35         -41,745        2,410
E1    release 1.2's lane views          615 / 24         -42,493        3,284
E2    no spares                         655 / 29         -43,505        2,706
E3    release 1.1's RTL                 618 / 29         -38,480        2,259
E4    all three                         599 / 19         -32,615        1,868
====  ================================  ===============  =============  =========

No one change accounts for the rise, and the tree's own spread does not set
the count (E1's tree was tighter and needed more). Three attempts at the
count followed, each to global route:

=====  ================================================  =====  ====  ====  =====
run    attempt                                           place  tree  GR    total
=====  ================================================  =====  ====  ====  =====
E5,E6  tree builder's skew aim 20 and 12 ps (30)         495    2891  1068  4,454
E7     SRAM inputs out of the placement stage's hold     0      3213  1007  4,220
       padding (clocks still ideal there)
E8     SRAM clocks may climb to 110 ps (95) before the   495    2303  1026  3,824
       latest register
=====  ================================================  =====  ====  ====  =====

E5 and E6 built the same deeper tree (mean 733 ps). E7 showed that the
placement stage's padding of the SRAMs' data pins is not moot: the tree
stage then needs more. E8 saves 139 buffers but spends 15 ps of the block
skew's 120 ps limit, of which S7 leaves 37 ps at SS (83.3 ps flat), and was
not taken. The target stays open in ``signoff/pending`` with S7's 3,962.

6.5 The flow's last timing against sign-off's
---------------------------------------------

``make extraction-compare`` (X2) times each level one mode and corner at a
time, on the flow's last extraction and on sign-off's, in the same session
type with the wires read before and after the constraints. The top's flow
extracts as sign-off does since section 3 (the two files gave equal slack
at every end), so its column is the flow's extraction. Worst slack in ps:

=========  =====  ======  ===============  ===============  ===============
level      mode   corner  setup, flow /    hold, flow /     sign-off setup
                          same timer on    same timer on    / hold (L21,
                          sign-off's       sign-off's       S7)
                          wires            wires
=========  =====  ======  ===============  ===============  ===============
cfec_top   func   SS      +4.22 / +4.22    +5.51 / +5.51    +4.96 / +10.24
cfec_top   func   FF      +5.55 / +5.55    +2.03 / +2.03    +7.75 / +2.05
cfec_top   shift  SS      +6177.10 /       +9.50 / +9.50    +6177.14 /
                          +6177.10                          +10.24
cfec_top   shift  FF      +6444.05 /       +2.03 / +2.03    +6444.06 / +2.05
                          +6444.05
cfec_lane  func   SS      +5.75 / +5.73    +5.64 / +5.59    +5.76 / +5.56
cfec_lane  func   FF      +5.90 / +5.83    +10.54 / +10.11  +5.82 / +10.08
cfec_lane  shift  SS      +6203.75 /       +29.32 / +29.25  +6204.98 /
                          +6204.97                          +29.29
cfec_lane  shift  FF      +6319.88 /       +10.54 / +10.11  +6320.59 /
                          +6320.56                          +10.08
=========  =====  ======  ===============  ===============  ===============

The lane's flow reads within 0.5 ps of sign-off in every mode and corner but
shift setup at SS (1.2 ps on 6.2 ns of slack), and the margins of section
13.7 carry its extraction term. The top's worst ends agree within 0.8 ps but
for two, both at the TX ports, where sign-off credits clock reconvergence
on the tx_clk port net that the flow's timer does not (section 3.3): hold
at SS, +5.51 against +10.24 ps (tx_data[118]), and setup at FF, +5.55
against +7.75 ps. The flow's own final report, with both corners loaded,
reads core_clk setup +2.5 ps at SS and hold +0.8 ps at FF (commit 837c699,
equal DEF).

Before commit 7dd75af the flat timing and the comparison read the
constraints before the wires, and so counted the NoC budgets from the
register that the unextracted clocks put nearest the mean. That, and not
the timers, was the 9.5 ps of section 3.3 at the NoC inputs, and it gave
flat timing -7.5 ps of hold at SS where sign-off reads +10.2.

6.6 The project's checks
------------------------

L21's run of ``make checks`` failed six checks, run again with the mended
scripts on L21's layout:

- check-latency read a log name from before the bench was locked again
  (the latency run's log now carries its plusargs): 8.755 ns against 9.783.
- check-flat-timing stopped on a port that the timer gave two driving
  cells (tx_clk[7] with the lane flat under it), then counted the 94 PHY
  ports without a top wire as unannotated (the top's extraction leaves them
  out, section 3.2), and read -7.5 ps of NoC input hold at SS from the
  reading order above. Mended, it reads -0.3 ps at SS and -0.1 ps at FF on
  one skid entry each, since flat the mean arrival also counts the lanes'
  39,328 registers (550.6 against sign-off's 558.3 ps at SS). That stays
  open in ``signoff/pending``. Inside the lanes, flat hold at FF is +14.3 ps
  on the lane class in both modes (44,008 and 44,016 ends), and +7.5 ps on
  the scan class; the lane alone reads +10.1 ps at FF (L21), whose worst end
  is a scan input's.
- check-clocks-top and check-tx-window-top failed with the flat session;
  mended, the first met its 82
  limits: block skew 83.3 ps at SS and 50.5 ps at FF, lane insertion at most
  559.6 ps at SS, rx_fclk insertion 131.3 ps and capture skew 2.2 ps in
  every group, and the second its 64 (TX window setup +6.3 ps and hold
  +5.6 ps at SS in every group).
- skew-reports stopped on the same port as flat timing; with the same
  mends its reports meet their 128 limits.
- check-utilization-lane: 70.7% against 71 to 73% (section 6.3), open.

The other checks passed on L21: model tests, vectors, turnaround, four-state
reset at both levels, the lane's clocks and TX window, scan shift at both
levels (4 and 39 chains), spares at both levels, SLVT share, feed points,
the pin map and the cases on which checks must fail. ``make
capture-timing``, which commit d20d135 added after eee2c78, ran from the
work tree on L21's layout and passed (specification section 10.2's table).

6.7 Release run of a6e7f3e
--------------------------

A fresh clone of commit a6e7f3e ran ``make signoff`` on an empty build
folder in 85 min (L22 and S8, then ``make checks``), beside CI's run of
7ffc4e1.

=====  =========  =======  ====================================================
run    level      commit   verdict
=====  =========  =======  ====================================================
L22    cfec_lane  a6e7f3e  SIGNOFF PASS: 26 passed, 8 not applicable
S8     cfec_top   a6e7f3e  SIGNOFF OPEN: 26 passed; parasitics and electrical
                           open on their 'tool:' rows; 6 not applicable
=====  =========  =======  ====================================================

Both routed DEFs equal L21's and S7's byte for byte, and every figure of
both sign-off reports equals theirs but the RTL simulation's run time
(105 and 102 figures compared). The project's checks gave 23 passed, 2 open
(check-utilization-lane and check-flat-timing, as listed in
``signoff/pending``) and none failed. The hold census in the clone gave the
same 3,962 and 584 hold buffers, and ``make handoff``, ``make picture-top``
and ``make picture-lane`` ran there; the pictures in ``doc/images/`` are
that run's. ``runs/signoff.csv`` is that run's record.
``make power-corners`` and ``make extraction-compare`` (with the top's
flow extraction, ``6_final_openroad.spef``) ran in the same clone
afterwards, and gave the figures of sections 6.3 and 6.5 again: power
6.45 and 10.22 mW for the lane and 29.65 and 46.99 mW for the top's own
cells at SS and FF, and the same worst slack in every mode and corner.
