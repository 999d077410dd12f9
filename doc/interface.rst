.. ===========================================================================
.. interface.rst : ports and registers of Cunner-FEC
.. ===========================================================================

#####################################
Cunner-FEC interface specification
#####################################

This document gives what is seen at the ports and registers of the top
``cfec_top`` and of the lane partition ``cfec_lane``, to the level that a
testbench can check. The design and its protocol are described in the
Cunner-FEC specification. All signals are active high unless the name ends
in ``_n``, and every transfer happens on a rising clock edge.

=============
1 Top ports
=============

1.1 Port list
-------------

The top's ports are listed below. Group g (0 to 7) uses bit g of each
one-bit-per-group port and the bit ranges given for the buses.

=================  ===  =====  =========  ============================================
port               dir  width  clock      description
=================  ===  =====  =========  ============================================
core_clk           in   1                 core clock, 1.48 GHz
core_rst_n         in   1      async      core reset
hclk               in   1                 AHB clock, 800 MHz
hresetn            in   1      hclk       AHB reset, released on an hclk edge
rx_fclk            in   8                 forwarded receive clock of group g
rx_rst_n           in   8      async      receive reset of group g
rx_data            in   640    rx_fclk    group g on [80g+79:80g]
rx_grade           in   80     rx_fclk    group g on [10g+9:10g]
tx_clk             in   8                 transmit clock of group g, from the PHY
tx_rst_n           in   8      async      transmit reset of group g
tx_fwd_clk         out  8                 tx_clk[g] inverted, beside the data
tx_data            out  640    tx_clk     group g on [80g+79:80g]
noc_rx0_valid      out  1      core_clk   received flit valid
noc_rx0_ready      in   1      core_clk   the NoC takes the flit
noc_rx0_data       out  256    core_clk   received flit
noc_rx1_*          ...         core_clk   stream 1, as stream 0
noc_tx0_valid      in   1      core_clk   flit to send valid
noc_tx0_ready      out  1      core_clk   the block takes the flit
noc_tx0_data       in   256    core_clk   flit to send
noc_tx1_*          ...         core_clk   stream 1, as stream 0
ahb_hsel           in   1      hclk       AHB-Lite slave select
ahb_hready         in   1      hclk       previous transfer complete
ahb_haddr          in   12     hclk       byte address in the 4 KB window
ahb_htrans         in   2      hclk       transfer type
ahb_hwrite         in   1      hclk       write
ahb_hsize          in   3      hclk       size, only 010 (word) is legal
ahb_hwdata         in   32     hclk       write data
ahb_hrdata         out  32     hclk       read data
ahb_hreadyout      out  1      hclk       transfer done
ahb_hresp          out  1      hclk       0 OKAY, 1 ERROR
scan_en            in   1                 scan shift enable
scan_in            in   39                scan chain inputs
scan_out           out  39                scan chain outputs
=================  ===  =====  =========  ============================================

AHB ``HBURST`` and ``HPROT`` are not ports, because the slave needs neither.
Every port is registered right inside the block, except the clocks, the
resets, the scan ports, ``noc_rx*_ready`` and the AHB address-phase inputs
(section 3.2).

1.2 PHY rows
------------

On every rx_fclk cycle, rx_data of a group holds one row, with subchannel s
on bits 16s+15:16s, and rx_grade holds the 2-bit grade of subchannel s on bits
2s+1:2s. tx_data carries rows in the same layout and has no grade. The
order of symbols within the rows is the line format of the Cunner-FEC
specification, section 3. When a group has no whole flit to send it sends the
null flit, so the rows never stop while tx_clk runs.

=============
2 NoC streams
=============

2.1 Data layout
---------------

Stream s (0 or 1) serves groups 4s to 4s+3. The data word of both
directions is laid out as below.

=========  ======================================================
bits       content
=========  ======================================================
223:0      payload, flit bits 239:16
225:224    group within the stream (group 4s + this value)
255:226    0 on noc_rx, not read on noc_tx
=========  ======================================================

2.2 Transfers
-------------

A transfer happens on a core_clk edge at which both valid and ready are 1.
The rules below hold for both directions.

* noc_rx valid, once 1, stays 1 with data unchanged until the transfer.
* noc_rx valid and data come from flops and do not depend on noc_rx ready
  in the same cycle.
* noc_rx ready may change in any cycle. It drives the load of the stream's
  output stage directly, so it must meet the 300 ps input delay.
