.. ===========================================================================
.. top-02.rst : top timing closure at placement
.. ===========================================================================

#############################################
T4 to T13: cfec_top placed at 1.48 GHz
#############################################

1 Starting point
================

Run T4 placed the top with a registered receive-buffer write grant, the
timer's running condition from a flop and a register read split into a group
select and a word select. It missed core_clk by 505.0 ps on 1,398 endpoints,
and hclk by 146.5 ps. The hclk miss was a constraint that matched nothing,
because the register read data had been renamed.

.. code-block:: text

   [WARNING STA-0349] instance 'u_regs/read_data*' not found.
   -505.0  u_core_reset_sync/rst_n_out -> g_stream[*].u_noc_rx_arb/valid_sample[*]
   -495.2  g_group[*].u_retry/ack_ptr[*] -> g_group[*].u_retry/max_sent[*]
   -338.2  g_group[*].u_rx_buf/u_sram/u_macro/rd_out[*] -> g_group[*].u_rx_buf/flit_payload[*]
   -331.4  g_group[*].u_replay_buf/write_pending -> g_group[*].u_replay_buf/write_pending

The failing paths fell into two kinds. The retry decision of a group ran
through about twenty gates (ack_ptr to max_sent took 660 ps of logic with
every cell local). Everything else failed on wire, because the placer spread
each group's logic over 240 um and pulled the register block and both
streams across the die. A buffered wire costs about 1.7 ps/um at this stage,
so the 430 um from the middle of the die to group 0 or 7 is more than a
cycle on its own.

2 Changes
=========

The changes below were made in this order and each was judged at placement.

=========================  ==================================================
unit                       change
=========================  ==================================================
constraints                the read-data crossing names ``u_regs/read_word``
cfec_retry                 the header is compared with ack_ptr, last_nak and
                           expected while it crosses from the lane, and the
                           distances of send_ptr, max_sent and fill_ptr from
                           ack_ptr are registers, so the decision compares
                           flops and selects among precomputed next values
cfec_rx_buf                the arbiter's take is registered beside the SRAM
cfec_noc_rx_arb            a copy register of each group's flit and valid
                           flag at the arbiter, and the takes of three cycles
                           gathered in one mask flop
cfec_noc_tx_demux          each group's busy flag is sampled, a load of the
                           last cycle counts as busy, and the skid entries
                           load whenever they are free, so that noc_tx valid
                           steers only the valid flags
cfec_regs                  status copies, the group select in the settle
                           cycle and each counter's clear decoded one cycle
                           ahead
cfec_top                   each stream registers the synchronized reset,
                           each group synchronizes core_rst_n itself,
                           status, events and control registers pass through
                           copy registers in the gaps between the lanes
floorplan                  fences for each group, stream, the register block,
                           the reset synchronizers and the copy registers,
                           released after global placement, and the NoC pins
                           of a stream over its middle two lanes
placement settings         no port buffers and no repair inside global
                           placement, setup repair after the design repair
=========================  ==================================================

The retry turnaround is unchanged, because the header compares use the
cycle in which the flit crosses from the lane: a nak in the lane's output
register at edge 0 reaches the lane's pin register at edge 6 and the
staging slot at edge 7. The compares hold because only a received flit
changes ack_ptr, last_nak and expected, and the lane delivers at most one
flit in four core cycles. Core-register reads keep their three core cycles
from detection to read data.

A group reset taken through its stream's reset register, one cycle later
than before, failed the restart run of the testbench. The group then
accepted one more flit after the lane had stopped, and the bench saw 62
flits skipped. Each group therefore synchronizes core_rst_n itself and
leaves reset at the same edge as before.

3 Runs
======

Slack is in ps at the slow corner with ideal clocks (``make
report-place-top``). T5 to T11 used a copy of the lane views that T4 had
used, while the lane was rebuilt. T12 placed the netlist of T11 with the
views of the routed lane, and T13 synthesized and placed with them.

