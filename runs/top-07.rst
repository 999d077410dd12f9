.. ===========================================================================
.. top-07.rst : hold buffers of the top recovered at their cause
.. ===========================================================================

####################################################
H1 to H9, G32: hold buffers recovered at their cause
####################################################

1 Census of release 1.0
=======================

Release 1.0 (commit 9cfb142) left 19,802 hold buffers in the routed top,
a fifth of its 95,196 cells, and 1,406 in the lane. The census below was
made by ``make hold-census`` (``scripts/hold_census.py``) in the release's
checkout. It counts a cell as a hold buffer when its name's leaf starts
with hold and it is a buffer or delay cell, because 80 scan flops of the
retry unit (``holdoff``, ``holding``) start with hold too. The stage that
added a buffer is the first database that holds it, and its class is that
of the endpoints that its chain of hold buffers drives. The slack before
repair is at FF, in the flow's own timing of the tree stage's database
before its repair (placement estimate, built tree) and of the global route
stage's database with its hold buffers taken off. The repair aims at 10 ps
of slack on top of the 10 ps of hold uncertainty, so an end under 10 ps
counts as failing.

The table below gives the top's hold buffers by class and stage.

===========================  =========  ======  ============  ======  ========  =============  ===================
class                        placement  tree    global route  final   area um2  ends under 10  worst / median (ps)
===========================  =========  ======  ============  ======  ========  =============  ===================
SRAM data (wd_in)            133        3,659   3             3,795   302.5     2,047          -26.8 / +1.5
SRAM address (addr_in)       0          25      0             25      1.9       9              -0.8 / +6.8
SRAM control (we_in, ce_in)  4          3       0             7       0.5       2              +6.5 / +7.5
skid entries                 0          3,394   785           4,179   343.8     898            -57.5 / -29.4
scan shift, chains 32 to 37  0          5,632   2,935         8,567   709.0     5,297          -52.4 / see text
scan shift, chain 38         0          2       0             2       0.2       1              -0.8
stream hops                  0          585     343           928     74.3      319            -11.2 / +6.9
retry units                  0          69      1,697         1,766   145.2     71             -7.6 / +8.1
NoC receive arbiters         0          254     99            353     32.1      244            -15.5 / +2.7
noc_rx0_data outputs         0          120     11            131     10.9      0              n/a
other                        0          13      36            49      3.9       46             n/a
total                        137        13,756  5,909         19,802  1,624.3   8,934          -57.5 / +3.5
===========================  =========  ======  ============  ======  ========  =============  ===================

The scan chains' medians before the tree's repair ranged from -0.7 to
+8.0 ps. The ECO took 128 of them off again (127 skid entries). No hold buffer
drives a lane input pin from the top: the worst such end held by 42 ps.
The 137 of the placement stage come from its setup repair. The tree
stage's repair met 1.54 buffers an end, global route's 13.6 buffers an end
(433 ends at FF under 10 ps). The lane's 1,406 buffers (1,132 at the tree,
274 at global route) serve the receive capture (788, worst -91.8 ps, the
rx_data pins against the rx_fclk capture bank), the transmit stage (550,
-18.8 ps), the scan chains (43) and the rest (25).

The worst paths before the tree's repair were these (FF, slack in ps):

::

   skid entry    noc_tx1_data[168] -> g_stream[1].u_noc_tx_demux/spare[168]/D     -57.5
   SRAM data     g_group[0].u_retry/in_head[174] -> u_rx_buf/u_sram/u_macro/wd_in[174]
                                                          (SRAM hold 55.0)       -26.8
   scan 32       scan_in[32] -> g_group[0].u_rx_hop/head[45]/SI                  -52.4
   scan 36       scan_in[36] -> g_group[5].u_tx_hop/head[141]/SI                 -42.2
   stream hop    g_group[1].u_rx_buf/flit_payload[38] -> u_rx_hop/spare[38]/D    -11.2
   retry unit    u_replay_buf/read_payload[222] -> u_retry/txf_flit[222]/D        -7.6

2 Margins and their cost
========================

The tree and global route stages of both levels repaired hold to 10 ps of
margin on top of the 10 ps uncertainty, and the ECO keeps 10 ps through
any hold buffer that it takes off. The table below gives the routed and
extracted hold slack at FF less each stage's estimate, over the ends under
40 ps in the estimate, on release 1.0.

==========================  =======  ======  ========  ========
estimate                    ends     mean    1st pct   5th pct
==========================  =======  ======  ========  ========
top, tree stage             34,679   +4.1    -6.1      -2.9
top, global route           32,404   +0.2    -5.9      -3.1
lane, tree stage            9,301    +0.5    -2.9      -1.7
lane, global route          9,150    +0.1    -2.8      -1.5
==========================  =======  ======  ========  ========

