.. ===========================================================================
.. specification.rst : Cunner-FEC block specification
.. ===========================================================================

########################
Cunner-FEC specification
########################

========
1 Design
========

Cunner-FEC is the forward error correction and framing layer of one
die-to-die port of a compute chiplet. The port has eight wire groups. Each
group carries five subchannels on six wires at 16 GBd, and on every cycle of
its 1.00 GHz forwarded clock each subchannel delivers 16 bits and a 2-bit
comparator-margin grade. Four such cycles, called rows, carry one 320-bit
frame, which holds a 256-bit flit and the parity of the four RS(10,8)
codewords that protect it. Each group moves one flit every four forwarded-clock cycles in
each direction.

The block is built at two levels. The lane partition ``cfec_lane`` holds one
group's receive and transmit datapath, from the PHY pins to a flit port on
the core clock. It is hardened once and placed eight times. The top
``cfec_top`` holds the go-back-N retry of each group, sixteen 64x256 SRAM
buffers, two network-on-chip (NoC) flit streams in each direction and a
32-bit AHB-Lite register port. The sizes are given below.

=====  ==========  ======================  =============  ==============  ===========================
level  module      instances               planned cells  synthesized     outline
=====  ==========  ======================  =============  ==============  ===========================
lane   cfec_lane   u_lane[0] to u_lane[7]  38,000 each    16,043 each     115.452 x 46.170 um, 5:2
top    cfec_top    1                       30,000 own     54,776          981.828 x 130.410 um
=====  ==========  ======================  =============  ==============  ===========================

The rates follow from the line format of section 3 and are listed below.

================================  ===========================  =================
quantity                          derivation                   value
================================  ===========================  =================
subchannel data rate              16 bits per 1.00 ns          16 Gb/s
group row                         5 x 16 data, 5 x 2 grade     80 + 10 bits
frame                             4 rows of 80 bits            320 bits per 4 ns
flit                              320 - 4 codewords x 16       256 bits
payload per group                 224 bits per 4 ns            56 Gb/s
payload per port, each direction  8 x 56 Gb/s                  448 Gb/s
flits per NoC stream              4 groups x 0.25 Gflit/s      1.0 Gflit/s
stream load on core_clk           1.0 / 1.48 GHz               0.676 flit/cycle
================================  ===========================  =================

The lane parameter ``CODEC_PAIRS`` sets the number of decoder and encoder
pairs. It is 4, and accepts 1 to 4. It is set inside ``cfec_lane`` because the
top may not override the parameter of a hardened block. Fewer pairs keep up
with line rate and add receive latency (section 4.7).

==================
2 Clocks and modes
==================

The clocks are listed below by their SDC names. At the top a group's clocks
carry the group number (``rx_fclk_3`` is the clock on port ``rx_fclk[3]``).

==============  ===================  ==================  =========  ==========================
clock           top port             lane port           period     relation
==============  ===================  ==================  =========  ==========================
core_clk        core_clk             core_clk            675.6 ps   main, chiplet PLL
rx_fclk_g       rx_fclk[g]           rx_fclk             1000 ps    asynchronous, partner die
tx_clk_g        tx_clk[g]            tx_clk              1000 ps    asynchronous, TX PHY
tx_fwd_clk_g    tx_fwd_clk[g] (out)  tx_fwd_clk (out)    1000 ps    generated, tx_clk inverted
hclk            hclk                 none                1250 ps    asynchronous, fabric
==============  ===================  ==================  =========  ==========================

The block has two modes. In ``func`` the clocks run at the periods above and
``scan_en`` is 0. In ``shift`` ``scan_en`` is 1 and every clock runs at 10 ns
(100 MHz). Setup uncertainty is 3% of each period, hold uncertainty is 10 ps,
and cells and nets carry a derate of 5% early and late. Hold is checked at
the slow and fast corners. The SRAM has a typical view only, so it carries a
derate of 10%, and every timing figure that rests on it is an estimate.

=============
3 Line format
=============

3.1 Flit
--------

A flit has 256 bits. Its fields are given below.

=========  =======  ====================================================
bits       field    meaning
=========  =======  ====================================================
255:254    type     00 null, 01 idle, 10 data, 11 illegal
253        nak      the sender of this flit asks for a replay (section 6)
252        restart  the sender's link state is fresh after a core reset
251:246    seq      sequence number (data flit), restart acknowledgement
                    (idle flit, section 6.5)
245:240    ack      last data flit received in order
239:16     payload  224 bits, 0 in null and idle flits
15:0       crc      CRC-16 over bits 255:16
=========  =======  ====================================================

Byte b of the flit is bits 8b+7:8b, so byte 0 is the low byte of the CRC.

3.2 CRC
-------

The CRC is CRC-16 with polynomial 0x1021 and initial value 0xFFFF, computed
over flit bits 255:16 with bit 255 first and no final inversion. The null
flit's CRC is 0x2A45.

3.3 Reed-Solomon code
---------------------

The flit is carried by four RS(10,8) codewords over GF(2^8) with field
polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and alpha = 0x02. Symbol k of a
codeword (k = 0 to 9) is the coefficient of x^(9-k). Data symbol j of
codeword c is flit byte 4j + c. The code is systematic::

    c(x) = d(x) x^2 + (d(x) x^2 mod g(x))
    g(x) = (x + 1)(x + alpha) = x^2 + 0x03 x + 0x02

Symbols 8 and 9 are the parity, the coefficients of x^1 and x^0. The decoder
forms the syndromes S0 = c(1) and S1 = c(alpha). A single error of value e at
symbol k gives S0 = e and S1 = e alpha^(9-k).

3.4 Interleave
--------------

Each codeword is spread over all four rows and all five subchannels. Symbol
k of codeword c is sent on subchannel s = k div 2, half h = k mod 2, in row::

    r = (c - s - 2h) mod 4

at bits 16s + 8h + 7 : 16s + 8h of the 80-bit row. Row 0 is sent first.
Every codeword takes two symbols from each subchannel, in different rows,
and at most one symbol from any subchannel within a row. A subchannel that
fails in every row, or two subchannels that fail in one row, therefore cost
each codeword at most two erasures.

3.5 Null and idle flits
-----------------------

The transmit side sends a null flit whenever no whole flit is ready. Its head
is all zero and it carries the usual CRC and parity, so its four rows are the
constants below (row bits 79:0 in hexadecimal).

===  ======================
row  value
===  ======================
0    006f0000000000000045
1    008b000000000000002a
2    2a000000000000000000
3    a1000000000000000000
===  ======================

A null flit carries no ack, nak or restart, and a good null flit is never
delivered to the top. An idle flit (type 01) carries ack, nak, restart and
the restart acknowledgement with a zero payload. The top sends one whenever
it holds a credit and has no data flit to send.

3.6 Erasures and decoding
-------------------------

A symbol is an erasure when the grade of its subchannel in its row is below
the threshold in CTRL.GRADE_THRESHOLD (reset value 1, so that grade 0
erases and threshold 0 turns erasures off). Each codeword is decoded by the
rules below.

=========  ===========================================================
erasures   rule
=========  ===========================================================
0          S0 = S1 = 0 is good. With both nonzero and
           log(S1 / S0) = 9 - k for some k in 0 to 9, symbol k is
           corrected by S0. Any other case is uncorrectable.
1 (at k)   e = S0. Corrected if S1 = S0 alpha^(9-k), and good without
           a change when S0 = S1 = 0. Otherwise uncorrectable.
2          both values are solved from S0 and S1, with no check left
3 or more  the erasures are ignored and the rule for 0 applies
=========  ===========================================================

A corrected parity symbol counts as a correction. Two erasures leave no
check, so a further error is miscorrected and left to the CRC.

The receive status of a flit has four bits. A flit is good when bits 2:0
are 0.

===  =============  =====================================================
bit  name           set when
===  =============  =====================================================
0    crc_error      the CRC of the corrected flit does not match
1    header_error   type is 11, or a null or idle flit has a nonzero
                    payload
2    uncorrectable  some codeword failed
3    corrected      some symbol was corrected
===  =============  =====================================================

================
4 Lane partition
================

4.1 Receive path
----------------

The receive path runs from the PHY pins on the south edge to the flit port
on the north edge. Its latency is counted from the rx_fclk edge at which the
PHY launches a flit's last row at the pins, to the core_clk edge at which
``rxf_valid`` rises. The stages are listed below.

=====================  ==========================================  ===========
unit                   function                                    cycles
=====================  ==========================================  ===========
cfec_rx_capture        90 flops at the pins                        1 rx_fclk
cfec_async_fifo        8 rows of 90 bits, written on rx_fclk       1 rx_fclk
cfec_async_fifo        write pointer through two synchronizer      up to 2
                       flops, head row read without a register     core_clk
cfec_framer,           row count, hunt and lock, four rows to      1 core_clk
cfec_deinterleave      four codewords with erasure flags
cfec_rx_decode         syndromes, solve, correct                   4 core_clk
cfec_rx_check          CRC-16, header legality, status             2 core_clk
north registers        rxf_valid, rxf_flit, rxf_status             1 core_clk
=====================  ==========================================  ===========

The total is at most 2 rx_fclk cycles and 10 core cycles::

    2 x 1000 ps + 10 x 675.6 ps = 8,756 ps

against the specification's limit of one rx_fclk cycle and 13 core cycles
(9,783 ps), which leaves 1,027 ps. The two synchronizer cycles are a
maximum, made of up to one core cycle until the first flop samples the new
write pointer and one for the second flop. The lane testbench reports the
latency as a maximum over all flits and clock phases.

4.2 Framer
----------

The framer counts rows into flits and hunts over the four row alignments.
Each flit is judged when its status returns from the decoders and the
check. While the framer hunts, a bad flit makes it slip by one row, and four
good flits in a row lock it. When locked, eight bad flits in a row make it
slip one row and hunt again. Every slip pulses ``evt_slip``, and
``evt_locked`` follows the lock, both two cycles after the framer (section
4.3). A header error counts as bad, because an
idle flit seen two rows off can pass the CRC and only the header check
rejects it.

A slip moves the row count back by one, so the flit then in assembly mixes
two alignments and is discarded. Flits framed before the last slip are
still in the decoders when it happens. Each flit therefore carries a 2-bit
alignment tag, and the framer ignores the status of a flit whose tag is not
the current one. A clear of the RX FIFO (a receive reset on either side)
drops the lock and restarts the hunt.

4.3 Delivery
------------

A flit is delivered on ``rxf_*`` when the framer is locked at the cycle its
status is known, unless it is a good null flit. The flit that completes the
lock is therefore not delivered and the flit that loses it is. Bad flits
are delivered with their status so that the top can count them and ask for
a replay. ``rxf_flit`` holds flit bits 255:16, with the CRC removed.