=====  ============================================  ==========  ===========  =========  ========
run    change                                        core_clk    TNS          endpoints  hclk
=====  ============================================  ==========  ===========  =========  ========
T4     starting point                                -505.0      -133,728.8   1,398      -146.5
T5     RTL above, group fences open to other cells   -805.8      -329,872.0   2,198      +327.6
T6     closed fences for groups, streams, registers  -12,838.8   -20,939,619  8,000      -5,021.9
T7     no port buffers, no repair in the placer      -875.6      -1,242,396   4,343      -51.4
T8     gates between modules join their fences       -712.1      -568,958.5   2,743      +217.7
T9     copy registers fenced in the gaps             -525.4      -480,477.8   2,714      +149.4
T10    skid enables, read select, group resets       -544.0      -334,922.7   2,152      +113.9
T11    setup repair after the fences are released    +21.0       0.0          0          +280.5
T12    T11 placed with the routed lane's views       +36.7       0.0          0          +255.8
T13    T12 synthesized with the routed lane's views  +43.3       0.0          0          +301.0
=====  ============================================  ==========  ===========  =========  ========

In T5 the fences held each group but also closed their boxes to every other
cell, so the streams and the register block were pushed into the 8 um gaps
and ran from one gap to the next (-805.8 ps, a group's flit to the arbiter's
copy through a gap 250 um away). T6 gave the streams and the register block
boxes of their own, but the placer's own repair then put its buffers outside
every fence and chained them across the die. T7 turned that repair off, and
T8 put the 3,200 gates that synthesis had moved between modules into the
fence of their neighbours. In T8 the copy registers, free to move, ended in
the far gaps. T9 fenced them in the four free gaps, two of them on the way
from groups 0 and 7. T10 left the arbiter's grant, the skid buffer's pop and
the reset trees as the worst paths, all short wires with high fanout at
small drive, which only sizing mends. T11 runs the setup repair that the
placer would otherwise have made, once the fences are gone.

.. code-block:: text

   T10  -544.0  g_stream[*].u_noc_tx_demux/head[*] -> g_stream[*].u_noc_tx_demux/head[*]
   T10  -513.3  noc_rx0_ready -> g_stream[*].u_noc_rx_arb/payload[*]
   T11  +21.0   noc_rx0_ready -> g_stream[0].u_noc_rx_arb/payload[57]
   T11  +27.8   g_group[0].u_retry/timeout_copy[2] -> g_group[0].u_retry/timer_due

The same setup repair on the T4 database gives -84.2 ps, -3,542.9 ps of TNS
and 123 failing endpoints, so the RTL and floorplan changes account for
about 105 ps of the result. The repair resized 41,221 cells and added 6,706
buffers in T11. SLVT cells are 10.0% of the top's cells.

4 Final run and checks
======================

T13 is the result of this work. Its figures at the slow corner are listed
below.

==========================  ==============================================
item                        T13
==========================  ==============================================
core_clk setup              +43.3 ps, no failing endpoint
hclk setup                  +301.0 ps
hold, every clock           +14.4 ps or more
rx_fclk, tx_clk             +340 ps or more
tx_fwd_clk                  -65.7 ps on 80 endpoints of each group
synthesis                   41,943 cells, 15,867 registers, 59,431 um2
placed area                 78,009 um2, 77% of the core
SLVT share                  9.3% of the top's cells
==========================  ==============================================

The worst core_clk paths now run from the arbiter's round-robin pointer to
the stream's output register (+43.3 ps) and through each group's replay
timer compare (+46.1 ps). The synthesis has 4,400 cells and 2,800 registers
more than T4, mostly the arbiter's copies of the groups' flits (1,792
flops) and the copy registers. tx_fwd_clk misses by 65.7 ps in every run,
including T4 timed with the same lane views, and waits for the clock tree.

The top testbench passed all 9 runs with the final RTL, with rx_payload_gbps
and tx_payload_gbps at 448.0, and its coverage passed. The mutant check
caught 23 of the 30 mutants drawn over all modules, against 26 required.
Four survivors lie in the new RTL: a counter clear, a copy of
REPLAY_TIMEOUT for group 7, and two compares of the retry decision
(``sent_count < in_offset`` and ``in_offset != fill_count``), which the
bench did not reach then. A directed run added to the bench afterwards
(``test=directed``) raised the count to 27 of 30 and 18 of 20 in control
logic, which passes. The synthesized netlist of T13 is equivalent to the
RTL (``make equivalence-top``, exit status 0).

5 Open
======

Placement slack rests on ideal clocks and estimated wires. The fences of the
streams and the register block span two columns 120 um apart, so their
grant and skid paths are the first to fail after the clock tree. The
per-group reset synchronizers and the copy registers are not yet in the
crossing check, and were not run through signoff's crossings or rtl checks.