On the top, 99% of the ends lose under 6 ps from global route's estimate
to the routed result, and the 10 ps margin cost at least 4,757 buffers at
the tree (those serving only ends between 0 and 10 ps) and 548 at global
route. Global route's count was not the margin's alone: its repair went on
padding ends that already met the margin, so that 5,330 of its 5,909
buffers serve ends that stood between 10 and 30 ps before it. A repair of
the same database at FF alone, with the same margin, found 433 ends and
inserted 6,499 buffers. The 433 ends had stood 9.0 to 31.3 ps (median
11.5) at the tree's estimate after its repair, and lost 3.9 ps on average
to global route's estimate, 1.3 ps of it in clock arrival.

3 Runs
======

Runs H1 to H9 each repeated the top's clock tree, global route, routing,
ECO and final stages from release 1.0's placement at four threads, with
one change over the run before. Hold is the worst routed hold slack at FF
and setup the worst at SS after the ECO, both in single-corner timing of
the routed top with the router's extraction. Cells are the routed top's
cells without fill and taps.

=====  =============================================  =======  ======  =================  ============
run    change                                         hold     cells   hold / setup (ps)  note
                                                      buffers
=====  =============================================  =======  ======  =================  ============
G31    release 1.0                                    19,802   95,220  +8.9 / +8.2        sign-off
H1     HB1 to HB4 delay cells freed at the tree       15,176   90,294  not timed          (a)
H2     H1, margins 0 and 0                            11,923   87,587  not timed          (a)
H3     H2, repair pads no end that meets the margin   3,431    79,134  -7.5 / not timed
H4     H3, scan chains stitched again in tree order   n/a      n/a     n/a                (b)
H5     H4, margins 0 and 5                            2,320    77,333  -0.9 / -7.6        (c)
H6     H4, margins 5 and 10                           2,995    77,784  +3.1 / -5.4        (c)
H7     H4, margins 0 and 10, ECO passes over a        3,000    78,037  +5.7 / -3.5        (d)
       buffer that does not fit
H8     H7, margins 0 and 8                            2,667    77,701  +3.6 / +8.3        adopted
H9     H8, SRAM clocks in a 110 ps window             2,418    76,898  not timed / -5.5   (e)
G32    H8 at eight threads in the work tree           2,667    77,701  +3.6 / +8.3
=====  =============================================  =======  ======  =================  ============

(a) The global route stage reads the platform's don't-use list again just
before its repair, so there the delay cells stayed barred. Its hook now
frees them at the repair call. (b) The ECO stopped on a Tcl return
outside a procedure when it had nothing to take off. (c) The ECO could
take no buffer off the skid inputs of stream 1, because the first buffer
of each chain had more FF delay than the chain's hold slack left, while a
smaller one further on would have fitted. (d) One skid input missed setup
by 3.5 ps with too little hold slack left on its chain. (e) Not adopted:
249 fewer buffers, but the ECO left a skid input 5.5 ps short of setup and
the two-corner final report read -7.8 ps of hold.

G32 is the work tree's layout of commit 4175388, run at eight threads with
the same result as H8. Its own checks passed: flat timing (256 limits;
core_clk setup +9.6 ps at SS, hold +2.2 ps at FF), clocks (82 limits;
block skew 96.4 ps against 120, top registers 37.6 ps) and the TX window
(64 limits).

4 Causes and fixes
==================

Margins. The tree stage now keeps no margin, because global route repairs
what its estimate misses, and global route keeps 8 ps, the 5.9 ps of the
table in section 2 with 2 ps to spare. The repair is told to leave every
end that meets its margin alone. On G32 the routed result lost at most
4.8 ps from global route's estimate at the 1st percentile. The ECO keeps
its 10 ps, which costs nothing here: it only limits what the ECO takes off
paths that miss setup, and G32's ECO took 26 buffers off 26 such ends.

Delay cells. HB1 to HB4 (RVT) give 13 to 36 ps at FF against 15 ps for a
BUFx2 at 1.4 times its area at most, so one cell does the work of two or
three. Of G32's 2,667 hold buffers, 2,464 are delay cells. Their SS delay
is 1.91 to 1.98 times their FF delay against 1.89 for a BUFx2, which
costs the skid inputs a few ps of setup that the ECO gives back.

Scan chains. Stitched again in the order of a walk down the built tree,
as the lane's are, the top's shift paths need 47 buffers (8,569 in
release 1.0). Before the tree's repair only 33 scan inputs stood under 10
ps, the worst of them behind the chains' scan_in ports. No lock-up latch
was added, because the 47 buffers are all that the shift paths still
need.

SRAMs. The SRAM's 55 ps hold against its launch registers keeps 2,009
data pins under 10 ps before repair (worst -26.7 ps), which now take 722
buffers (3,795). The SRAM clocks stay in the 95 ps window below the
latest top register, because H9's 110 ps window saved 249 buffers but
left skid setup and hold short, and block skew at 96.4 ps leaves 23.6 ps
of the specification's 120 ps.

Skid entries. The NoC inputs' minimum delay of 0 at the mean arrival
leaves 898 skid data pins under 10 ps (worst -57.5 ps) with their clocks
held within 22 ps of the mean by the port skew limit. They take 1,728 of
G32's 2,667 buffers and remain the largest class. The budget stays, and
moving their clocks further needs the port skew margin that sign-off
leaves (33.8 ps, S3 read 13.6 ps).

