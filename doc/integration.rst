.. ===========================================================================
.. integration.rst : chip integration notes for Cunner-FEC
.. ===========================================================================

#############################
Cunner-FEC integration notes
#############################

Cunner-FEC is delivered as a hard macro, ``cfec_top``, of 981.828 x 137.160
um. It contains eight instances of the hardened lane partition ``cfec_lane``
along its south edge and sixteen 64x256 SRAMs above them, and sits between
the eight wire groups of one die-to-die PHY and the chiplet's network-on-chip
and AHB fabric. Its ports and registers are specified in the Cunner-FEC
interface specification, and its design, budgets and floorplan in the
Cunner-FEC specification. The figures below name the run that gave them;
the runs are recorded in ``runs/``. Release 2.1 is laid out again from
the RTL with two mends of the retry behaviour (lock events in step with
delivery, and naks judged against the flits that the lane has taken), with
release 2.0's pins, outline, clocks, modes and budgets. The lanes' PHY
pins, and so the top's, lie up to 96 nm from release 2.0's along the south
edge (section 2). The figures of sections 6 to 8 and 11 are release 2.1's
(runs L23 and S9, whose layouts the release run L24 and S10 repeats); the
others hold for every release unless a run is named.

=======
1 Views
=======

``make handoff`` builds the views below for both levels from a clean
checkout into ``build/handoff/``, with a manifest of their checksums and the
commit. The lane's views are needed only to rebuild the top.

==================  =====================================================
view                content
==================  =====================================================
GDS                 the top merged with the eight lanes and the SRAMs
LEF                 abstract with pins, obstructions and supply pins
Liberty             timing model at SS, TT and FF, each written in a
                    session of its own from constraints without driving
                    cells
netlist             routed Verilog netlist
SPEF                extracted parasitics at SS, TT and FF
SDC                 constraints of the ``func`` and ``shift`` modes
==================  =====================================================

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same values. The kit ships the 64x256 SRAM as a LEF and a typical
timing view without a layout. In the hand-off GDS its cell holds the pins
and the outline from its LEF, and the foundry's layout must replace it. Its
paths carry a 10% derate, so timing that rests on it is an estimate.

================
2 Pins and edges
================

The PHY pins of group g lie on the south edge under lane g, on the lane's
own pins, because every lane stands on the die edge. The NoC pins of stream
s lie on the north edge over the boundary of groups 4s+1 and 4s+2, and the
AHB, clock and reset pins of the top in the middle of the north edge. Every
pin is on M5. The map below gives the span of the pin centres along their
edge, from the block's origin.

.. include:: pin_map.rst

The top's signals use M1 to M7, and M8 and M9 carry its supply grid only,
so chip-level signals must be routed around the block.

========
3 Clocks
========

The clocks and their relations are listed below. Clocks of different rows
are asynchronous to each other, and every crossing between them is
synchronized inside the block.

=============  ====================================  ========  ===============================
port           source                                period    relation
=============  ====================================  ========  ===============================
core_clk       chiplet PLL                           675.6 ps  asynchronous to all others
hclk           fabric                                1250 ps   asynchronous to all others
rx_fclk[g]     partner die, through RX PHY group g   1000 ps   asynchronous, one clock a group
tx_clk[g]      TX PHY group g                        1000 ps   asynchronous, one clock a group
tx_fwd_clk[g]  output, to TX PHY group g             1000 ps   tx_clk[g] inverted in the lane
=============  ====================================  ========  ===============================

The core clock's insertion inside the block is at most 650 ps to the lanes'
flops, and its skew at most 60 ps within a partition and 120 ps across the
block. The measured figures of the routed top are in section 6. The chip's
clock tree should balance the ``core_clk`` pin against the chip's NoC
registers with that latency in view, because the NoC port budgets count
from the mean clock arrival at the block's registers.

========
4 Resets
========

Each clock has its own active-low reset, synchronized inside the block.
Resets may be asserted at any time and released in any order, but the clock
of each reset must run while it is asserted, because every flop except
those of the reset synchronizers is reset synchronously. Each reset must be
held for at least the length below (Cunner-FEC specification, section 8.2).

=============  =================  =================================
reset          minimum length     released
=============  =================  =================================
core_rst_n     11 core_clk        at any time
               cycles, 7.43 ns
hresetn        6 hclk cycles,     on an hclk edge, as AHB requires
               7.50 ns
