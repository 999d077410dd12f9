.. ===========================================================================
.. top-06.rst : block skew, the skid inputs' ECO and the release run
.. ===========================================================================

##########################################################
G28 to G31: block skew, the skid inputs' ECO, the M9 grid
##########################################################

1 Block skew
============

Run G27 met timing but left core_clk's skew across the block at 155.8 ps at
SS against the specification's 120 ps. The SRAMs' clock buffers had climbed
the tree while that lowered the hold that repair would add, and put the
earliest SRAM 137 ps before the latest top register. One SRAM whose climb
raised its hold debt stayed on its leaf and was clocked 18 ps after every
register. The fix keeps each SRAM's clock pin between the top registers'
latest arrival at the tree's estimate and 95 ps before it: a buffer climbs
no higher than that floor, and one hung later than the ceiling climbs until
it is under it. The hold that the floor leaves at the SRAMs' data pins goes
to repair.

The synthesized top was also made again on the lane views of run L11
(54,923 cells, was 54,776), since the routed top of 45aaca5 had been
synthesized on older views. G28 to G30 ran at eight threads.

=====  ==========================================  ==========  =========  ==========  =============
run    change                                      flat setup  flat hold  block skew  hold buffers
                                                   SS          FF         SS          (tree / GR)
=====  ==========================================  ==========  =========  ==========  =============
G27    (45aaca5)                                   +6.6        +7.1       155.8       9,317 / 6,198
G28    SRAM clocks in a 95 ps window               -3.7 (25)   +9.1       89.2        11,316 / 6,688
G29    skid gates keep 20 ps of setup              -2.1 (4)    +8.5       93.8        12,161 / 6,373
G30    ECO: 129 spare hold buffers off             +11.4       +8.5       93.8        12,161 / 6,373
G31    M8/M9 grid at 10.8 um; skid clocks within   +9.6        +9.4       94.0        13,850 / 5,952
       22 ps of the mean; ECO by leaf name                                            (128 off)
=====  ==========================================  ==========  =========  ==========  =============

With the SRAMs no longer clocked far ahead of the registers that feed them,
repair adds more hold buffers at their data pins: 19,674 in G31 after the
ECO, against 15,515 in G27. Slack and skew are in ps from the flat top
(``make check-flat-timing``, ``make check-clocks-top``), with the count of
failing ends in brackets.

2 Skid inputs
=============

G28's misses were the NoC transmit inputs into the skid entries of stream
1. Their clock gates had climbed two levels while setup at the tree's
estimate stayed above 0, and routing took about 20 ps from that estimate.
G29 keeps 20 ps and climbs one level, which left four ends of stream 0
short by up to 2.1 ps. The worst path at SS, in single-corner timing of the
routed top:

::

   300.0  849.3  input external delay (mean arrival 549.3)
    18.6  871.3  input140571/Y (BUFx6f_ASAP7_75t_SL)
    27.9  899.9  g_stream[0].u_noc_tx_demux/_1123_/Y (AO32x1_ASAP7_75t_SL)
   202.5 1102.4  hold164127 .. hold179738, seven BUFx2_ASAP7_75t_R
         1099.4  data required time
          -3.0   slack (VIOLATED)

The same path holds by 51.6 ps at FF, in a session with FF alone and in
one with both corners, so five of the seven buffers are spare. They came
from repair before routing, when the mean arrival that the budget counts
from and the gate's clock stood elsewhere. The ECO stage between routing
and the final stage (``flow/cfec_top/eco.tcl``) lists every end under 8 ps
of setup at SS with the hold buffers on its worst path, times hold through
each of them at FF, and takes off the fewest buffers that bring each end
to 8 ps while the hold through them stays above 10 ps. In G30 it took 129
buffers off 129 ends, one each, and routed the joined nets again with no
violation. The remaining ends under 8 ps are the 552 tx_data pins, whose
TX window is met at +5.5 ps by design. G30's global route left 2 gcell
edges over capacity (one on M3, one on M6), which the detailed router
cleared with no violation. G30 is the layout of commit 0857118, which
committed these scripts after the runs.

3 Supply grid
=============

