.. ===========================================================================
.. design_review.rst : design review findings and their tests
.. ===========================================================================

########################
Cunner-FEC design review
########################

The plan was reviewed against the requirements by working concrete cases
through it, and each row below gives a failing case with its severity, the
fix and the test or run that covers it (rows R20 to R22 come from a second
review of the protocol, whose fixes the protocol model settles). Rows R23 to
R27 come from the first top's global route, and rows R28 to R36 from a review
of the changed top (specification sections 5, 9.3 and 13), made before its
RTL by a reviewer who had no part in it and read only the requirements and
those sections. Rows R37 to R39 come from the review of release 1.0. Rows
R40 to R47 come from a review of the replay-control change (specification
sections 5.3, 6 and 7, interface sections 3 to 5) by a reviewer who had no
part in it and read only the requirements and those sections, and rows R48
and R49 from the review of release 1.1. Rows R50 to R54 come from a review
of the plan for release 2.0 (the merge, spare cells, the lane's receive
clock and margins, and the flow's extraction), made by reading it against
the requirements and the project at release 1.2. Rows R55 to R61 come from
a review of the specification's new text for release 2.0 (sections 9.5,
10.1, 10.2, 12, 13.3 and 13.7) by a reviewer who had no part in it and read
only the requirements, those sections and the locked limits.

====  ====================================  ========  ====================================  ================================
id    failing case                          severity  fix, or reason for none               covered by
====  ====================================  ========  ====================================  ================================
R1    Back-to-back data on one group.       serious   The lane's staging queue holds two    Top bench workload run
      Takes are 6 cycles (4,054 ps) apart             flits and is filled against credits,  (bench_tx_payload_gbps at least
      against a 4,000 ps flit slot, so a              so the 5-cycle loop is covered.       448.0). Retry pipeline model.
      null flit goes out about every 75
      flits (442 Gb/s).

R2    Nak with ack 7 while seq 10 is        serious   A push counts as sent and is never    Retry pipeline model with a take
      staged. The lane takes seq 10 while             overwritten. A replay discards reads  and a push in flight at the
      the top replaces it with seq 8, the             in flight and flushes the queue, and  flush. Top bench run with naks
      late take advances send_ptr past 8,             pushes, takes and the flush carry an  under full load, checking order
      and seq 8 is never sent.                        epoch. Repeated naks for one ack      and completeness.
                                                      start one replay.

R3    A registered noc_rx ready is seen a   serious   noc_rx ready drives the output        Workload run with ready held at
      cycle late, so each stream idles                register's load enable directly.      1. Run with random ready,
      every other cycle (331 Gb/s).                                                         checking for loss and
                                                                                            duplicates.

R4    IDLE then NONSEQ read of a core       moderate  HSEL, HTRANS and HREADY drive the     Top bench AHB run with
      register. With registered                       HREADYOUT and HRESP flops directly.   idle-then-read and back-to-back
      address-phase inputs HREADYOUT                                                        accesses, checking data and wait
      cannot fall in the first data-phase                                                   states.
      cycle, and the read returns stale
      data.

R5    ack_ptr 5, seq 5 corrupted, the       moderate  Acks and naks are accepted from       Protocol model. Bench run
      partner naks with ack 4, which lay              ack_ptr - 1.                          corrupting one flit with acks up
      outside the accepted range, so the                                                    to date, which must replay
      nak was dropped.                                                                      within 8 cycles of the nak.

R6    The last flit of a burst is           moderate  The timer runs while ack_ptr differs  Protocol model. Bench run
      corrupted. No nak follows, idle                 from send_ptr and restarts only when  corrupting the last flit of a
      flits repeat the old ack, and a                 ack_ptr advances.                     burst.
      timer that waited for acks to stop
      never fired.

R7    req = ack = 1 and hresetn pulses.     serious   Either reset clears both sides of     Top bench runs with hresetn
      The core side sees a new request and            the handshake through a synchronized  alone and core_rst_n alone in
      repeats the last access. With                   copy. Held data is not reset.         mid-access, then an access in
      core_rst_n alone in mid-write, the              Core-register accesses end with       the first cycle after each.
      write lands after reset.                        ERROR until both sides are out of
                                                      reset with request equal to
                                                      acknowledge.