rx_rst_n[g]    6 rx_fclk cycles,  at any time
               6.00 ns
tx_rst_n[g]    6 tx_clk cycles,   at any time
               6.00 ns
=============  =================  =================================

At power-up all four resets are asserted with their clocks running, and
released once the longest length has passed. The core resets of both dies
of a link should be asserted together. After a core reset each group holds
off for 256 core cycles (173 ns) and then runs a restart exchange with the
partner before data moves. A core reset of one die alone is recovered by
that exchange, which discards the flits that the partner had not
acknowledged, counts them in G_DROPPED and sets the group's EVENTS.RESTART
bit. Software should read those registers after an unplanned reset of
either die.

``hresetn`` resets only the AHB slave, and register values are kept.
``rx_rst_n[g]`` and ``tx_rst_n[g]`` may be driven by the PHY of group g,
for example while it trains. Either drops only the flits in flight in that
lane, which the link then replays. No port accepts a transfer while the
logic behind it is in reset.

==============================
5 Constraints and port budgets
==============================

The hand-off SDC of each mode is the block's own constraints resolved on
the routed netlist, and the chip's timing should read it with the block's
Liberty or with its netlist and SPEF. The ``func`` mode has ``scan_en`` at
0 and the clocks of section 3. The ``shift`` mode has ``scan_en`` at 1 and
every clock at 10 ns. The port budgets that the chip must meet are listed
below (Cunner-FEC specification, section 13.4).

==================  ==========================  ===========================
ports               budget inside the block     reference
==================  ==========================  ===========================
noc_*               input and output 300 ps     core_clk, mean arrival
ahb_*               input and output 625 ps     hclk, mean arrival
rx_data, rx_grade   valid 400 ps after, held    rx_fclk at its pin
                    80 ps past the next edge
tx_data,            within 50 ps                tx_fwd_clk at its pin
tx_fwd_clk
others              30% of the period
==================  ==========================  ===========================

Two of them need care in the chip's own timing:

* ``noc_rx*_ready`` reaches the block's output registers with no register
  between, so the NoC must drive it from a register and meet the 300 ps
  input delay.
* ``tx_data`` and ``tx_fwd_clk`` leave the block within 50 ps of each other,
  and the PHY captures on the rising edge of ``tx_fwd_clk`` with 350 ps of
  setup and 150 ps of hold. The chip's routing from the pins to the PHY
  must keep them matched, as must the routing of ``rx_data``, ``rx_grade``
  and ``rx_fclk`` from the PHY to the pins.

==================================
6 Capture and launch of each group
==================================

``make skew-reports`` writes a report for each group from the routed top
with the lanes' extracted parasitics under it, at SS and FF. Capture counts
rx_fclk from the top's pin to the 90 flops that take rx_data and rx_grade,
and gives the setup and hold slack of every bit against the PHY window.
Launch gives the arrival of every tx_data bit and of tx_fwd_clk at the pins
and their distance from the forwarded clock's edge against the 50 ps
window. The summary below comes from release 2.1's layout (runs L23 and
S9, ``make skew-reports`` in the clone of commit 5857f5c). Since release
2.0 the capture bank is clocked earlier than in release 1.x (specification
section 10.2), which moves setup margin at the pins to hold: RX setup is
larger and RX hold smaller, and both stay far from 0.

Insertion and skew are those of rx_fclk at the group's capture flops,
against 380 ps and 60 ps. RX setup and hold are the worst slack of the
group's rx_data and rx_grade bits against the PHY window. Spread is that of
the group's tx_data arrivals at the pins, and late and early give the data
after and before the falling edge of tx_fwd_clk, each within 50 ps. TX
setup and hold are the window's slack. All figures are in ps.