A flit reaches ``rxf_valid`` two cycles after its status is known, through
the check's output register and the north register. The framer's lock and
slip pass two registers of their own on the way to ``evt_locked`` and
``evt_slip``, so ``evt_locked`` in any cycle is the lock under which the
flit delivered in that cycle was judged. No flit is delivered while
``evt_locked`` is 0, and a lock loss or a slip reaches the top after the last
flit delivered under that lock. This holds when a clear of the RX FIFO drops
the lock while a judged flit is still in those two stages: the flit is
delivered, and ``evt_locked`` falls in the next cycle.

4.4 Transmit path
-----------------

The transmit path mirrors the receive path. The top pushes whole flits (bits
255:16) into ``cfec_tx_stage``, the TX staging queue, which registers each
push at the pins and holds up to two flits. The encoder side takes the
oldest flit when its pipeline can move and pulses ``txf_take``. ``cfec_crc_gen``
appends the CRC in two stages, ``cfec_rs_encoder`` adds the parity and
``cfec_interleave`` builds the frame of four rows. A ``cfec_async_fifo`` of
three entries, each a whole frame of 320 bits (12 rows), carries the frames
to tx_clk. ``cfec_tx_launch`` starts a flit only when a whole frame is
present, and sends the null flit otherwise. It drives 80 output flops at the
pins, and ``tx_fwd_clk`` leaves through a clock inverter beside them
(section 10.3).

4.5 Staging queue and feed loop
-------------------------------

Each take returns one credit to the top, which holds at most two. The top
spends a credit on each SRAM read or idle flit and pushes the flit into the
queue, and a push counts as sent. The lane's input register loads a push
into the staging slot at the next edge, and a push that finds the queue
empty can be taken from the slot at once. The loop from a take to the next
take of a refilled entry is listed below.

====  ==================================================
edge  event
====  ==================================================
0     the encoder side takes a flit, ``txf_take`` rises
1     top input register holds the take
2     SRAM captures the read address at send_ptr
3     SRAM output register
4     push register (``txf_valid``)
5     lane input register
6     staging slot, the flit can be taken
7     earliest take of that flit
====  ==================================================

With one entry, takes would be 7 cycles (4,729 ps) apart against a flit slot
of 4,000 ps, and about 15% of the slots would carry a null flit. With two
entries the next take uses the other entry, so the loop has two slots
(8,000 ps) to refill one, and the lane never waits at line rate.

A replay empties the queue with ``txf_flush``. Pushes, takes and the flush
carry a one-bit epoch. The flush sets the lane's epoch to ``txf_epoch`` and
acts before a push of the same cycle, which then belongs to the new epoch.
A push of another epoch is dropped by the lane, and a take of an old epoch
returns no credit.

4.6 TX FIFO depth
-----------------

``cfec_tx_launch`` keeps a free-running row count and starts a frame only at
row 0, so the line always carries whole frames. It frees the FIFO entry of a
frame at the edge that sends its last row, and needs the next frame to be
visible one cycle before its first row goes out. A freed entry reaches the
write side through two synchronizer flops (up to 1,351 ps), a waiting frame
is written at the next core edge (676 ps), and the new write pointer
reaches the read side through two flops (up to 2,000 ps), 4,027 ps in all.
With two entries the frame written into the freed entry is needed 4,000 ps
after the entry is freed, so the launch starves at the worst clock phase.
With three entries it is needed after 8,000 ps, so the FIFO holds three
frames (12 rows).

4.7 Codec pairs
---------------

A codec pair is one decoder and one encoder, and each decodes or encodes one
codeword a cycle. A flit slot is 5.92 core cycles, so one pair, which takes
four cycles a flit, still keeps up with line rate. With fewer than four
pairs the decoders take the codewords in turn, which adds latency as listed
below. The specification's latency limit applies to four pairs.

===========  ===================  ==================  =========
CODEC_PAIRS  decoder cycles       receive latency     limit met
===========  ===================  ==================  =========
4            4                    2 rx_fclk, 10 core  yes
3, 2         5                    2 rx_fclk, 11 core  yes
1            7                    2 rx_fclk, 13 core  no
===========  ===================  ==================  =========

=====
5 Top
=====

5.1 Units
---------

The top's units are listed below.

==================  ======  ====================================================
module              per     function
==================  ======  ====================================================
cfec_retry          group   go-back-N state, ack and nak, replay timer, TX feed
cfec_replay_buf     group   64x256 SRAM, written from the NoC, read to send
cfec_rx_buf         group   64x256 SRAM, written with in-order data flits
cfec_noc_rx_hop     group   receive hop: the group's stage of its stream's
                            receive chain (section 5.4)
cfec_noc_tx_hop     group   transmit hop: the group's stage of its stream's
                            broadcast bus (section 5.4)
cfec_group_regs     group   the group's counters, events and control copy, and
                            its stage of the register chain (section 5.5)
cfec_noc_rx_arb     stream  round robin of the two chain halves into the
                            stream's output stage
cfec_noc_tx_demux   stream  two-entry skid buffer at the NoC pins, root of the
                            broadcast bus
cfec_ahb_slave      block   AHB-Lite slave on hclk, ID register
cfec_regs           block   core side of the handshake, CTRL and
                            REPLAY_TIMEOUT, root of the register chain
==================  ======  ====================================================

Stream s serves groups 4s to 4s+3. NoC data bits 223:0 are the payload and
bits 225:224 the group within the stream. No east-west bus grows with the
number of groups: one 226-bit bus with its valid and ready crosses each group
boundary in each direction of a stream, and one register chain crosses every
boundary (sections 5.4 and 5.5). The AHB slave serves the ID register on
hclk, and the other registers live on core_clk behind a toggle handshake
(section 13.5). The NoC streams and the registers are specified in the
Cunner-FEC interface specification.

5.2 Buffers
-----------

Each group keeps three 6-bit pointers into its replay buffer, ack_ptr (the
oldest flit not acknowledged), send_ptr (the next flit to send) and fill_ptr
(the next free entry). A flit from the NoC is written at fill_ptr while fewer
than 63 flits are outstanding, so sequence numbers never alias. The write
waits in a register of the replay buffer (the write register) until the
port is free and fewer than 63 flits are outstanding, and the group's
transmit hop gives it no other flit meanwhile (section 5.4).

The receive buffer holds up to 64 flits with 7-bit pointers. The receive
path's write has priority over the fetch toward the NoC, because the lane
cannot wait. A fetched flit waits in the buffer's output register until the
group's receive hop takes it.

5.3 Retry pipeline
------------------

The retry unit of a group works on one pipeline, listed below. Edges count
from the edge at which the lane presents a received header or a take.

====  ==========================  ==============================================
edge  register                    content
====  ==========================  ==============================================
0     lane north outputs          ``rxf_*``, ``txf_take``, ``txf_take_epoch``
1     top input register          header fields and their compares with
                                  ack_ptr, the last nak and the expected
                                  sequence number, status good, take, take
                                  epoch
2     request register            read valid, idle, seq and epoch
3     SRAM port and read tag      the macro's address register, tag {valid,
                                  idle, seq, epoch}
4     SRAM output register        payload and tag
5     push register               ``txf_valid``, ``txf_flit``, ``txf_epoch``,
                                  ``txf_flush``
6     lane input register         the flit can be taken, or is stored
7     lane staging slot           the flit waits for the CRC stage
====  ==========================  ==============================================

Between edges 1 and 2 the retry logic accepts acks, decides a replay,
updates the credits and chooses the next read. A take held at edge 1
counts among the run's taken flits (section 6.3) from edge 2, so a nak
decided in the same cycle does not see it. The decision compares only
flops: the distances of send_ptr, max_sent and fill_ptr from ack_ptr are
kept in registers of their own, and the header's compares are made as it
enters the input register. This relies on the lane presenting ``rxf_valid``
at most once in any two core cycles, which the framer ensures (one flit in
four rx_fclk rows). The request register keeps the decision and the SRAM
port's mux out of one stage. The port serves a replay read first, then a
send read (which needs a credit), then the NoC write. An idle flit goes
down the same stages without a read, so that order and credits are uniform.
The ack, nak and restart fields of every pushed flit are filled in at the
push register from the current receive state.

A replay decided after edge 1 sets send_ptr to the replay start at edge 2,
toggles the epoch and sets the credits to two, less the replay read issued
in that cycle. Tags in the request, SRAM and output registers then hold the
old epoch and are loaded into the push register as invalid, and the push
register loads no flit at all at the edge that carries the flush, whatever
the epoch of the flit in the output register. The push register carries
``txf_flush`` with the new epoch at edge 2, the lane
registers it at edge 3 and empties its queue at edge 4. A flit taken at edge
4 still leaves, and its take reports the old epoch and is ignored.

A nak is therefore turned around in 7 core cycles, from the lane's output
register (edge 0) to the first replayed flit in the lane's staging slot
(edge 7), and in 6 to the lane's input register, against the
specification's limit of 8. The check ``make check-turnaround`` measures it
in the top testbench's error runs, from every nak at a lane's north port to
the first replayed flit loaded into the staging slot, and gave 7 cycles on
every group.

5.4 Stream hops
---------------

Each stream's NoC pins, its receive output stage (``cfec_noc_rx_arb``) and
its transmit skid buffer (``cfec_noc_tx_demux``) stand together in the north
band over the boundary between groups 4s+1 and 4s+2, which is the middle of
the stream. The groups of a stream form two halves: the west half, outer
group 4s and inner group 4s+1, and the east half, inner group 4s+2 and outer
group 4s+3.

Every hop that holds a flit is a flow-controlled stage of two entries: a
head register, which drives the stage's output, and a spare register. The
stage's ready toward its source is a flop, set while the spare register is
empty at the end of the cycle, so a flit offered while ready is 1 always
has an entry, and a stage whose output is refused keeps both its flits. Each
stage moves one flit a cycle when nothing ahead of it stalls. A stage never
drops or reorders a flit. A stage's data registers are not reset; its two
valid flags are.

Where a stage takes from two sources (a merge), it keeps one ready flop for
each source and sets at most one of them for the next cycle, from the round
robin and from each source's valid as it will be after the edge. A source
therefore pops on its own valid and its own ready flop, and no flop's
enable depends on a valid flag of another group through the arbiter in the
same cycle.

