// =============================================================================
// cfec_top_tb_force.svh : runs of REPLAY_FORCE and REPLAY_TIMEOUT 0
// =============================================================================

  // ---------------------------------------------------------------------------
  // Common steps
  // ---------------------------------------------------------------------------

  realtime force_start;
  realtime force_okay;

  // force_start is the edge at which the address phase is presented
  task automatic force_write(input logic [31:0] mask);
    @(negedge hclk);
    force_start = $realtime + 2.0 * HCLK_HALF_NS;
    reg_write(REG_REPLAY_FORCE, mask);
    force_okay = $realtime;
  endtask

  task automatic read_all_replays(output int counts [8]);
    for (int g = 0; g < 8; g++)
      read_replays(g, counts[g]);
  endtask

  task automatic watch_on();
    for (int g = 0; g < 8; g++)
      watch_check[g] = 1;
  endtask

  // Holds the acks of every group at the partner's last one
  task automatic hold_acks(input bit hold);
    for (int g = 0; g < 8; g++) begin
      p_held_ack[g] = preceding(p_expected[g]);
      p_hold_ack[g] = hold;
    end
  endtask

  // ---------------------------------------------------------------------------
  // force_traffic: forced replays in full traffic, checked flit by flit
  // ---------------------------------------------------------------------------

  localparam real FORCE_LIMIT = 120.0;

  task automatic run_force_traffic();
    logic [31:0] value;
    int          replays_start [8];
    int          replays_end   [8];
    int          seen          [8];
    int          duplicates    [8];
    int          forced        [8];
    realtime     start;
    bit          waiting;
    watchdog_ns = 8000.0;
    power_on(20);
    start_link();

    // The write-only register reads as 0 with OKAY
    reg_expect(REG_REPLAY_FORCE, 32'h0, 32'hFFFF_FFFF);

    reg_write(REG_REPLAY_TIMEOUT, 32'hFFF);
    traffic_on(SOURCE_FULL, SINK_READY);
    watch_on();
    wait_ns(300.0);
    read_all_replays(replays_start);
    for (int g = 0; g < 8; g++)
      forced[g] = 0;

    // One group a write, then all of them. Bits 31:8 are ignored.
    for (int step = 0; step < 10; step++) begin
      logic [31:0] mask;
      mask = step < 8 ? 32'(1 << step) : (step == 8 ? 32'hFFFF_FF00 : 32'h0000_00FF);
      for (int g = 0; g < 8; g++)
        seen[g] = watch_replays[g];
      force_write(mask);
      start = $realtime;
      do begin
        #(SLOT_NS);
        waiting = 0;
        for (int g = 0; g < 8; g++)
          if (mask[g] && watch_replays[g] == seen[g])
            waiting = 1;
        if ($realtime - start > FORCE_LIMIT)
          fail($sformatf("REPLAY_FORCE %h: no replay at the partner %0.0f ns after the OKAY", mask, FORCE_LIMIT));
      end while (waiting);
      wait_ns(40.0);
      for (int g = 0; g < 8; g++) begin
        if (watch_replays[g] - seen[g] != int'(mask[g]))
          fail($sformatf("REPLAY_FORCE %h: group %0d replayed %0d times", mask, g, watch_replays[g] - seen[g]));
        forced[g] += int'(mask[g]);
      end
    end
    read_all_replays(replays_end);
    for (int g = 0; g < 8; g++)
      if (replays_end[g] - replays_start[g] != forced[g])
        fail($sformatf("group %0d: G_REPLAYS rose by %0d for %0d forced replays", g, replays_end[g] - replays_start[g],
                       forced[g]));

    // Acks held, so that ack_ptr is known: the replay starts one past the
    // held ack, and every flit from there to the partner's expected one
    // comes again once, in order.
    hold_acks(1);
    wait_ns(100.0);
    for (int g = 0; g < 8; g++) begin
      seen[g]       = watch_replays[g];
      duplicates[g] = p_duplicates[g];
    end
    force_write(32'hFF);

    // Up to 40 flits are sent again, one a slot
    wait_ns(FORCE_LIMIT + 40 * SLOT_NS);
    for (int g = 0; g < 8; g++) begin
      if (watch_replays[g] - seen[g] != 1)
        fail($sformatf("group %0d: %0d replays for one force with acks held", g, watch_replays[g] - seen[g]));
      if (watch_start[g] != following(p_held_ack[g]))
        fail($sformatf("group %0d: forced replay from seq %0d, ack_ptr is %0d", g, watch_start[g],
                       following(p_held_ack[g])));
      if (p_duplicates[g] - duplicates[g] != watch_gap[g])
        fail($sformatf("group %0d: %0d duplicates after a replay %0d flits behind the partner", g,
                       p_duplicates[g] - duplicates[g], watch_gap[g]));
      reg_read(12'(group_register(g, REG_G_STATUS)), value);
      if (int'(value[5:0]) != following(p_held_ack[g]))
        fail($sformatf("group %0d: G_STATUS %h, ack_ptr should be %0d", g, value, following(p_held_ack[g])));
    end
    $display("forced replay with acks held: %0d to %0d flits sent again", watch_gap.min()[0], watch_gap.max()[0]);
    hold_acks(0);
    for (int g = 0; g < 8; g++)
      forced[g]++;

    finish_checks(1);
    read_all_replays(replays_end);
    for (int g = 0; g < 8; g++)
      if (replays_end[g] - replays_start[g] != forced[g])
        fail($sformatf("group %0d: G_REPLAYS rose by %0d for %0d forced replays", g, replays_end[g] - replays_start[g],
                       forced[g]));
  endtask

  // ---------------------------------------------------------------------------
  // force_nak: forces swept across a nak replay
  // ---------------------------------------------------------------------------

  localparam int NAK_STEPS = 12;

  // The partner loses the next data flit of every group, and a force is
  // written 0 to 14 ns later, so that it lands before, with or after the nak
  // at the DUT. A force with the nak in one cycle, or spent by the nak's
  // replay, gives one replay. One before it gives two, and one after it can
  // give three, since it forgets the last nak and a repeat of the nak still
  // on the line then acts again.
  task automatic run_force_nak();
    int      replays_start [8];
    int      replays_end   [8];
    int      seen          [8];
    int      outcomes      [4];
    int      delta;
    int      visible;
    realtime start;
    bit      waiting;
    watchdog_ns = 10000.0;
    power_on(20);
    start_link();
    reg_write(REG_REPLAY_TIMEOUT, 32'hFFF);
    traffic_on(SOURCE_FULL, SINK_READY);
    watch_on();
    wait_ns(300.0);
    read_all_replays(replays_start);
    outcomes = '{0, 0, 0, 0};

    for (int step = 0; step < NAK_STEPS; step++) begin
      for (int g = 0; g < 8; g++) begin
        seen[g]          = watch_replays[g];
        nak_sent_time[g] = 0;
        seen_on_data[g]  = 1;
        seen_index[g]    = -1;
        seen_kind[g]     = SEEN_BAD;
      end
      wait_ns(1.25 * step);
      force_write(32'hFF);

      // every lost flit delivered, and the repeats of each nak gone
      start = $realtime;
      do begin
        #(SLOT_NS);
        waiting = 0;
        for (int g = 0; g < 8; g++)
          if (seen_kind[g] != SEEN_NONE || p_nak_pending[g])
            waiting = 1;
        if ($realtime - start > NAK_REPLAY_LIMIT + 100.0)
          fail($sformatf("step %0d: lost flits not replayed", step));
      end while (waiting);
      wait_ns(60.0);

      read_all_replays(replays_end);
      for (int g = 0; g < 8; g++) begin
        delta   = replays_end[g] - replays_start[g];
        visible = watch_replays[g] - seen[g];
        if (delta < 1 || delta > 3 || visible < 1 || visible > delta)
          fail($sformatf("group %0d: %0d replays counted and %0d seen for a force %0.2f ns after the nak", g, delta,
                         visible, force_start - nak_sent_time[g]));
        outcomes[delta]++;
        replays_start[g] = replays_end[g];
      end
    end

    // The steps must have met the nak
    if (outcomes[1] == 0 || outcomes[2] + outcomes[3] == 0)
      fail($sformatf("force across a nak: %0d, %0d and %0d attempts with 1, 2 and 3 replays, the sweep missed it",
                     outcomes[1], outcomes[2], outcomes[3]));
    $display("force across a nak: %0d, %0d and %0d attempts with 1, 2 and 3 replays", outcomes[1], outcomes[2],
             outcomes[3]);
    finish_checks(1);
  endtask

  // ---------------------------------------------------------------------------
  // force_expiry: forces swept across a replay timer expiry
  // ---------------------------------------------------------------------------

  localparam int EXPIRY_TIMEOUT = 120;
  localparam int EXPIRY_STEPS   = 10;

  realtime sent_time [8];

  // Two flits to each group, the groups 2 core cycles apart in an order
  // that turns with each attempt
  task automatic send_staggered(input int turn);
    int order  [8];
    int counts [8];
    for (int g = 0; g < 8; g++) begin
      order[g]     = 4 * ((g + turn) % 4) + 2 * (g / 4);
      counts[g]    = noc_tx_count[g];
      sent_time[g] = 0;
    end
    fork
      for (int cycle = 0; cycle < 16; cycle++) begin
        @(negedge core_clk);
        for (int g = 0; g < 8; g++)
          if (order[g] == cycle)
            tx_limit[g] = counts[g] + 2;
      end
      for (int cycle = 0; cycle < 24; cycle++) begin
        @(posedge core_clk);
        #(0.01);
        for (int g = 0; g < 8; g++)
          if (sent_time[g] == 0 && noc_tx_count[g] != counts[g])
            sent_time[g] = $realtime - 0.01;
      end
    join
    for (int g = 0; g < 8; g++)
      if (sent_time[g] == 0)
        fail($sformatf("group %0d: staggered flits not taken by the NoC", g));
  endtask

  // With acks held, the two flits of each group time out EXPIRY_TIMEOUT
  // cycles after they are sent, and a force is written so that it lands
  // well before the expiry (the first attempt), across it in steps, or well
  // after it (the last attempt). A force before the expiry restarts the
  // timer, so one replay is counted. One after it replays again, since both
  // flits are still outstanding. Near the expiry the force may coincide
  // with it or wait for replay_wait, and either count is accepted. The acks
  // return before the timer can expire a second time.
  task automatic run_force_expiry();
    int      replays_start [8];
    int      replays_end   [8];
    int      seen          [8];
    int      start_seq     [8];
    int      outcomes      [3];
    int      delta;
    int      visible;
    real     timeout_ns;
    real     lead;
    real     offset;
    realtime origin;
    watchdog_ns = 10000.0;
    power_on(20);
    start_link();
    traffic_on(SOURCE_FULL, SINK_READY);
    watch_on();
    wait_ns(200.0);
    drain(3000.0);
    reg_write(REG_REPLAY_TIMEOUT, 32'(EXPIRY_TIMEOUT));
    hold_acks(1);
    read_all_replays(replays_start);
    timeout_ns = EXPIRY_TIMEOUT * core_period_ns;
    outcomes   = '{0, 0, 0};

    for (int step = 0; step < EXPIRY_STEPS; step++) begin
      if (step == 0)
        lead = -22.0;
      else if (step == EXPIRY_STEPS - 1)
        lead = 18.0;
      else
        lead = 0.25 + 1.25 * (step - 1);
      for (int g = 0; g < 8; g++) begin
        seen[g]      = watch_replays[g];
        start_seq[g] = following(p_held_ack[g]);
      end
      @(negedge core_clk);
      origin = $realtime;
      fork
        send_staggered(step);
        begin
          wait_ns(timeout_ns + lead);
          force_write(32'hFF);
        end
      join
      if (force_okay + 3.0 > origin + timeout_ns + 25.0)
        wait_ns(3.0);
      else
        wait_ns(origin + timeout_ns + 25.0 - $realtime);
      hold_acks(0);
      wait_ns(40.0);
      hold_acks(1);

      read_all_replays(replays_end);
      for (int g = 0; g < 8; g++) begin
        delta   = replays_end[g] - replays_start[g];
        visible = watch_replays[g] - seen[g];
        offset  = force_start - sent_time[g] - timeout_ns;
        if (visible < 1 || visible > delta || watch_start[g] != start_seq[g])
          fail($sformatf("group %0d: %0d replays seen for %0d counted, the last from seq %0d with ack_ptr %0d", g,
                         visible, delta, watch_start[g], start_seq[g]));
        if (step == 0 && delta != 1)
          fail($sformatf("group %0d: %0d replays for a force %0.1f ns ahead of the expiry, it should restart the timer",
                         g, delta, -offset));
        if (step == EXPIRY_STEPS - 1 && delta != 2)
          fail($sformatf("group %0d: %0d replays for a force %0.1f ns after the expiry", g, delta, offset));
        if (delta < 1 || delta > 2)
          fail($sformatf("group %0d: %0d replays for a force and an expiry %0.1f ns apart", g, delta, offset));
        if (step > 0 && step < EXPIRY_STEPS - 1)
          outcomes[delta]++;
        replays_start[g] = replays_end[g];
      end
    end

    // The steps must have crossed the expiry
    if (outcomes[1] == 0 || outcomes[2] == 0)
      fail($sformatf("force across an expiry: %0d single and %0d double replays, the sweep missed it", outcomes[1],
                     outcomes[2]));
    $display("force across an expiry: %0d single and %0d double replays in %0d attempts", outcomes[1], outcomes[2],
             8 * (EXPIRY_STEPS - 2));
    hold_acks(0);
    reg_write(REG_REPLAY_TIMEOUT, 32'h200);
    traffic_on(SOURCE_FULL, SINK_READY);
    wait_ns(200.0);
    finish_checks(1);
  endtask

  // ---------------------------------------------------------------------------
  // force_dropped: forces with nothing to replay or during a restart
  // ---------------------------------------------------------------------------

  // No replay may follow, neither at once nor once data flows again, since
  // a dropped request is not held.
  task automatic expect_no_replay(input int replays_start [8], input string what);
    int replays_end [8];
    read_all_replays(replays_end);
    for (int g = 0; g < 8; g++)
      if (replays_end[g] != replays_start[g])
        fail($sformatf("group %0d: %0d replays %s", g, replays_end[g] - replays_start[g], what));
  endtask

  localparam int RESTART_HOLDOFF_CYCLES = 256;

  task automatic run_force_dropped();
    logic [31:0] value;
    int      replays_start [8];
    int      seen          [8];
    int      resp;
    int      cycles;
    realtime owed_rise     [8];
    realtime owed_fall     [8];
    realtime acknowledged  [8];
    realtime start;
    watchdog_ns = 9000.0;
    power_on(20);
    start_link();
    reg_write(REG_REPLAY_TIMEOUT, 32'hFFF);
    traffic_on(SOURCE_FULL, SINK_READY);
    watch_on();
    wait_ns(200.0);

    // Link at rest, ack_ptr equal to send_ptr
    drain(3000.0);
    read_all_replays(replays_start);
    for (int g = 0; g < 8; g++)
      seen[g] = watch_replays[g];
    force_write(32'hFF);
    wait_ns(60.0);
    traffic_on(SOURCE_FULL, SINK_READY);
    wait_ns(300.0);
    expect_no_replay(replays_start, "after a force with nothing to replay");

    // Partner restart of every group: the force reaches the DUT while it
    // owes the restart acknowledgement (K), with the NoC still writing
    for (int g = 0; g < 8; g++)
      partner_reset(g, 10);
    wait (!p_in_reset[0]);
    start = $realtime;
    for (int g = 0; g < 8; g++)
      acknowledged[g] = 0;
    fork
      begin
        wait_ns(22.0);
        force_write(32'hFF);
      end
      while (acknowledged.min()[0] == 0 && $realtime - start < 400.0) begin
        #(0.25);
        for (int g = 0; g < 8; g++)
          if (acknowledged[g] == 0 && !p_restart_pending[g])
            acknowledged[g] = $realtime;
      end
    join

    // The first restart flit leaves one slot after the partner's hold-off
    // and takes four rows. The DUT keeps K until it has the partner's next
    // flit, which leaves once the partner has the acknowledgement.
    for (int g = 0; g < 8; g++)
      if (force_start < start + 2 * SLOT_NS || acknowledged[g] == 0 || force_okay > acknowledged[g] + SLOT_NS)
        fail($sformatf("group %0d: force not written within K", g));
    $display("force while K is set: written %0.1f to %0.1f ns after the partner's first restart flit, acknowledged at %0.1f ns",
             force_start - start - SLOT_NS, force_okay - start - SLOT_NS, acknowledged.max()[0] - start - SLOT_NS);
    wait_links(2000.0);
    wait_ns(300.0);
    expect_no_replay(replays_start, "after a force during a partner restart");

    // Core reset of the DUT: a force in the hold-off, and one while it waits
    // for the partner's acknowledgement (R)
    core_reset(CORE_RESET_CYCLES);
    start = $realtime;
    for (int g = 0; g < 8; g++)
      replays_start[g] = 0;
    do begin
      ahb_access(REG_REPLAY_FORCE, 1, 32'hFF, 3'b010, value, resp, cycles);
      if ($realtime - start > 60.0)
        fail("REPLAY_FORCE still answers ERROR 60 ns after core reset");
    end while (resp != RESP_OKAY);
    $display("force in the hold-off, served %0.1f ns after core reset", $realtime - start);
    wait_ns(start + (RESTART_HOLDOFF_CYCLES + 3) * core_period_ns - $realtime);
    for (int g = 0; g < 8; g++) begin
      owed_rise[g] = 0;
      owed_fall[g] = 0;
    end
    fork
      force_write(32'hFF);
      while (owed_fall.min()[0] == 0 && $realtime - start < 400.0) begin
        #(0.25);
        for (int g = 0; g < 8; g++) begin
          if (owed_rise[g] == 0 && p_ack_owed[g])
            owed_rise[g] = $realtime;
          if (owed_rise[g] != 0 && owed_fall[g] == 0 && !p_ack_owed[g])
            owed_fall[g] = $realtime;
        end
      end
    join

    // The partner sees the end of R at least two frames after the DUT
    for (int g = 0; g < 8; g++)
      if (owed_fall[g] == 0 || force_okay > owed_fall[g] - 2 * SLOT_NS)
        fail($sformatf("group %0d: R ended before the force reached the DUT", g));
    $display("force while R is set: written %0.1f to %0.1f ns after core reset, R seen at the partner until %0.1f ns",
             force_start - start, force_okay - start, owed_fall.min()[0] - start);
    wait_links(2000.0);
    wait_ns(300.0);
    expect_no_replay(replays_start, "after forces in the hold-off and with R set");
    for (int g = 0; g < 8; g++)
      if (watch_replays[g] != seen[g])
        fail($sformatf("group %0d: %0d replays seen at the partner after dropped forces", g,
                       watch_replays[g] - seen[g]));

    // The register still acts once the group runs
    force_write(32'hFF);
    wait_ns(FORCE_LIMIT);
    for (int g = 0; g < 8; g++)
      if (watch_replays[g] != seen[g] + 1)
        fail($sformatf("group %0d: no replay for a force in traffic after core reset", g));
    read_all_replays(replays_start);
    for (int g = 0; g < 8; g++)
      if (replays_start[g] != 1)
        fail($sformatf("group %0d: G_REPLAYS %0d after one force", g, replays_start[g]));
    finish_checks(0);
  endtask

  // ---------------------------------------------------------------------------
  // force_resets: REPLAY_FORCE around hresetn and core_rst_n
  // ---------------------------------------------------------------------------

  task automatic run_force_resets();
    logic [31:0] value;
    int          replays_start [8];
    int          replays_end   [8];
    int          seen          [8];
    int          resp;
    int          cycles;
    realtime     start;
    watchdog_ns = 8000.0;
    power_on(20);
    start_link();
    reg_write(REG_REPLAY_TIMEOUT, 32'hFFF);
    traffic_on(SOURCE_FULL, SINK_READY);
    watch_on();
    wait_ns(300.0);

    // hresetn alone in traffic, and a force in the first cycle after it
    read_all_replays(replays_start);
    for (int g = 0; g < 8; g++)
      seen[g] = watch_replays[g];
    wait_ns(0.1 * (next_random() % 20));
    hclk_reset(HCLK_RESET_CYCLES);
    ahb_clear();
    void'(ahb_queue(REG_REPLAY_FORCE, 1, 32'hFF, 3'b010, 0));
    ahb_run(1);
    if (ahb_resp[0] != RESP_OKAY || !okay_length(REG_REPLAY_FORCE, ahb_cycles[0]))
      fail($sformatf("REPLAY_FORCE in the first cycle after hresetn: response %0d after %0d cycles", ahb_resp[0],
                     ahb_cycles[0]));
    wait_ns(FORCE_LIMIT);
    read_all_replays(replays_end);
    for (int g = 0; g < 8; g++)
      if (replays_end[g] - replays_start[g] != 1 || watch_replays[g] - seen[g] != 1)
        fail($sformatf("group %0d: %0d replays counted and %0d seen for a force after hresetn", g,
                       replays_end[g] - replays_start[g], watch_replays[g] - seen[g]));

    // core_rst_n: ERROR while it is asserted, then a force in the first hclk
    // cycle after it ends, which may still see the reset and answer ERROR,
    // and is dropped in the hold-off if it is served
    fork
      core_reset(40);
      begin
        #(4.0);
        reg_expect_error(REG_REPLAY_FORCE, 1, 3'b010);
        reg_expect_error(REG_REPLAY_FORCE, 0, 3'b010);
      end
    join
    if (hclk)
      @(negedge hclk);
    ahb_clear();
    void'(ahb_queue(REG_REPLAY_FORCE, 1, 32'hFF, 3'b010, 0));
    ahb_run(1);
    if (ahb_resp[0] == RESP_ERROR ? ahb_cycles[0] != 3 : !okay_length(REG_REPLAY_FORCE, ahb_cycles[0]))
      fail($sformatf("REPLAY_FORCE in the first cycle after core reset: response %0d after %0d cycles", ahb_resp[0],
                     ahb_cycles[0]));
    $display("REPLAY_FORCE in the first cycle after core reset: %s", ahb_resp[0] == RESP_OKAY ? "OKAY" : "ERROR");
    start = $realtime;
    do begin
      ahb_access(REG_REPLAY_FORCE, 1, 32'hFF, 3'b010, value, resp, cycles);
      if ($realtime - start > 30.0)
        fail("REPLAY_FORCE still answers ERROR 30 ns after core reset");
    end while (resp != RESP_OKAY);
    wait_links(2000.0);
    wait_ns(200.0);
    for (int g = 0; g < 8; g++)
      seen[g] = watch_replays[g];
    read_all_replays(replays_end);
    for (int g = 0; g < 8; g++)
      if (replays_end[g] != 0)
        fail($sformatf("group %0d: G_REPLAYS %0d after forces in the core reset and its hold-off", g, replays_end[g]));

    // and in traffic again
    force_write(32'hFF);
    wait_ns(FORCE_LIMIT);
    read_all_replays(replays_end);
    for (int g = 0; g < 8; g++)
      if (replays_end[g] != 1 || watch_replays[g] - seen[g] != 1)
        fail($sformatf("group %0d: %0d replays counted and %0d seen for a force after core reset", g, replays_end[g],
                       watch_replays[g] - seen[g]));
    finish_checks(0);
  endtask

  // ---------------------------------------------------------------------------
  // timeout_off: REPLAY_TIMEOUT 0, its stall and the recovery by a force
  // ---------------------------------------------------------------------------

  task automatic run_timeout_off();
    logic [31:0] value;
    int          replays_start [8];
    int          replays_end   [8];
    int          seen          [8];
    int          lost          [8];
    int          stall_seq     [8];
    int          recovered;
    realtime     first         [8];
    realtime     start;
    realtime     written;
    realtime     earliest;
    realtime     latest;
    bit          waiting;
    watchdog_ns = 10000.0;
    recovered   = 0;
    power_on(20);
    start_link();
    reg_write(REG_REPLAY_TIMEOUT, 32'h0);
    traffic_on(SOURCE_FULL, SINK_READY);
    watch_on();
    wait_ns(300.0);

    // Acks held past the reset value of the timer: no replay
    read_all_replays(replays_start);
    for (int g = 0; g < 8; g++)
      seen[g] = watch_replays[g];
    hold_acks(1);
    wait_ns(500.0);
    hold_acks(0);
    wait_ns(200.0);
    expect_no_replay(replays_start, "with REPLAY_TIMEOUT 0 and acks held for 500 ns");
    for (int g = 0; g < 8; g++)
      if (watch_replays[g] != seen[g])
        fail($sformatf("group %0d: replayed with the timer off and no loss", g));

    // One loss a group, recovered by its nak
    for (int g = 0; g < 8; g++) begin
      lost[g]         = dut_next[g] + 4 + g;
      seen_on_data[g] = 1;
      seen_index[g]   = lost[g];
      seen_kind[g]    = SEEN_BAD;
    end
    start = $realtime;
    do begin
      #(0.5);
      waiting = 0;
      for (int g = 0; g < 8; g++)
        if (dut_next[g] <= lost[g]) begin
          waiting = 1;
          if (seen_kind[g] == SEEN_NONE && $realtime - seen_time[g] > NAK_REPLAY_LIMIT)
            fail($sformatf("group %0d: lost flit not replayed by its nak with the timer off", g));
        end
      if ($realtime - start > 1000.0)
        fail("single losses not recovered");
    end while (waiting);
    wait_ns(60.0);
    read_all_replays(replays_end);
    for (int g = 0; g < 8; g++) begin
      if (replays_end[g] - replays_start[g] != 1)
        fail($sformatf("group %0d: %0d replays for one loss with the timer off", g, replays_end[g] - replays_start[g]));
      replays_start[g] = replays_end[g];
    end

    // The same flit lost twice: the repeated nak carries the ack of the one
    // acted on, so the group stalls with its flits in the replay buffer. The
    // link is drained first, so that only a short burst follows the loss.
    drain(3000.0);
    for (int g = 0; g < 8; g++) begin
      lost[g]         = noc_tx_count[g] + 6 + g;
      tx_limit[g]     = lost[g] + 6;
      seen_on_data[g] = 1;
      seen_index[g]   = lost[g];
      seen_kind[g]    = SEEN_BAD;
    end
    for (int pass = 0; pass < 2; pass++) begin
      start = $realtime;
      do begin
        #(0.5);
        waiting = 0;
        for (int g = 0; g < 8; g++)
          if (seen_kind[g] != SEEN_NONE)
            waiting = 1;
        if ($realtime - start > 400.0)
          fail($sformatf("lost flits not sent again (pass %0d)", pass));
      end while (waiting);
      for (int g = 0; g < 8; g++) begin
        if (dut_next[g] > lost[g])
          fail($sformatf("group %0d: lost flit delivered before its second loss", g));
        seen_index[g] = lost[g];
        seen_kind[g]  = pass == 0 ? SEEN_BAD : SEEN_NONE;
      end
    end
    wait_ns(500.0);
    read_all_replays(replays_end);
    for (int g = 0; g < 8; g++) begin
      if (dut_next[g] != lost[g] || !p_nak_pending[g])
        fail($sformatf("group %0d: progress after a double loss with the timer off", g));
      if (replays_end[g] - replays_start[g] != 1)
        fail($sformatf("group %0d: %0d replays for a double loss with the timer off", g,
                       replays_end[g] - replays_start[g]));
      reg_read(12'(group_register(g, REG_G_STATUS)), value);
      if (int'(value[5:0]) != p_expected[g] || value[13:8] != value[21:16] ||
          distance(int'(value[5:0]), int'(value[21:16])) != tx_limit[g] - lost[g])
        fail($sformatf("group %0d: G_STATUS %h in the stall, ack_ptr should be %0d with %0d flits held", g, value,
                       p_expected[g], tx_limit[g] - lost[g]));
      replays_start[g] = replays_end[g];
      seen[g]          = watch_replays[g];
      stall_seq[g]     = p_expected[g];
    end
    $display("stall after a double loss: no progress for 500 ns");

    force_write(32'hFF);
    start = $realtime;
    do begin
      #(SLOT_NS);
      waiting = 0;
      for (int g = 0; g < 8; g++)
        if (dut_next[g] < tx_limit[g])
          waiting = 1;
      if ($realtime - start > FORCE_LIMIT + 10 * SLOT_NS)
        fail("stall not recovered by REPLAY_FORCE");
    end while (waiting);

    // The force forgets the last nak, so a repeat of the nak still on the
    // line may replay once more, from the same flit.
    wait_ns(60.0);
    read_all_replays(replays_end);
    for (int g = 0; g < 8; g++) begin
      if (replays_end[g] - replays_start[g] < 1 || replays_end[g] - replays_start[g] > 2 ||
          watch_replays[g] - seen[g] < 1 || watch_replays[g] - seen[g] > replays_end[g] - replays_start[g] ||
          watch_start[g] != stall_seq[g])
        fail($sformatf("group %0d: %0d replays counted and %0d seen for the force that ends the stall, from seq %0d",
                       g, replays_end[g] - replays_start[g], watch_replays[g] - seen[g], watch_start[g]));
      recovered       += replays_end[g] - replays_start[g];
      replays_start[g] = replays_end[g];
    end
    $display("stall ended by REPLAY_FORCE: %0d replays in the 8 groups", recovered);

    // A nonzero timeout written while the count runs: the count stopped at
    // 1, so the first expiry comes 149 cycles after the write reaches the
    // group. A 0 written after that stops the expiries again.
    drain(3000.0);
    hold_acks(1);
    for (int g = 0; g < 8; g++)
      tx_limit[g] = noc_tx_count[g] + 2;
    wait_ns(300.0);
    expect_no_replay(replays_start, "with REPLAY_TIMEOUT 0 and two flits outstanding");
    for (int g = 0; g < 8; g++)
      seen[g] = watch_replays[g];
    written = $realtime;
    reg_write(REG_REPLAY_TIMEOUT, 32'd150);
    earliest = written + 149 * core_period_ns;
    latest   = $realtime + 150 * core_period_ns + 40.0;
    for (int g = 0; g < 8; g++)
      first[g] = 0;
    while ($realtime < latest) begin
      #(0.5);
      for (int g = 0; g < 8; g++)
        if (first[g] == 0 && watch_replays[g] != seen[g])
          first[g] = watch_time[g];
    end
    for (int g = 0; g < 8; g++)
      if (first[g] == 0 || first[g] < earliest)
        fail($sformatf("group %0d: no expiry between %0.1f and %0.1f ns after REPLAY_TIMEOUT left 0", g,
                       earliest - written, latest - written));
    $display("first expiry seen %0.1f to %0.1f ns after REPLAY_TIMEOUT left 0, accepted %0.1f to %0.1f ns",
             first.min()[0] - written, first.max()[0] - written, earliest - written, latest - written);
    reg_write(REG_REPLAY_TIMEOUT, 32'h0);
    wait_ns(30.0);
    for (int g = 0; g < 8; g++)
      seen[g] = watch_replays[g];
    wait_ns(400.0);
    for (int g = 0; g < 8; g++)
      if (watch_replays[g] != seen[g])
        fail($sformatf("group %0d: %0d expiries after REPLAY_TIMEOUT was written to 0", g, watch_replays[g] - seen[g]));
    hold_acks(0);

    reg_write(REG_REPLAY_TIMEOUT, 32'h200);
    traffic_on(SOURCE_FULL, SINK_READY);
    wait_ns(200.0);
    finish_checks(0);
  endtask
