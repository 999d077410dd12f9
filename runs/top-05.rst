.. ===========================================================================
.. top-05.rst : the top on the taller band, and its first whole sign-off run
.. ===========================================================================

#######################################################
G21 to G27 and S1: the routed top and its sign-off run
#######################################################

1 Runs
======

With the band sized for 750 nets (b = 33.21 um, 123 rows) the top was
placed again on the lane views of the lane's tree-order scan chains, with
port buffers on every port but the PHY's, and taken to its final database
at eight threads (commit 45aaca5). The runs are listed below, core_clk
slack in ps.

=====  ============================================  =========  =========  ==============  ========
run    change                                        setup SS   hold FF    hold buffers    overflow
                                                                           (tree / GR)
=====  ============================================  =========  =========  ==============  ========
G21    band 33.21 um, port buffers                   +5.5       -31.3 (6)  9,646 / 6,212   0
G22    no early move that hurts the output stage     +5.5       +10.2      12,646 / 5,974  0
G24    an extra feeder buffer for moved clocks       +5.6       +10.5      8,908 / 6,127   0
G27    moved clock buffers placed beside their new   +5.5       +10.1      9,317 / 6,198   0
       driver (BUFx12f)
=====  ============================================  =========  =========  ==============  ========

G21's hold miss lay on stream 0's output stage: the skid buffer's clock
buffer, moved up three levels, added 15.7 fF to a high tree net and clocked
the output stage 28 ps later at FF, where the port's setup left repair no
room. G22 blocked such moves and cost 3,000 more hold buffers. G24 met
hold but the routed gate missed setup by 1.9 ps on skid inputs that repair
had padded. G27 keeps every move and places the moved buffer beside its
new driver, which ends the extra load.

2 Routed top
============

G27 routed with 0 overflow on every layer and no router or antenna
violation. Its figures follow.

===============================  ==========================================
figure                           value
===============================  ==========================================
outline                          981.828 x 137.160 um, band 33.36 um over
                                 the SRAMs
cells after routing              84,461, 13,212 um2 (no fill, taps, macros)
band crossings                   716 nets at groups 0 and 1 (M2 261, M4
                                 294, M6 167), 772 at groups 1 and 2
clock arrivals at SS             top registers 558.6 to 598.8 ps, lane
                                 registers 565.6 to 578.7, skid entries 510
                                 to 545, SRAMs 449 to 618
noc_rx ready to the output stage 248 ps, setup +30.5 / +43.3 ps
flat timing, core_clk            setup +6.6 ps SS, +171.9 FF; hold +17.2 SS,
                                 +7.1 FF; TNS 0 in both modes
flat timing, hclk                setup +325.1 ps SS; hold +9.9 ps FF
TX window, eight groups          met at SS and FF (64 limits)
block skew, core_clk             155.8 ps at SS against 120 (open)
===============================  ==========================================

The routed gate passes with no failed item, and the final netlist is equal
to the RTL (``make equivalence-final-top``).

3 Whole sign-off run S1
=======================

S1 is ``signoff run signoff/cfec_top.toml --record -j 8`` on G27, with the
lane of run L11 under it. Its check lines follow, without their notes.

::

    PASS  lock, size, design, placement, grid, bench (16 of 16), equiv,
          rtl, slack (42 of 42), corners, coverage, macros (11 of 11),
          lvs, power, ir, routing, mutants, drc (3 of 3), levels, goals
    FAIL  structure    4 of 6 (constant and unread ports not listed)
    FAIL  crossings    1 of 2 (104 crossings not listed)
    FAIL  parasitics   0 of 3 (1,400 PHY nets without wires)
    OPEN  electrical   12 of 13 (port_buffers, listed)
    FAIL  gatesim      0 of 24
    ERROR sdc, exceptions, clocks, constrained: the audit session had not
          finished after 60 minutes
    SIGNOFF FAIL cfec_top: 20 passed

Structure and crossings failed in S1 because the top's sign-off
configuration did not yet list the ports that the interface leaves unused
(bits 255:226 of both streams, HTRANS[0], HWDATA[31:16]) or its crossings
(the register handshake and the resets). Both were listed at once and pass
in a run of those two checks (``--only structure,crossings``). The
parasitics and port buffer items fail on the 1,400 PHY nets, whose ports
are drawn on the lanes' own pins and so have neither a wire nor a buffer at
the top; they stand in ``signoff/pending`` as rows whose reason starts with
'tool:'.

All 24 gate-level runs failed at 1.014 ns on a stray flit at a stream's
output from a random or all-ones start, in the first edges of core reset,
before the synchronized reset reaches the stream's registers. The bench
took it as a transfer; it now takes none while core_rst_n is low, and the
interface specification states that the ports are defined from the third
edge of reset. The audit session of four checks ran beside the test
sequence and did not finish within its 60 minutes. Both are to be judged
again; they stand in ``signoff/pending``. The static drop and DRC passed,
and LVS traced every net of the merged GDS to its pins.

4 Not checked
=============

Gate-level simulation with the corrected bench, and the four audit checks,
have not been run again. The SRAM enters the GDS as an empty cell.
