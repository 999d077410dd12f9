// =============================================================================
// cfec_top_tb_runs.svh : runs of the top testbench
// =============================================================================

  // ---------------------------------------------------------------------------
  // Common steps
  // ---------------------------------------------------------------------------

  // Power-on: every reset is asserted from time 0 and released after its
  // minimum length, while the partner die holds its own core in reset for
  // partner_slots flit slots.
  task automatic power_on(input int partner_slots);
    for (int g = 0; g < 8; g++)
      p_reset_slots[g] = partner_slots;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1;
      end
      begin
        repeat (HCLK_RESET_CYCLES) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1;
      end
    join_none
    for (int g = 0; g < 8; g++) begin
      rx_reset_request[g] = RX_RESET_CYCLES;
      tx_reset_request[g] = TX_RESET_CYCLES;
    end
    wait (core_rst_n && hresetn && rx_reset_request.sum() == 0 && tx_reset_request.sum() == 0);
  endtask

  // Both dies leave reset together, so neither clears and no event is set.
  task automatic start_link();
    wait_links(2000.0);
    reg_expect(REG_LOCKED, 32'h0000_00FF, 32'hFFFF_FFFF);
    reg_expect(REG_EVENTS, 32'h0000_0000, 32'hFFFF_FFFF);
  endtask

  task automatic wait_delivered(input int g, input int count, input real limit_ns, input string what);
    realtime start;
    start = $realtime;
    while (p_delivered[g] <= count) begin
      #(SLOT_NS);
      if ($realtime - start > limit_ns)
        fail($sformatf("group %0d: %s", g, what));
    end
  endtask

  task automatic finish_checks(input bit counters);
    drain(3000.0);
    check_quiet_status();
    reg_expect(REG_LOCKED, 32'h0000_00FF, 32'hFFFF_FFFF);
    if (counters) begin
      check_error_counters();
      check_rx_flits();
    end
  endtask

  task automatic read_replays(input int g, output int count);
    logic [31:0] value;
    reg_read(12'(group_register(g, REG_G_REPLAYS)), value);
    count = int'(value);
  endtask

  task automatic inject_all(input int kind, input bit on_data);
    for (int g = 0; g < 8; g++) begin
      fault_on_data[g] = on_data;
      fault_kind[g]    = kind;
    end
    for (int g = 0; g < 8; g++)
      while (fault_kind[g] != FAULT_NONE)
        #(SLOT_NS);
    #(12 * SLOT_NS);
  endtask

  task automatic see_all(input int kind, input bit on_data);
    for (int g = 0; g < 8; g++) begin
      seen_on_data[g] = on_data;
      seen_kind[g]    = kind;
    end
    for (int g = 0; g < 8; g++)
      while (seen_kind[g] != SEEN_NONE)
        #(SLOT_NS);
    #(40 * SLOT_NS);
  endtask

  task automatic wait_locked(input logic [7:0] groups, input real limit_ns, input string what);
    logic [31:0] value;
    realtime     start;
    start = $realtime;
    do begin
      reg_read(REG_LOCKED, value);
      if ($realtime - start > limit_ns)
        fail($sformatf("LOCKED %h: %s", value, what));
    end while ((value[7:0] & groups) != groups);
  endtask

  task automatic read_bad_count(input int g, output int count);
    logic [31:0] value;
    reg_read(12'(group_register(g, REG_G_UNCORRECTABLE)), value);
    count = int'(value);
    reg_read(12'(group_register(g, REG_G_CRC_ERRORS)), value);
    count += int'(value);
  endtask

  // Receive reset of one group, released on the falling edge of rx_fclk
  // that puts the last row of a flit on the pins. E2 then samples the first
  // row of the next flit, which the write side stores first at E3.
  task automatic aligned_rx_reset(input int g);
    @(negedge rx_fclk[g]);
    rx_rst_n[g] = 0;
    repeat (RX_RESET_CYCLES) @(posedge rx_fclk[g]);
    while (tx_rows[g] % 4 != 3)
      @(posedge rx_fclk[g]);
    @(negedge rx_fclk[g]);
    rx_rst_n[g]    = 1;
    script_good[g] = 4;
    script_bad[g]  = 16;
  endtask

  // The framer of group g after a receive reset. It hunts from the row
  // written first and locks on the fourth good flit, so from an aligned
  // release the four good flits lock it and the eight bad ones after them
  // are delivered and counted before it slips. With at most three good
  // flits in a row it never locks.
  task automatic framer_checks(input int g);
    int          count;
    logic [31:0] value;
    p_data_enable[g] = 0;
    wait_ns(100.0);
    reg_write(12'(group_register(g, REG_G_UNCORRECTABLE)), 32'h0);
    reg_write(12'(group_register(g, REG_G_CRC_ERRORS)), 32'h0);
    aligned_rx_reset(g);
    wait_ns(200.0);
    read_bad_count(g, count);
    if (count != 8)
      fail($sformatf("group %0d: %0d bad flits counted after an aligned receive reset, expected 8", g, count));
    wait_locked(8'(1 << g), 1000.0, "no lock after the scripted flits");

    short_runs[g] = 1;
    rx_reset_request[g] = RX_RESET_CYCLES;
    wait_ns(800.0);
    reg_read(REG_LOCKED, value);
    if (value[g])
      fail($sformatf("group %0d: framer locked with at most three good flits in a row", g));
    short_runs[g] = 0;
    wait_locked(8'(1 << g), 1000.0, "no lock after the short runs");

    reg_write(12'(group_register(g, REG_G_UNCORRECTABLE)), 32'h0);
    reg_write(12'(group_register(g, REG_G_CRC_ERRORS)), 32'h0);
    p_data_enable[g] = 1;
    $display("group %0d: aligned receive reset counted %0d bad flits, no lock on short runs", g, count);
  endtask

  // Groups 3 and 4 hold a request in the same cycle, the first of each half
  // of the register chain. Both lanes lose lock in one cycle when their
  // receive resets fall together, so a read of LOCKED at any offset from
  // the resets shows both bits alike. A group that sampled in another cycle
  // would split them at several offsets.
  localparam int TWIN_STEPS = 10;

  task automatic locked_twins();
    int split;
    split = 0;
    for (int step = 0; step < TWIN_STEPS; step++) begin
      wait_locked(8'h18, 1000.0, "groups 3 and 4 did not lock again");
      ahb_clear();
      void'(ahb_queue(REG_LOCKED, 0, 0, 3'b010, 0));
      fork
        ahb_run();
        begin
          @(negedge hclk);
          #(core_period_ns * step);
          rx_rst_n[3] = 0;
          rx_rst_n[4] = 0;
          #(RX_RESET_CYCLES * 2.0 * LINE_HALF_NS + 1.0);
          @(negedge rx_fclk[3]);
          rx_rst_n[3] = 1;
          @(negedge rx_fclk[4]);
          rx_rst_n[4] = 1;
        end
      join
      if (ahb_rdata[0][3] != ahb_rdata[0][4])
        split++;
    end
    if (split > 1)
      fail($sformatf("LOCKED bits 3 and 4 differed at %0d of %0d offsets from their common lock loss", split,
                     TWIN_STEPS));
    wait_locked(8'h18, 1000.0, "groups 3 and 4 did not lock again");
    $display("LOCKED read across a common lock loss of groups 3 and 4: bits split at %0d of %0d offsets", split,
             TWIN_STEPS);
  endtask

  // ---------------------------------------------------------------------------
  // workload: full rate both ways, throughput figures
  // ---------------------------------------------------------------------------

  localparam int WORKLOAD_SLOTS = 500;

  task automatic run_workload();
    real rx_gbps;
    real tx_gbps;
    int  rx_flits;
    int  tx_flits;
    int  nulls;
    int  idles;
    watchdog_ns = 8000.0;
    power_on(20);
    start_link();
    traffic_on(SOURCE_FULL, SINK_READY);

    window_start = $realtime + 600.0;
    window_end   = window_start + WORKLOAD_SLOTS * SLOT_NS;
    wait_ns(window_end - $realtime + 50.0);
    finish_checks(1);

    rx_flits = window_rx_flits.sum();
    tx_flits = window_tx_flits.sum();
    nulls    = window_dut_nulls.sum();
    idles    = window_dut_idles.sum();
    rx_gbps  = rx_flits * 224.0 / (WORKLOAD_SLOTS * SLOT_NS);
    tx_gbps  = tx_flits * 224.0 / (WORKLOAD_SLOTS * SLOT_NS);
    $display("window of %0d flit slots: %0d flits received, %0d sent, %0d null and %0d idle flits sent",
             WORKLOAD_SLOTS, rx_flits, tx_flits, nulls, idles);
    $display("FIGURE rx_payload_gbps %0.1f", rx_gbps);
    $display("FIGURE tx_payload_gbps %0.1f", tx_gbps);
    $display("FIGURE window_start_ns %0.1f", window_start);
    $display("FIGURE window_end_ns %0.1f", window_end);
    if (nulls != 0)
      fail("null flits sent while flits were waiting");
    if (rx_gbps < 448.0 || tx_gbps < 448.0)
      fail("payload throughput below 448 Gb/s");
    for (int g = 0; g < 8; g++) begin
      if (p_replays[g] != 0 || p_timer_replays[g] != 0 || dut_naks[g] != 0)
        fail($sformatf("group %0d: replays or naks in clean traffic", g));
      reg_expect(12'(group_register(g, REG_G_REPLAYS)), 0, 32'hFFFF_FFFF);
      reg_expect(12'(group_register(g, REG_G_DROPPED)), 0, 32'hFFFF_FFFF);
    end
    reg_expect(REG_EVENTS, 0, 32'hFFFF_FFFF);
  endtask

  // ---------------------------------------------------------------------------
  // errors: line faults, naks under load, timer replays, lost acks
  // ---------------------------------------------------------------------------

  task automatic run_errors();
    int replays_start [8];
    int replays_end;
    int episodes [8];
    int duplicates;
    int g;
    realtime start;
    watchdog_ns = 20000.0;
    power_on(20);
    start_link();
    reg_write(REG_REPLAY_TIMEOUT, 32'd300);
    traffic_on(SOURCE_FULL, SINK_READY);
    wait_ns(300.0);
    count_armed = 1;

    // partner to DUT: corrected, erased and failed flits
    for (int round = 0; round < 2; round++) begin
      inject_all(FAULT_SYMBOL, 1);
      inject_all(FAULT_ERASE_ONE, 1);
      inject_all(FAULT_ERASE_COLUMN, 1);
      inject_all(FAULT_ERASE_PAIR, 1);
      inject_all(FAULT_ERASE_ROW, 1);
      inject_all(FAULT_CRC, 1);
      inject_all(FAULT_ILLEGAL, 1);
      inject_all(FAULT_GARBAGE, 1);
      inject_all(FAULT_IDLE_PAYLOAD, 1);
      inject_all(FAULT_LOSE, 1);
    end
    set_threshold(2);
    inject_all(FAULT_ERASE_ONE, 1);
    inject_all(FAULT_ERASE_COLUMN, 1);
    inject_all(FAULT_ERASE_PAIR, 1);
    inject_all(FAULT_ERASE_ROW, 1);
    set_threshold(3);
    inject_all(FAULT_ERASE_ONE, 1);
    inject_all(FAULT_ERASE_COLUMN, 1);
    set_threshold(0);
    inject_all(FAULT_ERASE_ONE, 1);
    inject_all(FAULT_ERASE_ROW, 1);
    inject_all(FAULT_SYMBOL, 1);
    set_threshold(1);

    // DUT to partner: naks under full load, each of which must start one
    // replay
    for (int i = 0; i < 8; i++) begin
      read_replays(i, replays_start[i]);
      episodes[i] = p_nak_episodes[i];
    end
    for (int i = 0; i < 8; i++)
      idle_check[i] = 1;
    for (int round = 0; round < 3; round++)
      see_all(SEEN_BAD, 1);
    for (int i = 0; i < 8; i++)
      idle_check[i] = 0;
    for (int i = 0; i < 8; i++) begin
      read_replays(i, replays_end);
      if (replays_end - replays_start[i] != p_nak_episodes[i] - episodes[i])
        fail($sformatf("group %0d: %0d replays for %0d naks", i, replays_end - replays_start[i],
                       p_nak_episodes[i] - episodes[i]));
    end

    // timer replay: the last flit of a burst is lost with no nak
    g = 3;
    read_replays(g, replays_start[g]);
    tx_limit[g]   = noc_tx_count[g] + 6;
    seen_on_data[g] = 1;
    seen_index[g] = tx_limit[g] - 1;
    seen_kind[g]  = SEEN_SILENT;
    start = $realtime;
    while (dut_next[g] < tx_limit[g]) begin
      #(SLOT_NS);
      if ($realtime - start > 1500.0)
        fail($sformatf("group %0d: lost last flit of a burst not replayed by the timer", g));
    end
    read_replays(g, replays_end);
    if (replays_end - replays_start[g] < 1 || replays_end - replays_start[g] > 2)
      fail($sformatf("group %0d: %0d replays for one lost last flit", g, replays_end - replays_start[g]));
    $display("timer replay after %0.1f ns", $realtime - start);
    tx_limit[g] = 32'h7FFF_FFFF;

    // the same from the partner side
    g = 6;
    p_source_limit[g] = p_source[g] + 6;
    fault_on_data[g]  = 1;
    fault_index[g]    = p_source_limit[g] - 1;
    fault_kind[g]     = FAULT_LOSE;
    start = $realtime;
    while (rx_next[g] < p_source_limit[g]) begin
      #(SLOT_NS);
      if ($realtime - start > 2000.0)
        fail($sformatf("group %0d: partner's lost last flit never delivered", g));
    end
    p_source_limit[g] = 32'h7FFF_FFFF;

    // lost acks: the DUT's timer replays, and the acks that then arrive lie
    // beyond its send pointer
    g = 5;
    read_replays(g, replays_start[g]);
    p_held_ack[g] = preceding(p_expected[g]);
    p_hold_ack[g] = 1;
    wait_ns(700.0);
    p_hold_ack[g] = 0;
    wait_ns(400.0);
    duplicates = p_duplicates[g];
    wait_ns(600.0);
    if (p_duplicates[g] != duplicates)
      fail($sformatf("group %0d: still replaying 1 us after the acks returned", g));
    read_replays(g, replays_end);
    if (replays_end - replays_start[g] < 1 || replays_end - replays_start[g] > 6)
      fail($sformatf("group %0d: %0d timer replays while acks were lost for 700 ns", g, replays_end - replays_start[g]));
    $display("lost acks: %0d replays, %0d duplicates", replays_end - replays_start[g], p_duplicates[g]);

    finish_checks(1);
    $display("worst nak to replay: %0.1f ns", nak_replay_worst);
  endtask

  // ---------------------------------------------------------------------------
  // restart: one-sided core resets, corrupted idle flits, naks with nothing
  // to replay
  // ---------------------------------------------------------------------------

  task automatic run_restart();
    logic [31:0] value;
    int          replays_start;
    int          replays_end;
    int          replays;
    int          duplicates;
    int          count;
    int          index;
    int          g;
    realtime     start;
    watchdog_ns = 16000.0;
    power_on(20);
    start_link();
    traffic_on(SOURCE_FULL, SINK_READY);
    wait_ns(400.0);

    // partner core reset alone, flits in flight both ways
    partner_reset(2, 24);
    wait_ns(137.0);
    partner_reset(6, 40);
    wait_ns(800.0);
    if (!partner_running(2) || !partner_running(6))
      fail("restart exchange did not complete");

    // corrupted idle flit from the partner ahead of its data
    g = 1;
    p_data_enable[g] = 0;
    wait_ns(150.0);
    replays = p_replays[g];
    fault_on_data[g] = 0;
    fault_kind[g]    = FAULT_GARBAGE;
    while (fault_kind[g] != FAULT_NONE)
      #(0.5);
    p_data_enable[g] = 1;
    wait_ns(400.0);
    if (p_replays[g] - replays > 1)
      fail($sformatf("group %0d: %0d replays after one corrupted idle flit", g, p_replays[g] - replays));
    $display("corrupted idle to DUT: %0d partner replay, %0d naks", p_replays[g] - replays, dut_naks[g]);

    // corrupted idle flit from the DUT ahead of its data
    g = 4;
    tx_limit[g] = noc_tx_count[g];
    wait_ns(250.0);
    read_replays(g, replays_start);
    duplicates      = p_duplicates[g];
    seen_on_data[g] = 0;
    seen_kind[g]    = SEEN_BAD;
    while (seen_kind[g] != SEEN_NONE)
      #(0.5);
    tx_limit[g] = 32'h7FFF_FFFF;
    wait_ns(400.0);
    read_replays(g, replays_end);
    if (replays_end - replays_start != 1)
      fail($sformatf("group %0d: %0d replays after one corrupted idle flit", g, replays_end - replays_start));
    $display("corrupted idle from DUT: %0d replay, %0d duplicates", replays_end - replays_start,
             p_duplicates[g] - duplicates);

    // A nak with nothing to replay must not be recorded, or it would hide the
    // next loss from the nak. The partner's nak still stands when the data
    // starts, so the DUT may also replay once at once, and the lost copy is
    // then the replayed one, which only the timer can recover. Either a quick
    // replay or two replays in all show the rule kept.
    g = 3;
    tx_limit[g] = noc_tx_count[g];
    wait_ns(250.0);
    seen_on_data[g] = 0;
    seen_kind[g]    = SEEN_BAD;
    while (seen_kind[g] != SEEN_NONE)
      #(0.5);
    wait_ns(100.0);
    read_replays(g, replays_start);
    index           = noc_tx_count[g];
    seen_on_data[g] = 1;
    seen_index[g]   = index;
    seen_kind[g]    = SEEN_BAD;
    tx_limit[g]     = index + 4;
    while (seen_kind[g] != SEEN_NONE)
      #(0.5);
    while (dut_next[g] <= index) begin
      #(0.5);
      if ($realtime - seen_time[g] > 1000.0)
        fail($sformatf("group %0d: lost flit never replayed", g));
    end
    start = $realtime;
    read_replays(g, replays_end);
    if (start - seen_time[g] > NAK_REPLAY_LIMIT && replays_end - replays_start < 2)
      fail($sformatf("group %0d: loss after a nak with nothing to replay left to the timer (%0.1f ns, %0d replay)",
                     g, start - seen_time[g], replays_end - replays_start));
    $display("loss after a nak with nothing to replay: delivered in %0.1f ns, %0d replays", start - seen_time[g],
             replays_end - replays_start);
    tx_limit[g] = 32'h7FFF_FFFF;

    finish_checks(0);

    // the DUT took both restarts and counted what it dropped
    reg_read(REG_EVENTS, value);
    if (value[7:0] != 8'b0100_0100)
      fail($sformatf("EVENTS %h: RESTART should be set for groups 2 and 6 only", value));
    for (int i = 0; i < 8; i++) begin
      reg_read(12'(group_register(i, REG_G_DROPPED)), value);
      if (i == 2 || i == 6) begin
        if (int'(value) < tx_lost[i] || value > 63 || (tx_lost[i] > 0 && value == 0))
          fail($sformatf("group %0d: G_DROPPED %0d, but %0d flits were lost", i, value, tx_lost[i]));
        $display("group %0d: restart dropped %0d, lost %0d", i, value, tx_lost[i]);
      end else if (value != 0) begin
        fail($sformatf("group %0d: G_DROPPED %0d with no restart", i, value));
      end
    end
    reg_write(REG_EVENTS, 32'h0000_0004);
    reg_expect(REG_EVENTS, 32'h0000_0040, 32'h0000_00FF);

    // a second core reset of the DUT 0, 1 and 2 flit slots after its first
    // data flit, and one longer than the hold-off, so that stale restart
    // acknowledgements are still on the line
    traffic_on(SOURCE_FULL, SINK_READY);
    for (int round = 0; round < 4; round++) begin
      core_reset(CORE_RESET_CYCLES);
      start = $realtime;
      while (!p_ack_owed[0]) begin
        #(SLOT_NS);
        if ($realtime - start > 1500.0)
          fail("no restart from the DUT after its core reset");
      end
      while (p_ack_owed[0]) begin
        #(SLOT_NS);
        if ($realtime - start > 1500.0)
          fail("restart exchange after the DUT's core reset did not end");
      end
      count = p_delivered[0];
      wait_delivered(0, count, 1000.0, "no data after the restart exchange");
      wait_ns(SLOT_NS * (round < 3 ? round : 0));
      core_reset(round < 3 ? CORE_RESET_CYCLES : 400);
      wait_links(2000.0);
      count = p_delivered[0];
      wait_delivered(0, count, 1000.0, "no data after the second core reset");
    end
    wait_ns(300.0);
    finish_checks(0);
  endtask

  // ---------------------------------------------------------------------------
  // backpressure: random handshakes, full receive and replay buffers
  // ---------------------------------------------------------------------------

  task automatic run_backpressure();
    int g;
    watchdog_ns = 14000.0;
    power_on(20);
    start_link();
    traffic_on(SOURCE_RANDOM, SINK_RANDOM);
    source_rate[0] = 70;
    source_rate[1] = 50;
    sink_rate[0]   = 40;
    sink_rate[1]   = 75;
    wait_ns(2500.0);

    // full receive buffers on stream 0: the DUT naks and the partner replays
    for (int s = 0; s < 2; s++)
      source_mode[s] = SOURCE_FULL;
    sink_mode[0] = SINK_HOLD;
    wait_ns(900.0);
    for (int i = 0; i < 4; i++)
      if (dut_naks[i] == 0)
        fail($sformatf("group %0d: no nak with a full receive buffer", i));
    sink_mode[0] = SINK_RANDOM;
    wait_ns(800.0);

    // full replay buffer on group 6: the stream's ready falls and stays low
    g = 6;
    sink_mode[1]  = SINK_READY;
    p_held_ack[g] = preceding(p_expected[g]);
    p_hold_ack[g] = 1;
    wait_ns(800.0);
    if (ready_low_worst[1] < 100)
      fail($sformatf("stream 1: ready low for at most %0d cycles with group %0d full", ready_low_worst[1], g));
    p_hold_ack[g] = 0;
    $display("stream 1: ready held low for %0d cycles", ready_low_worst[1]);
    sink_mode[1] = SINK_RANDOM;
    wait_ns(1200.0);

    finish_checks(1);
  endtask

  // ---------------------------------------------------------------------------
  // registers: map, responses, wait states
  // ---------------------------------------------------------------------------

  task automatic run_registers();
    logic [31:0] value;
    logic [11:0] unmapped [12];
    int          replays_start;
    int          replays_end;
    watchdog_ns = 14000.0;

    // reset values, read before the partner leaves reset
    power_on(200);
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, 32'h0000_0001, 32'hFFFF_FFFF);
    reg_expect(REG_REPLAY_TIMEOUT, 32'h0000_0200, 32'hFFFF_FFFF);
    reg_expect(REG_EVENTS, 32'h0000_0000, 32'hFFFF_FFFF);
    reg_expect(REG_REPLAY_FORCE, 32'h0000_0000, 32'hFFFF_FFFF);
    for (int g = 0; g < 8; g++) begin
      reg_expect(12'(group_register(g, REG_G_STATUS)), 0, 32'h7FFF_FFFF);
      for (int offset = REG_G_CORRECTED; offset <= REG_G_RX_FLITS; offset += 4)
        reg_expect(12'(group_register(g, offset)), 0, 32'hFFFF_FFFF);
    end
    reg_read(REG_LOCKED, value);
    if (value[31:8] != 0)
      fail($sformatf("LOCKED %h: reserved bits set", value));

    // read and write
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, 32'h0000_0003, 32'hFFFF_FFFF);
    reg_write(REG_CTRL, 32'h0000_0002);
    reg_expect(REG_CTRL, 32'h0000_0002, 32'hFFFF_FFFF);
    reg_write(REG_CTRL, 32'h0000_0001);
    reg_write(REG_REPLAY_TIMEOUT, 32'hFFFF_F123);
    reg_expect(REG_REPLAY_TIMEOUT, 32'h0000_0123, 32'hFFFF_FFFF);
    reg_write(REG_REPLAY_TIMEOUT, 32'h0000_0200);
    reg_write(REG_REPLAY_FORCE, 32'hFFFF_FFFF);
    reg_expect(REG_REPLAY_FORCE, 32'h0000_0000, 32'hFFFF_FFFF);
    reg_write(REG_ID, 32'h1234_5678);
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    reg_write(REG_LOCKED, 32'hFFFF_FFFF);
    reg_write(12'(group_register(3, REG_G_STATUS)), 32'hFFFF_FFFF);
    reg_expect(12'(group_register(3, REG_G_STATUS)), 0, 32'h7FFF_FFFF);

    // errors: unmapped addresses, sizes, alignment
    unmapped = '{12'h01C, 12'h018, 12'h0FC, 12'h11C, 12'h13C, 12'h1FC, 12'h200, 12'h204,
                 12'h7F0, 12'hFFC, 12'h020, 12'h0F0};
    foreach (unmapped[i]) begin
      reg_expect_error(unmapped[i], 0, 3'b010);
      reg_expect_error(unmapped[i], 1, 3'b010);
    end
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        reg_expect_error(REG_ID, 0, 3'(size));
        reg_expect_error(REG_CTRL, 1, 3'(size));
        reg_expect_error(12'(group_register(5, REG_G_STATUS)), 0, 3'(size));
      end
    reg_expect_error(12'h001, 0, 3'b010);
    reg_expect_error(12'h006, 1, 3'b010);
    reg_expect_error(12'h10B, 0, 3'b010);
    reg_expect(REG_CTRL, 32'h0000_0001, 32'hFFFF_FFFF);

    // idle cycles before a read, with HSEL high or low in the idle cycles
    for (int gap = 0; gap < 4; gap++)
      for (int select = 0; select < 2; select++) begin
        ahb_idle_select = select;
        ahb_clear();
        void'(ahb_queue(REG_CTRL, 0, 0, 3'b010, gap));
        void'(ahb_queue(REG_ID, 0, 0, 3'b010, gap));
        void'(ahb_queue(REG_REPLAY_TIMEOUT, 0, 0, 3'b010, gap + 1));
        ahb_run();
        if (ahb_rdata[0] != 1 || ahb_rdata[1] != ID_VALUE || ahb_rdata[2] != 32'h200 ||
            !okay_length(REG_CTRL, ahb_cycles[0]) || !okay_length(REG_ID, ahb_cycles[1]) ||
            !okay_length(REG_REPLAY_TIMEOUT, ahb_cycles[2]))
          fail($sformatf("idle then read, gap %0d: %h %h %h in %0d %0d %0d cycles", gap, ahb_rdata[0],
                         ahb_rdata[1], ahb_rdata[2], ahb_cycles[0], ahb_cycles[1], ahb_cycles[2]));
      end
    ahb_idle_select = 0;

    // back-to-back accesses of every kind
    ahb_clear();
    void'(ahb_queue(REG_CTRL, 1, 32'h2, 3'b010, 0));
    void'(ahb_queue(REG_CTRL, 0, 0, 3'b010, 0));
    void'(ahb_queue(REG_ID, 0, 0, 3'b010, 0));
    void'(ahb_queue(12'h014, 0, 0, 3'b010, 0));
    void'(ahb_queue(REG_REPLAY_TIMEOUT, 1, 32'h3A5, 3'b010, 0));
    void'(ahb_queue(REG_CTRL, 1, 32'h1, 3'b000, 0));
    void'(ahb_queue(REG_REPLAY_TIMEOUT, 0, 0, 3'b010, 0));
    void'(ahb_queue(REG_ID, 0, 0, 3'b010, 0));
    void'(ahb_queue(REG_ID, 0, 0, 3'b010, 0));
    void'(ahb_queue(REG_CTRL, 0, 0, 3'b010, 0));
    void'(ahb_queue(REG_CTRL, 1, 32'h1, 3'b010, 0));
    void'(ahb_queue(REG_REPLAY_TIMEOUT, 1, 32'h200, 3'b010, 0));
    void'(ahb_queue(REG_CTRL, 0, 0, 3'b010, 0));
    ahb_run();
    check_list('{0, 0, 0, 0, 0, 1, 0, 0, 0, 0, 0, 0, 0},
               '{0, 2, ID_VALUE, 0, 0, 0, 32'h3A5, ID_VALUE, ID_VALUE, 2, 0, 0, 1},
               '{0, 1, 1, 1, 0, 0, 1, 1, 1, 1, 0, 0, 1});

    // counters with traffic: corrected flits, read and clear
    wait_links(2000.0);
    reg_expect(REG_LOCKED, 32'h0000_00FF, 32'hFFFF_FFFF);
    reg_write(REG_EVENTS, 32'hFFFF_FFFF);
    clear_counters();
    traffic_on(SOURCE_FULL, SINK_READY);
    wait_ns(200.0);
    count_armed = 1;
    for (int i = 0; i < 3; i++)
      inject_all(FAULT_SYMBOL, 1);
    inject_all(FAULT_CRC, 1);
    wait_ns(100.0);
    check_error_counters();
    for (int g = 0; g < 8; g++) begin
      reg_write(12'(group_register(g, REG_G_CORRECTED)), 32'h1234);
      expect_corrected[g] = 0;
    end
    inject_all(FAULT_SYMBOL, 1);
    wait_ns(100.0);
    check_error_counters();

    locked_twins();
    reg_write(REG_EVENTS, 32'hFFFF_FFFF);

    // LOCK_LOST from a receive reset, RESTART from a partner reset, W1C
    rx_reset_request[3] = 12;
    partner_reset(4, 24);
    wait_ns(600.0);
    reg_read(REG_EVENTS, value);
    if (value[15:8] != 8'b0000_1000 || value[7:0] != 8'b0001_0000)
      fail($sformatf("EVENTS %h after a receive reset on 3 and a partner restart on 4", value));
    reg_write(REG_EVENTS, 32'h0000_0000);
    reg_expect(REG_EVENTS, value, 32'hFFFF_FFFF);
    reg_write(REG_EVENTS, 32'h0000_0800);
    reg_expect(REG_EVENTS, 32'h0000_0010, 32'hFFFF_FFFF);
    reg_write(REG_EVENTS, 32'h0000_0010);
    reg_expect(REG_EVENTS, 32'h0000_0000, 32'hFFFF_FFFF);
    reg_expect(REG_LOCKED, 32'h0000_00FF, 32'hFFFF_FFFF);

    // A replay timeout of 0 turns the timer off, so a burst whose acks are
    // held for longer than the reset value is not sent again
    drain(3000.0);
    read_replays(0, replays_start);
    reg_write(REG_REPLAY_TIMEOUT, 32'h0);
    p_held_ack[0] = preceding(p_expected[0]);
    p_hold_ack[0] = 1;
    tx_limit[0]   = noc_tx_count[0] + 4;
    wait_ns(400.0);
    read_replays(0, replays_end);
    p_hold_ack[0] = 0;
    reg_write(REG_REPLAY_TIMEOUT, 32'h200);
    if (replays_end != replays_start)
      fail($sformatf("group 0: %0d replays in 400 ns with REPLAY_TIMEOUT 0", replays_end - replays_start));
    $display("REPLAY_TIMEOUT 0: no replay in 400 ns with acks held");

    finish_checks(0);
  endtask

  // Checks a list of transfers run back to back: response, read data and
  // data-phase length.
  function automatic void check_list(input int responses [13], input logic [31:0] data [13],
                                     input bit reads [13]);
    for (int i = 0; i < 13; i++) begin
      if (ahb_resp[i] != responses[i])
        fail($sformatf("back to back %0d (%h): response %0d", i, ahb_addr[i], ahb_resp[i]));
      if (responses[i] == RESP_ERROR && ahb_cycles[i] != 3)
        fail($sformatf("back to back %0d (%h): ERROR after %0d cycles", i, ahb_addr[i], ahb_cycles[i]));
      if (responses[i] == RESP_OKAY && !okay_length(ahb_addr[i], ahb_cycles[i]))
        fail($sformatf("back to back %0d (%h): %0d cycles", i, ahb_addr[i], ahb_cycles[i]));
      if (reads[i] && ahb_rdata[i] != data[i])
        fail($sformatf("back to back %0d (%h): read %h, expected %h", i, ahb_addr[i], ahb_rdata[i], data[i]));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // resets: each reset alone in traffic, and the first access after it
  // ---------------------------------------------------------------------------

  task automatic run_resets();
    logic [31:0] value;
    int          resp;
    int          cycles;
    realtime     start;
    watchdog_ns = 16000.0;
    power_on(20);
    start_link();
    reg_write(REG_REPLAY_TIMEOUT, 32'h180);
    traffic_on(SOURCE_FULL, SINK_RANDOM);
    sink_rate[0] = 80;
    sink_rate[1] = 90;
    wait_ns(500.0);

    // hresetn alone: traffic goes on, registers keep their values, and a
    // write in the first cycle after the release is served
    clean_grade_min = 2;
    wait_ns(0.1 * (next_random() % 20));
    hresetn = 0;
    repeat (HCLK_RESET_CYCLES) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1;
    ahb_clear();
    void'(ahb_queue(REG_CTRL, 1, 32'h2, 3'b010, 0));
    ahb_run(1);
    if (ahb_resp[0] != RESP_OKAY)
      fail("AHB write in the first cycle after hresetn not served");
    dut_threshold = 2;
    reg_expect(REG_CTRL, 32'h2, 32'hFFFF_FFFF);
    reg_expect(REG_REPLAY_TIMEOUT, 32'h180, 32'hFFFF_FFFF);
    hclk_reset(HCLK_RESET_CYCLES + 3);
    ahb_clear();
    void'(ahb_queue(REG_ID, 0, 0, 3'b010, 0));
    ahb_run(1);
    if (ahb_resp[0] != RESP_OKAY || ahb_rdata[0] != ID_VALUE)
      fail("ID read in the first cycle after hresetn not served");
    set_threshold(1);
    wait_ns(300.0);

    framer_checks(3);
    reg_write(REG_EVENTS, 32'hFFFF_FFFF);

    // rx_rst_n alone on groups 1 and 5, at the minimum and longer
    rx_reset_request[1] = RX_RESET_CYCLES;
    wait_ns(73.0);
    rx_reset_request[5] = 20;
    wait_ns(600.0);
    reg_read(REG_EVENTS, value);
    if (value[15:8] != 8'b0010_0010)
      fail($sformatf("EVENTS %h: LOCK_LOST should be set for groups 1 and 5", value));
    reg_write(REG_EVENTS, 32'hFFFF_FFFF);
    reg_expect(REG_LOCKED, 32'h0000_00FF, 32'hFFFF_FFFF);

    // tx_rst_n alone on groups 2 and 7
    tx_reset_request[2] = TX_RESET_CYCLES;
    wait_ns(41.0);
    tx_reset_request[7] = 25;
    wait_ns(800.0);

    // core_rst_n alone: core registers answer ERROR while it lasts, ID is
    // served, and after it the link restarts and the NoC takes a flit at the
    // first edge that noc_tx ready allows. Stream 0 is held first, so that
    // its receive buffers and hops are full when the reset discards them.
    sink_mode[0] = SINK_HOLD;
    wait_ns(150.0);
    fork
      core_reset(40);
      begin
        #(4.0);
        reg_expect_error(REG_CTRL, 0, 3'b010);
        reg_expect_error(REG_REPLAY_TIMEOUT, 1, 3'b010);
        reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
      end
    join
    start = $realtime;
    do begin
      ahb_access(REG_CTRL, 0, 0, 3'b010, value, resp, cycles);
      if ($realtime - start > 30.0)
        fail("core registers still answer ERROR 30 ns after core reset");
    end while (resp != RESP_OKAY);
    if (value != 1)
      fail($sformatf("CTRL %h after core reset", value));
    reg_expect(REG_REPLAY_TIMEOUT, 32'h200, 32'hFFFF_FFFF);
    sink_mode[0] = SINK_RANDOM;
    wait_links(2000.0);

    // all resets together at their minimum lengths in traffic
    wait_ns(300.0);
    wait_ns(0.1 * (next_random() % 40));
    reset_all_minimum();
    wait_links(2000.0);
    wait_ns(300.0);

    finish_checks(0);
    for (int g = 0; g < 8; g++)
      reg_expect(12'(group_register(g, REG_G_DROPPED)), 0, 32'hFFFF_FFFF);
  endtask

  // ---------------------------------------------------------------------------
  // sweep: resets at their minimum length across a register access and a flit
  // ---------------------------------------------------------------------------

  // Twenty-three core cycles span the address phase and the longest data
  // phase of a core-register access (12 hclk cycles, 15 ns).
  localparam int SWEEP_STEPS = 23;

  task automatic run_sweep();
    logic [31:0] value;
    int          resp;
    int          cycles;
    int          ctrl;
    realtime     start;
    watchdog_ns = 30000.0;
    power_on(20);
    start_link();
    traffic_on(SOURCE_FULL, SINK_READY);
    wait_ns(300.0);

    // hresetn across a write of CTRL, one core cycle a step. The write may
    // or may not land, but never after the writes that follow the reset.
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      ahb_clear();
      void'(ahb_queue(REG_CTRL, 1, 32'h3, 3'b010, 0));
      fork
        ahb_run();
        begin
          @(negedge hclk);
          #(core_period_ns * step);
          hresetn = 0;
          repeat (HCLK_RESET_CYCLES) @(posedge hclk);
          @(negedge hclk);
          hresetn = 1;
        end
      join
      ahb_clear();
      void'(ahb_queue(REG_REPLAY_TIMEOUT, 1, 32'(100 + step), 3'b010, 0));
      void'(ahb_queue(REG_CTRL, 1, 32'h0, 3'b010, 0));
      void'(ahb_queue(REG_CTRL, 0, 0, 3'b010, 0));
      void'(ahb_queue(REG_REPLAY_TIMEOUT, 0, 0, 3'b010, 0));
      ahb_run(1);
      if (ahb_resp[0] != RESP_OKAY || ahb_resp[1] != RESP_OKAY)
        fail($sformatf("hresetn step %0d: writes after the reset answered %0d %0d", step, ahb_resp[0], ahb_resp[1]));
      if (ahb_rdata[2] != 0 || ahb_rdata[3] != 32'(100 + step))
        fail($sformatf("hresetn step %0d: CTRL %h TIMEOUT %h after the reset", step, ahb_rdata[2], ahb_rdata[3]));
      reg_write(REG_CTRL, 32'h1);
    end
    reg_write(REG_REPLAY_TIMEOUT, 32'h200);

    // core_rst_n across a write of CTRL
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      ahb_clear();
      void'(ahb_queue(REG_CTRL, 1, 32'h2, 3'b010, 0));
      fork
        ahb_run();
        begin
          @(negedge hclk);
          #(core_period_ns * step);
          dut_core_reset_bookkeeping();
          core_rst_n = 0;
          repeat (CORE_RESET_CYCLES) @(posedge core_clk);
          @(negedge core_clk);
          core_rst_n = 1;
          dut_core_reset_release();
        end
      join
      if (ahb_cycles[0] > 20)
        fail($sformatf("core reset step %0d: access took %0d cycles", step, ahb_cycles[0]));
      start = $realtime;
      do begin
        ahb_access(REG_CTRL, 0, 0, 3'b010, value, resp, cycles);
        if ($realtime - start > 30.0)
          fail($sformatf("core reset step %0d: core registers still answer ERROR", step));
      end while (resp != RESP_OKAY);
      if (value != 1)
        fail($sformatf("core reset step %0d: CTRL %h, the aborted write landed after the reset", step, value));
      reg_write(REG_CTRL, 32'h0);
      reg_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF);
      reg_write(REG_CTRL, 32'h1);
    end
    wait_links(2000.0);
    wait_ns(200.0);

    // receive and transmit resets at their minimum length, swept over the
    // rows of a flit
    for (int step = 0; step < 8; step++) begin
      wait_ns(0.5 * step + 60.0);
      rx_reset_request[step] = RX_RESET_CYCLES;
      wait_ns(0.5 * step + 33.0);
      tx_reset_request[(step + 3) % 8] = TX_RESET_CYCLES;
    end
    wait_ns(800.0);

    // every reset together at its minimum length, twice
    for (int i = 0; i < 2; i++) begin
      wait_ns(0.1 * (next_random() % 40));
      reset_all_minimum();
      wait_links(2000.0);
      wait_ns(300.0);
    end

    finish_checks(0);
  endtask

  // ---------------------------------------------------------------------------
  // directed: rare line patterns, counter clears, timer and ack timing
  // ---------------------------------------------------------------------------

  // REPLAY_TIMEOUT for the timer measurement, with bits in the upper half set
  // so that a wrong bit moves the replay period by a whole number of slots.
  localparam int  TIMER_SETTING = 12'h0C0;
  localparam real TIMER_WINDOW  = 1000.0;

  // Flits that a held receive stream keeps per group in the buffer and its
  // output register, and in the stream's hops and output stage together
  localparam int  HELD_BUFFERED = 65;
  localparam int  HELD_STAGED   = 10;

  task automatic run_directed();
    logic [31:0] value;
    int          replays_start [8];
    int          replays_end;
    int          duplicates [8];
    int          corrected;
    int          held;
    int          group_held [4];
    int          half_held [2];
    int          least;
    real         period;
    real         expected;
    watchdog_ns = 16000.0;
    power_on(20);
    start_link();

    // Light traffic, so that acks come back while one to four flits are in
    // flight. With no fault and the timer above the round trip, the DUT never
    // replays and the partner never sees a duplicate.
    traffic_on(SOURCE_RANDOM, SINK_READY);
    for (int s = 0; s < 2; s++)
      source_rate[s] = 10;
    wait_ns(200.0);
    for (int g = 0; g < 8; g++) begin
      read_replays(g, replays_start[g]);
      duplicates[g] = p_duplicates[g];
    end
    wait_ns(1500.0);
    for (int g = 0; g < 8; g++) begin
      read_replays(g, replays_end);
      if (replays_end != replays_start[g] || p_duplicates[g] != duplicates[g])
        fail($sformatf("group %0d: %0d replays and %0d duplicates in light clean traffic", g,
                       replays_end - replays_start[g], p_duplicates[g] - duplicates[g]));
    end

    // An illegal type on an idle flit, whose payload is zero, so that only
    // the type marks it
    traffic_on(SOURCE_FULL, SINK_READY);
    wait_ns(200.0);
    count_armed = 1;
    for (int g = 0; g < 8; g++)
      p_data_enable[g] = 0;
    wait_ns(40.0);
    inject_all(FAULT_ILLEGAL, 0);
    inject_all(FAULT_ILLEGAL, 0);
    for (int g = 0; g < 8; g++)
      p_data_enable[g] = 1;

    // Two erasures in one codeword, every pair of symbols in every codeword.
    // The flits are corrected, so they may follow each other.
    corrected = expect_corrected.sum();
    for (int c = 0; c < 4; c++)
      for (int first = 0; first < 10; first++)
        for (int second = first + 1; second < 10; second++) begin
          for (int g = 0; g < 8; g++) begin
            fault_codeword[g] = c;
            fault_first[g]    = first;
            fault_second[g]   = second;
            fault_on_data[g]  = 1;
            fault_kind[g]     = FAULT_ERASE_TWO;
          end
          for (int g = 0; g < 8; g++)
            while (fault_kind[g] != FAULT_NONE)
              #(SLOT_NS);
        end
    wait_ns(100.0);
    if (expect_corrected.sum() - corrected != 8 * 180)
      fail($sformatf("%0d of %0d double erasures predicted as corrected", expect_corrected.sum() - corrected,
                     8 * 180));
    check_error_counters();

    // every counter cleared by a write, with the link at rest so that the
    // receive count starts from zero
    drain(3000.0);
    clear_counters();
    check_error_counters();
    traffic_on(SOURCE_FULL, SINK_READY);

    // A receive reset of each group alone. The framer hunts again and
    // delivers no bad flit meanwhile.
    reg_write(REG_EVENTS, 32'hFFFF_FFFF);
    for (int g = 0; g < 8; g++) begin
      rx_reset_request[g] = RX_RESET_CYCLES;
      wait_ns(150.0 + 0.5 * g);
      reg_read(REG_EVENTS, value);
      if (value[15:8] != 8'((2 << g) - 1))
        fail($sformatf("EVENTS %h after a receive reset of group %0d alone", value, g));
    end
    wait_ns(300.0);
    reg_expect(REG_LOCKED, 32'h0000_00FF, 32'hFFFF_FFFF);
    reg_write(REG_EVENTS, 32'hFFFF_FFFF);
    check_error_counters();

    // Replay timer on every group: acks held, two flits outstanding, and the
    // replays counted over a fixed window. A replay restarts the timer, which
    // expires after REPLAY_TIMEOUT cycles and starts the next replay a few
    // cycles later.
    drain(3000.0);
    reg_write(REG_REPLAY_TIMEOUT, 32'(TIMER_SETTING));
    for (int g = 0; g < 8; g++) begin
      p_held_ack[g] = preceding(p_expected[g]);
      p_hold_ack[g] = 1;
      tx_limit[g]   = noc_tx_count[g] + 2;
    end
    wait_ns(300.0);
    for (int g = 0; g < 8; g++)
      read_replays(g, replays_start[g]);
    wait_ns(TIMER_WINDOW);
    period   = (TIMER_SETTING + 4) * core_period_ns;
    expected = TIMER_WINDOW / period;
    for (int g = 0; g < 8; g++) begin
      read_replays(g, replays_end);
      if (replays_end - replays_start[g] < int'(expected - 1.5) ||
          replays_end - replays_start[g] > int'(expected + 1.5))
        fail($sformatf("group %0d: %0d timer replays in %0.0f ns, expected %0.1f with REPLAY_TIMEOUT %0d", g,
                       replays_end - replays_start[g], TIMER_WINDOW, expected, TIMER_SETTING));
    end
    $display("timer replays in %0.0f ns: expected %0.1f", TIMER_WINDOW, expected);
    for (int g = 0; g < 8; g++)
      p_hold_ack[g] = 0;
    wait_ns(300.0);
    reg_write(REG_REPLAY_TIMEOUT, 32'h200);

    // the replay counters, cleared and quiet once the acks flow
    for (int g = 0; g < 8; g++) begin
      reg_write(12'(group_register(g, REG_G_REPLAYS)), 32'h0);
      reg_expect(12'(group_register(g, REG_G_REPLAYS)), 0, 32'hFFFF_FFFF);
    end

    // Full receive buffers on stream 1, with noc_rx ready held low. Each
    // group holds 64 flits in its buffer and one in the buffer's output
    // register, and each of the stream's five stages holds two. An outer
    // group's own hop holds only its flits, an inner hop those of its half
    // and the output stage those of any group, so an outer group has 67 to
    // 71 written, an inner group 65 to 69, a half 134 to 136 and the stream
    // exactly 4 x 65 + 10 = 270.
    drain(3000.0);
    for (int g = 4; g < 8; g++) begin
      reg_write(12'(group_register(g, REG_G_RX_FLITS)), 32'h0);
      rx_delivered[g] = 0;
    end
    traffic_on(SOURCE_FULL, SINK_READY);
    sink_mode[1] = SINK_HOLD;
    wait_ns(800.0);
    held = 0;
    for (int half = 0; half < 2; half++)
      half_held[half] = 0;
    for (int g = 4; g < 8; g++) begin
      reg_read(12'(group_register(g, REG_G_RX_FLITS)), value);
      least = g == 4 || g == 7 ? HELD_BUFFERED + 2 : HELD_BUFFERED;
      if (value < least || value > least + 4)
        fail($sformatf("group %0d: %0d flits written with the stream held, expected %0d to %0d", g, value, least,
                       least + 4));
      group_held[g - 4]       = int'(value);
      half_held[(g - 4) / 2] += int'(value);
      held                   += int'(value);
    end
    for (int half = 0; half < 2; half++)
      if (half_held[half] < 2 * HELD_BUFFERED + 4 || half_held[half] > 2 * HELD_BUFFERED + 6)
        fail($sformatf("stream 1: %0d flits written to the %s half with the stream held, expected %0d to %0d",
                       half_held[half], half == 0 ? "west" : "east", 2 * HELD_BUFFERED + 4, 2 * HELD_BUFFERED + 6));
    if (held != 4 * HELD_BUFFERED + HELD_STAGED)
      fail($sformatf("stream 1: %0d flits written with the stream held, expected %0d", held,
                     4 * HELD_BUFFERED + HELD_STAGED));
    $display("stream 1 held: groups 4 to 7 wrote %0d, %0d, %0d and %0d flits, %0d in all", group_held[0],
             group_held[1], group_held[2], group_held[3], held);
    sink_mode[1] = SINK_READY;
    wait_ns(300.0);

    finish_checks(1);
    for (int g = 0; g < 8; g++)
      reg_expect(12'(group_register(g, REG_G_REPLAYS)), 0, 32'hFFFF_FFFF);
  endtask

  // ---------------------------------------------------------------------------
  // rx_backpressure: bursts of noc_rx ready low on both streams at line rate
  // ---------------------------------------------------------------------------

  localparam int RX_BURST_FLITS = 220;

  task automatic run_rx_backpressure();
    int      least;
    int      share;
    int      stream_total;
    realtime start;
    watchdog_ns = $realtime + 9000.0;
    power_on(20);
    start_link();

    // Every group of the partner sends at line rate, more than either stream
    // drains, so the receive buffers fill and the hops hold flits whenever
    // ready is low.
    traffic_on(SOURCE_RANDOM, SINK_BURST);
    source_rate[0] = 40;
    source_rate[1] = 40;
    start = $realtime;
    do begin
      #(50.0);
      least = rx_delivered[0];
      for (int g = 1; g < 8; g++)
        if (rx_delivered[g] < least)
          least = rx_delivered[g];
      if ($realtime - start > 5000.0)
        fail($sformatf("a group delivered only %0d flits in 5 us with noc_rx ready in bursts", least));
    end while (least < RX_BURST_FLITS);

    // With every buffer full, each group gets about one transfer in four.
    for (int s = 0; s < 2; s++) begin
      stream_total = 0;
      for (int g = 4 * s; g < 4 * s + 4; g++)
        stream_total += rx_delivered[g];
      for (int g = 4 * s; g < 4 * s + 4; g++) begin
        share = 100 * rx_delivered[g] / stream_total;
        if (share < 20)
          fail($sformatf("stream %0d: group %0d got %0d%% of %0d transfers", s, g, share, stream_total));
      end
      $display("stream %0d: ready %0d%% of %0d cycles, %0d flits", s, 100 * sink_ready_cycles[s] / sink_cycles[s],
               sink_cycles[s], stream_total);
    end

    // Every flit that the partner made arrives once and in order
    finish_checks(1);
  endtask

  // ---------------------------------------------------------------------------
  // group_full: one replay buffer full while its stream carries other groups
  // ---------------------------------------------------------------------------

  localparam int FULL_GROUP = 3;

  task automatic run_group_full();
    logic [31:0] value;
    int          g;
    int          base;
    int          accepted;
    int          pending_west;
    int          pending_east;
    int          replays_start;
    int          replays_end;
    int          duplicates;
    realtime     start;
    watchdog_ns = $realtime + 12000.0;
    g = FULL_GROUP;
    power_on(20);
    start_link();
    reg_write(REG_REPLAY_TIMEOUT, 32'd200);

    // Most flits of stream 0 go to the east outer group
    traffic_on(SOURCE_FULL, SINK_READY);
    source_favor[0]      = g;
    source_favor_rate[0] = 60;
    window_group         = g;
    wait_ns(300.0);

    // Acks withheld: the group fills its 63 entries, its timer replays, and
    // the stream stops with every hop toward the group full. In the second
    // round a nak also starts replays.
    for (int round = 0; round < 2; round++) begin
      read_replays(g, replays_start);
      duplicates    = p_duplicates[g];
      base          = dut_next[g];
      p_held_ack[g] = preceding(p_expected[g]);
      p_hold_ack[g] = 1;
      if (round == 1) begin
        wait_ns(150.0);
        seen_on_data[g] = 1;
        seen_index[g]   = -1;
        seen_kind[g]    = SEEN_BAD;
        while (seen_kind[g] != SEEN_NONE)
          #(0.5);

        // The nak carries the withheld ack, so no new flit can follow it
        // until the acks return.
        replay_clean[g] = 0;
      end
      wait_ns(600.0);

      reg_read(12'(group_register(g, REG_G_STATUS)), value);
      if (distance(int'(value[5:0]), int'(value[21:16])) != WINDOW || int'(value[5:0]) != following(p_held_ack[g]))
        fail($sformatf("group %0d: G_STATUS %h with acks withheld at %0d, expected 63 outstanding", g, value,
                       p_held_ack[g]));
      // Once the stream stops, the write register, the group's own hop and
      // the head of the east inner hop hold flits of the group, so at least
      // four lie past the 63 in the buffer.
      accepted = noc_tx_count[g] - base;
      if (accepted < WINDOW + 4 || accepted > WINDOW + WINDOW_IN_HOPS)
        fail($sformatf("group %0d: %0d flits accepted past ack_ptr with the group full, expected %0d to %0d", g,
                       accepted, WINDOW + 4, WINDOW + WINDOW_IN_HOPS));
      if (ready_low_run[0] < 100)
        fail($sformatf("stream 0: ready low for only %0d cycles with group %0d full", ready_low_run[0], g));

      // Flits of the other groups are all delivered, but for those queued
      // behind the full group's in the skid buffer and the east inner hop.
      pending_west = noc_tx_count[0] - dut_next[0] + noc_tx_count[1] - dut_next[1];
      pending_east = noc_tx_count[2] - dut_next[2];
      if (pending_west > 1 || pending_west + pending_east > 3)
        fail($sformatf("stream 0: %0d west and %0d group 2 flits stuck behind full group %0d", pending_west,
                       pending_east, g));
      read_replays(g, replays_end);
      if (replays_end == replays_start || p_duplicates[g] == duplicates)
        fail($sformatf("group %0d: no replay while full (%0d counted, %0d duplicates)", g,
                       replays_end - replays_start, p_duplicates[g] - duplicates));
      $display("round %0d: %0d accepted past ack_ptr, %0d replays, %0d duplicates, ready low %0d cycles", round,
               accepted, replays_end - replays_start, p_duplicates[g] - duplicates, ready_low_run[0]);

      // Acks return and the stream moves again
      p_hold_ack[g] = 0;
      start = $realtime;
      while (noc_tx_count[g] - base < WINDOW + WINDOW_IN_HOPS + 8) begin
        #(SLOT_NS);
        if ($realtime - start > 400.0)
          fail($sformatf("stream 0: group %0d took no flit 400 ns after its acks returned", g));
      end
      wait_ns(200.0);
    end

    // Short releases of the acks while timer replays run, so that entries
    // free while reads and NoC writes meet at the port
    for (int pulse = 0; pulse < 4; pulse++) begin
      p_held_ack[g] = preceding(p_expected[g]);
      p_hold_ack[g] = 1;
      wait_ns(150.0 + next_random() % 250);
      p_hold_ack[g] = 0;
      wait_ns(8.0 + next_random() % 60);
    end

    // Acks delayed past the window: the group stays at 63 outstanding while
    // each ack frees an entry or two
    wait_ns(200.0);
    p_ack_delay[g] = 72;
    wait_ns(800.0);
    p_ack_delay[g] = 0;

    source_favor[0] = -1;
    finish_checks(0);
    window_group = -1;
    for (int i = 0; i < 8; i++)
      reg_expect(12'(group_register(i, REG_G_DROPPED)), 0, 32'hFFFF_FFFF);
    reg_expect(REG_EVENTS, 0, 32'hFFFF_FFFF);
    $display("group %0d: at most %0d flits accepted past the partner's last ack", g, window_excess_worst);
    $display("stream 0: ready low for up to %0d cycles", ready_low_worst[0]);
  endtask

  // ---------------------------------------------------------------------------
  // hreset_read: hresetn pulse while a group register read is on the chain
  // ---------------------------------------------------------------------------

  // Steps of one core cycle from the read's address phase to past its
  // longest data phase
  localparam int HRESET_STEPS = 24;

  task automatic run_hreset_read();
    logic [31:0] status [8];
    logic [31:0] flight_value;
    logic [31:0] second_value;
    logic [31:0] timeout;
    logic [31:0] written;
    logic [11:0] flight;
    logic [11:0] second;
    bit          second_write;
    watchdog_ns = $realtime + 8000.0;
    power_on(20);
    start_link();

    // A burst of a different length on each group, then a quiet link, so
    // that the group registers hold known values, no two alike, that differ
    // from the timeouts written below
    traffic_on(SOURCE_FULL, SINK_READY);
    for (int g = 0; g < 8; g++) begin
      tx_limit[g]       = 40 + 3 * g;
      p_source_limit[g] = 30 + 5 * g;
    end
    wait_ns(200.0);
    drain(3000.0);
    check_quiet_status();
    check_rx_flits();
    for (int g = 0; g < 8; g++)
      reg_read(12'(group_register(g, REG_G_STATUS)), status[g]);

    for (int step = 0; step < HRESET_STEPS; step++) begin
      case (step % 3)
        0: begin
          flight       = 12'(group_register(0, REG_G_STATUS));
          flight_value = status[0];
        end
        1: begin
          flight       = 12'(group_register(0, REG_G_RX_FLITS));
          flight_value = 32'(rx_delivered[0]);
        end
        default: begin
          flight       = 12'(group_register(0, REG_G_REPLAYS));
          flight_value = 32'h0;
        end
      endcase
      timeout      = 32'(12'h900 + 12'(37 * step));
      written      = 32'(12'h600 + 12'(29 * step));
      second_write = step % 2;
      second       = second_write ? 12'(REG_REPLAY_TIMEOUT) : 12'(group_register(7, REG_G_STATUS));
      second_value = second_write ? written : status[7];
      if (timeout == flight_value || timeout == second_value || second_value == flight_value)
        fail($sformatf("step %0d: register values not distinct", step));
      reg_write(REG_REPLAY_TIMEOUT, timeout);

      // The read starts, and hresetn falls one core cycle later each step
      ahb_clear();
      void'(ahb_queue(flight, 0, 0, 3'b010, 0));
      fork
        ahb_run();
        begin
          @(negedge hclk);
          #(core_period_ns * step);
          hresetn = 0;
          repeat (HCLK_RESET_CYCLES) @(posedge hclk);
          @(negedge hclk);
          hresetn = 1;
        end
      join

      // A read in the first cycle after the release, and an access right
      // behind it
      ahb_clear();
      void'(ahb_queue(REG_REPLAY_TIMEOUT, 0, 0, 3'b010, 0));
      void'(ahb_queue(second, second_write, written, 3'b010, 0));
      ahb_run(1);
      if (ahb_resp[0] != RESP_OKAY || ahb_rdata[0] != timeout)
        fail($sformatf("step %0d: first read after hresetn gave %h (response %0d), expected %h, in flight %h", step,
                       ahb_rdata[0], ahb_resp[0], timeout, flight_value));
      if (ahb_resp[1] != RESP_OKAY || (!second_write && ahb_rdata[1] != second_value))
        fail($sformatf("step %0d: second access %s %h gave %h (response %0d), expected %h", step,
                       second_write ? "write" : "read", second, ahb_rdata[1], ahb_resp[1], second_value));
      for (int i = 0; i < 2; i++)
        if (!okay_length(ahb_addr[i], ahb_cycles[i]))
          fail($sformatf("step %0d: access %0d after hresetn took %0d cycles", step, i, ahb_cycles[i]));
      reg_expect(REG_REPLAY_TIMEOUT, second_write ? written : timeout, 32'hFFFF_FFFF);
    end

    reg_write(REG_REPLAY_TIMEOUT, 32'h200);
    for (int g = 0; g < 8; g++)
      reg_expect(12'(group_register(g, REG_G_STATUS)), status[g], 32'hFFFF_FFFF);
    traffic_on(SOURCE_FULL, SINK_READY);
    wait_ns(150.0);
    finish_checks(1);
  endtask

  // ---------------------------------------------------------------------------
  // nak_repeat: a nak with the ack of the last nak acted on, one lap later
  // ---------------------------------------------------------------------------

  // Arms the partner to lose the data flit lost[g] of group g, which must
  // still lie ahead, and returns the ack that its nak will carry.
  function automatic int arm_loss(input int g, input int index, input int lap);
    if (index <= dut_next[g] + 2)
      fail($sformatf("group %0d: lap %0d starts too late, index %0d already sent", g, lap, index));
    seen_on_data[g] = 1;
    seen_index[g]   = index;
    seen_kind[g]    = SEEN_BAD;
    return preceding(p_expected[g] + index - dut_next[g]);
  endfunction

  task automatic run_nak_repeat();
    int      lost [8];
    int      ack [8];
    int      replays_start [8];
    int      replays_end;
    bit      done [8];
    int      waiting;
    realtime delay;
    realtime worst;
    watchdog_ns = $realtime + 9000.0;
    power_on(20);
    start_link();

    // The timer lies far beyond the wait below, so that only a nak can
    // bring the lost flit back in time.
    reg_write(REG_REPLAY_TIMEOUT, 32'hFFF);
    traffic_on(SOURCE_FULL, SINK_READY);
    wait_ns(300.0);

    // The partner loses one data flit of each group, then the flit one lap
    // of 64 later, and one lap later again. Each nak carries the same ack as
    // the one before, while acks in between have moved ack_ptr past it. The
    // next loss is armed as soon as a lap is over, because reading the
    // replay counters takes about half a lap.
    for (int g = 0; g < 8; g++)
      read_replays(g, replays_start[g]);
    for (int g = 0; g < 8; g++) begin
      lost[g] = dut_next[g] + 4 + g;
      ack[g]  = arm_loss(g, lost[g], 0);
    end
    for (int lap = 0; lap < 3; lap++) begin
      for (int g = 0; g < 8; g++)
        done[g] = 0;

      worst   = 0;
      waiting = 8;
      while (waiting > 0) begin
        #(0.5);
        for (int g = 0; g < 8; g++)
          if (!done[g] && seen_kind[g] == SEEN_NONE) begin
            delay = $realtime - seen_time[g];
            if (dut_next[g] > lost[g]) begin
              done[g] = 1;
              waiting--;
              if (delay > worst)
                worst = delay;
            end else if (delay > NAK_REPLAY_LIMIT) begin
              fail($sformatf("group %0d: nak with ack %0d not acted on %0.0f ns after the loss (lap %0d)", g, ack[g],
                             NAK_REPLAY_LIMIT, lap));
            end
          end
      end
      $display("lap %0d: lost flit back at the partner within %0.1f ns of its loss on every group", lap, worst);

      // One replay for each loss, although the partner repeats its nak
      // until the flit arrives. The last naks reach the DUT before the
      // counters are read, and the next loss comes after.
      if (lap < 2)
        for (int g = 0; g < 8; g++) begin
          lost[g] += 64;
          if (arm_loss(g, lost[g], lap + 1) != ack[g])
            fail($sformatf("group %0d: lap %0d would nak another ack", g, lap + 1));
        end
      wait_ns(40.0);
      for (int g = 0; g < 8; g++) begin
        read_replays(g, replays_end);
        if (lap < 2 && seen_kind[g] == SEEN_NONE)
          fail($sformatf("group %0d: the loss of lap %0d came before the replays of lap %0d were read", g, lap + 1,
                         lap));
        if (replays_end - replays_start[g] != 1)
          fail($sformatf("group %0d: %0d replays for the nak with ack %0d (lap %0d)", g, replays_end - replays_start[g],
                         ack[g], lap));
        replays_start[g] = replays_end;
      end
    end

    reg_write(REG_REPLAY_TIMEOUT, 32'h200);
    finish_checks(0);
  endtask
