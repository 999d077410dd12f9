.. ===========================================================================
.. top-08.rst : replay-control ECO on the routed top of release 1.1
.. ===========================================================================

########################################################
E1 to E3, S5, S6, F1: replay-control ECO on release 1.1
########################################################

1 Change and method
===================

Release 1.2 adds REPLAY_FORCE (0x014) and turns the replay timer off at a
REPLAY_TIMEOUT of 0 (Cunner-FEC specification, section 6.3). The change is
made as an ECO on the routed top of release 1.1, which make rebuilds from
the frozen RTL and flow. The RTL change is ``eco/replay_control/rtl.patch``.
A force request is held in a new flop per group, ``force_pending``, and
folded into the replay timer's due flop, so that it enters the retry
pipeline exactly as an expiry does. The AHB slave accepts the new offset.

``make eco`` applies the patches to a copy of the sources, synthesizes the
copy with the release's script, and compares the two synthesized netlists
register by register (``scripts/eco_cones.py``). Synthesis does not keep
the structure of unchanged cones: 7,505 register inputs differed in
structure, among them the receive hops and NoC arbiters that the change
does not touch. The comparison is therefore functional. Each register
input is simulated on 16,384 patterns of its sources, half at even odds
and half biased towards 0 or 1. Inputs whose values differ are changed.
Every input that agrees in value but not in structure, and every net of
the new cones that is matched to a net the database already has, is then
proved equal by the open equivalence checker (``cec``) on both cones.
Where the proof fails, the item is taken out and the plan is made again.

With 1,024 even-odds patterns the AHB slave's decode of 0x014 (one address
in 1,024) was not hit, and its three changed registers were first judged
unchanged. The proof caught them, and 50 reused nets that simulation had matched
wrongly, before that run stopped at its limit of 50 rounds. The patterns
were then widened and biased, and the proof failed on 3 register inputs
and 3 reused nets.
The final plan has 8 new registers, 27 changed register inputs (8 clock
and 8 data inputs of the new flops, ``timer_due`` of each group, and
``hresp``, ``request`` and ``waiting`` of the AHB slave) and 187 new logic
cells, with 3,688 items proved equal.

``flow/cfec_top/eco_functional.tcl`` applies the plan to release 1.1's
``6_final.odb``. The changed inputs are disconnected, the new cones built,
and every cell left without a load is removed, back through its inputs.
New cells are placed at the mean of the pins they join and legalized with
every other cell held. Each new flop takes the nearest leaf of the core
clock tree and the scan enable of its nearest scan flop, and is stitched
into its chain after the nearest flop whose scan output feeds a scan input
directly, through a delay cell. The touched nets are routed again by
incremental global and detailed routing, and fill is placed again with the
start's masters. The flow's final stage then writes the netlist,
parasitics and GDS, and the views are written one corner a session.

2 Runs
======

E1 applied the first plan. Timing of its database in the router's own
extraction showed every new path met at SS and FF but one: the scan input
of group 3's new flop missed hold at FF by 0.10 ps (group 5's had 0.55
ps), because the shift hop from a neighbouring flop is short.

E2 put an HB2 delay cell in front of each new flop's scan input. Its
routed database met every path. Sign-off's logic checks on it passed
(frozen, equiv, rtl, structure, crossings), and its timing, placement and
routing checks passed too. Its parasitics check found 1,882 loaded nets
without full parasitics, 482 more than release 1.1's 1,400 PHY nets.
The new cells and nets had been created with plain brackets in their
hierarchical names, while the database keeps them escaped
(``g_group\[0\].u_retry/...``), so the new pins did not match their
names in the extracted file.

E3 names new cells and nets as the database does. Its result is the
release's ECO.

The frozen check of E3 against release 1.1's routed top gives the figures
below.

==================  ========  ===========================================
figure              value     target
==================  ========  ===========================================
cells added         203       at most 800 (1% of 77,677)
cells removed       96        (old cones, listed under ``except``)
cells resized       0
cells moved         0         0
nets routed again   691       at most 4,217 (5% of 84,358 signal nets)
==================  ========  ===========================================

The 203 cells are 8 scan flops, 8 HB2 delay cells and 187 logic cells.
The 96 cells removed were the old cones of the changed registers, none of
them a hold buffer. The placed cells go from 77,677 to 77,784. The
router's incremental detailed route of the touched nets took 4 s and
ended with no violation.

3 Placement gate and forwarded clocks
======================================