Receive. A group's receive hop takes from the group's receive buffer. The
outer group's hop takes only its own flits. The inner group's hop takes
either the outer hop's head or its own buffer's flit and alternates between
them when both are offered, starting with the outer group's after reset. The
stream's output stage takes either inner hop's head and alternates between
the two halves when both are offered, starting with the west half after
reset. Its head register drives ``noc_rx*_valid`` and ``noc_rx*_data``, and
``noc_rx*_ready`` pops it with no register between, which is the only net
from a port to more than one flop on this path. When all four groups have
flits, each therefore gets one transfer in four. A flit waits for every flit
already in the stages ahead of it on its path (two per stage), and each of
those alternates with the other source at each merge: with every stage full
and both round robins against it, a flit of an outer group can wait for
about 17 other transfers. Flits of one group stay
in order, since each stage keeps order and each group's flits take one
path.

Transmit. The skid buffer's head drives one 226-bit bus with a valid, which
runs both ways from the middle of the stream to the two inner hops. A flit
for group 4s or 4s+1 is offered to the west inner hop, one for 4s+2 or
4s+3 to the east inner hop, and the skid buffer pops it when that hop is
ready. An inner hop's head, if addressed to its own group, moves into the
group's write register when that register is empty or is stored into the
SRAM in that cycle, so a group can take one flit a cycle; otherwise it moves to
the outer hop when that hop is ready. The outer hop's head moves into the
outer group's write register on the same rule. A group that is full (63
flits outstanding) or whose SRAM port is taken by a send or replay read
keeps its write register full, so the flit addressed to it waits at its own
hop, with every flit behind it on that half; the flits already in the other
half's hops keep moving. When the skid buffer's head is for the stalled
half and that half's inner hop is full, the whole stream waits and
``noc_tx*_ready`` falls once the skid buffer is full. Because the full flag,
the port arbitration and the write register are all within the group, no
flit is accepted that finds no entry. The single valid and ready of each
stream cannot refuse one group's flits alone, so a group whose partner stops
acknowledging stops the other three groups of its stream until it drains.
A NoC that must keep the other groups moving meanwhile needs flow control
of its own for each group, which the block's ports do not carry.

Latency, in core cycles with no stall, from the edge at which a flit is in a
group's receive buffer output register (receive) or is accepted at the pins
(transmit), counting the edge at which the flit enters the skid buffer as
0 (transmit):

=========  ===========================================  =====  =====
direction  path                                         inner  outer
=========  ===========================================  =====  =====
receive    buffer output register to ``noc_rx*_valid``  2      3
transmit   pins to the group's write register           2      3
=========  ===========================================  =====  =====

A core reset clears every stage's valid flags, so the flits in the hops are
discarded with those in the skid buffers and receive buffers (interface
specification, section 2.4). The hops of group g are reset by the group's
reset and the stream's stages by the stream's reset, which are released
within one cycle of each other; no stage holds a flit while any of them is
in reset, so the skew of their release loses nothing.

5.5 Register chain
------------------

The group registers (G_STATUS, the six counters, the group's EVENTS and
LOCKED bits) live in each group's ``cfec_group_regs``, beside the retry unit
that feeds them, and so does the group's copy of CTRL and REPLAY_TIMEOUT.
The core side of the handshake (``cfec_regs``) stands in the north band at
the middle of the block and keeps CTRL and REPLAY_TIMEOUT for reads. It sends
each access out on a request chain in two halves, west through groups 3, 2,
1 and 0 and east through groups 4, 5, 6 and 7, with one register a group:
valid, a 2-bit tag, write, the word address and the write data (43 bits).
Each group acts on the request in the cycle after its register holds it: a
write to one of its counters clears it, a write to EVENTS clears its own
bits where the data has a 1, a write to CTRL or REPLAY_TIMEOUT updates its
copy, and a read loads the group's contribution, which is its selected word
when the address is one of its own registers, its bits g and g+8 of EVENTS or
bit g of LOCKED for those registers, and 0 otherwise.

The return chain runs back the other way, 32 bits of data with a valid and
the tag, one register a group. The outer group of each half (0 and 7)
starts it one cycle after it has acted, and each group on the way in ORs
its held contribution into the passing word. The register block takes the
two halves' returns only when both are valid with the tag of the access that
it waits for, ORs them, and then loads the read data and toggles the
acknowledge. Every access, write or read, waits for its return, so a write's
effect in every group precedes its OKAY.

The tag is the handshake's request toggle and a one-bit count of accesses
that the core side keeps and only core_rst_n resets. An ``hresetn`` pulse
clears the core side of the handshake but not the chain, so a return left
in flight can arrive after the pulse. Its tag differs from that of the next
access in the toggle or the count: the toggle restarts at 0 on both sides
after the pulse, so the next access carries toggle 1, and it carries the
next count, while the access left in flight carried the previous count.
A return whose tag does not match is ignored.

From the detect edge C3 of section 13.5, the request registers of groups 3
and 4 load at C4 and those of the outer groups 0 and 7 at C7. Each group
loads its contribution one edge after its request, so the outer groups'
return registers load at C8, groups 1 and 6 pass the return at C9, groups
2 and 5 at C10 and groups 3 and 4 at C11. The register block loads the read
data and toggles the acknowledge at C12, 8 core cycles later than without
the chain (section 13.5).

====================
6 Go-back-N protocol
====================

6.1 State
---------

The protocol runs per group, between this block and the matching group of
the partner die. Sequence numbers count modulo 64, and d(a, b) = (b - a) mod
64. Each group keeps the state below, besides the epoch and credits of
section 4.5.

===============  =====  ====================================================
state            bits   meaning
===============  =====  ====================================================
ack_ptr          6      oldest flit not acknowledged
send_ptr         6      next flit to push
fill_ptr         6      next free replay buffer entry
max_sent         6      one past the highest flit pushed since the last clear
taken            6      flits of the run, from ack_ptr, that the lane has
                        taken (section 6.3)
last_nak         1 + 6  ack of the last nak acted on, if any
replay_wait      2      cycles until the next replay may start
replay timer     12     core cycles since ack_ptr last advanced or a
                        flush
expected         6      sequence number of the next data flit to receive
nak_pending      1      the receiver has seen a loss
restart_pending  1      this die has restarted and waits for the
                        acknowledgement (R)
ack_owed         1      the partner has restarted and this die has not yet
                        seen the end of its restart (K)
hold-off                core cycles left of the hold-off after core reset
===============  =====  ====================================================

A group is running when R and K are 0 and the hold-off is over.

6.2 Header fields
-----------------

The header fields of data and idle flits are listed below. A null flit
carries none of them.

=======  ========================  ==========================================
field    data flit                 idle flit
=======  ========================  ==========================================
nak      nak_pending               nak_pending
restart  0                         R
seq      sequence number           restart acknowledgement, 000001 while K
                                   is 1 and 000000 otherwise. Receivers read
                                   bit 246 only
ack      expected - 1              expected - 1
=======  ========================  ==========================================

The ack and nak of a flit are taken from the receive state when the flit is
loaded into the push register, not when its read was issued. A good data
flit with restart set never occurs, and is discarded whole if seen.

6.3 Sender
----------

A NoC flit is written at fill_ptr while d(ack_ptr, fill_ptr) < 63. A group
that holds a credit and is running reads and pushes the data flit at
send_ptr when send_ptr differs from fill_ptr, advances send_ptr, and moves
max_sent to send_ptr when send_ptr passes it. Otherwise it pushes an idle
flit. max_sent moves back only at a core reset or a restart clear.

A running group takes the ack and nak of every good idle or data flit in
this order:

1. The ack is accepted when d(ack_ptr - 1, ack) <= d(ack_ptr - 1,
   max_sent - 1), and ignored otherwise. Because a replay does not move
   max_sent back, the acks of flits sent before a replay stay in range.
2. An accepted ack with ack + 1 other than ack_ptr frees the entries through
   ack, sets ack_ptr to ack + 1, forgets the last nak, restarts the replay
   timer, and moves send_ptr up to ack + 1 when it lies behind.
3. A nak with its ack in range starts a replay from ack + 1 when the lane
   has taken the flit at ack + 1 in the current run, its ack differs from
   the last nak acted on, and replay_wait is 0. Its ack then becomes the
   last nak. A nak that finds nothing to replay, or that replay_wait holds
   off, is not recorded, so its repeat in a later flit still acts.

The run is the flits from ack_ptr to send_ptr, read in order since send_ptr
last jumped at a replay, a restart clear or an ack that passed it. A flit
counts as taken from the cycle after its take reaches the group's input
register. Until the lane takes a flit a flush can still discard it, and the
partner cannot have seen it, so a nak never replays a flit that has not
left the lane. A nak that the partner sent before a flit could reach it
therefore stays unrecorded while the flit waits in the lane, and its repeat
after the loss of that flit still acts. Such a nak that arrives after the
take replays the flit, which then goes out twice. Only the loss of both
passes is then left to the timer, or with the timer off to the hazard
below.

The replay timer runs while ack_ptr differs from send_ptr and restarts when
ack_ptr advances. It expires after REPLAY_TIMEOUT core cycles (reset value
512, or 346 ns), and then starts a replay from ack_ptr and forgets the last
nak. An expiry while replay_wait is not 0 waits for it. When a nak and an
expiry fall in one cycle, one replay starts, from ack + 1.

A REPLAY_TIMEOUT of 0 turns the timer off, and no expiry starts. The count
still runs while the timer would, but stops at 1, or holds where it is if
it is already above 1, and a write to the register never restarts it. A
nonzero value written while the count runs therefore expires once the
count reaches it, immediately if the count already lies there or beyond. A
0 written while an expiry is due stops it, except that an expiry may still
start in the cycle after the write reaches the group, order free. A 0 does
not stop a held force request (below).

The timer off has a hazard. When the first flit of a nak replay misses the
partner's receive buffer again, the receiver repeats the nak with the same
ack, and the sender ignores it, because it acts on a repeated nak only once.
This happens when the flit is corrupted or lost again, and also, with no
link error, when the partner's receive buffer is still full. Only an
accepted ack or an expiry forgets the last nak, so the group stalls with
its flits held in the replay buffer. Software that turns the timer off must
watch the group's ACK_PTR and recover a stall with REPLAY_FORCE. A force
while the partner's receive buffer is still full ends in the same stall, so
it is repeated until ACK_PTR moves. A core reset of either die also ends a
stall, and the held flits are then dropped.

A write to REPLAY_FORCE with bit g set leaves a force request in group g,
held in a flop of its own. The request acts as an expiry does, at the earliest two core cycles after
the write reaches the group's register stage. It starts a replay from
ack_ptr, forgets the last nak, restarts the timer and counts in G_REPLAYS,
and it is held off by everything that holds off an expiry: replay_wait not
0, a nak replay in the same cycle, and an ack that advanced ack_ptr in that
cycle or in the two before. The request ends in one of three ways.