R8    NONSEQ write in the first cycle       serious   The AHB slave uses hresetn directly   Top bench write in the first
      after hresetn, while a synchronized             as a synchronous reset. Only its      cycle after hresetn, read back.
      reset still held the slave. It was              copy into core_clk is synchronized.
      answered OKAY and dropped.

R9    A registered scan_in is itself a      serious   Scan ports are not registered.        Scan shift simulation through
      scan flop and never enters the                  scan_en drives every scan enable and  every chain at both levels.
      chain. A registered scan_en drops               test enable through a buffer tree
      the clock-gate test enables in                  from its port.
      shift.

R10   An 8-row TX FIFO at exactly line      serious   The TX FIFO holds three flits (12     Workload run with tx_clk at
      rate and the worst clock phase. The             rows).                                exactly 1.000 GHz over several
      freed entry crosses two                                                               phase offsets. Bench assertion
      synchronizers, is written and                                                         that no null flit leaves while a
      crosses back, which takes longer                                                      flit waits.
      than the flit slot that two flits
      leave.

R11   Die B resets alone and sends ack 63.  moderate  Restart bit in every flit after a     Protocol model. Top bench run
      Once die A's fill_ptr passes 63,                core reset. The receiver ignores      with core_rst_n alone in
      that ack lies in A's range and frees            that flit's ack, clears its           mid-traffic.
      54 flits that B never received, with            go-back-N state, counts the dropped
      no event.                                       flits and raises an event.

R12   Latency counted from the pins takes   moderate  Latency is counted from the rx_fclk   Lane bench latency test (figure
      two rx_fclk cycles before the FIFO,             edge that launches the last row, and  rx_latency_ns), a maximum over
      and 12 core cycles then give 10.1 ns            framer and deinterleaver share a      all flits and clock phases.
      against 9.78 ns.                                stage, which budgets 2 rx_fclk and
                                                      11 core cycles (9.43 ns). The RTL
                                                      takes at most 10 core cycles.

R13   ack_ptr 0, send_ptr 40, acks lost,    moderate  An accepted ack also moves send_ptr   Protocol model. Bench run with
      the timer rewinds send_ptr to 0. Ack            up to ack + 1 when it lies behind.    acks lost during a re-hunt.
      39 then moves ack_ptr to 40 while
      send_ptr stays at 3, and 37 freed
      entries are sent.

R14   TX window with 30 ps uncertainty and  serious   Launch clocks and forwarded clock     Sign-off timing of tx_data in
      5% derate leaves a spread of 61 -               split at the lane's tx_clk pin. Each  func at SS and FF, at lane and
      0.2 C ps. A forwarded clock split at            path under about 100 ps, launch-bank  top. Per-group launch skew
      the bank's root with 200 ps of delay            skew under 15 ps, forwarded clock     report from extracted
      misses by 9 ps, and through the                 matched to clock-to-output and        parasitics. Flat timing.
      lane's abstract about 6 ps are left.            output buffer, fast Vt on both.

R15   About 3,800 receive flops and four    serious   The receive and transmit regions are  Lane placement run records, with
      decoders against 1,860 transmit                 sized from the synthesized area.      region utilizations and the
      flops. Receive is about 70% of the                                                    congestion map (run L1 onwards).
      area, so a west half at 72% overall
      would be about 100% full.

R16   The locked cell count of 76,000 lets  serious   None. The locked figure is a ceiling  Cell count of the first
      a lane reach 114,000 cells, beyond              at twice each level's estimate,       synthesis of each level in the
      the sign-off command's capacity, and            because synthesis settings alone      run records (lane 16,043 cells
      no longer catches growth.                       move the count by half. The planned   in run L1).
                                                      38,000 and 30,000 are held by the
                                                      project's own count at first
                                                      synthesis, with CODEC_PAIRS set to
                                                      come nearest.

