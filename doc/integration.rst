.. ===========================================================================
.. integration.rst : chip integration notes for Cunner-FEC
.. ===========================================================================

#############################
Cunner-FEC integration notes
#############################

Cunner-FEC is delivered as a hard macro, ``cfec_top``, which contains eight
instances of the hardened lane partition ``cfec_lane`` and sixteen 64x256
SRAMs. It sits between the eight wire groups of one die-to-die PHY and the
chiplet's network-on-chip and AHB fabric. Its ports and registers are
specified in the Cunner-FEC interface specification, and its design, budgets
and floorplan in the Cunner-FEC specification.

=======
1 Views
=======

The repository's Makefile builds the views below for each level from a clean
checkout. The lane's views are needed only to rebuild the top.

==================  =====================================================
view                content
==================  =====================================================
GDS                 merged layout, lane GDS placed inside the top's
LEF                 abstract with pins, obstructions and supply pins
Liberty             timing model at the slow and fast corners, one file a
                    corner
netlist             routed Verilog netlist
SPEF                extracted parasitics at each corner
SDC                 constraints for the ``func`` and ``shift`` modes
==================  =====================================================

The SRAM has a typical timing view only. Its paths carry a 10% derate, and
the timing figures that rest on it are estimates.

================
2 Pins and sides
================

The top's pin sides are listed below. The PHY pins of each lane lie on the
die edge, and the top adds only short matched connections to them.

====================================  ======  ==================================
pins                                  edge    order
====================================  ======  ==================================
rx_*, tx_* of group g                 south   groups 0 to 7 from west to east,
                                              subchannel order within a group,
                                              clock pins in the middle of the
                                              group's span
noc_rx0_*, noc_tx0_*                  north   over groups 0 to 3
noc_rx1_*, noc_tx1_*                  north   over groups 4 to 7
ahb_*, hclk, hresetn, core_clk,       north   middle of the edge
core_rst_n
scan_en, scan_in, scan_out            north   middle of the edge
====================================  ======  ==================================

The top's signal routing uses M1 to M7, and M8 and M9 carry its supply
grid, so chip-level signals must be routed around the block.

=========
3 Clocks
=========

The clocks and the sources that integration connects are listed below.

=============  ===================================  ========  ==========================
port           source                               period    requirement at the port
=============  ===================================  ========  ==========================
core_clk       chiplet PLL                          675.6 ps  jitter within the 3%
                                                              setup uncertainty
rx_fclk[g]     partner die, through RX PHY group g  1000 ps   with its data, as in
                                                              section 4
tx_clk[g]      TX PHY group g                       1000 ps   free running
tx_fwd_clk[g]  output, to TX PHY group g            1000 ps   route matched to tx_data
hclk           fabric                               1250 ps   jitter within the 3%
                                                              setup uncertainty
=============  ===================================  ========  ==========================

The core clock's insertion inside the block is at most 650 ps to the lanes'
flops. The chip's clock tree should balance the ``core_clk`` pin against the
chip's NoC registers with that latency in view, because the NoC port budgets
count from the mean arrival at the block's registers.

==============================
4 Constraints and port budgets
==============================

The constraints are kept by level and mode in ``constraints/``. The ``func``
mode has ``scan_en`` at 0 and the clocks above. The ``shift`` mode has
``scan_en`` at 1 and every clock at 10 ns. The port budgets that the chip
must meet are those of the Cunner-FEC specification, section 13.4. Two of
them need care in the chip's own timing:

* ``noc_rx*_ready`` reaches the block's output registers with no register
  between, so the NoC must drive it from a register and meet the 300 ps
  input delay.
* ``tx_data`` and ``tx_fwd_clk`` leave the block within 50 ps of each other,
  and the PHY captures on the rising edge of ``tx_fwd_clk`` with 350 ps of
  setup and 150 ps of hold. The chip's routing from the pins to the PHY
  must keep them matched.

========
5 Resets
========

Each clock has its own active-low reset. Resets may be asserted at any time
and released in any order, but the clock of each reset must run while it is
asserted, because every flop except those of the reset synchronizers is
reset synchronously. Each reset must be held for at least the length given
in the Cunner-FEC specification, section 8.2.

The core resets of both dies of a link should be asserted together. After
a core reset each group holds off for 256 core cycles (173 ns) and then runs
a restart exchange with the partner before data moves. A core reset of one
die alone is recovered by that exchange, which discards the flits that the
partner had not acknowledged, counts them in G_DROPPED and sets the group's
EVENTS.RESTART bit. Software should read those registers after an unplanned
reset of either die.

``hresetn`` must be released on an hclk edge, as AHB requires. It resets
only the AHB slave, and register values are kept. ``rx_rst_n[g]`` and
``tx_rst_n[g]`` may be driven by the PHY of group g, for example while it
trains. Either drops only the flits in flight in that lane, which the link
then replays.

==================
6 Supply and bumps
==================

The block has one supply, VDD and VSS. Its drop analysis assumes the bump
array of the Cunner-FEC specification, section 11.2, with VDD and VSS bumps
each on a 50 um pitch over the block, feeding its M9 straps. The chip must
supply bumps at least this dense over the block, or have the analysis
repeated with its real array. The limit of 3% of the supply is shared as 2%
in the top and 1% in each lane, so the chip's package and bumps lie outside
it. Each SRAM is assumed to draw 3 mW.

========================
7 AHB signals not ported
========================

``HBURST`` and ``HPROT`` are not ports of the block and must be left
unconnected at the block or tied off in the fabric. The slave decodes every
beat of a burst as a single transfer from its own address, so INCR and
wrapping bursts of word transfers work. ``HMASTLOCK`` is not used either.

======
8 Scan
======

The block has 39 scan chains, listed in the Cunner-FEC specification,
section 12. Scan port bits 4g to 4g+3 belong to lane g (rx_fclk, tx_clk and
two core_clk chains), bits 32 to 37 to the top's core_clk logic and bit 38
to its hclk logic. Each chain holds flops of one clock, and the chain ports
connect to the chain ends with no register between. In shift mode
``scan_en`` is 1 and every clock, hclk included, must run at 100 MHz or
slower from the tester. The chain lengths are recorded with the layout of
each level. The reset synchronizers are not scanned.

====================================
9 What chip integration must provide
====================================

Integration must provide the following:

* The clocks of section 3, running during every reset, and tx_clk of a group
  as long as its TX PHY expects data.
* Reset pulses at least as long as the Cunner-FEC specification, section
  8.2 gives, with both dies' core resets asserted together.
* NoC and AHB timing within the budgets of section 4, with noc_rx ready
  driven from a register in the NoC.
* Matched routing of tx_data and tx_fwd_clk, and of rx_data, rx_grade and
  rx_fclk, between the block's south edge and the PHY.
* The bump array of section 6, or a repeated drop analysis with the real
  array.
* Tie-offs for HBURST and HPROT in the fabric, and the scan connections of
  section 8.
