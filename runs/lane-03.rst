.. ===========================================================================
.. lane-03.rst : first whole sign-off run of the routed lane
.. ===========================================================================

########################################
L3: whole sign-off run of cfec_lane
########################################

1 Run
=====

The lane of commit 6ab2fe6, whose staging pin register now resets its
valid and flush flags, was built from synthesis to its hand-off views on 8
threads in a clean checkout (``make final-lane lane-handoff``) and judged
by one whole run, ``signoff run signoff/cfec_lane.toml --record``. A run
on 6 threads gave the same layout and the same figures. The figures went
into ``runs/signoff.csv``.

The verdict was SIGNOFF FAIL, with 24 checks passed and one failed. The
lines of the run are given below, without its notes.

::

    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  crossings    9 of 9 items passed
    PASS  routing      6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  slack        35 of 36 items passed
            fail output_hold/func/SS: -0.003385 ns (at least 0), u_tx_launch/tx_data[44]$_DFF_P_/QN to tx_data[44]; 69 of 333 endpoints miss, by 0.05745 ns in all
    PASS  corners      11 of 11 items passed
    PASS  equiv        5 of 5 items passed
    PASS  bench        16 of 16 items passed
    PASS  rtl          6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        5 of 5 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       22 of 22 items passed
    PASS  sdc          22 of 22 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed

The main figures of the run follow.

===========================  =================================
figure                       value
===========================  =================================
synthesized cells            16,015
placed cells                 19,471 (taps, fill and repair)
cell area                    3,548.6 um2
core and die                 4,986.0 and 5,330.4 um2
utilization                  71.6%
worst setup, SS              +11.1 ps
worst hold                   -3.4 ps (TX window at SS)
clock latency, skew          140.5 ps, 12.6 ps
IR drop                      0.58% (limit 1%)
DRC and router violations    0 and 0
power                        8.12 mW
lines and branches covered   96.4% and 100%
mutants caught               29 of 30, control 20 of 20
===========================  =================================

2 The TX window
===============

The earlier routed lane (L2) met the window by +4.5 ps of setup and +7.4
ps of hold. The reset added to the staging register changed the placement,
and the clock tree hook then chose seven delay buffers on the forwarded
branch, whose window on placement estimates was -1.6 ps setup and -1.1 ps
hold at SS. On the routed lane it is +13.6 ps and -3.4 ps, so the
forwarded clock ends up about 8 ps late against the data. The hook's last
step after routing may only move a buffer to a slower threshold voltage,
and all seven are already SLVT, so it could not pull the clock in.

Each buffer is worth about 15 ps, more than the 10 ps that the window
leaves after the derates' spread, so the count alone cannot centre it. The
next run should let the hook size the buffers as well as count them, and
add an ECO stage after routing that sizes one buffer of the forwarded
branch and reroutes its nets, judged on extracted wires. The project's own
check (``make check-tx-window-lane``) and the routed flow gate give the
same -3.4 ps.

3 Not checked
=============

The lock check had nothing to compare in the clean checkout. The
exceptions check names the two TX multicycle paths as in need of the
project's proof or assertion, which they do not have yet. The lane's views
have not yet been read by a routed top.