The placement gate (``make check-flow-lane``, ``make check-flow-top``) timed
the forwarded clocks with ideal clocks, where tx_fwd_clk reaches its port
together with the launch flops' clock. Its nine tx_fwd_clk rows missed by
65.6 ps in the lane and 55.4 ps at the top, stood in the pending list in
every run, and so checked nothing. The gate's own session now gives each
forwarded clock the insertion that its routed level gives it, less the
launch side's clock arrival that ideal clocks leave out, both measured at
SS on release 1.1's routed databases with extracted wires. No layout
database changed.

=========  ===================  ===================  =============  ============
level      tx_fwd_clk early /   launch side late /   setup latency  hold latency
           late (ps)            early (ps)           (ps)           (ps)
=========  ===================  ===================  =============  ============
cfec_lane  135.6 / 156.3        77.1 / 60.2          58.5           96.1
cfec_top   135.8 / 156.6        75.0 / 62.4          60.8           94.2
=========  ===================  ===================  =============  ============

The top's eight rows pass at +5.4 ps and left the pending list. A copy of
the gate with the latency left out failed all eight at -55.4 ps. The
lane's row reads -7.1 ps, on tx_data[36] alone: its launch flop ends scan
chain 1 and at placement still drives the scan_out[1] buffer over 12.6 fF
of wire, which the clock tree step moves behind a buffer beside the flop.
That row stays pending with the new figure. The latencies are fixed
figures of release 1.1's layouts and must be measured again when the
forwarded clock or the launch tree changes.

4 Hold on sign-off's extraction and on the router's
===================================================

Release 1.1's top held +0.5 ps of hold at sign-off against +3.6 ps in the
router's extraction, because global route's hold margin of 8 ps was
measured against the router's own extraction. ``make hold-extraction``
times the ECO's top at FF in functional mode twice, on the FF parasitics
that sign-off extracted in run S5 and on the router's extraction of the
same database, and compares every hold end under 30 ps on sign-off's.

====================================  ===========
figure (25,542 ends)                  ps
====================================  ===========
sign-off minus router, mean           -0.64
1st percentile                        -4.16
median                                -0.49
99th percentile                       +1.88
least / most                          -7.58 / +6.78
worst end, sign-off / router          +0.46 / +3.82
====================================  ===========

The worst end is the scan input of ``g_group[6].u_retry/in_head[8]``, a
shift hop from a neighbouring flop, with 3.4 ps less on sign-off's
extraction. The SRAM write data inputs follow, with up to 4.4 ps less.
Sign-off's extraction is the more pessimistic on hold by a few ps, so a
margin at global route taken from the router's own extraction (5.9 ps at
the 1st percentile, plus 2) leaves about 4 ps less at sign-off than it
aims for. The layout was not changed for this: release 1.2 keeps release
1.1's margins and its +0.4 ps at FF.

5 Release 1.2: L14, S5 and F1
==============================

A fresh clone of commit 4e3e472 built both levels, release 1.1's top and
the ECO on an empty build folder in 24 min (``make eco views-top
lane-handoff``), and then ran ``make signoff-lane`` (L14, 10 min) and
``make signoff-eco`` (S5, 96 min), the two runs that ``make signoff``
makes, followed by ``make handoff skew-reports hold-extraction``. The
ECO's routed top came out the same file as the work tree's E3 (equal DEF
checksums), as did release 1.1's. L14 gave SIGNOFF PASS with 26 checks
passed, on the lane's unchanged layout.

S5 gave SIGNOFF FAIL with 23 checks passed. Frozen, goals, equiv, rtl,
structure, crossings, placement, macros, grid, routing, power, ir, drc,
lvs, corners, slack, clocks, electrical's other items, sdc, constrained
and exceptions passed, and parasitics and the port buffer item stayed open
on the rows of section 2 of the pending list, with 1,400 nets as in
release 1.1. The bench, gatesim, coverage and mutants checks failed on one
run:

::

    fail run/test=registers,seed=4: BENCH FAIL, after: 1188.750 ns: AHB
         read 014 size 2: response 0 after 11 cycles, expected ERROR in 3

Release 1.1's registers run expects ERROR at 0x014, which the change
makes a register. The bench patch that changes this expectation and adds
the six runs of the change landed after the clone was taken (commit
1bc2538). F1 ran those four checks again in the work tree with the
patch, and passed: bench 16 of 16 items and gatesim 24 of 24 on release
1.1's twelve runs, the six runs of the change in bench and gatesim (12 of
12 items, with ``-D bench=design_runs``), coverage 98.6% of lines and
99.3% of branches, and mutants 29 of 30 and 20 of 20 in control. The one
survivor is release 1.1's, the inverted clock of an RX FIFO entry's clock
gate. Of the control mutants, one is caught only by the change's runs, so
the design's own bench catches 19 of 20 (95%), which is what binds at a
release.