* noc_tx ready comes from a flop. The block accepts a flit on any edge at
  which noc_tx valid and ready are 1, and places no rule on noc_tx valid
  between transfers.

2.3 Order and rate
------------------

Each data flit accepted on noc_tx is delivered once, in order among the
flits of its group, at the partner's noc_rx. The only exception is a
restart (Cunner-FEC specification, section 6.5), which discards the flits
that the partner had not acknowledged and counts them in G_DROPPED. Flits of
different groups interleave.

On noc_rx the stream's four groups are served by a chain in two halves
(Cunner-FEC specification, section 5.4). In each half the inner group
alternates between its own flits and the outer group's, and the output
stage alternates between the two halves, so when all four groups have flits
each gets one transfer in four. A flit can wait for up to 17 other
transfers when every stage ahead of it is full. noc_rx valid rises 2 core cycles after a
flit is in the receive buffer output register of group 4s+1 or 4s+2, and 3
cycles after one of group 4s or 4s+3, when nothing is stalled.

The skid buffer of noc_tx holds two flits and passes each, in arrival order,
toward its group on a broadcast bus through two flow-controlled hops a half.
A flit reaches the write register of group 4s+1 or 4s+2 2 core cycles after
the edge of its transfer, and of group 4s or 4s+3 3 cycles after, when
nothing is stalled. The write register is stored into the replay buffer at fill_ptr in
a cycle in which the SRAM port is free and fewer than 63 of the group's
flits are outstanding. A flit whose group's write register is still full
waits at its group's hop and holds up the flits behind it in that half of
the stream, and noc_tx ready falls once the skid buffer is full, so a group
whose partner stops acknowledging stops its stream. A NoC that must keep
the other groups moving needs flow control of its own for each group. No accepted flit is
ever dropped for want of room.

At line rate each stream carries 1.0 Gflit/s, or 0.676 flit per core
cycle, in each direction. noc_tx keeps all four groups at line rate when the
NoC offers them in turn. A group with 63 flits outstanding stops the whole
stream, so an order that offers one group more than its share can leave the
stream's other groups without flits.

2.4 Reset
---------

While core_rst_n is in effect, noc_rx valid and noc_tx ready are 0 from
the third core_clk edge after its assertion on; before that edge, from an
unknown power-up state, they are undefined and no transfer may be taken.
noc_tx ready rises at the third or fourth core_clk edge after core_rst_n
rises, depending on where its two-flop synchronizer resolves, one cycle
after the synchronized reset is released. Flits held in the skid
buffers, the hops and the receive buffers are discarded by the reset; a
flit accepted on noc_tx that has not reached its replay buffer was never
given a sequence number and is lost with the link state.

After a core reset each group holds off for 256 core cycles, during which
it sends null flits and discards what it receives, and then runs the
restart exchange with the partner. Flits written on noc_tx meanwhile wait
in the replay buffer, and data moves in either direction once the exchange
is complete.

==========
3 AHB-Lite
==========

3.1 Transfers
-------------

The slave decodes a transfer when ahb_hsel, ahb_hready and ahb_htrans[1]
are 1 at an hclk edge (NONSEQ or SEQ). IDLE and BUSY transfers get a
zero-wait OKAY response. Only word transfers (hsize = 010) to word-aligned
addresses are legal. Write data is sampled in the first data-phase cycle.

3.2 Responses and wait states
-----------------------------

ahb_hreadyout is 0 in the first data-phase cycle of every transfer, because
the address-phase inputs reach the hreadyout flop directly and the slave
decodes in that cycle. The responses are listed below, counted in hclk
cycles of the data phase.

==================================  ===============  ==============================
access                              data phase       response
==================================  ===============  ==============================
ID                                  2 cycles         OKAY, 1 wait state
core register                       10 or 11 cycles  OKAY, 9 or 10 wait states
illegal size, unaligned, unmapped   3 cycles         ERROR
core register, core in reset or     3 cycles         ERROR
handshake not idle
core reset during the access,       3 or more        ERROR
before ahb_hreadyout rises
==================================  ===============  ==============================

An ERROR response is the standard two-cycle response, with ahb_hresp at 1
and ahb_hreadyout at 0 in the first cycle and 1 in the second. A
core-register access crosses to core_clk through a toggle handshake. The
core side toggles the acknowledge 12 core_clk cycles after the request
toggle reaches its synchronizer (7,432 to 8,107 ps after the request), since
the access goes out to every group and back on the register chain, and the acknowledge returns through two hclk flops, so the
count of wait states depends on the phase of the two clocks. Read data is
valid in the cycle in which ahb_hreadyout is 1.

