.. ===========================================================================
.. top-10.rst : release 2.1, two retry defects, hold ECO, release runs
.. ===========================================================================

###################################################
W1, W2, B2, L23, S9, L24, S10: release 2.1
###################################################

1 Change
========

Release 2.1 mends two defects of release 2.0's RTL, both found in
simulation, and a fault of two flow sessions, and lays out both levels
again. Data was never wrong or lost in either defect, but a real loss of
flits was left to the partner's replay timer (346 ns at its reset value),
or stalled the group with the timer off.

2 Delivery after a lock loss
============================

``cfec_lane`` drove ``evt_locked`` straight from the framer's lock flop,
while a judged flit still passes two stages (the check's output register
and the north register) on its way to ``rxf_valid``. When a receive reset
cleared the RX FIFO while a flit's status was in the check's second stage,
``evt_locked`` fell one edge before that flit was delivered. The top's
retry unit set nak_pending on the lock loss and cleared it again on that
flit, which was the expected one, so no nak left the die and the partner's
lost flits came back only on its timer. The same order held on every slip
while locked, where the bad flit arrived one edge after the lock fell.

The framer's lock and slip now pass two registers of their own (commit
90a2faa), so ``evt_locked`` in any cycle is the lock under which the flit
delivered in that cycle was judged. The lane's testbench asserts at every
core_clk edge that ``rxf_valid`` is never 1 while ``evt_locked`` is 0, and
its run reset_rx_phases sweeps 44 rx resets over the flit period in 0.09 ns
steps. On 62de369 (release 2.0's RTL) the assertion fired 13 times in that
run, 14 times in framing and 3 times in reset_sweep. The top's run
reset_rx_nak (40 rx resets, the partner's timer off) found no nak within
100 ns of the first reset on 62de369. All pass on the mended RTL.

3 A standing nak judged against flits not yet taken
===================================================

``cfec_retry`` decided whether a nak finds something to replay from
send_ptr, which counts a flit from the issue of its read, three cycles
before its push, while a flush can discard the flit until the lane takes
it. A standing nak (one of the die's idle flits damaged on the line, so
that every partner flit carried nak with ack 2) met flit 3 between its
read and its take, replayed it, and was recorded as the last nak. The flush
discarded flit 3's first pass, so the replay's was its only one, and when
that was corrupted the group ignored every repeated nak.

Each group now counts the flits of its run (read in order since send_ptr
last jumped) that the lane has taken, from takes registered before the
decision, and a nak replays only when the flit at ack + 1 is among them
(commit 1105d82, specification section 6.3). The top's run standing_nak
plays the sequence on all eight groups with REPLAY_TIMEOUT 512 and 0. On
62de369 flit 3 was not back within 100 ns of its loss at either value (348.5
ns at 512, never at 0). On the mended RTL it is back within 8.5 ns, since a
nak that arrives after the take replays the flit once more, and a plain
loss in the same setup within 40.4 ns.

The retry pipeline model keeps the count and the run's marks as the RTL
does, with the old rule behind a flag, and checks at each nak decision
that a recorded nak replay starts at a taken flit. ``make model`` on this
tree: 16 checks as expected, the pipeline 3,499,281 states in 220 s on 4
threads, and the old rule stopping after 2,209 states on a standing nak
that replays flit 0 while its read is in the request register.

4 Constraints on the wires
==========================

The port budgets count from the register whose clock arrives nearest the
mean, which the constraints pick as they are read. The routed gate's
session and the top's hold ECO read them before the extracted wires, and
so timed those budgets from another register than sign-off. Both now read
the wires, the constraints and the wires again, as the top's final report
did, and so do the lane's forwarded-clock ECO and five analysis sessions
(commit 399a6d0).

5 Layout
========

W1, the work tree's first flow on the mended RTL, met setup everywhere but
left core_clk hold -7.4 ps at FF on 12 ends of group 4's receive hop
(+4.4 ps at global route, after its repair with a 9 ps margin). The hop's
registers were clocked up to 55 ps after the rx_buf and group-register
flops that feed them, and detailed routing moved those arrivals by up to 12
ps:

::

    g_group[4].u_rx_hop/spare[99]$_DFF_P_/SI   344.8  337.4   -7.4 (VIOLATED)
    g_group[4].u_rx_hop/spare[133]$_DFF_P_/D   345.2  341.3   -4.0 (VIOLATED)
    ...
    g_group[4].u_rx_hop/spare[9]$_DFF_P_/D     346.1  346.0   -0.1 (VIOLATED)

A new step of the top's ECO (commit df7b977, ``5_5_hold.odb``) times the
routed top at FF on its extracted wires and puts a BUFx2 beside the
register of each end under 3 ps, a round at a time, then legalizes only
the new buffers and routes their nets again. In W2 it added 50 buffers in
two rounds (49 ends), and the final report read core_clk setup +5.1 ps at
SS and hold +3.0 ps at FF.

6 Release runs
==============

A fresh clone of 5857f5c ran ``make signoff`` on an empty build folder in
82 min (L23 and S9). Its layouts equal W2's byte for byte.

=====  =========  =======  ====================================================
run    level      commit   verdict
=====  =========  =======  ====================================================
L23    cfec_lane  5857f5c  SIGNOFF PASS: 26 passed, 8 not applicable
S9     cfec_top   5857f5c  SIGNOFF FAIL: 25 passed; goals failed on the own
                           power (38.374 mW, at most 38.3); parasitics and
                           electrical open on their 'tool:' rows
=====  =========  =======  ====================================================

The project's checks passed 22 and failed 3: check-utilization-lane
(71.24%) and check-flat-timing now pass while ``signoff/pending`` still
listed them, and the pin map was out of date, since the lane's PHY pins
moved by 48 to 96 nm. The map was generated again (commit d675be3) and the
two rows removed.

B2 rebuilt release 2.0 from a6e7f3e in a work tree and ran sign-off's
power check on both levels, which gave release 2.0's 7.872 and 150.86 mW
(the top's figure without the lanes' power, as in every such partial run),
and compared them instance by instance with S9:

==========================  ============  ============  ========
own cells at TT             release 2.0   release 2.1   change
==========================  ============  ============  ========
top clock buffers           10.506 mW     11.964 mW     +1.458
top retry flops             7.055 mW      7.264 mW      +0.208
top retry logic             0.718 mW      0.847 mW      +0.129
top hold buffers            0.505 mW      0.475 mW      -0.030
lane clock buffers          1.656 mW      1.966 mW      +0.311
==========================  ============  ============  ========

The top's tree builder chose larger leaf buffers on the new placement
(BUFx12f to BUFx24 at 838 of 1,148 leaves, against 409 of 1,247), and the
lane's tree grew by 58 buffers. The top's own power goal of 38.3 mW, release
2.0's target, is therefore missed by 0.074 mW and stands in
``signoff/pending``. A fresh clone of acf62a7, which adds only that row,
the removals and documents, ran ``make signoff`` again (L24 and S10,
section 7).

7 Release run of acf62a7
========================

A fresh clone of acf62a7 ran ``make signoff`` on an empty build folder in
92 min, with CI's ``.ci/run`` on a second fresh clone beside it. Its routed
DEFs equal L23's and S9's (checksums ff68b1f0... for the top and 939dbc7c...
for the lane), and so do all its sign-off figures. ``runs/signoff.csv`` is
this run's record.

=====  =========  =======  ====================================================
run    level      commit   verdict
=====  =========  =======  ====================================================
L24    cfec_lane  acf62a7  SIGNOFF PASS: 26 passed, 8 not applicable
S10    cfec_top   acf62a7  SIGNOFF OPEN: 25 passed; parasitics and electrical
                           open on their 'tool:' rows, goals open on the own
                           power; 6 not applicable
=====  =========  =======  ====================================================

The project's checks passed 25 of 25, none open or failed. CI passed 27 of
27 steps in 2,350 s. In the top's bench 16 of 16 items passed, gate level
24 of 24, coverage 98.7% of lines and 99.4% of branches, mutants 29 of 30
(the clock gate's survivor of release 1.2) and 20 of 20 in control; in the
lane's, 17 of 17, gate level 24 of 24, coverage 96.5% and 100%, mutants 30
of 30 and 20 of 20.

The top's sign-off reads setup +3.95 ps at SS (noc_tx0_data[177] into a
skid buffer's head entry) and hold +2.95 ps at FF (group 4's rx_buf into
its receive hop, where the hold ECO put its buffers):

::

    setup/func/SS   0.003949 ns, noc_tx0_data[177] to g_stream[0].u_noc_tx_demux/head[177]$_DFF_P_/D
    hold/func/FF    0.002954 ns, g_group[4].u_rx_buf/flit_payload[127]$_DFF_P_/QN
                                 to g_group[4].u_rx_hop/spare[127]$_DFF_P_/D
    own_power_mw    fail  38.374 (at most 38.3)

What was not run: the flow-against-sign-off comparison (``make
extraction-compare``) and the hold census (``make hold-census``) on this
layout. The hold buffer count (3,679) was taken from the routed database by
the census's naming rule.