Global route. Its repair found 696 ends between 0 and 10 ps and added
599 buffers in G32 (5,952 in release 1.0), because it no longer pads ends
above its margin.

The lane is not rebuilt in release 1.1. Its census gives the same
pattern: 272 of the 274 buffers of its global route stage serve ends that
met the margin, and 3 ps covers 99% of its estimate error. Its layout is
kept as release 1.0 signed it off.

5 Placement gate
================

The top's placement gate (``make check-flow-top``) read
flow_top_func_setup_core_clk at -1,241.1 ps on release 1.0's placement,
while the router's estimate of the same placement gave +47.1 ps. Both
timed the same 15-stage worst path of the top within 0.1 ps a stage. The
difference was at the lanes' core_clk pins: with ideal clocks, the gate's
timer read the lane view's clock tree path at the slew that the unbuffered
core_clk net drives into the pin (7.9 to 10.4 ns, past the table's 316 ps)
and took 1,545 ps of inside insertion, where the router took 159.4 ps at
the ideal slew.

::

   gate, before                                 router
   655.30 ^ g_group[6].u_lane/core_clk         -159.41  clock network delay
  -1545.06   macro clock tree delay               -20.30  clock uncertainty
  -1241.05   slack (VIOLATED)                     144.68  slack (MET)

The gate now gives the clock pins of blocks the clocks' ideal transition
at placement, as the timer already does at register clock pins. It reads
+47.3 ps on the same placement, and its pending row is gone. The
forwarded clocks' rows stay pending at -55.4 ps (router -64.9 ps), since
that clock is matched at the tree step. The lane's gate has no blocks and
is unchanged.

6 Release 1.1
=============

A fresh clone of commit cc20dc5 ran ``make signoff`` on an empty build
folder at eight threads (lane run L13, top run S4), then ``make handoff
skew-reports`` in the same checkout. The whole ``make signoff`` took 131
minutes: about 20 for the build, 12 for L13 and 99 for S4. The top's layout came out as G32's: 2,667 hold
buffers, 77,701 cells with fill and taps left out. The census of S4's
layout (``make hold-census`` with the census script of commit 1cb64fa,
which counts delay cells too) gave the same 2,667.

Lane, run L13: the layout of release 1.0, again from its committed files.

::

   PASS  slack        36 of 36 items passed
   SIGNOFF PASS cfec_lane: 26 passed; not applicable: lock, frozen, macros,
   antenna, rebuilt, levels, faults, record

Top, run S4:

::

   OPEN  parasitics   0 of 3 items passed
   OPEN  electrical   12 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN cfec_top (not signed off): 26 passed; open: parasitics,
   electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

The two open items are release 1.0's 'tool:' rows. The table below gives
both releases' figures from their sign-off runs, with the hold buffers of
the census.

===============================  ============  ============  ============  ============
figure                           lane, L12     lane, L13     top, S3       top, S4
===============================  ============  ============  ============  ============
hold buffers                     1,406         1,406         19,802        2,667
hold buffer area (um2)           129.9         129.9         1,624.3       208.7
placed cells                     19,336        19,336        95,196        77,677
cell area (um2)                  3,583.8       3,583.8       14,086.2      12,630.2
own cells' power at TT (mW)      8.60          8.60          38.89         37.77
setup WNS, TNS (ps)              +6.0, 0       +6.0, 0       +8.2, 0       +8.2, 0
hold WNS (ps)                    +5.8          +5.8          +8.9          +0.5
clock skew, port skew (ps)       13.0, 7.9     13.0, 7.9     34.9, 13.6    39.5, 15.1
static drop                      0.64%         0.64%         1.63%         1.63%
wire length (m)                                              1.173         1.185
===============================  ============  ============  ============  ============

The top's own cells draw 1.12 mW less at TT, the block 220.8 mW (221.9).
Power-only runs at SS and FF in the same checkout
(``signoff/cfec_top_power_ss.toml`` and ``cfec_top_power_ff.toml``) gave
the top's cells 30.7 and 48.5 mW (31.4 and 49.9 in release 1.0).
Hold at FF fell to +0.5 ps at sign-off, where the router's own extraction
gave +3.6 ps for the same layout, since repair no longer keeps slack
beyond the global route's 8 ps margin. Setup is unchanged at every corner
and mode (func SS +10.3, TT +8.9, FF +8.2 ps). The skew reports of the
release checkout are equal to release 1.0's in every figure, because the
lanes and the forwarded clocks did not change. The hand-off manifest names
commit cc20dc5 with a local change, which is ``runs/signoff.csv`` as the
sign-off runs recorded it.

Not run in the release checkout: the test sequence. Its checks of the top's
layout ran on G32 in the work tree (placement and routed gates, final
equivalence, SLVT share, scan shift, flat timing, clocks and TX window, all
passed).