3.3 Reset
---------

hresetn resets only the slave and the hclk side of the handshake. During
reset ahb_hreadyout is 1 and ahb_hresp is 0. The slave serves a transfer in
the first hclk cycle after hresetn is released, and the register values on
core_clk are kept. Core-register accesses end with ERROR while core_rst_n is
in effect, and until the handshake has been cleared on both sides after
either reset, with request equal to acknowledge. An access is therefore
never repeated or lost across a reset. Accesses to ID are served whenever
hresetn is released.

===========
4 Registers
===========

4.1 Map
-------

The registers are 32-bit words in a 4 KB window. Bits not listed read as 0
and are ignored on write. Writes to read-only registers end with OKAY and
have no effect. Any offset not listed gives ERROR.

=============================  =================  =======  ============
offset                         name               access   reset
=============================  =================  =======  ============
0x000                          ID                 RO       0x0CFEC001
0x004                          CTRL               RW       0x00000001
0x008                          REPLAY_TIMEOUT     RW       0x00000200
0x00C                          EVENTS             W1C      0x00000000
0x010                          LOCKED             RO       0x00000000
0x014                          REPLAY_FORCE       WO       0x00000000
0x100 + 0x20g                  G_STATUS           RO       0x80000000
0x104 + 0x20g                  G_CORRECTED        RC       0x00000000
0x108 + 0x20g                  G_UNCORRECTABLE    RC       0x00000000
0x10C + 0x20g                  G_CRC_ERRORS       RC       0x00000000
0x110 + 0x20g                  G_REPLAYS          RC       0x00000000
0x114 + 0x20g                  G_DROPPED          RC       0x00000000
0x118 + 0x20g                  G_RX_FLITS         RC       0x00000000
=============================  =================  =======  ============

RC registers are cleared by a write of any value. The WO register reads
as 0. ID is served on hclk and the others on core_clk. Reset values of core registers are set by
core_rst_n.

4.2 Fields
----------

The fields are listed below.

================  ======  ================  ================================================
register          bits    field             description
================  ======  ================  ================================================
ID                31:0    ID                constant 0x0CFEC001
CTRL              1:0     GRADE_THRESHOLD   a symbol is an erasure when its grade is below
                                            this value, 0 turns erasures off
REPLAY_TIMEOUT    11:0    TIMEOUT           replay timer in core cycles, 0 turns the
                                            timer off
EVENTS            7:0     RESTART           group g received a partner restart and
                                            dropped its go-back-N state
EVENTS            15:8    LOCK_LOST         the framer of lane g lost lock
LOCKED            7:0     LOCKED            the framer of lane g is locked
REPLAY_FORCE      7:0     FORCE             a 1 in bit g starts a replay in group g
                                            from ack_ptr, as a timer expiry does
G_STATUS          5:0     ACK_PTR           oldest flit not acknowledged
G_STATUS          13:8    SEND_PTR          next flit to send
G_STATUS          21:16   FILL_PTR          next free replay buffer entry
G_STATUS          29:24   EXPECTED          next sequence number expected
G_STATUS          30      NAK_PENDING       the receiver sets nak in its flits
G_STATUS          31      RESTART_PENDING   this group has restarted and waits for
                                            the partner's acknowledgement
G_CORRECTED       15:0    COUNT             flits with a corrected symbol
G_UNCORRECTABLE   15:0    COUNT             flits with an uncorrectable codeword
G_CRC_ERRORS      15:0    COUNT             flits with crc_error or header_error and
                                            no uncorrectable codeword
G_REPLAYS         15:0    COUNT             replays started by a nak, the timer or
                                            REPLAY_FORCE
G_DROPPED         15:0    COUNT             flits written and not acknowledged, sent or
                                            not, discarded at a partner's restart
G_RX_FLITS        15:0    COUNT             data flits written to the receive buffer
================  ======  ================  ================================================

Counters saturate at 0xFFFF. Events and counters are taken from a register
one core cycle after the event, and a lane's LOCKED bit one cycle after the
lane's ``evt_locked``, in the group's own register stage. A read returns
the values held when the request passed the group, between 2 and 5 core
cycles after the access started on core_clk. A CTRL write reaches every
group and its lane before the write's OKAY, and each row of a flit in flight
at that time may be judged with either threshold, so such a flit can turn
out uncorrectable and is then replayed.

