.. ===========================================================================
.. lane-04.rst : transmit window closed at its cause, ECO stage
.. ===========================================================================

##############################################
L4 to L9: the lane's transmit window, hold side
##############################################

1 Cause
=======

Run L3 missed the window's hold side by 3.4 ps at SS (tx_data[44] against
tx_fwd_clk). Two causes were found in the forwarded-clock hook.

The launch flops also drive scan inputs, one of them the far ``scan_out[1]``
buffer (14.9 fF). Repair buffered those loads after the match, which took
up to 11 ps off one flop's clock-to-output, so the window moved by about
15 ps of setup after every match. A BUFx2 RVT now takes each launch flop's
scan load before the match, and the flop's output net is then kept from
repair.

With the clock tree in RVT, as the specification's threshold plan now has
it, both branches grow by about 30 ps and the window's setup and hold
slacks at SS add up to only 2 ps, so no centring leaves 4 ps on each side.
The hook therefore moves the tx_clk tree's 5 to 7 buffers between the pin
and the launch bank to SLVT after the tree is built (section 10.3 of the
specification allows fast-Vt cells on both window paths). The sum is then
about 12 ps.

2 Fix
=====

The hook counts the delay buffers as before, then sizes them (x2, x3, x4)
and chooses their threshold voltage until the worst slack over both
corners stops improving by 0.1 ps. An ECO stage between routing and the
final stage (``tools/lane_eco.mk``, ``flow/cfec_lane/eco.tcl``) times the
routed database one corner a session, for the branch as built and for every
other master of each delay buffer, and makes the best set of up to three
changes in a session of its own. A threshold swap keeps its wires. A
resized buffer is legalized with every other cell locked and its nets are
routed again. Two rounds run, and a last pair of sessions times the result.

3 Runs
======

The window slacks are in ps, one corner loaded in each session.

=====  ==============================================  ============  =========  ============  =========
run    lane                                            SS setup      SS hold    FF setup      FF hold
=====  ==============================================  ============  =========  ============  =========
L3     routed, 7 x BUFx2 SLVT (before)                 13.6          -3.4       11.0          20.7
L4     L3 with the ECO alone, two rounds               7.6           3.7        8.1           24.0
L5     RVT tree, matching as in L3                     3.1           -1.1       10.6          17.6
L6     L5 with a one-round ECO trial                   2.2           0.05       n/a           n/a
L7     scan loads isolated, SLVT launch tree, sizing,  8.7           3.3        5.8           27.5
       routed
L8     L7 with the ECO (one threshold swap)            5.7           6.8        5.0           28.5
L9     build of commit d01375b: routed / after ECO     6.9 / 5.6     4.2 / 5.8  6.9 / 6.2     25.3 / 26.1
=====  ==============================================  ============  =========  ============  =========

L4 to L8 ran in scratch copies. L9 is the lane flow of commit d01375b
(``make final-lane lane-handoff``), whose ECO resized one buffer, moved one
cell and routed two nets again, with no router violation. ``make
check-tx-window-lane`` passes on it, and sign-off's slack check (``signoff
run --only slack,electrical``) gave SS 5.7 / 5.7, TT 5.9 / 19.0 and FF 6.2 /
26.1 ps for the window, electrical 13 of 13, and DRC and routing passed
(``--only drc,routing``).

4 Not checked
=============

No whole sign-off run was made on L9. Its routed utilization is 73.3%,
over the 73% limit of ``make check-route-lane``, because the RVT tree drew
1,921 hold buffers at the clock-tree stage against 1,565 before. The
window at the top's pins, with flat timing, has not been run yet.
