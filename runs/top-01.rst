.. ===========================================================================
.. top-01.rst : first placements of the top with the retry RTL
.. ===========================================================================

##########################################
T1 to T3: first placements of cfec_top
##########################################

1 Size
======

The top was synthesized with the lanes as blocks, using the views of the
placed lane (run L1). It holds 37,575 cells with 13,062 registers, against
the plan's 30,000 own cells, and stays inside the specification's ceiling.
The die is 981.828 x 105.030 um, with the eight lanes in a row on the south
edge 8 um apart and a 9.72 um channel above them. Placed cells, lanes and
SRAMs fill 76% of the core.

2 Runs
======

The three runs below differ only in the retry RTL. Slack is in ps at the
slow corner with ideal clocks (``make report-place-top``).

=====  ======================================  =========  ===========  =========
run    change                                  core_clk   TNS          endpoints
=====  ======================================  =========  ===========  =========
T1     first retry RTL                         -607.7     -242,063.8   1,725
T2     request register, timer flops, group    -498.0     -36,816.1    444
       reset register
T3     timer restart one cycle late            -588.7     -51,960.6    446
=====  ======================================  =========  ===========  =========

In T1 the worst path ran from the REPLAY_TIMEOUT register in the register
block through the timer compare, the replay decision, the read decision and
the write grant into the fill pointer of group 0, 1,244 ps of logic and
wire. The reset from the synchronizer in the middle of the block reached the
retry units of groups 6 and 7 with 550 ps of wire. T2 cut the decision off
the SRAM with a request register and moved the compare and the reset onto
flops of their own, which removed three quarters of the failing endpoints.

T3 moved the timer restart one cycle later, but placement moved the retry
logic and the receive buffer's write pointer apart, and the loop from the
buffer's room flag through the retry decision back to the SRAM address
became the worst path (-588.7 ps). The remaining paths of T3 are listed
below.

==================================================  ========================  ======
start                                               end                       slack
==================================================  ========================  ======
g_group[0].u_rx_buf/write_ptr                       rx_buf SRAM addr_in       -588.7
g_group[6].u_retry/ack_ptr                          u_retry/timer_due         -583.1
u_regs/access_address                               u_regs/read_data          -456.0
==================================================  ========================  ======

3 Open
======

The top misses the placement goal of -34 ps on core_clk by about 550 ps.
The next changes are in the RTL: a registered write grant between the retry
unit and the receive buffer, the timer's running condition taken from
flops, and a register read that selects within each group before it
selects the group. The last adds a wait state to core-register reads, which
the interface specification must then state. The TX window of every group
(-53.5 ps) waits for the clock tree, as in the lane.