A REPLAY_FORCE write reaches every group's register stage before the
write's OKAY, and a group acts on its bit as a replay timer expiry, at the
earliest two core cycles later (Cunner-FEC specification, section 6.3). A
force is dropped without a replay or a count when the group has nothing to
replay or is not running. Each replay that a force starts adds 1 to
G_REPLAYS, as every other replay does, so the count alone does not show
whether a force acted. Software judges a recovery by the group's ACK_PTR
advancing, and repeats the force if it does not. A force that ends a stall
is often followed by one nak replay, so the count then rises by 2.

=================================
5 Outcomes of colliding requests
=================================

Where two requests can meet on one address or resource, the outcome is
listed below. Where the table says the order is free, either outcome is
correct and a testbench must accept both.

=========================================  ====================================================
requests in one cycle                      outcome
=========================================  ====================================================
NoC write and a replay or send read at a   the read wins, the write waits in the write
group's replay buffer port                 register and the group accepts no flit meanwhile
receive write and NoC fetch at a           the write wins, the fetch is issued in a later
receive buffer port                        cycle
nak and replay timer expiry                one replay, from the nak's ack + 1
REPLAY_FORCE and a nak                     one replay, from the nak's ack + 1, counted once;
                                           the nak's ack becomes the last nak
REPLAY_FORCE and a replay timer expiry     one replay, from ack_ptr, counted once
REPLAY_FORCE during replay_wait            the force waits until replay_wait is 0 and then
                                           replays from ack_ptr; it is dropped if the group
                                           has nothing to replay by then
REPLAY_FORCE reaching the group in the     the force is spent by that replay
cycle in which a replay is decided
REPLAY_FORCE and an ack that advances      the force waits two cycles more and then replays
ack_ptr                                    from the new ack_ptr, if anything is left
replay timer expiry due and an ack that    the ack restarts the count and no expiry starts
advances ack_ptr
REPLAY_TIMEOUT written to 0 while a force  the force still acts
is held
REPLAY_FORCE with nothing to replay        dropped, with no replay and no count
(ack_ptr equal to send_ptr)
REPLAY_FORCE while R or K is set, or in    dropped, with no replay and no count
the hold-off after a core reset
REPLAY_FORCE while core_rst_n is asserted  ERROR, no register changes, as for every core
                                           register
REPLAY_TIMEOUT written to 0 while the      no expiry from then on, except one that starts in
timer runs                                 the cycle after the write reaches the group, order
                                           free
REPLAY_TIMEOUT written from 0 while the    the count goes on from where it stopped (1, or
timer runs                                 its value when 0 was written, if that was higher),
                                           and the timer expires when it reaches the new value
restart flit while replay_wait is not 0    the flit is ignored whole; the partner repeats it
hresetn pulse while a write is on the      performed on core_clk if its request was taken
register chain                             there before the pulse, else not, order free; the
                                           transfer ends with the reset
ack and nak in one flit                    the ack is taken first, then the nak
a replay within three cycles of another    waits until three cycles have passed, and a nak
                                           held off so is not recorded
restart flit while an acknowledgement is   nothing, a die clears once per exchange
owed
push and flush at the staging queue        the flush empties the queue first, and the push
                                           is kept as the first flit of the new epoch
take and flush at the staging queue        the taken flit is sent, and the take reports the
                                           old epoch and returns no credit
AHB access while the core is in reset      ERROR, no register changes
AHB access in the first cycle after        served as usual, when hresetn was held for
hresetn is released                        its minimum length
AHB write to a counter in the cycle it     the counter is cleared and that cycle's increment
increments                                 is counted
write-1-to-clear of an EVENTS bit in the   the bit stays 1
cycle its event sets
G_STATUS read while the pointers move      the value of one core cycle, order free
CTRL write while flits are decoded         each row of a flit in flight uses either threshold, order free
flit for a group whose write register is   the flit waits at that group's transmit hop; the
full, while a flit for another group       flits behind it in the same half wait too, the
waits behind it                            other half's hops keep moving, none is dropped
noc_rx ready low with flits in every       every hop keeps its flits; each group's order is
receive hop                                kept and the round robin resumes where it stopped
core reset with flits in the hops          the flits in the hops, skid buffers and receive
                                           buffers are discarded, like the link state
hresetn pulse while a register read is on  the read's return is refused by its tag; the
the register chain                         next access gets its own return
AHB access in the first cycle after a      served as usual, with data from this access
minimum-length hresetn pulse that ended
a read
=========================================  ====================================================

