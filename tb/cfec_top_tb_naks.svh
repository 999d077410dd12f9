// =============================================================================
// cfec_top_tb_naks.svh : naks after receive resets and under standing naks
// =============================================================================

  // ---------------------------------------------------------------------------
  // reset_rx_nak: receive resets across a flit, recovered by the nak alone
  // ---------------------------------------------------------------------------

  localparam int  RESET_NAK_STEPS = 40;
  localparam real RESET_NAK_STEP  = 0.1;
  localparam real RESET_RECOVERY  = 200.0;

  // Each step resets the receive side of one group, 0.1 ns later after the
  // first row of a partner flit reaches the pins than the step before, so
  // that the lane's lock falls at every core cycle of a flit period. The
  // release puts the first row of a flit at E2, so the framer locks at its
  // first alignment and no slip sets a nak of its own. A longer hunt could
  // also lose the partner's replay, and with the partner's timer off the
  // group would then stall on the repeated nak (Cunner-FEC specification,
  // section 6.3). The timer is off, so only a nak from the DUT brings the
  // lost flits back. The recovery limit covers a reset of 10 ns, the hunt
  // and a round trip (sections 6.5 and 8.4).
  task automatic run_reset_rx_nak();
    int      g;
    int      naks;
    int      replays;
    int      last_sent;
    realtime asserted;
    realtime nak_worst;
    realtime back_worst;
    watchdog_ns = 14000.0;
    nak_worst   = 0;
    back_worst  = 0;
    power_on(20);
    start_link();
    traffic_on(SOURCE_FULL, SINK_READY);
    for (int i = 0; i < 8; i++)
      p_timeout[i] = 32'h7FFF_FFFF;
    wait_ns(300.0);
    reg_write(REG_EVENTS, 32'hFFFF_FFFF);

    for (int step = 0; step < RESET_NAK_STEPS; step++) begin
      g       = step % 8;
      naks    = dut_naks[g];
      replays = p_replays[g];

      // Assertion at the step's offset from the first row of a flit
      @(posedge rx_fclk[g]);
      while (tx_rows[g] % 4 != 1)
        @(posedge rx_fclk[g]);
      #(step * RESET_NAK_STEP);
      last_sent = p_buffer[g][preceding(p_send[g])];
      if (last_sent < rx_next[g])
        fail($sformatf("group %0d: no partner flit in flight at the receive reset of step %0d", g, step));
      asserted    = $realtime;
      rx_rst_n[g] = 0;

      // Release on the falling edge that puts the last row of a flit on the pins
      #(RX_RESET_CYCLES * 2.0 * LINE_HALF_NS);
      while (tx_rows[g] % 4 != 3)
        @(posedge rx_fclk[g]);
      @(negedge rx_fclk[g]);
      rx_rst_n[g] = 1;

      // A flit with nak set reaches the partner
      while (dut_naks[g] == naks) begin
        #(0.5);
        if ($realtime - asserted > NAK_LIMIT)
          fail($sformatf("group %0d: no nak from the DUT within %0.0f ns of the receive reset at step %0d", g,
                         NAK_LIMIT, step));
      end
      if ($realtime - asserted > nak_worst)
        nak_worst = $realtime - asserted;

      // Every flit that the partner had sent reaches the NoC
      while (rx_next[g] <= last_sent) begin
        #(0.5);
        if ($realtime - asserted > RESET_RECOVERY)
          fail($sformatf("group %0d: index %0d lost at the receive reset of step %0d not delivered within %0.0f ns",
                         g, rx_next[g], step, RESET_RECOVERY));
      end
      if ($realtime - asserted > back_worst)
        back_worst = $realtime - asserted;
      if (p_replays[g] - replays != 1)
        fail($sformatf("group %0d: %0d partner replays for the receive reset of step %0d", g,
                       p_replays[g] - replays, step));
      wait_ns(40.0);
    end
    $display("%0d receive resets: nak at the partner within %0.1f ns, lost flits delivered within %0.1f ns",
             RESET_NAK_STEPS, nak_worst, back_worst);

    reg_expect(REG_EVENTS, 32'h0000_FF00, 32'hFFFF_FFFF);
    reg_write(REG_EVENTS, 32'hFFFF_FFFF);
    for (int i = 0; i < 8; i++) begin
      if (p_timer_replays[i] != 0)
        fail($sformatf("group %0d: %0d partner timer replays with the timer off", i, p_timer_replays[i]));
      p_timeout[i] = PARTNER_TIMEOUT;
    end
    finish_checks(1);
  endtask

  // ---------------------------------------------------------------------------
  // standing_nak: a new flit lost while the partner repeats a nak
  // ---------------------------------------------------------------------------

  localparam int  STANDING_ROUNDS = 3;
  localparam real STANDING_LIMIT  = 100.0;

  // Every group sends flits 0 to 2, which are acknowledged. A damaged idle
  // flit then makes the partner send nak with ack 2 in every flit, and
  // 150 ns later the NoC writes flit 3, whose first pass on the line the
  // partner loses. Flit 3 must come back within a round trip of 58 ns
  // (Cunner-FEC specification, section 6.5), checked against 100 ns, far
  // below the 346 ns of the timer. With the timer off no REPLAY_FORCE is
  // written. Each round repeats the sequence with the next flit, and a plain
  // loss with no standing nak closes the run.
  task automatic run_standing_nak(input bit timer_on);
    logic [31:0] value;
    int          index         [8];
    int          replays_start [8];
    int          replays_end   [8];
    bit          done          [8];
    int          waiting;
    realtime     start;
    realtime     delay;
    realtime     worst;
    watchdog_ns = $realtime + 10000.0;
    power_on(20);
    start_link();
    if (timer_on)
      reg_expect(REG_REPLAY_TIMEOUT, 32'h200, 32'hFFFF_FFFF);
    else
      reg_write(REG_REPLAY_TIMEOUT, 32'h0);
    for (int s = 0; s < 2; s++) begin
      source_mode[s] = SOURCE_FULL;
      sink_mode[s]   = SINK_READY;
    end
    watch_on();

    // Flits 0 to 2 sent and acknowledged
    for (int g = 0; g < 8; g++)
      tx_limit[g] = 3;
    wait_ns(200.0);
    for (int g = 0; g < 8; g++) begin
      reg_read(12'(group_register(g, REG_G_STATUS)), value);
      if (value[5:0] != 6'd3 || value[13:8] != 6'd3 || value[21:16] != 6'd3 || dut_next[g] != 3)
        fail($sformatf("group %0d: G_STATUS %h with flits 0 to 2 sent, expected ACK_PTR, SEND_PTR and FILL_PTR 3", g,
                       value));
    end

    for (int round = 0; round <= STANDING_ROUNDS; round++) begin
      read_all_replays(replays_start);

      // One idle flit of each group reaches the partner damaged
      if (round < STANDING_ROUNDS) begin
        for (int g = 0; g < 8; g++) begin
          seen_on_data[g] = 0;
          seen_index[g]   = -1;
          seen_kind[g]    = SEEN_BAD;
        end
        start = $realtime;
        for (int g = 0; g < 8; g++)
          while (seen_kind[g] != SEEN_NONE) begin
            #(0.5);
            if ($realtime - start > 100.0)
              fail($sformatf("group %0d: no idle flit from the DUT", g));
          end
        wait_ns(150.0);
        for (int g = 0; g < 8; g++)
          if (!p_nak_pending[g])
            fail($sformatf("group %0d: the partner's nak is not standing", g));
      end

      // The NoC writes one flit to each group, and its first pass is lost
      for (int g = 0; g < 8; g++) begin
        index[g]        = noc_tx_count[g];
        tx_limit[g]     = index[g] + 1;
        seen_on_data[g] = 1;
        seen_index[g]   = index[g];
        seen_kind[g]    = SEEN_BAD;
        done[g]         = 0;
      end
      start   = $realtime;
      worst   = 0;
      waiting = 8;
      while (waiting > 0) begin
        #(0.5);
        for (int g = 0; g < 8; g++)
          if (!done[g]) begin
            if (seen_kind[g] != SEEN_NONE) begin
              if ($realtime - start > 200.0)
                fail($sformatf("group %0d: flit %0d never reached the partner", g, index[g]));
            end else begin
              delay = $realtime - seen_time[g];
              if (dut_next[g] > index[g]) begin
                done[g] = 1;
                waiting--;
                if (delay > worst)
                  worst = delay;
              end else if (delay > STANDING_LIMIT) begin
                fail($sformatf("group %0d: flit %0d lost %s not replayed within %0.0f ns (REPLAY_TIMEOUT %0d)", g,
                               index[g], round < STANDING_ROUNDS ? "under a standing nak" : "alone", STANDING_LIMIT,
                               timer_on ? 512 : 0));
              end
            end
          end
      end
      // One replay, since every later nak repeats the ack of the one acted on
      wait_ns(60.0);
      read_all_replays(replays_end);
      for (int g = 0; g < 8; g++)
        if (replays_end[g] - replays_start[g] != 1)
          fail($sformatf("group %0d: %0d replays for flit %0d", g, replays_end[g] - replays_start[g], index[g]));
      $display("%s %0d: lost flit back at the partner within %0.1f ns of its loss on every group",
               round < STANDING_ROUNDS ? "standing nak" : "plain loss", round, worst);
    end

    finish_checks(0);
  endtask
