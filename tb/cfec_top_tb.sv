// =============================================================================
// cfec_top_tb.sv : self-checking testbench of cfec_top
// =============================================================================

module cfec_top_tb;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  localparam real NAK_LIMIT          = 100.0;
  localparam real NAK_REPLAY_LIMIT   = 120.0;
  localparam int  PARTNER_TIMEOUT    = 100;

  // Minimum reset lengths, in cycles of each reset's own clock
  localparam int  CORE_RESET_CYCLES  = 11;
  localparam int  HCLK_RESET_CYCLES  = 6;
  localparam int  RX_RESET_CYCLES    = 6;
  localparam int  TX_RESET_CYCLES    = 6;

  localparam real HCLK_HALF_NS       = 0.625;
  localparam real LINE_HALF_NS       = 0.5;
  localparam real SLOT_NS            = 4.0;

  // These four are set where they are declared, because a gate-level run
  // starts every other bench variable from a random value.
  bit      settings_loaded = 0;
  bit      bench_ready     = 0;
  bit      failed          = 0;
  real     watchdog_ns     = 0;

  string   test_name;
  int      seed;
  real     core_period_ns;

  // ---------------------------------------------------------------------------
  // DUT
  // ---------------------------------------------------------------------------

  logic         core_clk;
  logic         core_rst_n;
  logic         hclk;
  logic         hresetn;
  logic [7:0]   rx_fclk;
  logic [7:0]   rx_rst_n;
  logic [639:0] rx_data;
  logic [79:0]  rx_grade;
  logic [7:0]   tx_clk;
  logic [7:0]   tx_rst_n;
  logic [7:0]   tx_fwd_clk;
  logic [639:0] tx_data;
  logic         noc_rx_valid [2];
  logic         noc_rx_ready [2];
  logic [255:0] noc_rx_data  [2];
  logic         noc_tx_valid [2];
  logic         noc_tx_ready [2];
  logic [255:0] noc_tx_data  [2];
  logic         ahb_hsel;
  logic         ahb_hready;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en;
  logic [38:0]  scan_in;
  logic [38:0]  scan_out;

  logic [79:0]  rx_row       [8];
  logic [9:0]   rx_grade_row [8];

  // A single slave, so the bus returns its own HREADYOUT as HREADY.
  assign ahb_hready = ahb_hreadyout;

  for (genvar g = 0; g < 8; g++) begin : g_rows
    assign rx_data[80 * g +: 80]  = rx_row[g];
    assign rx_grade[10 * g +: 10] = rx_grade_row[g];
  end

  cfec_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .rx_fclk       (rx_fclk),
    .rx_rst_n      (rx_rst_n),
    .rx_data       (rx_data),
    .rx_grade      (rx_grade),
    .tx_clk        (tx_clk),
    .tx_rst_n      (tx_rst_n),
    .tx_fwd_clk    (tx_fwd_clk),
    .tx_data       (tx_data),
    .noc_rx0_valid (noc_rx_valid[0]),
    .noc_rx0_ready (noc_rx_ready[0]),
    .noc_rx0_data  (noc_rx_data[0]),
    .noc_rx1_valid (noc_rx_valid[1]),
    .noc_rx1_ready (noc_rx_ready[1]),
    .noc_rx1_data  (noc_rx_data[1]),
    .noc_tx0_valid (noc_tx_valid[0]),
    .noc_tx0_ready (noc_tx_ready[0]),
    .noc_tx0_data  (noc_tx_data[0]),
    .noc_tx1_valid (noc_tx_valid[1]),
    .noc_tx1_ready (noc_tx_ready[1]),
    .noc_tx1_data  (noc_tx_data[1]),
    .ahb_hsel      (ahb_hsel),
    .ahb_hready    (ahb_hready),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Random numbers and failure
  // ---------------------------------------------------------------------------

  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic void fail(input string message);
    if (failed)
      return;
    failed = 1;
    $display("%0.3f ns: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void seed_random(input string name, input int value);
    random_state = 32'h1234_5678 ^ (32'(value) * 32'h0101_0101) ^ 32'(name.len());
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic void load_settings();
    if (settings_loaded)
      return;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 0;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.6756;
    seed_random(test_name, seed);
    settings_loaded = 1;
  endfunction

  `include "cfec_top_tb_code.svh"
  `include "cfec_top_tb_partner.svh"
  `include "cfec_top_tb_ahb.svh"

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Groups share four phases so that the simulator has few distinct edge
  // times. The transmit clocks take a different group order from the
  // receive clocks.
  function automatic real rx_phase_ns(input int g);
    return 0.125 * ((g + seed) % 4);
  endfunction

  function automatic real tx_phase_ns(input int g);
    return 0.125 * ((3 * g + seed + 1) % 4);
  endfunction

  initial begin
    load_settings();
    core_clk = 0;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    hclk = 0;
    forever begin
      #(HCLK_HALF_NS);
      hclk = ~hclk;
    end
  end

  for (genvar g = 0; g < 8; g++) begin : g_clock
    initial begin
      load_settings();
      rx_fclk[g] = 0;
      #(rx_phase_ns(g));
      forever begin
        #(LINE_HALF_NS);
        rx_fclk[g] = ~rx_fclk[g];
      end
    end

    initial begin
      load_settings();
      tx_clk[g] = 0;
      #(tx_phase_ns(g));
      forever begin
        #(LINE_HALF_NS);
        tx_clk[g] = ~tx_clk[g];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  int  rx_reset_request [8];
  int  tx_reset_request [8];
  int  tx_reset_edges   [8];
  int  core_reset_edges;
  bit  core_quiet_check;
  int  core_release_edge;

  for (genvar g = 0; g < 8; g++) begin : g_reset
    initial begin
      wait (bench_ready);
      forever begin
        @(negedge rx_fclk[g]);
        if (rx_reset_request[g] > 0) begin
          rx_rst_n[g] = 0;
          repeat (rx_reset_request[g])
            @(posedge rx_fclk[g]);
          @(negedge rx_fclk[g]);
          rx_rst_n[g] = 1;
          rx_reset_request[g] = 0;
        end
      end
    end

    initial begin
      wait (bench_ready);
      forever begin
        @(negedge tx_clk[g]);
        if (tx_reset_request[g] > 0) begin
          tx_rst_n[g]        = 0;
          rx_disturb[g]      = 1;
          rx_disturb_good[g] = 0;
          p_loss_seen[g]     = 1;
          repeat (tx_reset_request[g])
            @(posedge tx_clk[g]);
          @(negedge tx_clk[g]);
          tx_rst_n[g] = 1;
          tx_reset_request[g] = 0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Partner die, per group
  // ---------------------------------------------------------------------------

  // One process serves every group, so that the simulator builds the line
  // code once and not once per group.
  function automatic void partner_row_out(input int g);
    if (tx_rows[g] % 4 == 0) begin
      partner_build(g);
      partner_deadlines(g);
    end
    rx_row[g]       = tx_frame[g][80 * (tx_rows[g] % 4) +: 80];
    rx_grade_row[g] = tx_grades[g][10 * (tx_rows[g] % 4) +: 10];
    tx_rows[g]++;
  endfunction

  function automatic void partner_row_in(input int g);
    if (tx_clk[g] !== 1'b0)
      fail($sformatf("group %0d: tx_fwd_clk is not tx_clk inverted", g));
    if (tx_rst_n[g] === 1'b0) begin
      tx_reset_edges[g]++;
      rx_disturb_good[g] = 0;
      if (tx_reset_edges[g] >= 3 && tx_data[80 * g +: 80] !== NULL_ROW0)
        fail($sformatf("group %0d: tx_data %h during tx reset, expected null row 0", g, tx_data[80 * g +: 80]));
    end else begin
      tx_reset_edges[g] = 0;
    end
    partner_capture(g, tx_data[80 * g +: 80]);
    if (rx_disturb[g] && tx_rst_n[g] === 1'b1 && rx_locked[g]) begin
      rx_disturb_good[g]++;
      if (rx_disturb_good[g] >= 64)
        rx_disturb[g] = 0;
    end
  endfunction

  // transmit rows, changed on the falling edge of rx_fclk
  initial begin
    logic [7:0] previous;
    wait (bench_ready);
    previous = rx_fclk;
    forever begin
      @(rx_fclk);
      for (int g = 0; g < 8; g++)
        if (previous[g] && !rx_fclk[g])
          partner_row_out(g);
      previous = rx_fclk;
    end
  end

  // receive rows on the rising edge of the forwarded clock
  initial begin
    logic [7:0] previous;
    wait (bench_ready);
    previous = tx_fwd_clk;
    forever begin
      @(tx_fwd_clk);
      for (int g = 0; g < 8; g++)
        if (!previous[g] && tx_fwd_clk[g])
          partner_row_in(g);
      previous = tx_fwd_clk;
    end
  end

  // ---------------------------------------------------------------------------
  // NoC transmit sources
  // ---------------------------------------------------------------------------

  localparam int SOURCE_OFF    = 0;
  localparam int SOURCE_FULL   = 1;
  localparam int SOURCE_RANDOM = 2;

  int  source_mode  [2];
  int  source_rate  [2];
  int  tx_limit     [8];
  bit  source_held  [2];
  int  source_group [2];
  int  source_turn  [2];
  int  ready_low_run  [2];
  int  ready_low_worst [2];
  int  source_favor [2];
  int  source_favor_rate [2];

  function automatic int pick_group(input int s);
    int candidate;
    candidate = source_favor[s];
    if (candidate >= 0 && noc_tx_count[candidate] < tx_limit[candidate] &&
        int'(next_random() % 100) < source_favor_rate[s])
      return candidate;
    for (int i = 0; i < 4; i++) begin
      if (source_mode[s] == SOURCE_RANDOM)
        candidate = 4 * s + int'(next_random() % 4);
      else
        candidate = 4 * s + (source_turn[s] + i) % 4;
      if (noc_tx_count[candidate] < tx_limit[candidate]) begin
        source_turn[s] = (candidate - 4 * s + 1) % 4;
        return candidate;
      end
    end
    return -1;
  endfunction

  for (genvar s = 0; s < 2; s++) begin : g_source
    initial begin
      int g;
      wait (bench_ready);
      forever begin
        @(negedge core_clk);
        if (!source_held[s] && source_mode[s] != SOURCE_OFF) begin
          g = pick_group(s);
          if (g >= 0) begin
            source_held[s]  = 1;
            source_group[s] = g;
            noc_tx_data[s]  = {30'(next_random()), 2'(g % 4), payload_of(0, g, noc_tx_count[g])};
          end
        end
        if (source_held[s] && source_mode[s] == SOURCE_OFF)
          source_held[s] = 0;
        if (!source_held[s])
          noc_tx_valid[s] = 0;
        else if (source_mode[s] == SOURCE_RANDOM)
          noc_tx_valid[s] = int'(next_random() % 100) < source_rate[s];
        else
          noc_tx_valid[s] = 1;

        @(posedge core_clk);
        if (core_quiet_check && noc_tx_ready[s] !== 1'b0)
          fail($sformatf("stream %0d: noc_tx ready during core reset", s));
        if (noc_tx_valid[s] && !noc_tx_ready[s]) begin
          ready_low_run[s]++;
          if (ready_low_run[s] > ready_low_worst[s])
            ready_low_worst[s] = ready_low_run[s];
        end else begin
          ready_low_run[s] = 0;
        end
        if (noc_tx_valid[s] && noc_tx_ready[s] === 1'b1) begin
          noc_tx_count[source_group[s]]++;
          source_held[s] = 0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Replay window bound
  // ---------------------------------------------------------------------------

  // A group takes at most 63 flits past its ack_ptr into its replay buffer,
  // one into its write register and two into each of its own hop, the inner
  // hop of its half and the skid buffer. The partner's last ack bounds the
  // DUT's ack_ptr from above, so it bounds what the NoC may hand over.
  localparam int WINDOW_IN_HOPS = 7;

  int window_group;
  int window_excess_worst;

  initial begin
    int excess;
    wait (bench_ready);
    forever begin
      @(negedge core_clk);
      if (window_group >= 0) begin
        excess = noc_tx_count[window_group] - p_ack_index[window_group];
        if (excess > window_excess_worst)
          window_excess_worst = excess;
        if (excess > WINDOW + WINDOW_IN_HOPS)
          fail($sformatf("group %0d: %0d flits accepted past the partner's last ack, at most %0d fit",
                         window_group, excess, WINDOW + WINDOW_IN_HOPS));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // NoC receive sinks
  // ---------------------------------------------------------------------------

  localparam int SINK_READY  = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_HOLD   = 2;
  localparam int SINK_BURST  = 3;

  int sink_mode  [2];
  int sink_rate  [2];
  int rx_delivered [8];

  // Burst sink: runs of ready high and low, the duty drawn from 30 to 70%
  // every 256 cycles. Low runs last one to eight cycles, and one in sixteen
  // lasts 16 to 47 so that every hop of the stream fills.
  int sink_run_left   [2];
  bit sink_run_high   [2];
  int sink_duty       [2];
  int sink_duty_left  [2];
  int sink_ready_cycles [2];
  int sink_cycles     [2];

  function automatic bit sink_burst_ready(input int s);
    int spread;
    if (sink_run_left[s] == 0) begin
      if (sink_duty_left[s] <= 0) begin
        sink_duty[s]      = 30 + int'(next_random() % 41);
        sink_duty_left[s] = 256;
      end
      sink_run_high[s] = !sink_run_high[s];
      if (sink_run_high[s]) begin
        spread           = 9 * sink_duty[s] / (100 - sink_duty[s]);
        sink_run_left[s] = 1 + int'(next_random() % spread);
      end else if (next_random() % 16 == 0) begin
        sink_run_left[s] = 16 + int'(next_random() % 32);
      end else begin
        sink_run_left[s] = 1 + int'(next_random() % 8);
      end
    end
    sink_run_left[s]--;
    sink_duty_left[s]--;
    return sink_run_high[s];
  endfunction

  function automatic void sink_take(input int s, input logic [255:0] data);
    int           g;
    int           index;
    logic [223:0] payload;
    realtime      sent;
    if (data[255:226] != 0)
      fail($sformatf("stream %0d: noc_rx data bits 255:226 are %h", s, data[255:226]));
    g       = 4 * s + int'(data[225:224]);
    payload = data[223:0];
    index   = int'(payload[31:0]);
    if (payload != payload_of(1, g, index))
      fail($sformatf("stream %0d: flit of group %0d with a corrupt payload %h", s, g, payload));
    if (index != rx_next[g]) begin
      if (index > rx_next[g] && rx_skip_low[g] >= 0 && rx_next[g] >= rx_skip_low[g] &&
          rx_skip_high[g] >= 0 && index <= rx_skip_high[g]) begin
        rx_lost[g] += index - rx_next[g];
      end else begin
        fail($sformatf("stream %0d: group %0d delivered index %0d, expected %0d (may skip %0d to %0d)", s, g, index,
                       rx_next[g], rx_skip_low[g], rx_skip_high[g]));
      end
    end
    if (index >= p_source[g])
      fail($sformatf("group %0d: index %0d delivered before the partner made it", g, index));
    if (index < rx_floor[g])
      fail($sformatf("group %0d: index %0d delivered after a core reset that discards it", g, index));
    if (rx_skip_low[g] >= 0 && (index != rx_next[g] || (rx_skip_high[g] >= 0 && index >= rx_skip_high[g]))) begin
      rx_skip_low[g]  = -1;
      rx_skip_high[g] = -1;
    end
    rx_next[g]      = index + 1;
    rx_delivered[g]++;
    sent = p_send_time[g][index % 256];
    if (sent >= window_start && sent < window_end)
      window_rx_flits[g]++;
  endfunction

  for (genvar s = 0; s < 2; s++) begin : g_sink
    initial begin
      logic         held_valid;
      logic [255:0] held_data;
      wait (bench_ready);
      held_valid = 0;
      held_data  = '0;
      forever begin
        @(negedge core_clk);
        case (sink_mode[s])
          SINK_READY:  noc_rx_ready[s] = 1;
          SINK_RANDOM: noc_rx_ready[s] = int'(next_random() % 100) < sink_rate[s];
          SINK_BURST:  noc_rx_ready[s] = sink_burst_ready(s);
          default:     noc_rx_ready[s] = 0;
        endcase
        sink_cycles[s]++;
        if (noc_rx_ready[s])
          sink_ready_cycles[s]++;

        @(posedge core_clk);
        if (core_quiet_check && noc_rx_valid[s] !== 1'b0)
          fail($sformatf("stream %0d: noc_rx valid during core reset", s));
        if (held_valid && core_rst_n && !core_quiet_check && core_release_edge == 0 &&
            (noc_rx_valid[s] !== 1'b1 || noc_rx_data[s] !== held_data))
          fail($sformatf("stream %0d: noc_rx valid or data changed before the transfer", s));
        held_valid = 0;

        // A register comes out of core reset only once the synchronized
        // reset reaches it, so from a random power-up state a stream may show
        // a stray flit in the first edges of reset. The quiet check above
        // covers the NoC ports from the third edge of reset on.
        if (noc_rx_valid[s] === 1'b1 && core_rst_n) begin
          if (noc_rx_ready[s])
            sink_take(s, noc_rx_data[s]);
          else begin
            held_valid = 1;
            held_data  = noc_rx_data[s];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Core reset monitor
  // ---------------------------------------------------------------------------

  // A core reset discards every flit held in the block, and a running
  // partner drops what it has not had acknowledged when it takes the
  // restart, so no flit that the partner made before the assertion may
  // reach the NoC after it.
  initial begin
    wait (bench_ready);
    forever begin
      @(negedge core_rst_n);
      for (int g = 0; g < 8; g++)
        if (partner_running(g))
          rx_floor[g] = p_source[g];
    end
  end

  // While core_rst_n is low the NoC ports must be quiet from the third edge
  // on. After the release, noc_tx ready must rise at exactly the third edge.
  initial begin
    wait (bench_ready);
    forever begin
      @(posedge core_clk);
      if (!core_rst_n) begin
        core_reset_edges++;
        core_quiet_check  = core_reset_edges >= 3;
        core_release_edge = 1;
      end else if (core_release_edge > 0) begin
        core_quiet_check = 0;
        for (int s = 0; s < 2; s++) begin
          if (core_release_edge <= 3 && noc_tx_ready[s] !== 1'b0)
            fail($sformatf("stream %0d: noc_tx ready before the third edge after core reset", s));
          if (core_release_edge == 4 && noc_tx_ready[s] !== 1'b1)
            fail($sformatf("stream %0d: noc_tx ready not raised at the third edge after core reset", s));
        end
        core_release_edge = core_release_edge == 4 ? 0 : core_release_edge + 1;
        core_reset_edges  = 0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  initial begin
    load_settings();
    #1;
    wait (watchdog_ns > 0);
    forever begin
      #100;
      if ($realtime > watchdog_ns)
        fail($sformatf("watchdog: run longer than %0.0f ns", watchdog_ns));
    end
  end

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  task automatic init_state();
    for (int g = 0; g < 8; g++) begin
      clear_sender(g);
      clear_receiver(g);
      p_timeout[g]         = PARTNER_TIMEOUT;
      p_source[g]          = 0;
      p_source_limit[g]    = 0;
      p_data_enable[g]     = 1;
      p_hold_ack[g]        = 0;
      p_held_ack[g]        = 0;
      p_in_reset[g]        = 1;
      p_reset_slots[g]     = 20;
      p_restart_pending[g] = 1;
      p_ack_owed[g]        = 0;
      dut_restart_due[g]   = 1;
      fault_kind[g]        = FAULT_NONE;
      fault_on_data[g]     = 1;
      fault_index[g]       = -1;
      fault_codeword[g]    = 0;
      fault_first[g]       = 0;
      fault_second[g]      = 1;
      seen_kind[g]         = SEEN_NONE;
      seen_on_data[g]      = 1;
      seen_index[g]        = -1;
      seen_time[g]         = 0;
      rx_window[g]         = '0;
      rx_rows[g]           = 0;
      rx_locked[g]         = 0;
      rx_phase[g]          = 0;
      rx_bad_run[g]        = 0;
      rx_disturb[g]        = 1;
      rx_disturb_good[g]   = 0;
      tx_frame[g]          = encode_frame(make_flit(240'h0));
      tx_grades[g]         = 40'hFF_FFFF_FFFF;
      tx_rows[g]           = 0;
      script_good[g]       = 0;
      script_bad[g]        = 0;
      short_runs[g]        = 0;
      run_left[g]          = 0;
      rx_floor[g]          = 0;
      idle_check[g]        = 0;
      noc_tx_count[g]      = 0;
      dut_next[g]          = 0;
      rx_next[g]           = 0;
      tx_skip_low[g]       = -1;
      tx_skip_high[g]      = -1;
      rx_skip_low[g]       = -1;
      rx_skip_high[g]      = -1;
      tx_lost[g]           = 0;
      rx_lost[g]           = 0;
      watch_check[g]       = 0;
      watch_valid[g]       = 0;
      watch_last[g]        = 0;
      watch_replays[g]     = 0;
      watch_start[g]       = 0;
      watch_gap[g]         = 0;
      watch_time[g]        = 0;
      sent_ack_count[g]    = 0;
      nak_sent_time[g]     = 0;
      p_replays[g]         = 0;
      p_timer_replays[g]   = 0;
      p_duplicates[g]      = 0;
      p_dropped[g]         = 0;
      p_nak_episodes[g]    = 0;
      p_delivered[g]       = 0;
      dut_naks[g]          = 0;
      nak_deadline[g]      = 0;
      replay_deadline[g]   = 0;
      replay_arm[g]        = 0;
      replay_clean[g]      = 0;
      expect_corrected[g]     = 0;
      expect_uncorrectable[g] = 0;
      expect_crc_errors[g]    = 0;
      window_tx_flits[g]   = 0;
      window_rx_flits[g]   = 0;
      window_dut_nulls[g]  = 0;
      window_dut_idles[g]  = 0;
      tx_limit[g]          = 0;
      rx_delivered[g]      = 0;
      p_ack_delay[g]       = 0;
      p_ack_sent[g]        = 63;
      p_ack_index[g]       = 0;
      p_slots[g]           = 0;
      rx_reset_request[g]  = 0;
      tx_reset_request[g]  = 0;
      tx_reset_edges[g]    = 0;
      rx_row[g]            = NULL_ROW0;
      rx_grade_row[g]      = 10'h3FF;
      for (int p = 0; p < 4; p++)
        rx_good_run[g][p] = 0;
      for (int i = 0; i < 64; i++) begin
        p_buffer[g][i]    = 0;
        p_seq_index[g][i] = -1;
      end
      for (int i = 0; i < 256; i++)
        p_send_time[g][i] = 0;
      for (int i = 0; i < 64; i++)
        sent_acks[g][i] = 0;
    end
    for (int s = 0; s < 2; s++) begin
      source_mode[s]     = SOURCE_OFF;
      source_rate[s]     = 100;
      source_held[s]     = 0;
      source_group[s]    = 0;
      source_turn[s]     = 0;
      sink_mode[s]       = SINK_READY;
      sink_rate[s]       = 100;
      noc_tx_valid[s]    = 0;
      noc_tx_data[s]     = '0;
      noc_rx_ready[s]    = 0;
      ready_low_run[s]   = 0;
      ready_low_worst[s] = 0;
      source_favor[s]      = -1;
      source_favor_rate[s] = 0;
      sink_run_left[s]     = 0;
      sink_run_high[s]     = 0;
      sink_duty[s]         = 50;
      sink_duty_left[s]    = 0;
      sink_ready_cycles[s] = 0;
      sink_cycles[s]       = 0;
    end
    window_group        = -1;
    window_excess_worst = 0;
    clean_grade_min   = 1;
    dut_threshold     = 1;
    count_armed       = 0;
    window_start      = 1.0e12;
    window_end        = 0;
    nak_replay_worst  = 0;
    core_reset_edges  = 0;
    core_quiet_check  = 0;
    core_release_edge = 0;
    ahb_idle_select   = 0;
    ahb_count         = 0;
    core_rst_n        = 0;
    hresetn           = 0;
    rx_rst_n          = 8'h00;
    tx_rst_n          = 8'h00;
    scan_en           = 0;
    scan_in           = '0;
    ahb_hsel          = 0;
    ahb_haddr         = '0;
    ahb_htrans        = 2'b00;
    ahb_hwrite        = 0;
    ahb_hsize         = 3'b010;
    ahb_hwdata        = '0;
  endtask

  // ---------------------------------------------------------------------------
  // Reset tasks
  // ---------------------------------------------------------------------------

  // All resets together at their minimum lengths. The bench's view of the
  // DUT is rebuilt as after a core reset.
  task automatic reset_all_minimum();
    dut_core_reset_bookkeeping();
    fork
      begin
        core_rst_n = 0;
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1;
        dut_core_reset_release();
      end
      begin
        hresetn = 0;
        repeat (HCLK_RESET_CYCLES) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1;
      end
      begin
        for (int g = 0; g < 8; g++) begin
          rx_reset_request[g] = RX_RESET_CYCLES;
          tx_reset_request[g] = TX_RESET_CYCLES;
        end
      end
    join
    wait (rx_reset_request.sum() == 0 && tx_reset_request.sum() == 0);
  endtask

  // What the bench may lose when the DUT's core is reset. A range that no
  // delivery has closed yet is widened, because a second reset can come
  // before the first restart exchange ends, and no delivery closes a range
  // while the core is in reset, since flits sent before it are still on the
  // line.
  function automatic void dut_core_reset_bookkeeping();
    for (int g = 0; g < 8; g++) begin
      if (rx_skip_low[g] < 0) begin
        rx_skip_low[g]  = rx_next[g];
        rx_skip_high[g] = -1;
      end
      dut_restart_due[g] = 1;
      if (tx_skip_low[g] < 0)
        tx_skip_low[g] = dut_next[g];
      else if (noc_tx_count[g] > tx_skip_high[g])
        tx_skip_high[g] = noc_tx_count[g];
      nak_deadline[g]    = 0;
      replay_deadline[g] = 0;
      rx_disturb[g]      = 1;
      rx_disturb_good[g] = 0;
    end
    dut_threshold = 1;
    count_armed   = 0;
  endfunction

  // Flits that the NoC handed over up to the release may be lost, since the
  // edge that meets the assertion can still complete a transfer.
  function automatic void dut_core_reset_release();
    for (int g = 0; g < 8; g++)
      if (tx_skip_low[g] >= 0 && noc_tx_count[g] > tx_skip_high[g])
        tx_skip_high[g] = noc_tx_count[g];
  endfunction

  // Every reset asserted and the bench's state rebuilt as at time 0, so that
  // a second run can start from its own power-on. A receive or transmit reset
  // still in progress ends first, because its process would otherwise
  // release it during the next power-on.
  task automatic restart_bench();
    wait (rx_reset_request.sum() == 0 && tx_reset_request.sum() == 0);
    @(negedge core_clk);
    init_state();
  endtask

  task automatic core_reset(input int cycles);
    dut_core_reset_bookkeeping();
    @(negedge core_clk);
    core_rst_n = 0;
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    dut_core_reset_release();
  endtask

  task automatic hclk_reset(input int cycles);
    hresetn = 0;
    repeat (cycles) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1;
  endtask

  task automatic wait_ns(input real duration);
    #(duration);
  endtask

  // ---------------------------------------------------------------------------
  // Link and traffic helpers
  // ---------------------------------------------------------------------------

  function automatic bit links_up();
    for (int g = 0; g < 8; g++)
      if (!partner_running(g) || !rx_locked[g])
        return 0;
    return 1;
  endfunction

  task automatic wait_links(input real limit_ns);
    realtime start;
    start = $realtime;
    while (!links_up()) begin
      #10;
      if ($realtime - start > limit_ns)
        fail("link did not come up: the restart exchange or the framer did not finish");
    end
    #(100.0);
  endtask

  task automatic traffic_on(input int source, input int sink);
    for (int g = 0; g < 8; g++) begin
      tx_limit[g]       = 32'h7FFF_FFFF;
      p_source_limit[g] = 32'h7FFF_FFFF;
      p_data_enable[g]  = 1;
    end
    for (int s = 0; s < 2; s++) begin
      source_mode[s] = source;
      sink_mode[s]   = sink;
    end
  endtask

  function automatic bit drained();
    for (int g = 0; g < 8; g++) begin
      if (dut_next[g] != noc_tx_count[g] || rx_next[g] != p_source[g])
        return 0;
      if (p_ack[g] != p_fill[g] || p_nak_pending[g])
        return 0;
    end
    return !source_held[0] && !source_held[1];
  endfunction

  // Stops both sources and waits until every flit has arrived once.
  task automatic drain(input real limit_ns);
    realtime start;
    for (int g = 0; g < 8; g++) begin
      p_source_limit[g] = p_source[g];
      tx_limit[g]       = noc_tx_count[g];
    end
    for (int s = 0; s < 2; s++)
      if (source_held[s])
        tx_limit[source_group[s]]++;
    for (int s = 0; s < 2; s++)
      if (sink_mode[s] == SINK_HOLD)
        sink_mode[s] = SINK_READY;
    start = $realtime;
    while (!drained()) begin
      #20;
      if ($realtime - start > limit_ns) begin
        for (int g = 0; g < 8; g++)
          $display("group %0d: to partner %0d of %0d, to NoC %0d of %0d, partner ack %0d fill %0d nak %0b",
                   g, dut_next[g], noc_tx_count[g], rx_next[g], p_source[g], p_ack[g], p_fill[g],
                   p_nak_pending[g]);
        fail("drain: flits not delivered");
      end
    end
    #(200.0);
  endtask

  // ---------------------------------------------------------------------------
  // Register helpers
  // ---------------------------------------------------------------------------

  task automatic clear_counters();
    for (int g = 0; g < 8; g++)
      for (int offset = REG_G_CORRECTED; offset <= REG_G_RX_FLITS; offset += 4)
        reg_write(12'(group_register(g, offset)), 32'h0);
    reg_write(REG_EVENTS, 32'hFFFF_FFFF);
    for (int g = 0; g < 8; g++) begin
      expect_corrected[g]     = 0;
      expect_uncorrectable[g] = 0;
      expect_crc_errors[g]    = 0;
      rx_delivered[g]         = 0;
    end
  endtask

  task automatic set_threshold(input int value);
    clean_grade_min = value > 1 ? value : 1;
    reg_write(REG_CTRL, 32'(value));
    #(60.0);
    dut_threshold = value;
  endtask

  // Quiescent state: pointers of the DUT against the partner's view
  task automatic check_quiet_status();
    logic [31:0] value;
    for (int g = 0; g < 8; g++) begin
      reg_read(12'(group_register(g, REG_G_STATUS)), value);
      if (value[5:0] != value[13:8] || value[13:8] != value[21:16])
        fail($sformatf("group %0d: G_STATUS %h, pointers differ at rest", g, value));
      if (int'(value[21:16]) != p_expected[g])
        fail($sformatf("group %0d: G_STATUS fill_ptr %0d, partner expects %0d", g, value[21:16], p_expected[g]));
      if (int'(value[29:24]) != p_fill[g])
        fail($sformatf("group %0d: G_STATUS expected %0d, partner sent up to %0d", g, value[29:24], p_fill[g]));
      if (value[31:30] != 0)
        fail($sformatf("group %0d: G_STATUS %h, nak or restart pending at rest", g, value));
    end
  endtask

  task automatic check_error_counters();
    logic [31:0] value;
    for (int g = 0; g < 8; g++) begin
      reg_read(12'(group_register(g, REG_G_CORRECTED)), value);
      if (value != 32'(expect_corrected[g]))
        fail($sformatf("group %0d: G_CORRECTED %0d, expected %0d", g, value, expect_corrected[g]));
      reg_read(12'(group_register(g, REG_G_UNCORRECTABLE)), value);
      if (value != 32'(expect_uncorrectable[g]))
        fail($sformatf("group %0d: G_UNCORRECTABLE %0d, expected %0d", g, value, expect_uncorrectable[g]));
      reg_read(12'(group_register(g, REG_G_CRC_ERRORS)), value);
      if (value != 32'(expect_crc_errors[g]))
        fail($sformatf("group %0d: G_CRC_ERRORS %0d, expected %0d", g, value, expect_crc_errors[g]));
    end
  endtask

  task automatic check_rx_flits();
    logic [31:0] value;
    for (int g = 0; g < 8; g++) begin
      reg_read(12'(group_register(g, REG_G_RX_FLITS)), value);
      if (value != 32'(rx_delivered[g] > 16'hFFFF ? 16'hFFFF : rx_delivered[g]))
        fail($sformatf("group %0d: G_RX_FLITS %0d, NoC received %0d", g, value, rx_delivered[g]));
    end
  endtask

  // A fault on one group, then a pause, so that the framer never sees a
  // run of bad flits.
  task automatic inject(input int g, input int kind, input bit on_data);
    fault_on_data[g] = on_data;
    fault_kind[g]    = kind;
    while (fault_kind[g] != FAULT_NONE) begin
      #(SLOT_NS);
    end
    #(12 * SLOT_NS);
  endtask

  function automatic void report_statistics();
    for (int g = 0; g < 8; g++)
      $display("group %0d: to partner %0d, to NoC %0d, partner replays %0d (timer %0d), DUT naks %0d, duplicates %0d, partner drops %0d, lost %0d/%0d",
               g, p_delivered[g], rx_delivered[g], p_replays[g], p_timer_replays[g], dut_naks[g],
               p_duplicates[g], p_dropped[g], tx_lost[g], rx_lost[g]);
  endfunction

  `include "cfec_top_tb_runs.svh"
  `include "cfec_top_tb_force.svh"
  `include "cfec_top_tb_naks.svh"

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    int    checked;
    string parts [2];
    load_settings();
    init_state();
    code_init();
    checked = code_check_vectors();
    if (checked <= 0)
      fail("reference vectors missing or not matched by the bench's line code");
    $display("test %s seed %0d, core period %0.4f ns, %0d reference vectors matched", test_name, seed,
             core_period_ns, checked);
    bench_ready = 1;

    // Two runs in one simulation, each from its own power-on. Each draws its
    // random numbers as from a run of its own, the second from the next
    // seed, so that neither sequence depends on how long the other took.
    // Every run task is called from this one place, because the simulator
    // builds a copy of a task at each call.
    case (test_name)
      "hops":         parts = '{"rx_backpressure", "group_full"};
      "recovery":     parts = '{"hreset_read", "nak_repeat"};
      "standing_nak": parts = '{"standing_nak_timer", "standing_nak_off"};
      default:        parts = '{test_name, ""};
    endcase
    for (int part = 0; part < 2 && parts[part] != "" && !failed; part++) begin
      if (part > 0) begin
        report_statistics();
        $display("part %s passed at %0.1f ns", parts[0], $realtime);
        restart_bench();
        $display("part %s from seed %0d", parts[part], seed + part);
      end
      if (parts[1] != "")
        seed_random(parts[part], seed + part);

      case (parts[part])
        "workload":        run_workload();
        "errors":          run_errors();
        "restart":         run_restart();
        "backpressure":    run_backpressure();
        "registers":       run_registers();
        "resets":          run_resets();
        "sweep":           run_sweep();
        "directed":        run_directed();
        "rx_backpressure": run_rx_backpressure();
        "group_full":      run_group_full();
        "hreset_read":     run_hreset_read();
        "nak_repeat":      run_nak_repeat();
        "force_traffic":   run_force_traffic();
        "force_nak":       run_force_nak();
        "force_expiry":    run_force_expiry();
        "force_dropped":   run_force_dropped();
        "force_resets":    run_force_resets();
        "timeout_off":     run_timeout_off();
        "reset_rx_nak":    run_reset_rx_nak();
        "standing_nak_timer", "standing_nak_off":
          run_standing_nak(parts[part] == "standing_nak_timer");
        default:           fail($sformatf("unknown test %s", parts[part]));
      endcase
    end

    if (!failed) begin
      report_statistics();
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