=====  ======  =========  ====  ========  =======  ======  ==========  =====  =====  ========  =======  =======
Group  Corner  Insertion  Skew  RX setup  RX hold  Spread  tx_fwd_clk  Late   Early  TX setup  TX hold  Verdict
=====  ======  =========  ====  ========  =======  ======  ==========  =====  =====  ========  =======  =======
0      SS      93.6       4.1   376.2     132.4    4.0     147.2       -10.2  14.2   8.1       4.2      met
0      FF      53.3       4.2   491.1     95.1     4.0     81.5        1.7    2.3    6.4       26.2     met
1      SS      93.6       4.1   376.2     132.4    4.0     147.2       -10.2  14.2   8.1       4.2      met
1      FF      53.3       4.2   491.1     95.1     4.0     81.5        1.7    2.3    6.4       26.2     met
2      SS      93.6       4.1   376.2     132.4    4.0     147.2       -10.2  14.2   8.1       4.2      met
2      FF      53.3       4.2   491.1     95.1     4.0     81.5        1.7    2.3    6.4       26.2     met
3      SS      93.6       4.1   376.2     132.4    4.0     147.2       -10.2  14.2   8.1       4.2      met
3      FF      53.3       4.2   491.1     95.1     4.0     81.5        1.7    2.3    6.4       26.2     met
4      SS      93.6       4.1   376.2     132.4    4.0     147.2       -10.2  14.2   8.1       4.2      met
4      FF      53.3       4.2   491.1     95.1     4.0     81.5        1.7    2.3    6.4       26.2     met
5      SS      93.6       4.1   376.2     132.4    4.0     147.2       -10.2  14.2   8.1       4.2      met
5      FF      53.3       4.2   491.1     95.1     4.0     81.5        1.7    2.3    6.4       26.2     met
6      SS      93.6       4.1   376.2     132.4    4.0     147.2       -10.2  14.2   8.1       4.2      met
6      FF      53.3       4.2   491.1     95.1     4.0     81.5        1.7    2.3    6.4       26.2     met
7      SS      93.6       4.1   376.2     132.4    4.0     147.2       -10.2  14.2   8.1       4.2      met
7      FF      53.3       4.2   491.1     95.1     4.0     81.5        1.7    2.3    6.4       26.2     met
=====  ======  =========  ====  ========  =======  ======  ==========  =====  =====  ========  =======  =======

The groups read alike because each lane is the same hardened block and its
PHY pins are the top's pins, with no wire of the top's between them.

========================
7 Supply, bumps and drop
========================

The block has one supply, VDD and VSS, at 0.70 V typical. Its grid joins
the lanes' M6 straps from M7, and M8 and M9 straps at 10.8 um pitch for
each net carry it over the whole block. The drop analysis assumes the bump
array of the Cunner-FEC specification, section 11.2: VDD and VSS bumps on a
50 um pitch, VDD at (25 + 50i, 25 + 50j) um from the block's origin and VSS
offset by 25 um in both directions, each a 25 um pad that feeds the M9
straps of its net under it. The chip must place bumps at least this dense
over the block, or have the analysis repeated with its real array.

The limit of 3% of the supply is shared as 2% at the top and 1% in each
lane, so that the drops of the levels add to at most 3%. The chip's package
and bumps lie outside it. Each SRAM draws the power given in section 8.

Release 2.1's drop analysis (S9) gave the figures below, at TT with the
sustained workload's power, from the bumps to the lanes' supply pins and
the top's own cells. The lane's own drop comes from its run L23.

=========  ==============  =======================  =========
net        drop            worst point              share
=========  ==============  =======================  =========
VDD, top   7.48 mV, 1.07%  lane 6's supply          2%
VSS, top   10.9 mV, 1.56%  lane 5's supply          2%
VDD, lane  2.95 mV, 0.42%  inside the lane          1%
VSS, lane  3.47 mV, 0.50%  inside the lane          1%
=========  ==============  =======================  =========

The worst sums of both levels are 1.49% on VDD and 2.06% on VSS, against
3% (release 2.0: 1.51% and 1.97%).

=======
8 Power
=======

The power below is the sustained workload's (both directions at full
payload rate, the top bench's ``workload`` run) on the routed top, with the
activity of its final netlist and extracted parasitics. Each lane counts
with its own run's figure, so the figures are estimates.

The table below gives the power at each corner in mW. The top's own cells
come from the top's power check at that corner and the lanes from the
lane's power check at that corner (eight times one lane). The SRAMs' 114.2
mW is made up of two parts, neither of which changes with the corner, since
the SRAM has a typical view only. The SRAM view's own power tables give
66.2 mW at the workload's activity (4.14 mW each: 3.99 internal, 0.02
switching, 0.13 leakage), and sign-off adds the specification's assumed 3
mW for each SRAM on top (48.0 mW). The two overlap, because both stand for
the same arrays, so the block's figure is high by up to the smaller of
them. With the specification's 3 mW alone in place of both, the block
draws 133.1, 152.0 and 182.4 mW at SS, TT and FF (release 2.1).