R17   Static drop split 1% lane and 2% top  moderate  The limits hold 1% for the lane and   Sign-off ir at each level.
      in the plan but 1.5% each in the                2% for the top.
      limits, so a top grid built to 2%
      fails.

R18   A 450 ps stage budget left out skew:  moderate  420 ps a stage, and the lane's tree   Placed timing at SS within 5% of
      with 60 ps of skew and clock derate             aims at 30 ps of local skew.          the period, then sign-off
      about 427 ps of logic is left.                                                        timing.

R19   About 545 um of trunk to lane 0       moderate  At most 250 ps inside the lane and    The project's insertion and skew
      costs about 300 ps, and a lane tree             400 ps at the top, with the trunk on  report. Flat timing.
      200 to 300 ps, so insertion can                 M6 and M7.
      total 800 ps against 650 ps.

R20   Restart exchange with no              serious   Restart is acknowledged explicitly    Protocol model. Top bench runs
      acknowledgement. The partner clears             in the seq field of idle flits.       with core_rst_n alone in
      its state again on a late restart               State is cleared once per exchange,   mid-traffic, and with a second
      flit, after it has accepted new                 no data flit is sent or accepted      reset soon after an exchange.
      flits, and they are lost silently.              until the exchange completes, and a
                                                      hold-off of 256 cycles after core
                                                      reset discards stale
                                                      acknowledgements.

R21   After a timer replay, the acks of     serious   Acks are accepted up to max_sent -    Protocol model. Bench run with
      flits sent before the replay lie                1, the highest pointer ever sent,     acks lost, then a timer replay.
      beyond send_ptr - 1 and are refused,            which a replay does not move back.
      so the timer expires again and the
      group replays forever.

R22   Replayed duplicates raise new naks    moderate  Nak is set only on a known loss. A    Protocol model. Workload run
      at the receiver, so one corrupted               good data flit with an unexpected     with one corrupted idle flit,
      idle flit starts a train of replays             seq is dropped without a nak, and     checking throughput.
      and halves the group's throughput.              the timer covers the rest.

R23   The plan gave the top no east-west    serious   A band of standard-cell rows north    The top's global route with zero
      capacity: 3,350 nets had to cross               of the SRAM row for the stream        overflow and its congestion map
      where the router counted 1,641                  units, the register block and every   in the run record.
      tracks; over a lane no horizontal               bus between groups; receive select
      layer is free, over an SRAM only M6.            chained through the groups,
                                                      transmit as one broadcast bus,
                                                      register reads on one chain.

R24   Spreading a stream's NoC pins over    serious   Each stream's pins, output stage      The east-west demand count of
      its four groups re-created the                  and skid buffer stand over the        the specification (section 9.3)
      convergence: about 113 result bits              boundary between groups 4s+1 and      against the global route's use
      ran back across the middle                      4s+2; the receive chain runs as two   per layer at that boundary.
      boundary besides the chain's 227,               halves meeting there and the
      and the band needed about 820 nets.             broadcast starts there; the band is
                                                      sized for 600 nets.

R25   Registered receive hops lost a flit   serious   Every hop that holds a flit is a      Top bench run rx_backpressure:
      under backpressure: the output                  two-entry flow-controlled stage       random noc_rx ready on all
      register holds flit A and a hop                 with its ready from a flop, and a     groups at full load, every flit
      holds B when noc_rx0_ready falls;               group inserts only when its own       checked in order per group.
      the hop loads the next slot and B,              stage is ready.
      already acknowledged, is lost.

R26   The broadcast delivered flits to a    serious   The broadcast stalls hop by hop       Top bench run group_full: a
      full group: the full flag returned              with the same stages; the addressed   burst to one group until its
      over three hops and the stream's                group holds the bus at its own        replay buffer is full, with
      ready fell about 9 cycles after                 stage while 63 flits are              replays running, checking that
      acceptance, so up to 8 accepted                 outstanding or a read has the port.   no flit is lost or overwritten.
      flits found no entry.