* A replay of the group starts, by the request itself, a nak or an expiry.
  One replay starts and is counted once. A force that reaches the group's
  register stage in the cycle in which a replay is decided is spent by that
  replay too.
* The group was not running, or had nothing to replay (send_ptr equal to
  ack_ptr), in the cycle before one in which replay_wait is 0. The request
  is dropped without a replay or a count. A replay reads its first flit in
  the cycle in which it starts, so send_ptr lies beyond ack_ptr after it,
  and a force that waits through replay_wait is dropped only when acks
  catch up with send_ptr meanwhile.
* A core reset or a restart clear drops it.

A force during replay_wait otherwise waits for it, and a second force
while one is held joins it. An ack that advances ack_ptr restarts the
count, which ends a due expiry, but a held force stays and acts once the
ack's two cycles have passed. When a force and a nak start one replay, the
nak's ack becomes the last nak, as for a nak alone, and so it does when a
nak and an expiry meet. A force while R or K is set, during the
hold-off after a core reset, or with nothing to replay is dropped. A force
recovers the stall above, since it forgets the last nak and replays from
ack_ptr. The nak still standing at the receiver then acts once more, so a
force that ends a stall is often followed by one nak replay, and G_REPLAYS
rises by 1 or 2.

A replay sets send_ptr to its start, toggles the epoch, returns both credits,
makes every read in flight stale, pushes ``txf_flush`` with the new epoch and
issues the read of the start in the same cycle. It sets replay_wait to 3, so
no replay starts in the next three cycles, and counts in G_REPLAYS. An ack can
free an entry whose flit is already in the pipeline or the staging queue.
That flit is still sent as a duplicate, and send_ptr jumps over the
acknowledged flits.

6.4 Receiver
------------

nak_pending is set by a known loss only, as listed below, except while the
die restarts or holds off:

* a flit that is not good, whatever its type, since a corrupted idle or null
  flit may have been data
* the expected data flit arriving good while the receive buffer is full,
  which discards it
* ``evt_locked`` falling or ``evt_slip`` pulsing, because a receive reset or
  a loss of lock drops flits

A good data flit received while running, with seq equal to expected and
room in the receive buffer, is written, advances expected and clears
nak_pending. This is the only rule that clears it besides a reset and a
restart clear. A good data flit with another seq is discarded and leaves
nak_pending as it is, so duplicates and flits after a loss raise no nak.
The sender acts on a repeated nak only once, so the receiver keeps setting
nak until the expected flit arrives.

6.5 Restart exchange
--------------------

A core reset of one die alone must not lose flits silently. The exchange
runs by the rules below.

1. A core reset clears the sender and receiver state, returns both credits,
   and sets R to 1 and K to 0.
2. For RESTART_HOLDOFF core cycles after the synchronized reset is released,
   the die pushes nothing, so its lane sends null flits, and it discards
   every received flit.
3. A good flit with restart set, received while K is 0, sets K. If R is 0
   the die clears its state. It adds d(ack_ptr, fill_ptr) to G_DROPPED, sets its bit
   in EVENTS.RESTART, sets all four pointers and expected to 0, forgets the
   last nak, stops the timer, clears nak_pending and flushes the staging
   queue with a new epoch. If R is 1 nothing is cleared, since the die has
   sent nothing since its own reset. A restart flit received while K is 1
   does nothing, so a die clears once per exchange.
4. While K is 1 the die pushes only idle flits carrying the restart
   acknowledgement, with restart equal to R.
5. A good flit without restart, received while K is 1, clears K.
6. A good idle flit carrying the restart acknowledgement, received while R
   is 1, clears R. Received while R is 0 it is ignored.
7. While R is 1 the die pushes idle flits with restart set, accepts no data,
   ignores ack and nak, and sets no nak for bad flits.

A good flit with restart set that arrives while replay_wait is not 0 is
ignored whole, so that a clear never flushes the staging queue within
three cycles of a replay's flush, which would alias the one-bit epoch. The
partner repeats restart in every flit until it is acknowledged, so the
next one acts.

Within one good flit the restart field is taken first, then the restart
acknowledgement, and then, only if R and K are both 0, the ack, the nak and
the data. The flit that ends an exchange is therefore processed as usual.
When both dies reset together, each sees the other's restart with R at 1,
sets K without clearing, and acknowledges, and both exchanges complete.

The hold-off must outlast one round trip of the link, so that a restart
acknowledgement sent before the partner saw the reset is never taken for a
new one. The round trip is derived below, from the reset's assertion to the
last stale flit at the die's input register.

==========================================================  =======
part                                                        ns
==========================================================  =======
frames of the die already past its TX FIFO, at most 2       8.0
partner's receive latency (section 4.1) and input register  9.5
partner's decision and push register                        1.4
partner's push to its lane input register                   1.4
six frames ahead in the partner's staging, CRC and FIFO     24.0
the stale flit's own frame                                  4.0
receive latency of the die and its input register           9.5
total                                                       57.8
==========================================================  =======

The round trip is at most 58 ns, or 86 core cycles. RESTART_HOLDOFF is 256
core cycles (173 ns), which keeps a margin of three to one and needs no
allowance for the reset's own length.

6.6 Decisions
-------------

The rules above settle the cases below. Each failed in a model run with the
superseded rule, which the model keeps behind a flag so that the
counterexample can be reproduced, and each is a top testbench case.

==============================  ===========================================
superseded rule                 failing case
==============================  ===========================================
restart bit without an          the partner clears its state again after it
acknowledgement                 has accepted new flits, which are lost
                                silently
acks accepted up to             after a timer replay the acks of flits sent
send_ptr - 1                    before it fall outside the range, and the
                                group replays forever
nak on any unexpected seq       replayed duplicates raise new naks, so one
                                corrupted flit starts a train of replays
no hold-off after core reset    a second reset soon after an exchange takes
                                a stale acknowledgement, the partner never
                                clears, and the new flits are discarded
one cycle between replays       the one-bit epoch aliases, an old take is
                                credited and the credit count breaks
a nak with nothing to replay    the real loss of the next flit, which repeats
is recorded                     the same ack, is left to the timer
a nak judged against the        a standing nak replays flit n before it has
flits read, not those taken     left the lane, the flush discards its only
                                pass and the nak is recorded, so the loss of
                                the replay's pass is left to the timer
==============================  ===========================================

The model also runs with the timer off (REPLAY_TIMEOUT at 0) and with no
REPLAY_FORCE write, and progress then fails in the two cases below. In both,
the first flit of a nak replay misses the receive buffer again, the
receiver repeats the nak with the same ack, and the sender ignores it. Each
is a top testbench case.

====================  ====================================================
cause                 failing case
====================  ====================================================
link error            flit n is corrupted, the nak replays from n, and
                      flit n is corrupted again
full receive buffer   flit n arrives good at a full receive buffer and is
                      discarded, the nak replays from n, and flit n finds
                      the buffer still full. No flit is lost
====================  ====================================================

With a force allowed at any time, every state can again reach one with all
flits acknowledged. A core reset also ends either stall, by dropping the
held flits, so these two runs allow no reset.

6.7 What the models leave out
-----------------------------

The protocol model numbers flits modulo 4 with at most 3 outstanding, holds
up to 2 flits on each link (1 in the progress runs) and allows 2 core resets
in all. Data is written on one die only, while the other sends idle flits,
which carry ack, nak and the restart fields as data flits do. A push enters
the link at once, since the pipeline model covers the staging and the
hold-off stands for the lane's latency. Corruption is always detected, so
CRC escapes are left out, and the counters and events are not modelled.
Progress is checked as a reachable state with every written flit
acknowledged and both dies running, which is not a proof under fairness.

The force is a rule with the expiry's effect, enabled whenever the group is
running and has something to replay. A force that is dropped changes no
state and is left out, and so are its wait for replay_wait, its hold-off
after an ack and its end by another replay, since the model has no cycles.
The model's timer may already expire in any state, so with the timer on the
force adds no state (2,153,018 states with it and without it). The timer
off stands for REPLAY_TIMEOUT at 0 from reset, and a write of the register
while the timer runs is left out.

The pipeline model covers one group, numbers flits modulo 4 with at most 3
outstanding, and takes received headers as abstract events (none, ack, nak
with an ack from the valid range, timer expiry), at most one per cycle. It
leaves out the restart exchange and the receive side, and lets the encoder
take every 4 cycles or later.

The protocol model has no staging, so a push counts as taken there, and
only the pipeline model judges naks against flits that were read and not
yet taken. Its naks may arrive with any ack in range at any time, earlier
than a real partner could send them, and neither model has the link's
round trip, so they do not show that a nak that reports a real loss always
finds its flit taken. The restart clear, which also starts a new run, is
not in the pipeline model.

The pipeline model has no force event of its own. The
force enters the retry pipeline as an expiry does, through the expiry
flop, since a pending force is folded into the timer's due flag, and the
pipeline model's timer event already covers that path.

=================
7 Protocol models
=================

The protocol and the retry pipeline are model-checked in Murphi before the
retry RTL is written. The models are in ``model/murphi/``, and ``make model``
runs them with the rumur model checker on 4 threads, outside continuous
integration. A run that takes more than five minutes fails, and so does a
superseded rule or a timer-off stall that no longer yields its
counterexample.

=========================  ================================================
model                      content
=========================  ================================================
cfec_protocol.m            one group of each of two dies, with the rules of
                           section 6 between them
cfec_retry_pipeline.m      the retry pipeline of section 5.3 and the lane's
                           staging queue, cycle by cycle
=========================  ================================================

The protocol model checks that data flits are delivered once and in order,
that no entry is freed before its flit was delivered, that every good ack
lies in range, that no data flit moves during a restart exchange, that a
nak replay follows a real loss, and that every state can reach one with all
flits acknowledged. It runs with the force rule of section 6.3, and the
progress check runs again with the timer off, once with the force, where it
holds (212,538 states in 15 s), and once for each stall of section 6.6
without it. The pipeline model checks that credits are conserved
across flushes, that the staging queue never overflows, that the flits
pushed follow go-back-N order with the data written from the NoC, and that
a nak replay starts only at a flit that the lane has taken in the current
run, with the taken count of section 6.3 checked against the flits that the
staging queue handed over, and that a replayed flit reaches the lane's input
register exactly 6 cycles after the nak and its staging slot 7 cycles after
it, with the request register of section 5.3 in the pipeline (3,499,281
states in 220 s on 4 threads). The
same 6 and 7 cycles are measured in simulation by ``make
check-turnaround``. With the NoC always
offering a flit, the encoder never finds the queue empty while it takes
every 3 cycles or more, against one take per 5.92 cycles at line rate, and a
take every 2 cycles starves it.

