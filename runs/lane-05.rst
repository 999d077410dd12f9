.. ===========================================================================
.. lane-05.rst : whole sign-off run of the lane, SIGNOFF PASS
.. ===========================================================================

##############################################
L10: whole sign-off run of cfec_lane, passed
##############################################

1 Run
=====

The lane of commit ff4107d (RVT clock tree, scan chains stitched again in
tree order, forwarded clock matched per corner and trimmed by the ECO
stage) was built with ``make final-lane lane-handoff`` on 4 threads and
judged by one whole run, ``signoff run signoff/cfec_lane.toml --record -j
6``. Its figures went into ``runs/signoff.csv``. The verdict line and the
checks follow, without their notes::

    PASS  lock, placement, size, structure, design, equiv, parasitics,
          electrical (13 of 13), slack (36 of 36), corners, lvs, grid,
          routing, power, exceptions, clocks, constrained, sdc,
          bench (16 of 16), coverage, crossings, ir, rtl, gatesim (22 of 22),
          drc, mutants, goals (1 of 1)
    SIGNOFF PASS cfec_lane: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record

2 Figures
=========

The main figures of the run are listed below, in ps at the corner named.

===============================  ==========================================
figure                           value
===============================  ==========================================
synthesized cells                16,015
outline (goal at most 5,340 um2) 115.452 x 46.170 um, 5,330.4 um2
cell area, utilization           3,544.2 um2, 71.5%
setup, func SS / TT / FF         +6.1 / +6.2 / +6.4 (the TX window)
hold, func SS / TT / FF          +5.6 / +16.0 / +9.9
clock latency, skew              192.1, 12.9
IR drop                          0.63% (limit 1%)
DRC, router violations           0, 0
power                            8.45 mW
lines and branches covered       96.4% and 100%
mutants caught                   29 of 30, control 20 of 20
===============================  ==========================================

Against run L3 the window's hold side went from -3.4 to +5.6 ps
(runs/lane-04.rst), hold buffers from 2,243 to 1,024 with the chains in
tree order, and the clock latency from 140.5 to 192.1 ps with the tree in
RVT, within the lane's 250 ps share.

3 Notes of the run
==================

The exceptions check names the two TX multicycle paths as in need of the
project's proof or assertion: the specification (section 10.3) derives the
PHY's capture edge, and the lane bench's PHY capture checker fails when the
data is sampled on the other edge. The surviving mutant (a framer discard
flag, ``cfec_framer.sv`` line 92) is within the bar and still wants a
better test. The deck ran on 36 of the die's 60 windows.

4 Run L11
=========

At the routed top the PHY receive pins missed hold in scan shift by 42.1 ps
(rx_data into lane 0), because the top counts their 30% budget from its
mean arrival at the lane's clock pin, which leaves out the lane's own
insertion. Commit 686b74d makes the lane meet hold on those inputs from the
clock's pin edge, in its shift constraints and in repair, and the lane was
built again and judged by a second whole run (``signoff run --record -j
6``), which gave SIGNOFF PASS with 27 checks passed. Its figures replace
L10's in ``runs/signoff.csv``.

=============================  ===============  ===============
figure                         L10              L11
=============================  ===============  ===============
cell area, utilization         3,544.2, 71.5%   3,583.8, 72.3%
setup, func SS                 +6.1             +6.0
hold, func SS / FF             +5.6 / +9.9      +5.8 / +9.4
hold, shift FF                 +9.9             +9.4
clock latency, skew            192.1, 12.9      192.1, 12.9
IR drop, power                 0.63%, 8.45 mW   0.64%, 8.60 mW
=============================  ===============  ===============
