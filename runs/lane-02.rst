.. ===========================================================================
.. lane-02.rst : clock trees, routing and views of the lane
.. ===========================================================================

##################################################
L2: clock trees, routing and views of cfec_lane
##################################################

1 Flow
======

The lane was built again from synthesis to GDS in one pass (``make
lane-handoff report-final-lane check-route-lane``), on 8 threads, in about
three minutes. Each stage writes its database, and a stage reruns only when
the one before it changed. The netlist is that of run L1 (16,043 cells),
and the outline, pins and fences are unchanged.

The stages after placement are listed below.

==============  ==========================================================
stage           what is done
==============  ==========================================================
clock tree      trees of core_clk, rx_fclk and tx_clk with a 15 ps skew
                limit and clock wires estimated on M5; constraints read
                again with the built tree; forwarded clock matched; setup
                and hold repaired at both corners (hold margin 10 ps)
global route    M2 to M6, repair on routed estimates
detailed route  forwarded clock checked on extracted wires, then fill
final           final database, DEF, netlist, SPEF and GDS
views           LEF, Liberty at SS, TT and FF (one corner a session),
                netlist, SPEF, GDS and the SDC of both modes
==============  ==========================================================

2 Clock trees
=============

The trees at the slow corner are given below, as the tree builder reported
them on placement estimates.

==========  =====  =======  ==============  ==========  =================
clock       sinks  buffers  insertion (ps)  skew (ps)   largest slew (ps)
==========  =====  =======  ==============  ==========  =================
core_clk    4,916  374      155.0 to 158.7  3.6         33.0
rx_fclk     829    134      137.3 to 139.7  2.4         25.4
tx_clk      99     6        60.5 to 61.4    1.0         23.6
==========  =====  =======  ==============  ==========  =================

core_clk stays within its 250 ps share of insertion, and rx_fclk within its
380 ps. On the routed lane the latencies, derates included, are 131 to 162
ps (core_clk), 119 to 143 ps (rx_fclk) and 66 to 82 ps (tx_clk) at SS.
Sign-off gives a clock latency of 146 ps, 8.3 ps of skew and 23.7 ps of
clock slew. The rx_fclk data paths were matched to the tree by hold repair,
which placed most of the 1,163 hold buffers of the clock tree stage on the
receive inputs (worst hold -54.5 ps before repair).

3 Transmit window
=================

The tree builder took the forwarded clock's inverter for a sink of tx_clk
and placed it under a leaf buffer of the launch tree, so the two branches
shared that buffer. The clock tree hook joins the inverter back to the
tx_clk pin, so that the branches split there, and then adds BUFx2 SLVT
buffers between the inverter and the port buffer until the setup side of
the window passes the hold side. The last buffer is taken out again, and
buffers are moved to slower threshold voltages one step at a time while
the worst slack improves. The launch flops, the cells from them to the
pins and the forwarded branch are then marked dont_touch, because repair
would otherwise pad the hold side and break the balance. After detailed
routing the window is timed on extracted wires and each buffer may step
one threshold voltage either way. In this run no step improved it.

The matching printed the following lines (slack in ps).

::

    Forwarded clock: 0 buffers, slow setup -89.5 slow hold 113.4 fast setup -44.6 fast hold 84.3
    Forwarded clock: 6 buffers, slow setup 1.4 slow hold 10.4 fast setup 6.1 fast hold 27.0
    Forwarded clock: 7 buffers, slow setup 16.5 slow hold -6.6 fast setup 14.5 fast hold 17.5
    Forwarded clock: 6 buffers (BUFx2_ASAP7_75t_L, BUFx2_ASAP7_75t_SL, ... 4 more SL)

The window's worst slack in each stage is given below.