============================
8 Resets and clock crossings
============================

8.1 Resets
----------

Each clock has its own active-low reset. A reset is synchronized into its
domain by ``cfec_reset_sync``, two flops that are cleared asynchronously and
released on the second edge, and then acts synchronously, because the kit's
scan flops have no asynchronous reset. ``hresetn`` is the exception: AHB
releases it on an hclk edge, so the AHB slave uses it directly as a
synchronous reset. The core side takes its own synchronized copy of
``hresetn``, and the AHB side its own copy of ``core_rst_n``. Data registers
are not reset, and every valid flag and pointer is. The effect of each reset
alone is listed below.

=============  ==============================================================
reset          effect
=============  ==============================================================
core_rst_n     Clears the lanes' core logic and the core side of both FIFOs,
               the retry state, the buffer pointers, the NoC streams, the
               core registers and the core side of the register handshake.
               The group then starts the restart exchange of section 6.5.
               The TX FIFO is cleared, so the launch sends null flits until
               the first frame arrives.
hresetn        Clears the AHB slave and its side of the handshake. Register
               values are kept, and a transfer in the first cycle after
               release is served.
rx_rst_n[g]    Clears the write side of lane g's RX FIFO. The rows in flight
               are dropped, the framer loses lock and hunts again, and the
               receiver asks for a replay.
tx_rst_n[g]    Clears lane g's launch and the read side of its TX FIFO. The
               frames in the FIFO are dropped. The launch sends the null
               flit's row of its current row count at the next tx_clk edge,
               and then repeats row 0 of the null flit while the reset
               lasts. The encoder side takes at most two more flits, which
               wait in the CRC stages, and no other until the FIFO is ready
               again. The partner's nak or the replay timer recovers the
               lost flits.
=============  ==============================================================

No port accepts a transfer while the logic behind it is in reset. While
core_clk is in reset the NoC streams are neither valid nor ready, the lane
keeps ``rxf_valid`` and ``txf_take`` at 0 and drops pushes, and AHB accesses
to core registers end with an ERROR response. An asynchronous FIFO is
cleared while either side is in reset, and each side keeps its port not
ready until it sees both sides out of reset. Both dies' core resets are
meant to be asserted together, and a core reset of one die alone is
recovered by the restart exchange.

The register handshake is cleared on both sides by either core_rst_n or
hresetn. Its held data is not reset. Core-register accesses end with ERROR
until the core side is out of reset and the synchronized acknowledge equals
the request, so that no access is repeated or lost.

8.2 Minimum reset lengths
-------------------------

A reset must stay asserted until every clear that it starts is complete.
Its own domain needs up to 3 cycles of its own clock, one for the clearing
edge and two for the synchronizer's release. Each domain across a crossing
that must see it needs up to 4 cycles of that clock, one for the phase, two
for its synchronizer flops and one for its clearing edge. Pipelines need no
further cycles, because every valid flag is cleared at the first edge. The
minimum lengths follow below.

=============  =================================  =========  =================
reset          own + slowest other domain         sum        minimum length
=============  =================================  =========  =================
core_rst_n     3 x 675.6 ps + 4 x 1250 ps (hclk)  7,027 ps   11 core_clk
                                                             cycles, 7.43 ns
hresetn        3 x 1250 ps + 4 x 675.6 ps         6,452 ps   6 hclk cycles,
               (core_clk)                                    7.50 ns
rx_rst_n[g]    3 x 1000 ps + 4 x 675.6 ps         5,702 ps   6 rx_fclk
               (core_clk)                                    cycles, 6.00 ns
tx_rst_n[g]    3 x 1000 ps + 4 x 675.6 ps         5,702 ps   6 tx_clk cycles,
               (core_clk)                                    6.00 ns
=============  =================================  =========  =================

For core_rst_n the rx_fclk and tx_clk sides of the FIFOs need 4 x 1000 ps,
which the hclk term covers. Flits still in flight from the partner are
discarded by the hold-off of section 6.5, not by the reset's length. A lane
alone has no hclk, so there core_rst_n needs 3 x 675.6 + 4 x 1000 =
6,027 ps, or 9 core_clk cycles (6.08 ns).

For hresetn the binding case is the return of the cleared acknowledge. The
core side clears it within one core cycle, and two hclk flops bring it back,
which takes 3,176 ps and lies inside the 6 cycles. The register chain
of section 5.5 is not cleared by hresetn: a return left in flight by an
hresetn pulse is refused by its tag, so the minimum length need not cover
the chain's round trip. Every clock must run
while a reset is asserted.

8.3 Crossings
-------------

The crossings are the two FIFOs of each lane, the register handshake and the
reset synchronizers. Every multi-bit crossing is either a Gray pointer or
data held stable until a synchronized signal says it is valid. Each crossing
path is bounded with ``set_max_delay -ignore_clock_latency`` of 675.6 ps, the
shortest period of the clocks involved, measured from the launching clock
pin, together with ``set_false_path -hold``. The bits of a Gray pointer then
arrive within one period of each other, and held data settles before the
synchronized pointer or request that announces it is used.

8.4 First transfer after a reset and losses at a reset
------------------------------------------------------

The edges of a domain's clock after its reset input rises are counted from
E1, the first rising edge at which the first flop of ``cfec_reset_sync``
samples the input high. The synchronizer's output rises after E2, so the
logic behind it is still reset at E2, and E3 is the first edge at which the
domain operates. A transfer presented at E3 is accepted if the port is
otherwise ready, and the domain's outputs keep their reset values until E3.
A reset input that rises within the setup or hold window of an edge may be
taken one edge later, so a testbench that releases a reset near an edge must
accept E3 or E4.

The lane's input registers belong to their domain. The valid flag of the
push register is reset like every other valid flag (section 8.1), so a push
sampled at E2 or earlier is dropped, and the first push accepted is the one
sampled at E3. The capture bank is a data register with no valid flag, and
the RX FIFO writes whatever it holds. The first row written at E3 is
therefore the row that the pins carried at E2, one rx_fclk stage earlier
(section 4.1).

Each side of an asynchronous FIFO accepts no data until it sees both sides
out of reset. It sees its own reset end at its own E3. The other side's
synchronized reset rises after that side's E2 and reaches this side through
the two flops of a ``cfec_sync2``, so this side operates from the third edge
of its own clock after the other side's E2, or from the fourth when the
first flop samples the change within its window. The side starts at the
later of the two. The four sides are listed below.

=============  ========  ==========  ================================
FIFO side      clock     waits for   time after the other side's E2
=============  ========  ==========  ================================
RX FIFO write  rx_fclk   core reset  3 edges, at most 3,000 ps
                                     (4 edges, 4,000 ps)
RX FIFO read   core_clk  rx reset    3 edges, at most 2,027 ps
                                     (4 edges, 2,703 ps)
TX FIFO write  core_clk  tx reset    3 edges, at most 2,027 ps
                                     (4 edges, 2,703 ps)
TX FIFO read   tx_clk    core reset  3 edges, at most 3,000 ps
                                     (4 edges, 4,000 ps)
=============  ========  ==========  ================================

A core reset alone drops every flit that was pushed and not completely
launched. The two credits allow at most two flits in the input register and
the staging slots together, the CRC generator holds two flits in its stages,
and the TX FIFO holds three frames, among them the frame on the line. At most
7 flits are therefore lost, and at most 5 of them had been taken. The TX
FIFO's read side finds no frame once it sees the write side's reset.
``core_rst_n`` does not reset the launch's row count, so a frame in progress
is completed with null rows at its own alignment. The partner may therefore
see one broken frame for each core reset, after which the launch sends null
frames until the first new frame arrives.

On the receive side a core reset clears the RX FIFO's read side, the
framer, the decoders and the check at its first edge. A flit reaches
``rxf_valid`` at most 8,756 ps after its last row was at the pins (section
4.1), so at most three flits already in the lane are lost. The RX FIFO's
write side writes again from the third rx_fclk edge after core E2, and the
framer hunts from the first row that it writes, the row captured one edge
earlier.

A tx reset alone drops the frames in the TX FIFO, at most 3 flits. The
FIFO's read side is cleared as the synchronized reset falls, so the frame on
the line is cut at the next tx_clk edge, which sends the null flit's row of
the current row count, and the launch then repeats row 0 of the null flit
until E3. From E3 the line carries whole frames, null
frames first. The core side keeps the flits in its staging slots and CRC
stages and writes again from the third core_clk edge after tx E2. The
partner may therefore see one broken frame for each tx reset, followed by
the repeated row.

An rx reset alone drops the rows in the RX FIFO and in flight. The read
side sees the write side's reset within 4 core_clk edges of the assertion
(2,703 ps), and the framer then drops lock and ignores the status of every
flit framed before. The receive latency and this delay together span
11,459 ps, less than three frames, so at most three flits already in the
lane are lost. The framer hunts again from the first row written at rx E3,
the row at the pins at rx E2.

A flit's status is known 7 core cycles (4,729 ps) after the framer takes its
last row, one cycle in the framer, four in the decoders and two in the
check. The framer takes at most five more rows in that time, because a row
can be read up to one core cycle early against the 1,000 ps row period. When
that status makes the framer slip, those rows hold at most one whole flit
at the old alignment, which the framer ignores by its tag, and the flit in
assembly, which is discarded. A slip therefore costs at most two flits
besides the bad flit, two more than a framer that judged each flit at once
would lose.

The hunt of section 4.2 tries the four alignments in turn. At a wrong
alignment it loses the flit judged bad and the two flits of its slip. At the
right alignment it needs four good flits, and the fourth completes the lock
without being delivered (section 4.3). The eight bad flits that end a lock
are delivered with their status and are not counted. The flits lost from
the slip or reset until lock is regained are listed below.

========================  =========================================  =======
event                     flits lost until lock                      at most
========================  =========================================  =======
slip while hunting        the bad flit and two more                  3
lock loss                 two after the eighth bad flit, three at    15
                          each of up to three wrong alignments,
                          four at the right one
hunt after a reset        three at each of up to three wrong         13
                          alignments, four at the right one
========================  =========================================  =======

The table holds for four codec pairs. With fewer pairs a flit's status is
known 8 core cycles after its last row (two or three pairs) or 10 (one
pair), and the framer takes at most 6 or 7 rows meanwhile, so a slip still
costs the bad flit and two more. Besides the rows of those flits, a slip
skips the row by which it moves the framer, which the table leaves out.
With one to three pairs every slip skips 9 rows after the bad flit, so a
lock loss spans 64 rows from its last bad flit to the lock, or 16 flits.
With four pairs a slip skips 5 or 9 rows by clock phase, never 9 at all
four slips of one lock loss, so the table holds. The other two bounds hold
for every pair count.

