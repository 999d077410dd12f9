.. ===========================================================================
.. top-04.rst : the top with the north band, to its first routed database
.. ===========================================================================

########################################################
G4 to G9, R10, F11: the reworked top to a routed layout
########################################################

1 Runs
======

The reworked top (RTL of commit 0e434c2, 54,776 synthesized cells, stream
hops and register chain) was placed in the outline with the north band
(b = 26.46 um, commit c63ee1f), its clock tree built and globally routed,
on the lane views of 23:47 (lane with the RVT tree and the window ECO).
Runs G4 to G9 each went from placement or from the tree to global route at
four to eight threads. Each differs from the one before in the change
listed. Overflow is in tracks over capacity, before and after the global
router's repair.

=====  ======================================================  ==========  ========================
run    change                                                  overflow    hold buffers (place,
                                                                           tree, global route)
=====  ======================================================  ==========  ========================
C6     first top (runs/top-03.rst)                             26% of die  n/a
G4     band, macros on tracks, gap blockages, new fences       117 / 63    254, 15,283, 6,584
G5     SRAM clock buffers and the skid buffers' clock gates    54 / 43     335, 13,034, 6,695
       climb the tree while hold at their pins is short
G6     the climb judged by the hold that repair would add,     39 / 36     n/a, 10,557, 5,998
       in and out; the router's crosstalk repair off
G7     each bit's two stream directions side by side at the    136 / 130   282, 10,334, 6,185
       pins (new placement)
G8     G7's tree, M6 kept back 10% instead of 25%              9 / 9       as G7, 6,293
G9     stream pins three M5 tracks apart (stage 75 um wide)    0 / 0       279, 10,778, 5,475
=====  ======================================================  ==========  ========================

In G4 the tree's hold repair met 3,441 failing ends at FF: 1,209 scan shift
inputs, 926 SRAM inputs (worst -28.7 ps), 910 inputs of the skid buffers
behind the NoC transmit pins (worst -60.9 ps, the port's minimum input
delay being 0 at the mean clock arrival), 42 hops between groups and 329
others. The SRAM inputs were cleared at their cause by clocking the SRAMs
earlier: each SRAM's clock buffer climbs the tree while that lowers the
hold that repair must add at its inputs and outputs, which left 15 of the
16 SRAMs with nothing owed, about 82 ps before the registers' mean at SS.
The skid buffers' clock gates climb two levels; further up, their entries
miss hold into their scan neighbours and the inner hops.

The remaining overflow lay in the band over the two streams, where the
transmit data of each stream ran along the north edge from pins at the ends
of the stream's pin run, and where the hold buffers of the skid buffer
outnumbered its own cells two to one (G8: 1,443 buffers against 669 cells
in 20 um). M6 carries no pin at the top, so the router's reserve there was
cut to 10%, and the stream's pins were spread to three tracks, which gave
the stage 75 um instead of 50. G9 routed globally with no overflow.

2 Congestion and the band's demand
==================================

The congestion map of G9 below is drawn by ``scripts/congestion_picture.py``
from the router's guides (demand over the tracks left after straps, closed
blocks and the router's reserve; horizontal layers above, vertical below).
The band is about evenly full along its whole length.

.. image:: ../doc/images/cfec_top_congestion_g9.png

The nets that cross the band at two group boundaries are listed below,
against the 600 of the specification's count.

==========================  =====  =====  =====  =====
boundary                    M2     M4     M6     nets
==========================  =====  =====  =====  =====
groups 0 and 1 (G6)         244    259    159    656
groups 1 and 2 (G6)         287    289    192    757
groups 0 and 1 (G9)         279    280    166    721
groups 1 and 2 (G9)         269    289    202    745
==========================  =====  =====  =====  =====

Hold and repair buffers split many of the counted connections, so the band
ran at its capacity. The specification now sizes it for 750 nets (section
9.3, b = 33.21 um), and the next runs are made with that band.

3 Routed top
============

R10 routed G9 in detail (``make route-top``, 8 threads, 17 s of detailed
routing): the violations by iteration were 5,581, 1,790, 1,075, 339, 196,
63, 2, 1 and 0, with no antenna violation and no wire on M8 or M9. F11 is
the final stage (fill, the report with each corner's parasitics, the GDS
merged with the lanes'; the SRAM enters as an empty cell, since the kit has
no layout of it). Its figures follow.

===============================  ==========================================
figure                           value
===============================  ==========================================
cells (no fill, taps, macros)    84,992, 13,265.9 um2
design area, utilization         81,094 um2, 64%
core_clk, extracted at SS        -6.1 ps setup (1 end), hold +10.4 ps
core_clk at FF                   hold +6.0 ps
hclk                             +315.3 ps setup, +9.1 ps hold
clock arrivals at SS             top registers 518 to 568 ps (skid entries
                                 468 to 500), lane pins 326 to 348, lane
                                 registers 521 to 544, SRAMs 389 to 506
static drop (flow's estimate)    0.94% VDD, 1.17% VSS
===============================  ==========================================

The -6.1 ps is a 14-level OR chain in group 2's register stage that also
carries three hold buffers. A sign-off run of the slack and electrical
checks on F11 (``signoff run --only slack,electrical``) gave::

    PASS  slack        42 of 42 items passed
    FAIL  electrical   12 of 13 items passed
            port_buffers: 1541 ports meet logic with no buffer or pad between

with setup +2.7 ps and hold +3.5 ps. Of the 1,541 ports, 1,400 are the PHY
ports, which the floorplan draws on the lanes' own pins, buffered inside
the lane; the other 141 had no port buffer because the top was placed
without them to keep its fences. The routed gate failed three items: the
1,400 PHY nets counted as unrouted (their port pins lie on the lanes'
pins), core_clk setup -1.4 ps at SS and hold -0.5 ps at FF. The final
netlist was proved equal to the RTL (``make equivalence-final-top``).

4 Not checked
=============

The lane views were written again at 01:16 (the lane's chains stitched in
tree order), and G9's flow on them left one overflow edge near stream 0, so
F11 rests on the earlier lane views. No whole sign-off run was made on F11.
Port buffers on the 141 other ports, tried once, left three overflow edges
in the band of 26.46 um.
