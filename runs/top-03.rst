.. ===========================================================================
.. top-03.rst : first clock trees and global routes of the top
.. ===========================================================================

###################################################
C1 to C6: clock trees and global routes of cfec_top
###################################################

1 Runs
======

The clock tree, timing repair and global route were run on placed tops
through ``make cts-top grt-top`` (``tools/route.mk``), four threads a run.
The lanes entered with the views of the routed lane, whose core_clk tree
adds 138 to 146 ps inside it at the slow corner. C1 started from the placed
top of the time. C2 to C5 started from a placement of the next netlist made
for these runs alone, and C6 from the latest placed top with the latest
lane views. Each run differs from the one
before in the change listed below.

=====  ==================================================================
run    change
=====  ==================================================================
C1     SRAM clock pins on the nearest leaf of the register tree
C2     SRAMs moved onto the M4 track grid (placement of these runs)
C3     SRAM pins hung higher in the tree while they arrived late
C4     a clock buffer of its own at each SRAM, fed one level above its leaf
C5     lanes and SRAMs placed on the track grid, the lane gaps kept free of
       cells, the tree evened out before the SRAMs are hung, the SRAM
       buffers moved up the tree while that brings them closer
C6     latest placed top and lane views, with the settings of C5
=====  ==================================================================

2 Clock tree
============

The arrival times below are late rising arrivals at the slow corner after
timing repair, in ps. Lane registers are the lane's core_clk pin plus the
insertion that its view gives.

=====  =============  ===========  ==============  ============  ===========
run    top registers  lane pins    lane registers  SRAMs         all sinks
=====  =============  ===========  ==============  ============  ===========
C1     452 to 484     301 to 313   443 to 452      478 to 494    51 ps
C2     480 to 517     329 to 340   473 to 484      503 to 537    63 ps
C3     480 to 557     329 to 339   473 to 484      419 to 500    138 ps
C4     480 to 509     329 to 339   473 to 484      421 to 514    93 ps
C5     413 to 435     263 to 267   404 to 410      392 to 410    43 ps
C6     478 to 517     327 to 333   472 to 478      463 to 482    55 ps
=====  =============  ===========  ==============  ============  ===========

The tree builder counted the lanes' inside insertion in every run, so the
lanes' registers fell among the top's. The SRAMs were the trouble. Hung on
the nearest leaf (C1, C2) they were clocked 20 to 30 ps after the
registers, because the leaf drivers stand 13 to 40 um from their clock pins,
and with the SRAM's 50 ps of hold that cost about four hold buffers on each
of their 4,200 inputs. Hanging the pin itself higher in the tree (C3) loaded
the tree with the SRAMs' wire and spread the registers by 77 ps. A buffer of
its own at each SRAM pin (C4) kept the registers at 30 ps, and in C5 the
buffers that still arrived late were moved up the tree while that brought
them nearer to 10 ps before the registers' mean. In C5 the SRAMs are
clocked 19 ps before the registers on average, and most buffers moved two
levels up. ``hclk`` has its own tree of 72 sinks, with arrivals from
103 to 108 ps in C5. ``rx_fclk`` and ``tx_clk`` get no tree at the top,
because each port is drawn on its lane's pin.

The effect on repair is listed below. Setup is on core_clk at the slow
corner and hold on core_clk at the fast corner, in ps, with the clocks
propagated on estimated wires.

=====  ============  ==========================  ============
run    hold buffers  setup WNS, TNS, failing     hold WNS
=====  ============  ==========================  ============
C1     15,809        -114.8, -12,684.9, 279      0.8
C2     16,126        -122.2, -39,511.6, 819      -42.6 (393)
C3     11,165        -131.1, -39,459.1, 886      1.5
C4     10,016        -143.3, -21,641.0, 648      7.4
C5     5,037         -40.3, -1,176.0, 94         3.0
C6     7,045         -17.5, -99.2, 12            10.0
=====  ============  ==========================  ============

C1 and C2 reached the hold repair's limit of 20% of the cells. The setup
misses are the RTL's and the placement's, which are being reworked, and
were not judged here. In C5 every other clock met setup and hold, and the
transmit window of each group held 3.9 ps of setup and 26.6 ps of hold in
the flow's session, which loads both corners at once.