=======================================  ========  =======  ========  =======
stage                                    SS setup  SS hold  FF setup  FF hold
=======================================  ========  =======  ========  =======
placement, ideal clocks (run L1)         -53.4     +98.6
tree built, branches split, no buffer    -89.5     +113.4   -44.6     +84.3
six buffers, placement estimates         +4.9      +6.4     +7.2      +25.7
after repair                             +6.8      +4.4     +8.3      +24.5
global route                             +3.5      +7.6     +6.0      +26.1
routed, extracted                        +4.3      +7.1     +5.9      +26.9
sign-off                                 +4.5      +7.4     +6.1
=======================================  ========  =======  ========  =======

The window is met, but narrowly. Setup and hold slack at SS add up to only
about 11.5 ps, because both branches are about 150 ps long. From early to
late the data spreads from 128 to 155 ps and the forwarded clock from 140
to 161 ps, mostly by the 5% derates, and these spreads take 48 of the 60 ps
that the window leaves after uncertainty. The
launch tree has two levels (root and five leaves, 66 to 82 ps), which is
more than the 100 ps per branch that the specification's derivation
assumes. Replacing the two levels by three buffers on the pin's net gained
about 1 ps on placement estimates and was not kept.

Two-corner sessions of the flow and one-corner sessions gave the same
window on the routed lane (4.13 and 7.27 ps at SS), so the hook's matching
was not biased by the second corner.

4 Routing and area
==================

Global routing left no overflow against the layers' real capacity (9 gcell
edges over the adjusted capacity, all with free tracks, 0.4% of the die
above 100% of what detailed routing can fill). Detailed routing ended
after five iterations with no violation, and sign-off's checker also found
none. The GDS holds the signal vias of every layer.

==================================  ===================================
figure                              value
==================================  ===================================
cell area, routed                   3,589 um2 (3,569 without taps)
utilization, routed                 72.0% of 4,986 um2
growth G from the scan netlist      1.125 (1.12 assumed in run L1)
hold buffers                        1,163 at the tree, 383 at routing
wire                                112,634 um, 174,297 vias
power (sign-off workload)           8.53 mW
static drop                         0.56% (limit 1%)
==================================  ===================================

The routed lane came to the 72% target, so the outline of run L1 stands.

Timing of the routed lane, extracted, one corner a session
(``make report-final-lane``), is given below in ps. No endpoint fails.

==========  ==========  ===========  ===========  ===========
clock       SS setup    SS hold      FF setup     FF hold
==========  ==========  ===========  ===========  ===========
core_clk    +82.8       +31.1        +261.1       +7.3
rx_fclk     +206.9      +34.9        +550.7       +11.3
tx_clk      +269.0      +28.4        +577.8       +10.2
tx_fwd_clk  +4.3        +7.1         +5.9         +26.9
==========  ==========  ===========  ===========  ===========

Scan shift mode has its worst hold at FF on core_clk (+7.3 ps). The four
chains (827, 96, 2,457 and 2,457 flops) still run from port to port on the
routed lane. Repair had put inverter pairs on some links, which the
floorplan check now follows.

5 Sign-off
==========

The whole sign-off run ended SIGNOFF FAIL. Every timing, layout and deck
check passed, with 4.5 ps of setup and 7.4 ps of hold slack at SS. The
failing checks are listed below.

==========  ===================================================================
check       cause
==========  ===================================================================
bench       four runs fail on the RTL (latency, reset_tx seed 5, reset_core
            seed 3, reset_sweep seed 7), and four pending rows no longer fail
coverage    stops at the failing latency run
mutants     stops at the failing reset_core run
gatesim     the failing bench runs, on the synthesized netlist and, for
            reset_core, on the final one
crossings   the configuration lists no crossing (3,864 unlisted)
record      runs/signoff.csv has no row for the lane
==========  ===================================================================

6 Not checked
=============

The lane's views were not yet read by the top. The flow's own gate
(check_flow.py) is not valid after the clock tree, because its timing
report reads the constraints without the built tree and times on
placement estimates. The TX window was checked at SS, TT and FF with the
kit's one set of RC rules only.