R27   A short hresetn left a register       moderate  Each read carries a tag, the          Top bench run hreset_read:
      read in flight on the chain, and                handshake's request toggle and a      hresetn at its minimum length
      the next access could take the old              one-bit access count, and only a      during a status read, then a
      return with OKAY.                               matching return is taken.             read in the first cycle after
                                                                                            release.

R28   After a replay decision an old-epoch  serious   None needed in the design: the push   Retry pipeline model (a push in
      flit could be pushed with the flush             register loads no flit at the flush   flight at the flush). Top bench
      and kept as the first flit of the               edge. The specification (section      error runs, checking order after
      new epoch (review case F1).                     5.3) now says so.                     every replay.

R29   At a merge the pop was decided        moderate  One ready flop per source at every    Placed and routed timing of the
      through the arbiter over about                  merge, at most one set for the next   top at SS, by path class.
      240 um of wire to 452 load enables              cycle, so a source pops on its own
      in one cycle (F2).                              valid and ready flop.

R30   One group whose partner stops         moderate  None: one valid and ready per         Top bench run group_full, which
      acknowledging stops the other three             stream cannot refuse one group        shows the stall and the resume.
      groups of its stream on noc_tx (F3).            alone. Stated in the specification    Listed as a limitation.
                                                      (section 5.4) and the interface
                                                      specification (section 2.3).

R31   A write register that loads only      moderate  The write register takes a flit       Top bench workload run at 448
      when empty passes one flit every                when empty or when it is stored in    Gb/s; group_full run with
      other cycle to a group, so bursts               that cycle.                           bursts to one group.
      to one group run at 0.5 flit a
      cycle (F4).

R32   The stated worst wait on noc_rx       minor     Bound restated as about 17            Specification section 5.4.
      missed the alternation of every                 transfers.
      flit ahead (F5).

R33   Transmit latency one cycle high       minor     Corrected to 2 and 3 cycles.          Specification section 5.4;
      (F6).                                                                                 top bench runs.

R34   Section 13.4 still had noc_rx ready   minor     Phrase removed; every other ready     Specification section 13.4;
      driving the receive buffers' take               is a flop.                            placed timing of the top.
      (F7).

R35   noc_tx ready rises at the third or    minor     Interface specification section       Top bench resets run.
      the fourth edge after core_rst_n,               2.4 states both.
      not always the third (F8).

R36   The hops add about 9,000 flops to     minor     Cell count recorded after             Synthesis of the top, recorded
      the top, with no new size estimate              synthesis.                            in the run record.
      (F9).

R37   The integration notes' power table    minor     The 114.2 mW is stated as the SRAM    Sign-off's power report of S3,
      gives 114.2 mW for the 16 SRAMs,                view's own 66.2 mW plus the           instance by instance.
      where the text and the                          specification's 3 mW each, which
      specification assume 3 mW each.                 sign-off adds.

R38   A run record names the equivalence    minor     Named by its make target.             Reading of the run records.
      tool outside the tools folder.

R39   The top's layout picture carries      minor     Pictures drawn without texts and      The committed pictures.
      stray text across its middle.                   cell frames.

R40   A restart flit reaches a group 1 to   serious   Specified: a restart flit that        Top bench runs restart and
      3 cycles after a forced replay. Its             arrives while replay_wait is not 0    recovery and the ECO's
      clear toggles the epoch back, an old            is ignored whole and the partner      force_resets run, on the ECO's
      take matches again and is credited,             repeats it. This was release 1.1's    RTL. No run aims a restart flit
      and the staging queue overflows.                RTL already; the text lacked it.      at replay_wait directly.

R41   An ack advances ack_ptr while an      moderate  Specified: the force is held in a     Reference model tests; the ECO's
      expiry or a force is due. Whether               flop of its own and acts two cycles   force_traffic and force_nak runs.
      the force survives the timer's                  after the ack; a due expiry ends.
      restart was not stated.                         A timeout of 0 does not stop it.