============
6 Lane ports
============

6.1 Port list
-------------

The lane's ports are listed below. The parameter CODEC_PAIRS (default 4,
range 1 to 4) is set inside the lane.

====================  ===  =====  ========  ================================================
port                  dir  width  clock     description
====================  ===  =====  ========  ================================================
core_clk              in   1                core clock
core_rst_n            in   1      async     core reset (Cunner-FEC specification, 8.4)
rx_fclk               in   1                forwarded receive clock
rx_rst_n              in   1      async     receive reset (Cunner-FEC specification, 8.4)
rx_data               in   80     rx_fclk   one row, subchannel s on [16s+15:16s]
rx_grade              in   10     rx_fclk   grade of subchannel s on [2s+1:2s]
tx_clk                in   1                transmit clock
tx_rst_n              in   1      async     transmit reset (Cunner-FEC specification, 8.4)
tx_fwd_clk            out  1                tx_clk inverted
tx_data               out  80     tx_clk    one row, launched on tx_clk rising
rxf_valid             out  1      core_clk  a received flit this cycle
rxf_flit              out  240    core_clk  flit bits 255:16
rxf_status            out  4      core_clk  receive status
txf_valid             in   1      core_clk  push one flit into the staging queue
txf_flit              in   240    core_clk  flit bits 255:16, the lane adds the CRC
txf_flush             in   1      core_clk  empty the staging queue
txf_epoch             in   1      core_clk  epoch of the push, or the new epoch
txf_take              out  1      core_clk  pulse, one flit taken (one credit back)
txf_take_epoch        out  1      core_clk  epoch of the flit taken
cfg_grade_threshold   in   2      core_clk  erasure threshold, taken for each row as it is framed
evt_locked            out  1      core_clk  framer locked
evt_slip              out  1      core_clk  pulse, framer slipped one row
scan_en               in   1                scan shift enable
scan_in               in   4                chains: [0] rx_fclk, [1] tx_clk,
                                            [3:2] core_clk
scan_out              out  4                chain outputs
====================  ===  =====  ========  ================================================

Every lane port is registered right inside the lane, except the clocks, the
resets and the scan ports.

6.2 Receive flits
-----------------

rxf_valid is 1 for one cycle for each delivered flit, with rxf_flit and
rxf_status valid in that cycle. The status bits are crc_error (0),
header_error (1), uncorrectable (2) and corrected (3), as defined in the
Cunner-FEC specification, section 3.6. A good null flit is never delivered,
nor any flit while the framer hunts. Delivered flits are at least four
core cycles apart at line rate, and there is no back-pressure.

evt_locked and evt_slip follow the framer by the two cycles that a judged
flit takes to rxf_valid, so rxf_valid is 0 in every cycle in which
evt_locked is 0, and a lock loss or a slip is shown after the last flit
delivered under the lock (Cunner-FEC specification, section 4.3).

6.3 Transmit flits and credits
------------------------------

The staging queue holds two flits. After core reset the top holds two
credits. It may push (txf_valid = 1) only with a credit, and each push uses
one. The lane pulses txf_take when its encoder takes the oldest flit, which
returns one credit. The take's epoch is that of the flit taken.

A flush (txf_flush = 1) empties the queue, and txf_epoch gives the lane's
new epoch. The flush acts before a push of the same cycle, which is kept as
the first flit of the new epoch. At other times a push whose txf_epoch
differs from the lane's current epoch is dropped. A flit that was taken in
the flush cycle is still sent, and its take carries the old epoch. A take
whose epoch differs from the top's current epoch returns no credit, and the
top holds two credits after a flush, less the pushes of the new epoch. A
push into a full queue is dropped.

The lane's input registers hold a push for one cycle and load it into the
queue at the next edge, from which a push that found the queue empty can be
taken at once, so txf_take can follow txf_valid by three cycles.

6.4 Reset
---------

While core_rst_n is in effect, rxf_valid and txf_take are 0, and pushes are
dropped. A reset of rx_rst_n drops the rows in flight and restarts the
framer's hunt, so evt_locked falls. A reset of tx_rst_n drops the frames in
the TX FIFO. At the next tx_clk edge tx_data carries the null flit's row of
the current row count, and then repeats row 0 of the null flit while the
reset lasts. The TX FIFO is not ready while either side is in reset, so the
encoder side takes at most two more flits, which wait in the CRC stages,
and no other until the FIFO is ready. While core_rst_n is in effect and tx_rst_n is not,
the launch sends null flits.