The first transfer accepted after each reset alone, and the flits that each
reset can lose, are summarized below.

==========  ===================================  ==============================
reset       first transfer accepted              flits lost at most
==========  ===================================  ==============================
core_rst_n  push sampled at core E3, row         7 pushed (5 taken) with one
            written at the third rx_fclk edge    broken frame, 3 received,
            after core E2                        and the hunt
rx_rst_n    row at the pins at rx E2, written    3 received, and the hunt
            at rx E3
tx_rst_n    whole null frame from tx E3, frames  3 taken, with one broken
            written from the third core_clk      frame
            edge after tx E2
==========  ===================================  ==============================

===========
9 Floorplan
===========

9.1 Lane outline
----------------

The lane is a 5:2 rectangle whose core is 72% full of standard cells in the
routed design. It is sized from the first synthesis. A_scan is the
synthesized cell area with every flop counted as its scan twin, and G the
growth of cell area from the scan netlist to routing (clock tree, repair
buffers and taps). The core area, and a die with a margin m of four rows
(1.08 um) on every side for the pins, follow::

    A_core = A_scan G / 0.72
    (W - 2m)(H - 2m) = A_core,  W = 2.5 H

The core's edges are rounded up to the placement site and the 0.27 um row.
The estimate made before synthesis and the first synthesis (run L1) are
compared below.

=====================  ===============  ==========================
figure                 estimate         first synthesis, run L1
=====================  ===============  ==========================
cells                  38,000           16,043
synthesized area                        2,764 um^2
A_scan                                  3,190 um^2
G                                       1.12, until a routed run
core                                    113.292 x 44.010 um
die, W x H             135 x 54 um      115.452 x 46.170 um
=====================  ===============  ==========================

The lane came out at less than half the estimated cell count, because the
decoders need only two syndromes, a small inverse table for erasure pairs
and ten locator comparisons. CODEC_PAIRS is already at its upper bound, and
no logic is added to reach a size, so the outline follows the netlist.

9.2 Lane placement
------------------

The receive region lies in the west and the transmit region in the east,
each as wide as its share of the synthesized area, which gave the receive
region 61.3% of the width in run L1. The PHY pins lie on the south edge under
their regions, in subchannel order, with each clock pin in the middle of its
span. The capture and launch banks sit along the south edge under their
pins. The receive datapath rises to the ``rxf_*`` pins on the north edge and
the transmit datapath descends from the ``txf_*`` pins. The decoders sit in a
row across the receive region with the row buffer between them, because
every decoder takes symbols from every row and subchannel.

9.3 Top outline
---------------

The eight lanes stand in a row along the south edge in group order, each at
R0 with its south edge on the die edge, s = 8 um apart, rounded up to the
M5 track grid that their pins use (8.004 um). Above them runs a channel of c
= 9.72 um, rounded up to the M4 track grid of the SRAMs' pins (9.75 um, at
most 10 um), above it stand the groups' SRAMs,
and above these lies the north band of b = 33.21 um of standard-cell rows,
free of macros. With the margin m = 1.08 um on the east, west and north
edges the outline follows::

    W_top = 8 W + 7 s + 2 m
    H_top = H + c + 46.8 um + b + m

The routed lane (115.452 x 46.170 um) gives about 981.8 x 137.2 um, after
rounding to the site, track and row grids. Lanes and SRAMs stand on the
routing track grid of every layer that their pins use, and the lane gaps
carry placement blockages over the lanes' full height, so that only the
routes between neighbouring groups use them.

Over a lane the top has no horizontal routing layer: the lane's abstract
closes M1 to M6, and M7 runs north to south. Over an SRAM only M6 runs east
to west. Every bus that runs between groups therefore lies in the band,
and the band's height is set by the east-west demand at the worst group
boundary, which is the boundary between the outer and the inner group of a
stream:

==============================================  =====
nets crossing the boundary                       count
==============================================  =====
receive chain: 226 data, valid, ready            228
transmit broadcast: 226 data, valid, ready       228
register request chain (section 5.5)             43
register return chain                            35
core_rst_n, scan enable, the top's scan chains   8
allowance for repair buffers' detours            58
total                                            600
==============================================  =====

The band's horizontal tracks are M2 at 36 nm, M4 at 48 nm and M6 at 64 nm
pitch. The band's own cells take about two thirds of M2 for their pins,
rails and local nets, and the M6 supply straps (two 0.288 um straps every
4.32 um) take 16% of M6. The global router keeps back a quarter of every
layer. That leaves, per micron of band height::

    M2  27.8 x 1/3 x 0.75   =  7.0
    M4  20.8 x 0.75         = 15.6
    M6  15.6 x 0.84 x 0.75  =  9.8
    total                     32.4 tracks

With 30% of them kept free, 600 nets would need 600 / (32.4 x 0.7) = 26.4
um (98 rows). The first routed top (run G9 of the run records) had that band
and reached zero overflow only with no free capacity left: 721 nets crossed
the outer-inner boundary and 745 the middle of a stream, because hold and
repair buffers split many of the connections counted above. The band is
therefore sized for 750 nets: 750 / (32.4 x 0.7) = 33.1 um, or 123 rows,
b = 33.21 um.

The SRAM (fakeram7_64x256) is 33.25 um wide and 46.8 um tall, with all its
signal pins on the west edge on M4. The receive buffer stands in the west of
the group, mirrored so that its pins face east, and the replay buffer in the
east at R0, with its pins facing west. The group's retry and buffer logic
sits between them over the lane's north pins, in a region W - 66.5 um (49
um) less two halos wide and 46.8 um tall, and in the channel over its lane.
The group's receive and transmit hops and its register stage stand in the
band over the group. Each stream's NoC pins lie on the north edge over the
boundary between groups 4s+1 and 4s+2, with the stream's receive output
stage and transmit skid buffer in the band under them, and the AHB,
``core_clk`` and ``hclk`` pins at the middle of the north edge, with the
register block and the AHB slave in the band under them.

9.4 Routing layers
------------------

The lane routes signals on M1 to M6, and its M6 supply straps are its supply
pins. The top routes signals on M1 to M7 and uses M8 and M9 for its supply
grid only, which reaches the lanes' M6 straps through M7; no signal uses M8
or M9.

9.5 Spare cells
---------------

Both levels carry clusters of spare cells, so that a later control change
can be made in the metal layers alone. A cluster holds what release 1.2's
replay-control change needed for one group. That change added 187 logic
cells, 8 flops and 8 delay cells over eight groups, about 25 cells a group.
Its logic cells are counted by function below, drive strength and threshold
aside, with the cells that one cluster holds for an eighth of them.

===============================  ==============  ================================
function                         change          one cluster
===============================  ==============  ================================
inverter                         30              4 INVx1
AND2, AND3, AND4, AND5           8, 6, 8, 17     AND2x2, AND3x1, AND4x1, 2 AND5x1
OR2, OR3, OR4, OR5               12, 8, 9, 3     OR2x2, OR3x1, OR4x1, OR5x1
NAND2, NOR2                      4, 9            NAND2x1, NOR2x1
XOR2, XNOR2                      10, 7           XOR2x2, XNOR2x2
full adder, majority             14, 3           2 FAx1
AO21, AO221, AO32, AO33, AO332   10, 4, 4, 1, 6  AO21x1, AO221x1, AO332x1
OA21, OA211, OA33, OA331, OA332  2, 3, 2, 1, 1   OA211x2
AOI21, AOI211, AOI221            3, 1, 1         AOI21x1
flop                             8               DFFHQNx1
delay cell                       8               HB2xp67
total                            203             26
===============================  ==============  ================================

Every spare is RVT, as 141 of the change's 203 cells were. The inputs of a
cluster are tied low through TIELOx1 cells of its own, one for every eight
spares, and its outputs are left open. A change cuts a spare's inputs from
the tie and wires them to its own nets, and the tie stays on the others.

The spare flop's clock is tied low like its data input, off the clock
tree. A spare on the tree would load a live leaf and skew the flops beside
it, and a change that takes the flop joins it to the nearest leaf anyway, as
release 1.2's change did with each of its flops. It is on no scan chain
(section 12). It is a plain flop (DFFHQNx1), because a scan flop whose
clock is tied belongs to no chain's clock domain when the chains are
stitched. A flop that a change takes therefore stays off the chains, so
scan can neither load nor observe it. A change whose new state must be in
scan needs new base layers, as release 1.2's change had. The timer lists
a spare flop's tied clock as a pin without a clock. The flow gates count
such pins apart, and sign-off's clocks and constrained checks accept them
(runs P1 and P2).

A cluster holds a group's average share of that change, not its largest
one. A cone that needs more of a function, or one the cluster lacks, is
built from smaller functions (an AND5 from an AND4 and an AND2, an AO32
from an AO21 and an AND3), or takes cells of the region's next cluster. A
change that takes a spare renames it from ``spare_`` to ``eco_``, so that
the spare check holds only the free spares to their rules. On that change's
database the check fails on a region left without a whole mix within
reach, which the change's record lists as the region whose spares are used
up.

Each region that a control change can touch gets its own clusters, listed
below with the instances that make up the region.

=====  =====================================  ===============================  ========
level  region                                 instances                        clusters
=====  =====================================  ===============================  ========
lane   framer and receive FIFO control        ``u_framer``, the pointers and   1
                                              synchronizers of ``u_rx_fifo``
lane   CRC and header check                   ``u_rx_check``                   2
lane   transmit FIFO control                  the pointers and synchronizers   1
                                              of ``u_tx_fifo``
lane   transmit path                          ``u_tx_stage``, ``u_crc_gen``,   3
                                              ``u_tx_launch``
lane   decoders                               ``u_rx_decode``                  1
top    retry of group g, each of 8            ``u_retry``, ``u_reset_sync``    3
top    hops and register stage of group g,    ``u_rx_hop``, ``u_tx_hop``,      1
       each of 8                              ``u_group_regs``
top    stream s, each of 2                    ``g_stream[s]`` (receive         1
                                              arbiter, transmit skid buffer)
top    AHB slave and register block           ``u_ahb_slave``, ``u_regs`` and  1
                                              their reset synchronizers
=====  =====================================  ===============================  ========

The lane therefore holds 8 clusters (208 spares and 32 ties) and the top 35
(910 spares and 140 ties), about 1% of each level's placed cells (1.12%
of the routed lane's and 1.14% of the routed top's in runs P1 and P2).
The lane's utilization target of section 9.1 counts them. They are
counted apart from the design's size, which the synthesized netlist and the
outlines of sections 9.1 and 9.3 give. A cluster takes 3.15 um^2 with its
ties (25 um^2 in the lane, 0.5% of its core), and the outlines hold them
unchanged.