In C6 the registers spread to 40 ps, over the 30 ps aim, and the SRAMs
came 17 ps before their mean. Besides twelve setup misses on core_clk, the
recovery check of the reset synchronizers missed at the slow corner, by
123 ps in the flow's session and by 119.9 ps in a session of its own::

    Startpoint: core_rst_n (input port clocked by core_clk)
    Endpoint: g_group[7].u_reset_sync/rst_n_meta$_DFF_PN0_
       0.0  490.2 ^ input external delay
     ...    826.1   data arrival time
     675.6  675.6   max_delay
            -119.9   slack (VIOLATED)

The reset's wire and twelve buffers to group 7 take 336 ps. The input
delay of 0 counts from the mean core_clk arrival, which the tree moves to
490 ps, while the bound of 675.6 ps ignores clock latency and so counts from
0. The constraint, not the layout, sets this miss.

3 Global route
==============

C1 and C6 stopped before routing::

    [ERROR DRT-0073] No access point for g_group\[0\].u_rx_buf/u_sram/u_macro/wd_in[17]
    (fakeram7_64x256). 7824 pins have none ... 7824 pins of blocks lie on no
    track of their layer (place_macro puts them on tracks), or fixed metal
    shuts them in.

The SRAMs stand at y = 55.890 um, the lane height and the channel, which is
18 nm off the M4 track grid (offset 0.012 um, pitch 0.048 um), and
``place_macro -exact`` keeps them there. At y = 55.920 um every SRAM pin
had access (C2). Seven of the eight lanes have their north pins off the M5
grid in the same way (x offsets of 4 to 24 nm), which a session of its own
reported for 3,535 lane pins. Without ``-exact`` the placer put both lanes
and SRAMs on the grid (C5).

From C2 on the global route did not close. C5 reported::

    [WARNING GRT-9012] 26% of the die asks for more than detailed routing can
    fill, up to 375% near (850.4, 0.0) um.
    [WARNING GRT-1285] 3350 nets must cross the edge of the area from
    (152.8, 0.0) to (856.1, 104.0) um, but at these settings the router
    counts 1641 tracks across it

=====  ======  ======  ======  ======  ======  ======  =================
run    M2      M4      M6      M3      M5      M7      die over capacity
=====  ======  ======  ======  ======  ======  ======  =================
C3     52%     65%     83%     41%     31%     24%     26%
C5     50%     64%     83%     40%     32%     25%     26%
=====  ======  ======  ======  ======  ======  ======  =================

The table gives each layer's use and the share of the die whose demand is
above what detailed routing can fill. The overflow is horizontal and lies over the stream pins and the group
columns beside them, groups 1 to 2 and 5 to 6, from the channel to the
north edge. Over a lane the top has no horizontal layer, because the lane's
abstract closes M1 to M6 and M7 runs north to south. Over an SRAM only M6
is horizontal. Every east-west net therefore crosses in the 9.72 um channel,
the columns between the SRAMs or M6. In C2 and C3 the placer also put 3,332 cells
in the 8 um gaps between the lanes, which only M7 reaches from above, and
those gaps overflowed on M7. Soft blockages over the gaps in C5 left 78
cells there and ended that, but the total stayed at 26%.

Global routes of the C3 tree that accept overflow, with the layer settings
below and nothing else changed, gave the following.

================================================  =================
global route                                      die over capacity
================================================  =================
signals on M2 to M7, 25% of each layer kept back  26%
the same, 10% kept back                           29%
signals on M2 to M8, 25% kept back                11%
================================================  =================

No detailed route, fill, GDS or sign-off run was made, because no global
route closed.

4 Open
======

- The macro placement puts the SRAMs and seven lanes off the track grid.
  Placing them without ``-exact`` mended it in C5, and the PHY pins, which
  copy the lanes' pins after placement, follow.
- The floorplan lacks east-west tracks. With the lane gaps kept free it
  still needs about twice the horizontal capacity across the stream regions:
  spreading the stream pins over their four groups, a wider channel, or
  signals on M8 (which the specification keeps for the supply) are the
  candidates. M8 alone brought the overflow to 11%.
- The lane gaps need blockages in the floorplan.
- The tree builder chose LVT and SLVT clock buffers at both levels, against
  the specification's RVT clock buffers.
- The hand-off views (``make views-top``) were written once from C5's tree
  with estimated parasitics, to check the script. They wait for a routed
  top.