R42   A force and a nak start one replay.   moderate  Specified: the nak's ack becomes      The ECO's force_nak run (one or
      Whether the last nak is recorded                the last nak, as for a nak alone.     more replays accepted, delivery
      decides a second replay.                                                              checked flit by flit).

R43   send_ptr after a replay was given     moderate  The sentence was wrong and is         Retry pipeline model (the read
      two ways, so a force in replay_wait             replaced: a replay reads its first    of the start in the decision
      was either kept or dropped.                     flit in the cycle it starts.          cycle).

R44   REPLAY_TIMEOUT written to 0 with the  moderate  Specified: the count holds where it   The ECO's timeout_off run.
      count at 300, then to 100: the                  is when above 1, and expires at once
      expiry's time was unstated.                     when it lies beyond the new value.

R45   An hresetn pulse during a write on    moderate  Specified: the write is performed     Release 1.1's registers and
      the register chain.                             if its request was taken on core_clk  resets runs.
                                                      before the pulse, order free.

R46   G_REPLAYS cannot tell whether a       minor     Software judges a recovery by         The ECO's timeout_off run.
      force acted.                                    ACK_PTR advancing.

R47   The timer was defined as cycles       minor     Defined as cycles since ack_ptr       Reading of the specification.
      since ack_ptr advanced, but a                   advanced or a flush.
      replay restarts it too.

R48   The placement gate's nine             moderate  The gate's session gives each         ``make check-flow-lane`` and
      forwarded-clock rows were pending               forwarded clock its routed            ``check-flow-top``; a copy
      in every run, so it checked nothing             insertion less the launch side's      without the latency fails all
      on the launch banks.                            arrival. Top rows pass; the lane's    eight top rows.
                                                      row reads -7.1 ps on one pin.

R49   The top's hold stood at +0.5 ps at    moderate  Sign-off's extraction is recorded     ``make hold-extraction`` on the
      sign-off against +3.6 ps in the                 against the router's on the ECO's     ECO's top (run record top-08).
      router's extraction.                            top's hold ends.