A change must reach its spares on a short wire. At least 95% of the cells of
every region must have a whole cluster's mix, among the spares still free,
within 60 um (Manhattan). That is under half a group's pitch of 123.5 um.
A group's retry logic spreads about 74 um along its channel and between its
SRAMs, and with two clusters only 95.7% of one group's retry cells were in
reach on the first placed top, so it has three.

The clusters are made in each level's global placement hook, after the
chains are stitched and before the clock tree. A region's cells are found
by name, split into as many shares as it has clusters along the longer side
of their spread, and each cluster's centre settles on the median of the
cells nearest to it. The spares are packed into the free sites nearest the
centre, widest first, clear of fixed cells, blockages and halos. Spares,
ties and tie nets are FIRM and dont_touch, so that legalization, repair,
resizing and fill place around them and never size, buffer, move or remove
them.

``make check-spares-lane`` and ``make check-spares-top`` hold a level's
spares to this plan. They list the spares by region and master, and fail on
a spare input that is not tied, a spare output that is loaded, a spare that
has moved, changed master or gone since placement, or a region short of its
mix. ``make check-spares-cases`` runs the check on small cases that break
one rule each, every one of which must fail.

============
10 Clocking
============

10.1 Core clock
---------------

The core clock enters at the middle of the north edge and runs along the
block on a balanced trunk on M6 and M7 to every lane's ``core_clk`` pin,
the top's registers and the SRAMs. The specification allows 650 ps of
insertion to partition flops, 60 ps of skew within a partition and 120 ps
across the block. The insertion is shared as at most 250 ps inside the lane,
whose tree aims at 30 ps of skew, and 400 ps at the top.

The trunk from the middle of the north edge to lane 0 is about 490 um long.
Scaled from about 300 ps for 545 um at the slow corner, it costs about 270
ps, so the 400 ps share leaves room for the top's own branches. The top balances its
registers and SRAM clock pins to the lanes' internal insertion, so that
paths between the levels see the block's skew and not the sum of both
trees.

10.2 Forwarded receive clock
----------------------------

Each ``rx_fclk`` drives only its capture bank, the FIFO's write side and its
synchronizers. Its insertion must stay at most 380 ps and its skew at most
60 ps over the group's capture flops.

The PHY holds a row valid from 400 ps after rx_fclk rises at the pin until
80 ps after the next rising edge. In scan shift the top counts the budget of
rx_data from the lane's clock pin with no minimum delay, so the lane must
hold each row from that edge alone. With C the clock insertion and D the
data delay from the pins to a capture flop, a scan flop's setup t_su and
hold t_h, and the 5% derates, the flop captures on the right edge when::

    functional setup:  400 + 1.05 D + 30 + t_su  <=  1000 + 0.95 C
    functional hold:   1000 + 1.05 C + 10 + t_h  <=  1080 + 0.95 D
    shift hold:        1.05 C + 10 + t_h         <=  0.95 D

so that, with t_su = 30 ps and t_h = 10 ps::

    functional:  1.105 C - 63 ps  <=  D  <=  0.905 C + 514 ps
    shift:       1.105 C + 21 ps  <=  D

Scan shift binds, by 84 ps at any C, and every ps taken off C saves about a
ps of D on each of the 90 pins. The tree builder balanced the bank against
the FIFO entries, which sit behind their clock gates, and so clocked it at
about 90 ps at FF and 165 ps at SS. Its inputs then took 788 hold buffers.

The receive tree is therefore built by hand after the tree builder. A root
buffer beside the ``rx_fclk`` pin is the pin's only load, because the
driver outside is weak. The root drives two buffers, each over half of the
bank, the eight clock gates of the FIFO entries, which stand beside it above
the bank, and one buffer for the write pointer and the synchronizers. The
entries are clocked one gate and one leaf buffer after the bank, and two
limits bound that lag:

- Sign-off holds every register on a port path within 5% of the period
  (50 ps) of its clock's mean arrival at every corner, and the 720 entries
  set the mean.
- Each capture flop launches into the rows of all eight entries through its
  clock-to-output and one inverter, about 60 ps at FF, which must cover the
  lag, the 10 ps uncertainty and the hold margin of section 13.7.

The FIFO's write side lies in the rows just above the bank, so that these
paths stay short. The table's figures are the timer's, with the
constraints' own budgets and each flop's library setup and hold, so they
need not equal the bounds above, which use the nominal t_su and t_h. They
are those of the routed lane on the flow's own extraction, each corner and
mode timed in a session of its own (``make capture-timing``): release 2.0's
from its release run (L21), release 1.2's from its layout built again from
commit cbc4bf8 (B1). Clock arrivals are derated, from the earliest early
arrival to the latest late one, and D is the data delay from the pin to the
flop on the paths that hold is timed on. All figures are in ps.

=====================================  ===============  ===============
figure                                 release 1.2      release 2.0
=====================================  ===============  ===============
C at the bank, SS                      139.9 to 165.3   79.5 to 100.5
C at the bank, FF                      77.2 to 91.7     44.0 to 55.7
skew over the bank, SS and FF          1.6, 1.7         2.2, 2.2
C at the FIFO entries, SS              132.4 to 168.2   109.9 to 144.3
C at the FIFO entries, FF              74.8 to 96.1     61.9 to 82.3
D after repair, SS                     258.0 to 277.6   148.1 to 182.2
D after repair, FF                     132.5 to 141.4   73.5 to 101.4
shift hold at the pins, SS and FF      +96.8, +37.5     +55.0, +16.6
functional hold at the pins, SS, FF    +176.8, +117.5   +135.0, +96.6
functional setup at the pins, SS       +318.0           +373.8
hold from the bank to the rows, SS     +53.9            +52.2
hold from the bank to the rows, FF     +13.3            +14.6
port skew of rx_fclk, SS (sign-off)    2.6              39.0, limit 50
hold buffers on the pins               788              207
=====================================  ===============  ===============

The hold from the bank to the rows is timed on all 722 ends in both
releases, and in neither does the hold census find a hold buffer on the
RX FIFO's rows: the pins saved 581 buffers, and the rows took none.

The pins still need delay. With buffers alone the new tree cut their hold
buffers from 788 to 512 (trial L20), and repair now builds the delay from
the kit's delay cells (section 13.7), two or three a pin. The largest
rx_fclk insertion is 144.3 ps at SS, well within the 380 ps limit.

10.3 Transmit window
--------------------

The PHY captures tx_data on ``tx_fwd_clk`` with 350 ps of setup and 150 ps of
hold, and the specification requires data and forwarded clock to arrive
within a 50 ps window at the pins. Let D be the delay from the split point of
the transmit clock to a data pin (launch clock branch, clock-to-output and
output buffer) and C the delay from the same point to the ``tx_fwd_clk`` pin.
With 30 ps of setup uncertainty, 10 ps of hold uncertainty and 5% derate on
both::

    setup:  1.05 D + 30  <=  0.95 C + 50
    hold:   0.95 D       >=  1.05 C - 50 + 10

    1.105 C - 42 ps  <=  D  <=  0.905 C + 19 ps

The spread allowed for D is 61 - 0.2 C ps, which must hold the launch
bank's skew. A forwarded clock split at the root of the bank with 200 ps of
delay leaves 21 ps, which 30 ps of leaf skew misses by 9 ps. Through the
lane's abstract at the top, the lane's arcs are derated whole with no
common-path credit, which leaves about 6 ps. The design therefore splits the
launch clocks and the forwarded clock at the lane's ``tx_clk`` pin, so that
no common path is lost. ``tx_fwd_clk`` leaves through ``cfec_clock_inverter``
beside the launch bank, with its delay matched to the launch flops'
clock-to-output and output buffer, and the launch bank's skew stays under
15 ps. Fast-Vt cells serve both paths, the buffers of the tx_clk tree from
the pin to the launch bank among them, because the range left for D shrinks
as the paths grow. On the routed lane each path takes 110 to 140 ps at SS,
from early to late, and the window's setup and hold slacks add up to about
12 ps. With RVT tree buffers both paths were about 30 ps longer, and the
slacks added up to about 2 ps.

The PHY captures on the rising edge of ``tx_fwd_clk`` (Cunner-FEC
integration notes, section 4), while the constraints time tx_data against
its falling edge. Let tx_clk rise at the lane's pin at time 0, with period T
= 1000 ps. The row that this edge launches stands at the data pins from D
until T + D, and the falling edge of ``tx_fwd_clk`` that the same edge makes
reaches its pin at C. The next rising edge of ``tx_fwd_clk`` follows at C +
L, where L is the low time of tx_clk (500 ps at an even duty cycle). The PHY
sees there::

    setup:  C + L - D      >=  350 ps
    hold:   T + D - C - L  >=  150 ps

With D - C between -50 and +50 ps and L = 500 ps, these leave at least 100
ps of setup and 300 ps of hold. That margin must cover the chip's routing
mismatch from the pins to the PHY, the forwarded branch's difference between
its rising and falling delays, and any error in L. The row launched by tx_clk
edge N is therefore captured on the rising edge of ``tx_fwd_clk`` half a
period after the falling edge that edge N makes. The rising edge half a
period earlier still holds row N - 1.

That falling edge coincides with the launch. Without exceptions the timer
would check setup against the next falling edge, one period later, and hold
against this one. A setup multicycle of 0 moves the setup check back to the
falling edge that the launching edge makes, and a hold multicycle of -1 keeps
the hold check on that edge, since it otherwise lies one period before the
setup edge. Both checks then compare D with C of one tx_clk edge, as in the
inequalities above, so a met window means a met capture. The lane testbench
checks the capture at the ports. On each rising edge of ``tx_fwd_clk``,
tx_data must hold the row launched half a period before, unchanged from 350
ps before the edge until 150 ps after it. Sampled on the falling edge
instead, the check fails on every row.

10.4 Clock gates
----------------

Clock gates are instances of ``cfec_clock_gate``, a wrapper of the kit's
integrated clock gate whose test enable is ``scan_en``. They gate the FIFO
entries, the row buffer, the decoder stages and the SRAM data registers.

=========
11 Power
=========

11.1 Static drop
----------------

The specification allows a static drop of 3% of the supply on each rail,
with 3 mW for each SRAM. The levels' drops add, so the limit is shared as
1% in each lane (measured from its M6 pins) and 2% at the top (from the
bumps to the lanes' pins and the top's own cells). At the typical corner's
0.70 V these are 7 mV and 14 mV.