The verdict lines of the three runs were:

::

    SIGNOFF PASS cfec_lane: 26 passed; not applicable: lock, frozen, macros,
        antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL cfec_top_replay_control (not signed off): 23 passed; failed:
        bench, coverage, mutants, gatesim; open: parasitics, electrical; not
        applicable: lock, antenna, rebuilt, faults, record
    PASS  frozen       7 of 7 items passed, 646 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  drc          3 of 3 items passed, 5754 s
    (F1) PASS  gatesim      24 of 24 items passed, 2338 s
    (F1) PASS  mutants      2 of 2 items passed, 2561 s

F2 ran the function checks again with the bench patch's final version,
which mends a race in the force_dropped run (a watcher could start on
times left from the run's earlier step, which Verilator's branch order
hid) and shortens the force_nak sweep to 12 steps of 1.25 ns. Bench 16 of
16, gate simulation 24 of 24, coverage 98.6% / 99.3% and mutants 29 of 30
and 20 of 20 passed, and bench and gate simulation of the change's six
runs (10 and 12 items).

The lock check was not applicable in the clone, which has no locked copy
beside it; the work tree's ``signoff lock`` passed.

The table gives S5's figures against release 1.1's S4.

=============================  =====================  =====================
figure                         S4 (release 1.1)       S5 (release 1.2)
=============================  =====================  =====================
placed cells                   77,677                 77,784
registers                      21,478                 21,486
cell area                      12,630.2 um2           12,643.2 um2
top cells' power at TT         37.77 mW               37.80 mW
setup, func SS / TT / FF       +10.3 / +8.9 / +8.2    +10.3 / +8.9 / +8.2
hold, func SS / TT / FF        +10.5 / +6.6 / +0.5    +10.5 / +7.6 / +0.4
hold, shift SS / TT / FF       +13.6 / +6.6 / +0.5    +13.6 / +7.6 / +0.4
core_clk skew, port registers  39.5 ps                39.6 ps
static drop (VSS)              1.63%                  1.63%
=============================  =====================  =====================

Shift mode's setup slack is over 6 ns in both. The gate-level and
project's checks of the ECO's top are given in the README's release 1.2
section. Not run for release 1.2: power at SS and FF, and a whole sign-off
run of the ECO's top with the bench patch in one run.

6 Release 1.2 in one run: L15 and S6
====================================

A fresh clone of commit cbc4bf8, which holds the bench patch's final
version, ran ``make signoff`` on an empty build folder in 146 min: both
levels, release 1.1's top and the ECO built in 25 min, then ``make
signoff-lane`` (L15, 13 min) and ``make signoff-eco`` (S6, 106 min). The
lane and the ECO's top came out the same as in L14 and S5. Every layout,
timing, power and drop figure of L15 equals L14's, and every one of S6
equals S5's (the frozen check's counts too), so ``runs/signoff.csv`` was
written again with the same values. The verdict lines were:

::

    SIGNOFF PASS cfec_lane: 26 passed; not applicable: lock, frozen, macros,
        antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN cfec_top_replay_control (not signed off): 27 passed; open:
        parasitics, electrical; not applicable: lock, antenna, rebuilt,
        faults, record
    PASS  frozen       7 of 7 items passed, 668 s
    PASS  bench        16 of 16 items passed, 1471 s
    PASS  gatesim      24 of 24 items passed, 2987 s
    PASS  mutants      2 of 2 items passed, 4930 s
    PASS  drc          3 of 3 items passed, 6348 s
    PASS  goals        5 of 5 items passed, 0 s

S6 is the first single run of the ECO's top with the bench patch. Its only
open items are the two 'tool:' rows of the pending list (parasitics at
SS, TT and FF on the 1,400 PHY nets drawn on the lanes' pins, and the port
buffer item of electrical on 1,384 PHY ports). Coverage read 98.6% of
lines and 99.3% of branches, and mutants 96.7% (29 of 30, the survivor
being the inverted clock of an RX FIFO entry's clock gate, as in F1) with
100% of the control mutants. The lock check is not applicable in a clone
without the locked copy beside it. Release 1.2 is therefore SIGNOFF OPEN
on the two 'tool:' items and is not signed off. It is built again from
commit cbc4bf8 alone, with ``make signoff`` in a fresh clone on an empty
build folder.