R50   The merged bench list would exceed    serious   The change's six runs stay in a       CI's bench-top on both design
      the bench's limit: release 1.1's                design file of their own              files at the merge (run record
      twelve runs and the change's six                (``designs/cfec_top_runs.json``),     top-09, section 2): bench 16 of
      give 18, and sign-off takes twelve              run as the top's extra bench.         16 and 10 of 10 items.
      at most.

R51   Spare flops fail the floorplan and    serious   Spares carry the prefix ``spare_``,   The gate on the first placed
      scan gate: a spare on no chain with             which the gate and the                databases with spares (P1, P2);
      its scan enable tied breaks the rule            specification's scan rules exempt,    ``make check-spares-cases``
      that every flop is a scan flop on               and ``make check-spares-*`` holds     fails each broken case.
      one chain, enabled from scan_en.                them to their own rules.

R52   The capture inputs' hold was sized    serious   Section 10.2 rederived for both       The lane's hold census by end
      on the functional case. In scan                 modes; the receive tree built by      class at FF after the new tree
      shift the top gives rx_data no                  hand so that the bank is clocked      (L16 to L20 and the release
      minimum delay, so D >= 1.105 C + 21             early, with the kit's delay cells     run).
      ps, about 84 ps a pin at C = 57 ps,             for the rest; at most 400 capture
      or about 270 delay cells on 90 pins.            hold buffers (788 before).

R53   Extracting as sign-off does changed   moderate  Both extractions of one layout        ``make extraction-compare`` (X1)
      nothing: the flow already extracts              compared net by net. The cause is     and the side-by-side table of
      with the kit's rules file, and sign-            the extractor, so the top's last      the flow's last figures and
      off still read hold 3.4 ps lower at             timing and hold ECO time OpenROAD's   sign-off's at both levels.
      the top's worst end.                            extraction, as sign-off does.

R54   A 3 ps lane margin leaves negative    serious   The margin is the estimate error,     The lane's sign-off hold at FF
      hold at sign-off: sign-off's                    the extraction offset and what flat   and the flat top's hold inside
      extraction takes up to 4.16 ps more             timing reads inside the lane,         the lanes (release run, ``make
      at the 1st percentile, and flat                 derived in section 13.7 (12 and 13    check-flat-timing``).
      timing a few more.                              ps); repair takes only the ends that
                                                      miss it.


R55   A spare flop's clock tied low is      serious   The tie is kept. The flow gates       Sign-off --only clocks,
      listed by the timer as a pin without            count a spare's tied clock apart and  constrained on P1 and P2 (pass);
      a clock, which the flow gates and               still fail on any other (a lane copy  the release run's whole sign-
      sign-off's constrained check could              with one spare renamed failed).       off; CI's placement and route
      read as unconstrained.                          Sign-off accepts it, with no entry.   gates.

R56   The plain spare flop leaves any flop  moderate  Section 9.5 gives the real reason (a  None: a limitation, stated.
      that a change takes off the chains,             scan flop with a tied clock has no
      and the reason given was circular.              chain domain at stitching) and
                                                      states that such a flop is not in
                                                      scan, so a change that needs it in
                                                      scan needs base layers.

R57   The spare check and the reach rule    moderate  A taken spare is renamed from         The next metal change's spare
      fail on the first change's database,            ``spare_`` to ``eco_``, so the check  check; not run here.
      since a taken spare has cut ties and            holds only free spares; a region
      a loaded output.                                left short fails on the change's
                                                      database and is listed in its
                                                      record.

R58   A cluster holds a group's average     moderate  Section 9.5 states the substitution   None beyond the spare check's
      share of release 1.2's change, not              rule (smaller functions, or the       mix rule; the reset
      its largest: some group needed 3                region's next cluster) and the        synchronizers stay outside,
      AND5 or 2 OR2, and AO32 and some OA             measured share of placed cells        listed.
      and AOI cells are missing.                      (1.12%, 1.14%). The lane's reset
                                                      synchronizers are in no region.

R59   The table of section 10.2 cannot be   moderate  The section states that the table is  The release run's sign-off
      reproduced from its inequalities (FF            the timer's, with the constraints'    timing of the lane (pins' hold
      shift hold +14.0 ps, SS setup +377.5            budgets and each flop's library       and setup at SS and FF).
      ps).                                            setup and hold, while the bounds use
                                                      nominal values.

R60   The lane's port budgets (section      moderate  None in this release: the section is  ``make check-flat-timing`` (func
      13.3) give no minimum delay at                  unchanged since release 1.0, and      and shift, slow and fast) in the
      core_clk ports, no shift rows for               flat timing at the top times every    release run.
      rx_data and tx_data, and no skew                boundary path in both modes at SS
      share between the levels.                       and FF.

R61   The margins of section 13.7 did not   moderate  Section 13.7 names the flow's         The lane's sign-off hold in both
      name the repairs' constraints, and              constraints (scan_en free, both       modes at SS, TT and FF (release
      the flat term is one end's loss, not            modes) and states that the flat term  run).
      a 1st percentile.                               is the worst single end's loss.
====  ====================================  ========  ====================================  ================================

Results of the covering runs
============================

The rows whose test is a layout, a sign-off run or a check of the
project's own stand as follows. The bench figures come from the test
sequence at commit fb976ef (lane bench 11 of 11 runs, top bench 12 of 12),
the lane's from its whole sign-off run L11 (commit 686b74d, SIGNOFF PASS)
and the top's from its routed layout of commit 45aaca5. The Murphi models
pass with the retry's request register in the pipeline model (``make
model``).

=====  ===============================================  =====================
row    result                                           state
=====  ===============================================  =====================
R1     448.0 Gb/s each way in the top bench's workload  met
       run
R9     ``make check-scan-lane`` and ``check-scan-top``  met
       shift through all 4 lane chains and 39 top
       chains, on the routed netlists
R10    workload runs at 448.0 Gb/s; lane bench 11 of    met
       11 runs
R12    8.755 ns against 9.78 ns (``make                 met
       check-latency``)
R14    TX window at the lane's pins +6.0 / +5.8 ps at   met
       SS (L11), at the top's pins for all eight
       groups (``make check-tx-window-top``)
R15    lane routed at 72.3%, no overflow, no DRC (L11)  met
R16    lane 16,015 cells, top 54,923 (release 1.0)      recorded
R17    lane 0.64% static drop against 1% (L12); top     met
       1.63% (VSS) against 2% with the
       assumed bump array (S3)
R18    routed core_clk setup: lane +6.0 ps at           met
       sign-off (L12), top +8.2 ps at sign-off
       (S3), +9.6 ps in flat timing (G31)
R19    core_clk insertion to lane flops at most 530.5   met
       ps at SS; the block's spread 94.0 ps against
       120 (``make check-clocks-top``, G31)
R23    top's global route with zero overflow, map in    met
       run G9's record
R24    721 and 745 nets at the band's worst             band resized to 750
       boundaries against 600 counted; zero overflow    nets (b = 33.21 um)
       again with the taller band
R25    top bench run hops, first part                   met
R26    top bench run hops, second part                  met
R27    top bench run recovery, first part               met
R28    retry pipeline model; top bench error runs       met
R29    routed top: stream hops +8.7 ps setup in flat    met
       timing at SS (routed top of 1c020fc)
R30    the stall and resume are seen in run hops        limitation, listed
R31    workload 448.0 Gb/s, bursts in run hops          met
R36    54,923 synthesized cells against the limit of    recorded
       60,000 (release 1.0)
R37    section 8 of the integration notes: 66.2 mW      met
       from the SRAM view, 48.0 mW added, 155.7 mW
       block at TT without the overlap (S3)
R38    the equivalence check named by its target only   met
R39    pictures of both levels redrawn without texts    met
=====  ===============================================  =====================

Rows R50 to R61 stand as follows after release 2.0's release run (L21 and
S7 on commit eee2c78, the project's checks on their layout with the
scripts of commit a6e7f3e, run record top-09 section 6).