11.2 Bump array
---------------

The bump array belongs to the chiplet. For the top's grid and its drop
analysis an array is assumed with VDD and VSS bumps each on a square
50 um pitch, the two arrays offset by 25 um in both directions, with VDD
bumps at (25 + 50i, 25 + 50j) um from the block's origin. Each bump is a
25 um pad that feeds the M9 straps of its net under it, which the drop
analysis models as three feed points on each such strap, at the pad's
centre line and 8.3 um above and below it. Chip integration must confirm
the array or supply the real one (see the Cunner-FEC integration notes).

11.3 Drop estimate
------------------

A VDD bump feeds an area of a^2 = 2,500 um^2. Let the top's M8 and M9
straps be w = 2.0 um wide (the kit's widest on M8) at a pitch of s = 10.8 um
for each net, on a sheet resistance R_sq. A strap loaded with current
density J and fed at both ends a apart drops at its middle by::

    V = J R_sq (s / w) a^2 / 8

The kit gives M8 and M9 no resistance, so R_sq = 0.4 ohm/sq is assumed from
M7. With the whole block's power taken as P = 0.5 W (an estimate, to be
replaced by the workload run's figure) over the top's 103,000 um^2 at
0.70 V, J = 6.9 uA/um^2 and V = 4.7 mV, or 0.7% of the supply. The rest
of the top's 2% is left for M7 and the vias to the lanes' M6 straps. The
lanes' own drop is held to 1% by their M1 to M6 grid.

11.4 Threshold voltages
-----------------------

SLVT cells stay below 32% of the cells at each level. Flops and clock
buffers are RVT, and fast-Vt cells are kept for the critical stages and the
transmit window.

=======
12 Scan
=======

Every flop except those of the reset synchronizers is a mux-D scan flop.
``scan_en`` drives every scan enable and clock-gate test enable through a
buffer tree straight from its port, and ``scan_in`` and ``scan_out`` meet the
ends of the chains with no register between. Each chain holds one clock
domain and is stitched by placement after global placement. In the lane the
chains are stitched again in clock-tree order once the tree is built, so
that neighbours in a chain share the deepest branch and their shift paths
need no hold buffers. No chain ends on
the first stage of a synchronizer, nor on a launch flop of the transmit
bank, whose output drives its ``tx_data`` pin and one scan load beside it.
The RTL ties the scan outputs to 0.
Spare cells (section 9.5) are exempt from these rules: their flops are plain
flops on no chain with every input tied, and every instance whose name
starts with ``spare_`` is held to the spare rules instead. The
chains are listed below.

=====  ================  ========  ===============================
level  ports             clock     content
=====  ================  ========  ===============================
lane   scan_in[0]        rx_fclk   capture, RX FIFO write side
lane   scan_in[1]        tx_clk    launch, TX FIFO read side
lane   scan_in[3:2]      core_clk  all core_clk flops of the lane
top    scan_in[4g+3:4g]  as lane   lane g's chains, passed through
top    scan_in[37:32]    core_clk  the top's core_clk flops
top    scan_in[38]       hclk      the AHB slave
=====  ================  ========  ===============================

In shift mode every clock runs at 100 MHz, and the longest chain sets the
shift time. The first placement of the lane (run L1) gave chains of 827, 96,
2,457 and 2,457 flops, so a lane shifts in 24.6 us. The top's chains are
recorded with its first placement.

==========
13 Budgets
==========

13.1 Stage budget
-----------------

A core_clk stage holds at most 420 ps of slow-corner logic, derived below.

================================================  ========
item                                              ps
================================================  ========
period                                            675.6
setup uncertainty, 3%                             -20.3
scan flop clock-to-output, 100 ps with 5% derate  -105
setup with the scan mux                           -30
local skew, the lane tree's aim                   -30
clock derate, 5% each side on 330 ps not shared   -33
logic and wire, derated                           457
logic and wire at the slow corner (/ 1.05)        435
stage budget, 15 ps kept for routed wire          420
================================================  ========

At the specification's 60 ps skew limit a stage would keep 406 ps, so the
lane's tree aims at 30 ps.

13.2 SRAM paths
---------------

The SRAM's clock-to-output is 218 ps and its setup 50 ps in its typical view,
and both take the 10% derate. The figures below are estimates.

===========================  ===================================  =======
path                         items                                left
===========================  ===================================  =======
SRAM to output register      675.6 - 20.3 - 240 - 30 - 30 - 33    322 ps
register to SRAM inputs      675.6 - 20.3 - 105 - 55 - 30 - 33    432 ps
===========================  ===================================  =======

The output register therefore sits at the SRAM's pin edge with no logic
before it. The 432 ps into the SRAM hold the ack and nak decision and the
port arbitration of section 5.3.

13.3 Lane port budgets
----------------------

The lane's PHY pins lie on the die edge under the top's, and the top joins
them with short matched stubs, so the lane takes the top's PHY budgets
whole. Between the levels on core_clk every port is registered on both
sides, and one net of top routing lies between a top flop and a lane flop.
Of the period less uncertainty, 270 ps are given to the top's flop and
route and 385.3 ps to the lane. The lane's budgets are listed below.

================  ======================================  ======================
lane ports        budget in the lane's constraints        reference
================  ======================================  ======================
rx_data,          input -max 400 ps, -min 80 ps           rx_fclk at its pin
rx_grade
tx_data           within 50 ps of the falling edge of     tx_fwd_clk at its pin
                  tx_fwd_clk that the launching edge
                  makes
txf_*, cfg_*      input delay 270 ps                      mean core_clk arrival
rxf_*, txf_take,  output delay 270 ps                     mean core_clk arrival
evt_*
scan_in,          30% of the period                       the chain's clock
scan_out
================  ======================================  ======================

13.4 Top port budgets
---------------------

The top's port budgets are the specification's and are listed below.

==================  ==========================  ===========================
ports               budget                      reference
==================  ==========================  ===========================
noc_*               input and output 300 ps     core_clk, mean arrival
ahb_*               input and output 625 ps     hclk, mean arrival
rx_data, rx_grade   valid 400 ps after, held    rx_fclk at its pin
                    80 ps past the next edge
tx_data,            within 50 ps                tx_fwd_clk at its pin
tx_fwd_clk
others              30% of the period
==================  ==========================  ===========================

``noc_rx*_ready`` drives the load of the head register of the stream's
output stage with no register between, so it has 675.6 - 20.3 - 300 - 30 =
325 ps to reach the head's clock gate and the stage's valid and ready flops.
The output stage therefore sits at the NoC pins. Every other ready on the receive and
transmit paths is a flop (section 5.4).

13.5 Register handshake
-----------------------

A core-register access crosses to core_clk and back through a toggle
handshake with held address and data, and on core_clk it goes out and back
on the register chain of section 5.5. Its steps are listed below, with H1
the hclk edge that ends the first data-phase cycle.

==================  ==========================================  ==============
edge                event                                       time after H1
==================  ==========================================  ==============
H0                  address phase sampled, HREADYOUT falls      -1250 ps
H1                  write data held, request toggles            0
C1, C2              request through two core_clk flops          up to 1,351 ps
C3                  address captured, request register loaded   up to 2,027 ps
C4 to C7            request through the groups' registers
C8 to C11           return through the groups' registers
C12                 register written or read data held,         7,432 to
                    acknowledge toggles                         8,107 ps
Ha, Ha + 1          acknowledge through two hclk flops
Ha + 2              HREADYOUT rises, HRDATA loaded
Ha + 3              transfer completes
==================  ==========================================  ==============

C12 falls between 7,432 and 8,107 ps after H1, so Ha is the sixth or the
seventh hclk edge after H1, and the data phase lasts 10 or 11 hclk cycles
(9 or 10 wait states). The held address and data are stable for at least
one core cycle before the core side reads them, and the held read data for
at least one hclk cycle before the slave loads it, which the crossing bound
of section 8.3 keeps. A write reaches the groups' copies of CTRL and
REPLAY_TIMEOUT between C5 and C8, before its OKAY.

13.6 Retry window
-----------------

The replay window holds 63 flits, or 252 ns of line time. The ack round trip
(push to pins, the partner's receive path, its next flit and the receive path
back) is well under that, so the window never limits throughput. The
reset value of REPLAY_TIMEOUT (346 ns) lies above the round trip.

13.7 Lane hold margins
----------------------

The lane's layout flow repairs hold twice, after the clock tree and at
global routing, each time on that stage's wire estimate. Each repair aims at
a margin over the 10 ps of uncertainty that covers what the later views
take off an end's slack: the stage estimate's error against the routed
lane, sign-off's extraction against the flow's, and flat timing at the top
against the lane alone. The terms are listed below in ps, each as the loss
of slack that only 1% of the hold ends under 40 ps at FF exceed.

=========================================  ======  =============
term                                       tree    global route
=========================================  ======  =============
routed lane against the estimate, 1.2      2.9     2.8
routed lane against the estimate, 2.0      3.5     3.9
sign-off's extraction against the flow's   4.2     4.2
flat timing against the lane alone         4.3     4.3
margin, 2.0 terms summed, rounded up       12      13
=========================================  ======  =============

The estimate error of release 2.0 is the larger and sets the margins. In
that release hold repair may also take the kit's delay cells (HB1xp67 to
HB4xp67, RVT), which the platform bars with its weak cells. At FF such a
cell delays about 2.4 times as much as a BUFx2 for 1.4 times its area. The
extraction term was measured on the top of release 1.2, where sign-off read
0.64 ps less slack than the flow on average and 4.16 ps less at the 1st
percentile. On the routed lane of release 2.0 the same comparison gave 0.68
ps and 2.31 ps, so the top's figure is kept.

Flat timing of release 1.2 at FF, with every lane on the lane's own
parasitics, read the 69,608 ends under 40 ps whose paths start and end in
one lane within 0.01 ps of the lane alone, in both modes, because the
lane's clock paths are common to launch and capture. The term comes from
the lane's scan inputs, which the top drives: the first flop of chain 3
kept 13.7 ps flat against 18.0 ps alone. The worst flat hold of release 1.2
(+2.2 ps) lies in the top's own logic.

Both repairs time the flow's own constraints, in which scan_en is free, so
paths of both modes are repaired, and sign-off then judges each mode at SS,
TT and FF. The flat-timing term is the loss at the single worst end, not a
percentile, because only the scan inputs lose slack at all.

Summing the 1st percentiles overstates their joint 1st percentile, so the
margins hold with room. Repair pads no end that already meets its margin.
In release 1.2 it did, and 272 of the 274 buffers of the global route stage
served ends that already met the 10 ps margin then in use.