With the specification's bump array as the drop analysis's feed points in
place of the whole M9 straps (25 um pads, three points on each strap under
a pad), the power and drop checks on 45aaca5 gave 2.68% at lane 2's supply
against the top's 2% share (1.18% with the whole straps). The M8 and M9
straps stood at 21.6 um pitch for each net, where the specification's drop
estimate assumes about 10 um. They now stand at 10.8 um, 2.0 um wide (the
kit's widest on M8, was 1.6 um). Signal routing ends at M7, so the change
leaves placement and routing alone. Its drop is judged in the release run
below.

4 Port skew
===========

A sign-off run of the clock, constraint and exception checks alone on
45aaca5 (S2, patience 3) ended within its time-outs after 71 minutes. The constraint,
exception and SDC checks passed, and the clock check failed its port skew:
sign-off holds the clock of every register at a port within 5% of the
period (33.8 ps) of the mean arrival that the port budgets count from, and
the skid entries of stream 0, clocked three levels early, stood 69 ps
before it (904 of 1,383 port registers over at SS). The same run passed
all 24 gate-level runs with the bench that takes no transfer while
core_rst_n is low, and the parasitics and port buffer items of the PHY nets
failed as in S1, under their 'tool:' rows. The grid change of
section 3 moved the placement, after which stream 1's skid gates climbed two
levels again (top registers 494.4 to 568.7 ps at SS around 548.4). G31 keeps
every skid entry's clock no earlier than 22 ps before the top registers'
mean at the tree's estimate. Its top registers then spread from 531.4 to
566.7 ps around 549.0 in the final report, 17.6 ps from the mean at most.

G31's first ECO missed one end of stream 1 by 1.4 ps in flat timing: its
hold buffers carry the module path in their names
(g_stream[1].u_noc_tx_demux/hold178357), which the ECO's match on the name
left out. It now matches the leaf name and took 128 buffers off, after which
every end but the tx_data pins has at least 8 ps of setup at SS.

5 Release run
==============

A fresh clone of commit 9cfb142 ran ``make signoff`` on an empty build
folder at eight threads, which built every stage of both levels from
synthesis and then ran the lane's whole sign-off run (L12) and the top's
(S3). The same checkout then ran ``make handoff skew-reports
check-bump-sources`` and the four power-only runs of the integration notes.
The build took 28 minutes, L12 10 minutes and S3 83 minutes. Four earlier
clones of the day were stopped and started again at a later commit: the
first two before the grid of section 3 was settled, the third when its
clock tree step found the lane's typical Liberty not yet built (the stamps
now make the lane's views first), and the fourth when the new grid's
placement let stream 1's skid clocks climb past the port skew (section 4).

Lane, run L12:

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS cfec_lane: 26 passed; not applicable: lock, frozen, macros,
   antenna, rebuilt, levels, faults, record

Top, run S3:

::

   OPEN  parasitics   0 of 3 items passed
         fail SS: 1400 of 102938 loaded nets have no or partial parasitics
   OPEN  electrical   12 of 13 items passed
         fail port_buffers: 1384 ports meet logic with no buffer or pad between
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN cfec_top (not signed off): 26 passed; open: parasitics,
   electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

The figures of both runs follow.

==============================  ===========================  =============================
figure                          lane (L12)                   top (S3)
==============================  ===========================  =============================
synthesized cells               16,015                       54,899
placed cells, area              19,336, 3,584 um2            95,196, 14,086 um2
setup slack, worst              +6.0 ps                      +8.2 ps
hold slack, worst               +5.8 ps                      +8.9 ps
clock latency, skew             192 ps, 13.0 ps              518 ps, 34.9 ps
port skew                       7.9 ps                       13.6 ps (limit 33.8)
static drop                     0.64%                        1.63% (VSS), 1.12% (VDD)
power at TT                     8.60 mW                      221.9 mW
coverage, lines / branches      96.4% / 100%                 98.6% / 99.3%
mutants, all / control          30 of 30, 20 of 20           29 of 30, 20 of 20
DRC, router violations          0, 0                         0, 0
==============================  ===========================  =============================

The top's mutant that survived inverts the clock of one RX FIFO entry's
clock gate in lane 5. The entry then loads on the falling edge of rx_fclk
from the capture register, which changes only on the rising edge, and the
read side uses it only after the synchronized write pointer passes it, so
no port sees a change. No test covers it.

``make skew-reports`` met all 128 limits (every group alike: rx_fclk
insertion 153.5 ps and capture skew 1.6 ps at SS, TX window setup +5.8 and
hold +5.7 ps at SS). ``make handoff`` wrote its manifest with commit
9cfb142 and no local change. Not run in the release checkout: the test
sequence (``make test``), whose checks of the top's layout were run on the
same layout in the work tree (G31: floorplan, flow and routed gates, final
equivalence, scan shift, flat timing, clocks, TX window and SLVT share all
passed).