=====  ===============================================  =====================
row    result                                           verdict
=====  ===============================================  =====================
R50    top bench 16 of 16 items on the design file,     met
       the change's six runs as the extra bench;
       coverage 98.6% / 99.3% (S7)
R51    the floorplan and scan gate passed on both       met
       levels with the spares (CI at eee2c78);
       ``make check-spares-cases`` fails each broken
       case
R52    capture inputs' hold buffers 788 to 207; shift   met
       hold at the pins +55.0 / +16.6 ps at SS / FF,
       hold from the bank to the FIFO's rows +52.2 /
       +14.6 ps on 722 ends (``make capture-timing``)
R53    the flow's last slack within 0.8 ps of           met, cause of the
       sign-off's at the top but at the TX ports        rest written down
       (clock reconvergence credit: 4.7 ps of hold at
       SS, 2.2 ps of setup at FF); the lane within
       0.5 ps but shift setup at SS (1.2 ps)
R54    lane hold at sign-off +5.56 / +19.15 / +10.08    met
       ps at SS / TT / FF; flat inside the lanes
       +14.3 ps on the lane class and +7.5 ps on the
       scan class at FF
R55    sign-off's clocks and constrained checks         met
       passed at both levels (L21, S7); the flow
       gates passed in CI at eee2c78
R56    limitation                                       listed
R57    not run: no metal change has taken a spare       listed
R58    every region's mix present (``make               met, reset
       check-spares-*``, 95th percentile 26 to 45 um    synchronizers listed
       at the top)
R59    the table of section 10.2 is now made by         met
       ``make capture-timing`` for both releases;
       sign-off's shift hold at SS is +29.29 ps over
       all ends, the pins' included (L21)
R60    flat timing of both modes at SS and FF: one NoC  open, listed
       input at -0.3 ps (SS) and -0.1 ps (FF) in flat
       timing, +10.2 and +2.0 ps at sign-off
R61    lane hold at sign-off in both modes at SS, TT    met
       and FF not negative (L21)
=====  ===============================================  =====================

