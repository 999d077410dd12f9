.. ===========================================================================
.. lane-01.rst : first synthesis and placement of the lane
.. ===========================================================================

###############################################
L1: first synthesis and placement of cfec_lane
###############################################

1 Synthesis and size
====================

The lane was synthesized at full size with ``CODEC_PAIRS`` = 4, the largest
value the specification accepts, against the slow libraries at 675.6 ps.
The first attempt missed core_clk by 688 ps. Its worst path ran through the
CRC of the receive check, which synthesis had built as a chain of 48 XOR
gates. Rebuilding XOR chains and parity trees as balanced trees in the
synthesis script removed the miss, and the netlist then met the clock.

The synthesized lane holds 16,043 cells (5,843 registers, 2,764 um2). The
plan expected about 38,000. The receive units alone come to about 8,300
cells, against roughly 26,000 planned for receive, because the decoders
need only two syndromes, a 45-entry inverse table for erasure pairs and ten
locator comparisons. ``CODEC_PAIRS`` already stands at its upper bound, so
the count cannot be brought nearer the plan without adding logic that
serves no function, which the specification rules out. The outline is
therefore sized from this netlist, not from the plan's estimate.

2 Floorplan and placement
=========================

The outline holds the scan netlist's area times an assumed routed growth of
1.12 at 72% utilization, as a 5:2 rectangle. The growth factor is an
estimate until a routed run measures it.

========================  =============================
figure                    value
========================  =============================
die                       115.452 x 46.170 um (2.50:1)
core                      113.292 x 44.010 um
utilization at placement  67%
receive region            west 61.3% of the width
scan chains               827, 96, 2,457, 2,457 flops
Vt mix                    2.4% SLVT, 9.8% LVT, 87.8% RVT
========================  =============================

Slack after placement at the slow corner, with ideal clocks, is given
below (``make report-place-lane``).

==========  =========  ===========  ========
clock       setup WNS  setup TNS    hold WNS
==========  =========  ===========  ========
core_clk    +11.0      0            +18.4
rx_fclk     +329.6     0            +55.2
tx_clk      +175.1     0            +23.8
tx_fwd_clk  -53.4      -3,787.9     +98.6
==========  =========  ===========  ========

The worst core_clk path runs from the decoder output register to the first
half of the CRC sum in the receive check (+7.3 ps in the flow's own report).

The TX window misses by 53.4 ps on every ``tx_data`` bit. With ideal clocks
the forwarded clock reaches its pin at time zero, while the data leaves
73.4 ps after its launch edge (45.8 ps clock-to-output of the SLVT launch
flop, an inverter and the port buffer). The forwarded clock needs a matching
delay, which only exists once the clock tree is built, so this miss is
carried as an open item to the clock tree step.

3 Not yet checked
=================

No clock tree, routing, extraction or sign-off timing has been run on this
layout. Hold figures with ideal clocks are indicative only.