=======  =======  ===========  ===========  ===========  =====================
corner   supply   top's cells  eight lanes  16 SRAMs     block
=======  =======  ===========  ===========  ===========  =====================
SS       0.63 V   31.1         54.0         114.2        199.3
TT       0.70 V   38.4         65.6         114.2        218.2
FF       0.77 V   49.3         85.2         114.2        248.6
=======  =======  ===========  ===========  ===========  =====================

The figures are release 2.1's (runs L23 and S9): the TT row from the whole
sign-off runs, SS and FF from ``make power-corners`` on the same layout
(``signoff run --only power`` with ``signoff/cfec_top_power_ss.toml``,
``cfec_top_power_ff.toml``, ``cfec_lane_power_ss.toml`` and
``cfec_lane_power_ff.toml``). The top's check counts each lane with its own
run's TT figure (8.20 mW), so its totals at SS and FF (210.9 and 229.0 mW)
are corrected here by the lanes' SS and FF figures (6.75 and 10.64 mW).
Activity comes from a run without cell delays, so glitch power is left out.
The top's leakage, its own cells and the SRAMs' views together, is 2.64
mW at SS and 2.11 mW at FF. Release 2.0 drew 29.7, 36.7 and 47.0 mW in the
top's own cells and 213.8 mW in the block at TT (S7), and its lane 6.45,
7.87 and 10.22 mW. Most of the rise is in the clock trees, whose leaf
buffers are larger in release 2.1's layout.

======
9 Scan
======

The block has 39 scan chains, listed in the Cunner-FEC specification,
section 12. Scan port bits 4g to 4g+3 belong to lane g (rx_fclk, tx_clk and
two core_clk chains), bits 32 to 37 to the top's core_clk logic and bit 38
to its hclk logic. Each chain holds flops of one clock, and the chain ports
connect to the chain ends with no register between. In shift mode
``scan_en`` is 1 and every clock, hclk included, must run at 100 MHz or
slower from the tester. The reset synchronizers are not scanned.

=====================================
10 What chip integration must provide
=====================================

Integration must provide the following:

* The clocks of section 3, running during every reset, and tx_clk of a group
  as long as its TX PHY expects data. Outside their resets, hclk and a
  group's rx_fclk and tx_clk may stop and start again. core_clk must run
  while core_rst_n is released.
* Reset pulses at least as long as section 4 gives, with both dies' core
  resets asserted together.
* NoC and AHB timing within the budgets of section 5, with noc_rx ready
  driven from a register in the NoC.
* Matched routing of tx_data and tx_fwd_clk, and of rx_data, rx_grade and
  rx_fclk, between the block's south edge and the PHY.
* The bump array of section 7, or a repeated drop analysis with the real
  array.
* The foundry's SRAM layout in place of the abstract in the hand-off GDS.
* Tie-offs for AHB ``HBURST`` and ``HPROT`` in the fabric, which are not
  ports of the block, and the scan connections of section 9. The slave
  decodes every beat of a burst as a single transfer from its own address,
  so INCR and wrapping bursts of word transfers work. ``HMASTLOCK`` is not
  used.

=========================
11 What is not signed off
=========================

Release 2.1's ``make signoff`` from a clean checkout gave SIGNOFF PASS for
the lane and, for the top, SIGNOFF OPEN on the items below (runs L24 and
S10), each listed in the project's pending list with its reason. Releases
1.0 to 2.0 left the first two items open as well. The top is not signed off
for these items.

* The 1,400 PHY nets of the top have no wire of the top's to extract,
  because every PHY port is drawn on its lane's own pin. Sign-off's
  parasitics check reads them as unrouted. The routed gate checks instead
  that each such port's shape lies on its lane's pin.
* For the same reason the 1,384 PHY ports have no buffer at the top, which
  sign-off's port buffer check does not accept. Each is buffered or
  registered right inside the lane, which the lane's own sign-off passes.
* The SRAM is the kit's abstract, with a typical timing view, a stated
  power of 3 mW and no layout, so the timing, power and drop that rest on
  it are estimates.
* The own cells of the top draw 38.37 mW at TT against the project's goal
  of 38.3 mW, set at release 2.0 (section 8).

Timed flat, with the eight lanes' netlists under the top, the block meets
setup and hold in both modes at SS and FF (core_clk hold +14.5 ps at SS and
+1.7 ps at FF, runs L23 and S9).
