// ============================================================================
// cfec_lane_tb.sv : self-checking testbench of the lane partition
// ============================================================================

`timescale 1ns/1ps

module cfec_lane_tb;

  import cfec_lane_tb_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real LINE_PERIOD       = 1.000;
  localparam real PHY_LAUNCH_DELAY  = 0.250;
  localparam real TOP_LAUNCH_DELAY  = 0.050;
  localparam int  TOP_CREDIT_DELAY  = 4;
  localparam int  FLUSH_SETTLE      = 8;
  localparam int  MAX_ROWS          = 32768;
  localparam int  MAX_TX_FLITS      = 8192;
  localparam int  MAX_VECTORS       = 512;
  localparam int  MAX_ERRORS_SHOWN  = 40;
  localparam real EDGE_WINDOW       = 0.100;
  localparam real PHY_SETUP         = 0.350;
  localparam real PHY_HOLD          = 0.150;

  // Minimum reset lengths of the lane alone, in cycles of the reset's own clock
  localparam real CORE_RESET_CYCLES = 9.0;
  localparam real RX_RESET_MIN      = 6.0 * LINE_PERIOD;
  localparam real TX_RESET_MIN      = 6.0 * LINE_PERIOD;

  // Flits that a reset may lose, taken flits and all pushed flits
  localparam int  CORE_RESET_TAKEN_LOST = 5;
  localparam int  CORE_RESET_LOST       = 7;
  localparam int  TX_RESET_TAKEN_LOST   = 3;
  localparam int  RESET_RECEIVED_LOST   = 3;

  string test_name;
  int    seed;
  real   core_period;
  real   rx_phase;
  real   tx_phase;
  real   latency_limit;
  real   watchdog_ns;
  real   core_reset_min;

  // ==========================================================================
  // Clocks, resets and the lane
  // ==========================================================================

  logic         core_clk            = 1'b0;
  logic         core_rst_n          = 1'b1;
  logic         rx_fclk             = 1'b0;
  logic         rx_rst_n            = 1'b1;
  logic [79:0]  rx_data             = '0;
  logic [9:0]   rx_grade            = '0;
  logic         tx_clk              = 1'b0;
  logic         tx_rst_n            = 1'b1;
  logic         tx_fwd_clk;
  logic [79:0]  tx_data;
  logic         rxf_valid;
  logic [239:0] rxf_flit;
  logic [3:0]   rxf_status;
  logic         txf_valid           = 1'b0;
  logic [239:0] txf_flit            = '0;
  logic         txf_flush           = 1'b0;
  logic         txf_epoch           = 1'b0;
  logic         txf_take;
  logic         txf_take_epoch;
  logic [1:0]   cfg_grade_threshold = 2'd1;
  logic         evt_locked;
  logic         evt_slip;
  logic         scan_en             = 1'b0;
  logic [3:0]   scan_in             = '0;
  logic [3:0]   scan_out;

  cfec_lane dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .rx_fclk             (rx_fclk),
    .rx_rst_n            (rx_rst_n),
    .rx_data             (rx_data),
    .rx_grade            (rx_grade),
    .tx_clk              (tx_clk),
    .tx_rst_n            (tx_rst_n),
    .tx_fwd_clk          (tx_fwd_clk),
    .tx_data             (tx_data),
    .rxf_valid           (rxf_valid),
    .rxf_flit            (rxf_flit),
    .rxf_status          (rxf_status),
    .txf_valid           (txf_valid),
    .txf_flit            (txf_flit),
    .txf_flush           (txf_flush),
    .txf_epoch           (txf_epoch),
    .txf_take            (txf_take),
    .txf_take_epoch      (txf_take_epoch),
    .cfg_grade_threshold (cfg_grade_threshold),
    .evt_locked          (evt_locked),
    .evt_slip            (evt_slip),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // Core clock edges fall on the nearest picosecond of k x period / 2, so the
  // mean period is exact although each half period is rounded.
  task automatic run_core_clock();
    longint half_periods;
    half_periods = 0;
    forever begin
      half_periods++;
      #(half_periods * core_period / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  endtask

  // The PHY may hold its forwarded clock low between rows
  bit rx_clock_hold = 1'b0;

  task automatic run_rx_clock();
    #(rx_phase);
    forever begin
      while (rx_clock_hold)
        #(LINE_PERIOD / 2.0);
      rx_fclk = 1'b1;
      #(LINE_PERIOD / 2.0);
      rx_fclk = 1'b0;
      #(LINE_PERIOD / 2.0);
    end
  endtask

  task automatic run_tx_clock();
    #(tx_phase);
    forever begin
      tx_clk = 1'b1;
      #(LINE_PERIOD / 2.0);
      tx_clk = 1'b0;
      #(LINE_PERIOD / 2.0);
    end
  endtask

  longint  core_cycle      = 0;
  realtime core_edge_time  = 0.0;
  longint  rx_edge_count   = 0;
  realtime rx_edge_time    = -1.0;
  longint  rx_row_lag      = 0;
  longint  tx_edge_count   = 0;
  realtime tx_edge_time    = -1.0;

  // Blocking on purpose: readers sample these after a delay or on the
  // opposite edge, never at the same edge.
  always @(posedge core_clk) begin
    core_cycle     = core_cycle + 1;
    core_edge_time = $realtime;
  end

  always @(posedge tx_clk) begin
    tx_edge_count = tx_edge_count + 1;
    tx_edge_time  = $realtime;
  end

  // E1 of a change on the rx_fclk or tx_clk rising edges: the first edge after
  // it, or that edge and the next when the change lies within the window of
  // an edge. A crossing always allows the next edge too. An assertion clears
  // the synchronizer at once and takes no window.
  task automatic first_edge_after(input bit on_tx, input realtime changed, input real window,
                                  input bit crossing, output longint first, output longint last);
    longint  count;
    realtime edge_time;
    #(EDGE_WINDOW + 0.05);
    count     = on_tx ? tx_edge_count : rx_edge_count;
    edge_time = on_tx ? tx_edge_time : rx_edge_time;
    if (edge_time > changed) begin
      first = count;
      last  = (edge_time - changed < window) ? count + 1 : count;
    end
    else if (edge_time == changed) begin
      first = count;
      last  = count + 1;
    end
    else begin
      first = count + 1;
      last  = count + 1;
    end
    if (crossing && last == first)
      last = first + 1;
  endtask

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS_SHOWN)
      $display("[%0.3f ns] ERROR %s", $realtime, message);
    else if (errors == MAX_ERRORS_SHOWN + 1)
      $display("[%0.3f ns] ERROR further errors not shown", $realtime);
  endtask

  task automatic note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endtask

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so that every simulator draws the same sequence
  longint unsigned random_state = 64'h0CFE_C001_5EED_0001;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  // The push register's unused fields draw from a stream of their own, so
  // that the cases drawn above do not depend on timing.
  longint unsigned noise_state = 64'h5DEE_CE66_D1CE_0001;

  function automatic int unsigned next_noise();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 7);
    noise_state = noise_state ^ (noise_state << 17);
    return noise_state[47:16];
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % $unsigned(limit));
  endfunction

  function automatic logic [7:0] random_symbol();
    return 8'(1 + random_below(255));
  endfunction

  function automatic head_t random_head(input logic [1:0] flit_type);
    logic [255:0] bits;
    head_t        head;
    for (int word = 0; word < 8; word++)
      bits[32*word +: 32] = next_random();
    head            = bits[239:0];
    head[239:238]   = flit_type;
    if (flit_type == TYPE_IDLE)
      head[223:0] = '0;
    if (flit_type == TYPE_NULL)
      head = '0;
    return head;
  endfunction

  function automatic grades_t clean_grades();
    grades_t grades;
    for (int row = 0; row < 4; row++)
      for (int subchannel = 0; subchannel < 5; subchannel++)
        grades[row][subchannel] = 2'd3;
    return grades;
  endfunction

  // ==========================================================================
  // Receive side: PHY rows
  // ==========================================================================

  typedef struct packed {
    logic [79:0] data;
    logic [9:0]  grade;
  } phy_row_t;

  phy_row_t    rx_queue[$];
  logic [79:0] rx_line_data      [MAX_ROWS];
  logic [9:0]  rx_line_grade     [MAX_ROWS];
  logic [1:0]  rx_line_threshold [MAX_ROWS];
  realtime     rx_line_time      [MAX_ROWS];
  int          rx_rows_launched  = 0;
  logic [79:0] loop_queue[$];
  bit          rx_loopback       = 1'b0;
  bit          rx_loopback_live  = 1'b0;

  // The PHY launches its next row 250 ps after this edge, so the row that
  // edge k samples is row k - 1 - rx_row_lag.
  always @(posedge rx_fclk) begin
    rx_edge_count = rx_edge_count + 1;
    rx_edge_time  = $realtime;
    rx_row_lag    = rx_edge_count - rx_rows_launched;
  end

  task automatic queue_rows(input rows_t rows, input grades_t grades);
    for (int row = 0; row < 4; row++)
      rx_queue.push_back({rows[row], 10'(grades[row])});
  endtask

  task automatic queue_head(input head_t head);
    queue_rows(encode_flit(with_crc(head)), clean_grades());
  endtask

  task automatic queue_data_flits(input int count);
    for (int index = 0; index < count; index++)
      queue_head(random_head(TYPE_DATA));
  endtask

  task automatic queue_garbage_rows(input int count);
    logic [95:0] bits;
    for (int row = 0; row < count; row++) begin
      bits = {next_random(), next_random(), next_random()};
      rx_queue.push_back({bits[79:0], 10'h3FF});
    end
  endtask

  // The PHY changes its row 250 ps after the rx_fclk edge that launches it.
  // With nothing queued it sends whole null flits, so the row phase holds.
  initial begin : phy_receive
    realtime  launch_edge;
    phy_row_t entry;
    rows_t    null_rows;
    null_rows = encode_flit(with_crc('0));
    wait (core_period > 0.0);
    forever begin
      @(posedge rx_fclk);
      launch_edge = $realtime;
      #(PHY_LAUNCH_DELAY);
      if (rx_loopback && !rx_loopback_live && rx_queue.size() == 0 && loop_queue.size() >= 6)
        rx_loopback_live = 1'b1;
      if (rx_loopback_live) begin
        if (loop_queue.size() == 0) begin
          fail("loopback row queue ran empty");
          loop_queue.push_back('0);
        end
        entry = {loop_queue.pop_front(), 10'h3FF};
      end
      else begin
        if (rx_queue.size() == 0)
          queue_rows(null_rows, clean_grades());
        entry = rx_queue.pop_front();
      end
      rx_data  = entry.data;
      rx_grade = entry.grade;
      if (rx_rows_launched < MAX_ROWS) begin
        rx_line_data[rx_rows_launched]      = entry.data;
        rx_line_grade[rx_rows_launched]     = entry.grade;
        rx_line_threshold[rx_rows_launched] = cfg_grade_threshold;
        rx_line_time[rx_rows_launched]      = launch_edge;
        rx_rows_launched++;
        model_new_row(rx_rows_launched - 1);
      end
      else if (rx_rows_launched == MAX_ROWS) begin
        fail("row record full, run too long");
        rx_rows_launched++;
      end
    end
  end

  // ==========================================================================
  // Receive side: framer model and expected deliveries
  // ==========================================================================

  typedef struct {
    bit         locked;
    int         good_count;
    int         bad_count;
    int         skip_rows;
    int         fill;
    int         slips;
    int         locks;
    int         extra_code;
  } framer_t;

  typedef struct {
    decoded_t result;
    int       last_row;
  } expected_t;

  decoded_t  window_cache       [MAX_ROWS];
  bit        window_cached      [MAX_ROWS];
  framer_t   rx_framer;
  expected_t rx_expect[$];
  expected_t rx_in_flight[$];
  bit        rx_synced          = 1'b0;
  int        rx_unknown_from    = 0;
  int        rx_deliveries      = 0;
  int        rx_bad_deliveries  = 0;
  int        rx_resyncs         = 0;
  int        rx_skip_allowance  = 0;
  int        rx_skip_after_row  = 0;
  int        rx_skipped         = 0;
  int        rx_stream_origin   = 0;
  bit [3:0]  rx_phases_seen     = '0;
  longint    rx_last_delivery   = -100;
  real       latency_max        = 0.0;
  real       latency_min        = 1.0e9;
  int        latency_count      = 0;
  bit [7:0]  latency_phases     = '0;
  int        lane_slips         = 0;
  int        lane_locks         = 0;
  int        lane_slips_base    = 0;
  int        model_slips_base   = 0;
  int        lane_locks_base    = 0;
  int        model_locks_base   = 0;
  bit        evt_locked_before  = 1'b0;
  bit        evt_slip_before    = 1'b0;

  function automatic framer_t fresh_framer();
    framer_t framer;
    framer.locked     = 1'b0;
    framer.good_count = 0;
    framer.bad_count  = 0;
    framer.skip_rows  = 0;
    framer.fill       = 0;
    framer.slips      = 0;
    framer.locks      = 0;
    framer.extra_code = -1;
    return framer;
  endfunction

  // The lane judges a flit seven core cycles after framing it, by which time
  // it has framed the next flit at the old alignment. After a slip it
  // therefore skips one or two whole flits more than the model, bit k of
  // extra_code choosing two at slip k. Without a code the model skips none,
  // and the deliveries that it expects may be skipped instead.
  function automatic int slip_rows(input framer_t framer);
    if (framer.extra_code < 0 || framer.slips >= 8)
      return 1;
    return 1 + 4 * (1 + ((framer.extra_code >> framer.slips) & 1));
  endfunction

  function automatic decoded_t window_result(input int first_row);
    rows_t   rows;
    grades_t grades;
    if (!window_cached[first_row]) begin
      for (int row = 0; row < 4; row++) begin
        rows[row]   = rx_line_data[first_row + row];
        grades[row] = rx_line_grade[first_row + row];
      end
      window_cache[first_row]  = decode_rows(rows, grades, rx_line_threshold[first_row + 3]);
      window_cached[first_row] = 1'b1;
    end
    return window_cache[first_row];
  endfunction

  // One row into the framer, as the specification's framer takes it: a bad
  // flit while hunting slips one row, four good flits lock, and eight bad
  // flits in lock slip one row and hunt again.
  function automatic void framer_step(inout framer_t framer, input int row,
                                      output bit delivered, output decoded_t result);
    bit good;
    delivered = 1'b0;
    result    = '0;
    if (framer.skip_rows > 0) begin
      framer.skip_rows--;
      return;
    end
    framer.fill++;
    if (framer.fill < 4)
      return;
    framer.fill = 0;
    result = window_result(row - 3);
    good   = (result.status[2:0] == 3'b000);

    if (!framer.locked) begin
      if (!good) begin
        framer.good_count = 0;
        framer.skip_rows  = slip_rows(framer);
        framer.slips++;
      end
      else begin
        framer.good_count++;
        if (framer.good_count == 4) begin
          framer.locked    = 1'b1;
          framer.bad_count = 0;
          framer.locks++;
        end
      end
      return;
    end

    delivered = !(good && result.flit[255:254] == TYPE_NULL);
    if (good)
      framer.bad_count = 0;
    else begin
      framer.bad_count++;
      if (framer.bad_count == 8) begin
        framer.locked     = 1'b0;
        framer.good_count = 0;
        framer.skip_rows  = slip_rows(framer);
        framer.slips++;
      end
    end
  endfunction

  // Each slip of the running model may cost the lane up to two more flits
  task automatic model_new_row(input int row);
    bit       delivered;
    decoded_t result;
    int       slips_before;
    if (!rx_synced)
      return;
    slips_before = rx_framer.slips;
    framer_step(rx_framer, row, delivered, result);
    if (delivered)
      rx_expect.push_back('{result, row});
    if (rx_framer.slips != slips_before) begin
      if (rx_skip_allowance == 0)
        rx_skip_after_row = row;
      rx_skip_allowance += 2;
    end
  endtask

  function automatic bit may_skip(input expected_t entry);
    return rx_skip_allowance > 0 && entry.last_row > rx_skip_after_row
           && entry.result.status[2:0] == 3'b000;
  endfunction

  // First edges after the latest releases, as a window of rx_fclk edge
  // counts: E1 of rx_rst_n, and E1 of the core's synchronized release at
  // the RX FIFO's write side (the first rx_fclk edge after core E2).
  longint rx_e1_first        = 0;
  longint rx_e1_last         = 0;
  longint rx_core_e1_first   = 0;
  longint rx_core_e1_last    = 0;
  int     rx_window_pending  = 0;
  int     rx_in_flight_lost  = 0;
  int     rx_most_lost       = 0;

  // The write side starts at the later of the two E3s and writes the row
  // captured one edge earlier.
  function automatic void receive_window(output int first, output int last);
    longint write_first;
    longint write_last;
    write_first = ((rx_e1_first > rx_core_e1_first) ? rx_e1_first : rx_core_e1_first) + 2;
    write_last  = ((rx_e1_last > rx_core_e1_last) ? rx_e1_last : rx_core_e1_last) + 2;
    first = int'(write_first - 2 - rx_row_lag);
    last  = int'(write_last - 2 - rx_row_lag);
  endfunction

  // Flits already framed when a reset starts may still leave, in order, or
  // be dropped. The framing after the reset is found from the first other.
  task automatic receive_unknown(input int from_row);
    rx_synced = 1'b0;
    foreach (rx_expect[index])
      rx_in_flight.push_back(rx_expect[index]);
    rx_expect         = {};
    rx_skip_allowance = 0;
    rx_unknown_from   = from_row;
  endtask

  // After a reset the framer hunts from the first row that the RX FIFO
  // writes. The framer model is replayed from each row of that window, and
  // the first start that gives the lane's first delivery with as many slips
  // as the lane made is taken as the lane's. When none fits, the search goes
  // on over every row since the reset, so that the rest of the run is still
  // checked. Arguments pass through these variables, which keeps the task
  // inline in the simulator's generated code.
  decoded_t first_seen;
  realtime  first_seen_edge;

  task automatic resolve_start();
    framer_t   framer;
    expected_t pending[$];
    bit        delivered;
    bit        found;
    decoded_t  result;
    int        window_first;
    int        window_last;
    int        first_start;
    int        last_start;
    int        matched_row;
    int        slips_at_match;
    int        locks_at_match;
    int        lost;
    int        start;
    int        codes;

    codes = 1 << ((lane_slips - lane_slips_base > 4) ? 4 : lane_slips - lane_slips_base);
    receive_window(window_first, window_last);
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 0) begin
        first_start = window_first;
        last_start  = (rx_window_pending == 0) ? window_last : window_first - 1;
      end
      else begin
        first_start = rx_unknown_from;
        last_start  = rx_rows_launched - 1;
        if (last_start > first_start + 64)
          last_start = first_start + 64;
      end

      for (int attempt = 0; attempt < (last_start - first_start + 1) * codes; attempt++) begin
        start             = first_start + attempt / codes;
        framer            = fresh_framer();
        framer.extra_code = attempt % codes;
        pending           = {};
        found             = 1'b0;
        matched_row       = -1;
        slips_at_match    = 0;
        locks_at_match    = 0;
        for (int row = start; row < rx_rows_launched; row++) begin
          framer_step(framer, row, delivered, result);
          if (!delivered)
            continue;
          if (!found) begin
            if (result.flit[255:16] != first_seen.flit[255:16] || result.status != first_seen.status)
              break;
            found          = 1'b1;
            matched_row    = row;
            slips_at_match = framer.slips;
            locks_at_match = framer.locks;
          end
          else
            pending.push_back('{result, row});
        end
        if (!found || slips_at_match != lane_slips - lane_slips_base)
          continue;

        if (pass == 1)
          fail($sformatf("framer started at row %0d, outside the rows %0d to %0d that the RX FIFO writes first",
                         start, window_first, window_last));
        framer.extra_code = -1;
        lost = rx_in_flight_lost + rx_in_flight.size();
        if (lost > RESET_RECEIVED_LOST)
          fail($sformatf("%0d flits already in the lane lost to a reset, at most %0d allowed",
                         lost, RESET_RECEIVED_LOST));
        if (lost > rx_most_lost)
          rx_most_lost = lost;
        rx_in_flight_lost = 0;
        rx_framer         = framer;
        rx_expect         = pending;
        rx_in_flight      = {};
        rx_synced         = 1'b1;
        rx_resyncs++;
        lane_slips_base  = lane_slips;
        model_slips_base = slips_at_match;
        lane_locks_base  = lane_locks - 1;
        model_locks_base = locks_at_match - 1;
        if (lane_locks_base < 0)
          lane_locks_base = 0;
        if (model_locks_base < 0)
          model_locks_base = 0;
        record_latency(first_seen_edge, matched_row);
        rx_phases_seen[((start - rx_stream_origin) % 4 + 4) % 4] = 1'b1;
        note($sformatf("receive framing found: start row %0d (row offset %0d), first flit ends at row %0d, %0d slips",
                       start, ((start - rx_stream_origin) % 4 + 4) % 4, matched_row, slips_at_match));
        return;
      end
    end

    fail($sformatf("first delivery after the reset matches no framing of rows %0d to %0d (status %b, head %h, %0d slips)",
                   rx_unknown_from, last_start, first_seen.status, first_seen.flit[255:16],
                   lane_slips - lane_slips_base));
  endtask

  function automatic bit in_flight_match(input decoded_t seen);
    int position;
    position = -1;
    foreach (rx_in_flight[index])
      if (position < 0 && rx_in_flight[index].result.status == seen.status
          && rx_in_flight[index].result.flit[255:16] == seen.flit[255:16])
        position = index;
    if (position < 0)
      return 1'b0;
    rx_in_flight_lost += position;
    repeat (position + 1)
      void'(rx_in_flight.pop_front());
    return 1'b1;
  endfunction

  task automatic record_latency(input realtime delivered_edge, input int last_row);
    real latency;
    latency = delivered_edge - rx_line_time[last_row];
    latency_count++;
    latency_phases[int'(8.0 * (rx_line_time[last_row] / core_period
                               - $floor(rx_line_time[last_row] / core_period))) % 8] = 1'b1;
    if (latency > latency_max)
      latency_max = latency;
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_limit)
      fail($sformatf("receive latency %0.3f ns over the limit of %0.3f ns (flit ending at row %0d)",
                     latency, latency_limit, last_row));
  endtask

  // ==========================================================================
  // Receive side: rxf_* and events
  // ==========================================================================

  bit     core_quiet_check  = 1'b0;
  bit     judging           = 1'b0;
  int     watch_after_row   = -1;
  int     first_after_row   = -1;

  // The top's retry decision compares only registers, which holds while a
  // lane presents a flit at most once in any two core cycles.
  rxf_valid_apart: assert property (@(posedge core_clk) disable iff (!core_rst_n)
                                    rxf_valid |=> !rxf_valid)
    else fail("rxf_valid high in two successive core cycles");

  // The top sets nak when evt_locked falls and clears it on the expected
  // flit, so a flit delivered after the fall would cancel the nak.
  rxf_valid_locked: assert property (@(posedge core_clk) disable iff (!core_rst_n)
                                     rxf_valid |-> evt_locked)
    else fail("rxf_valid high while evt_locked is low");

  always @(negedge core_clk) begin : receive_monitor
    decoded_t  seen;
    expected_t wanted;
    realtime   age;

    if (judging) begin
      // Events
      if (evt_slip === 1'b1) begin
        lane_slips++;
        if (evt_slip_before)
          fail("evt_slip high for more than one cycle");
      end
      if (evt_locked === 1'b1 && !evt_locked_before)
        lane_locks++;
      evt_slip_before   = (evt_slip === 1'b1);
      evt_locked_before = (evt_locked === 1'b1);

      if (core_quiet_check && (rxf_valid !== 1'b0 || txf_take !== 1'b0))
        fail($sformatf("rxf_valid %b, txf_take %b while core_rst_n is in effect", rxf_valid, txf_take));

      if (rxf_valid === 1'b1 && !core_quiet_check) begin
        seen.flit   = {rxf_flit, 16'h0000};
        seen.status = rxf_status;
        seen.failed = '0;
        rx_deliveries++;
        if (seen.status[2:0] != 3'b000)
          rx_bad_deliveries++;
        if (core_cycle - rx_last_delivery < 4)
          fail($sformatf("deliveries %0d core cycles apart", core_cycle - rx_last_delivery));
        rx_last_delivery = core_cycle;

        if (!rx_synced) begin
          if (!in_flight_match(seen)) begin
            first_seen      = seen;
            first_seen_edge = core_edge_time;
            resolve_start();
          end
        end
        else if (rx_expect.size() == 0)
          fail($sformatf("delivery with none expected: status %b, head %h", seen.status, rxf_flit));
        else begin
          while (rx_expect.size() > 1 && may_skip(rx_expect[0])
                 && (rx_expect[0].result.status != seen.status || rx_expect[0].result.flit[255:16] != rxf_flit)) begin
            void'(rx_expect.pop_front());
            rx_skip_allowance--;
            rx_skipped++;
          end
          wanted = rx_expect.pop_front();
          if (watch_after_row >= 0 && first_after_row < 0 && wanted.last_row > watch_after_row)
            first_after_row = wanted.last_row;
          if (seen.status[2:0] == 3'b000)
            rx_skip_allowance = 0;
          if (wanted.result.status != seen.status || wanted.result.flit[255:16] != rxf_flit) begin
            fail($sformatf("delivery of the flit ending at row %0d: expected status %b head %h",
                           wanted.last_row, wanted.result.status, wanted.result.flit[255:16]));
            fail($sformatf("                                     seen status %b head %h",
                           seen.status, rxf_flit));
          end
          record_latency(core_edge_time, wanted.last_row);
        end
      end

      // A flit that is well past its latency limit counts as lost
      if (rx_synced && rx_expect.size() > 0) begin
        age = $realtime - rx_line_time[rx_expect[0].last_row];
        if (age > latency_limit + 2.0 * core_period && may_skip(rx_expect[0])) begin
          void'(rx_expect.pop_front());
          rx_skip_allowance--;
          rx_skipped++;
        end
        else if (age > latency_limit + 2.0 * core_period) begin
          fail($sformatf("flit ending at row %0d (status %b, head %h) not delivered within %0.3f ns",
                         rx_expect[0].last_row, rx_expect[0].result.status,
                         rx_expect[0].result.flit[255:16], age));
          void'(rx_expect.pop_front());
        end
      end
    end
  end

  // Compare the framer's state and event counts once the stream is steady
  task automatic check_framer_events(input string where);
    int lane_slip_delta;
    int model_slip_delta;
    int lane_lock_delta;
    int model_lock_delta;
    if (!rx_synced) begin
      fail($sformatf("%s: receive path not delivering", where));
      return;
    end
    lane_slip_delta  = lane_slips - lane_slips_base;
    model_slip_delta = rx_framer.slips - model_slips_base;
    lane_lock_delta  = lane_locks - lane_locks_base;
    model_lock_delta = rx_framer.locks - model_locks_base;
    if (lane_slip_delta != model_slip_delta)
      fail($sformatf("%s: %0d slips on evt_slip, expected %0d", where, lane_slip_delta, model_slip_delta));
    if (lane_lock_delta != model_lock_delta)
      fail($sformatf("%s: evt_locked rose %0d times, expected %0d", where, lane_lock_delta, model_lock_delta));
    if (evt_locked !== rx_framer.locked)
      fail($sformatf("%s: evt_locked %b, expected %b", where, evt_locked, rx_framer.locked));
    note($sformatf("%s: %0d slips, %0d locks, locked %b", where, model_slip_delta, model_lock_delta,
                   rx_framer.locked));
  endtask

  task automatic wait_receive_synced(input string where, input real limit_ns);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (!rx_synced && $realtime < deadline)
      @(negedge core_clk);
    if (!rx_synced)
      fail($sformatf("%s: no flit delivered within %0.1f ns", where, limit_ns));
  endtask

  task automatic wait_rows_sent();
    while (rx_queue.size() > 0)
      @(posedge rx_fclk);
  endtask

  // Let every flit in flight leave the lane
  task automatic wait_receive_drained();
    wait_rows_sent();
    #(latency_limit + 8.0 * core_period + 8.0 * LINE_PERIOD);
  endtask

  // ==========================================================================
  // Transmit side: the top's push register, credits and epochs
  // ==========================================================================

  typedef struct {
    int     id;
    logic   epoch;
    longint purge_cycle;
  } queued_t;

  head_t   tx_head      [MAX_TX_FLITS];
  rows_t   tx_rows      [MAX_TX_FLITS];
  realtime tx_take_time [MAX_TX_FLITS];
  int      tx_flit_count     = 0;
  head_t   tx_backlog[$];
  rows_t   tx_backlog_rows[$];
  queued_t tx_mirror[$];
  int      tx_line_expect[$];
  longint  credit_release[$];

  bit      top_active          = 1'b0;
  int      credits             = 0;
  logic    top_epoch           = 1'b0;
  int      push_percent        = 100;
  int      credit_delay_min    = TOP_CREDIT_DELAY;
  int      credit_delay_max    = TOP_CREDIT_DELAY;
  bit      flush_request       = 1'b0;
  bit      flush_with_push     = 1'b0;
  int      stale_pushes        = 0;
  int      stale_per_flush     = 0;
  bit      reset_pushes        = 1'b0;
  bit      release_edge_push   = 1'b0;
  string   reset_push_edge     = "";
  head_t   forbidden_heads[$];
  realtime forbidden_times[$];
  string   forbidden_edges[$];
  longint  forbidden_cycles[$];
  int      pushes              = 0;
  int      takes               = 0;
  int      flushes             = 0;
  int      dropped_by_flush    = 0;

  function automatic int new_tx_flit(input head_t head, input rows_t rows);
    int id;
    id = tx_flit_count;
    if (tx_flit_count < MAX_TX_FLITS - 1)
      tx_flit_count++;
    tx_head[id] = head;
    tx_rows[id] = rows;
    return id;
  endfunction

  task automatic backlog_head(input head_t head);
    tx_backlog.push_back(head);
    tx_backlog_rows.push_back(encode_flit(with_crc(head)));
  endtask

  task automatic backlog_flits(input int count);
    for (int index = 0; index < count; index++)
      backlog_head(random_head(random_below(4) == 0 ? TYPE_IDLE : TYPE_DATA));
  endtask

  task automatic push_from_backlog();
    int id;
    id        = new_tx_flit(tx_backlog.pop_front(), tx_backlog_rows.pop_front());
    txf_valid = 1'b1;
    txf_flit  = tx_head[id];
    txf_epoch = top_epoch;
    tx_mirror.push_back('{id, top_epoch, 0});
    credits--;
    pushes++;
  endtask

  // One push register, loaded just after each core_clk edge. Unused fields
  // carry random values, which the lane must ignore.
  initial begin : top_push
    longint edge_cycle;
    logic [255:0] noise;
    wait (core_period > 0.0);
    forever begin
      @(posedge core_clk);
      #(TOP_LAUNCH_DELAY);
      edge_cycle = core_cycle;
      for (int word = 0; word < 8; word++)
        noise[32*word +: 32] = next_noise();
      txf_valid = 1'b0;
      txf_flush = 1'b0;
      txf_flit  = noise[239:0];
      txf_epoch = noise[255];

      for (int index = credit_release.size() - 1; index >= 0; index--)
        if (credit_release[index] <= edge_cycle) begin
          credit_release.delete(index);
          credits++;
        end

      if (!top_active) begin
        if (reset_pushes) begin
          txf_valid = 1'b1;
          txf_epoch = 1'b0;
          forbidden_heads.push_back(txf_flit);
          forbidden_times.push_back($realtime);
          forbidden_edges.push_back(reset_push_edge);
          forbidden_cycles.push_back(edge_cycle + 1);
        end
      end
      else if (flush_request) begin
        flush_request = 1'b0;
        top_epoch     = ~top_epoch;
        txf_flush     = 1'b1;
        txf_epoch     = top_epoch;
        credits       = 2;
        credit_release = {};
        flushes++;
        foreach (tx_mirror[index])
          if (tx_mirror[index].epoch != top_epoch && tx_mirror[index].purge_cycle == 0)
            tx_mirror[index].purge_cycle = edge_cycle + FLUSH_SETTLE;
        if (flush_with_push && tx_backlog.size() > 0)
          push_from_backlog();
        stale_pushes = stale_per_flush;
      end
      else if (stale_pushes > 0) begin
        txf_valid = 1'b1;
        txf_epoch = ~top_epoch;
        stale_pushes--;
      end
      else if (credits > 0 && tx_backlog.size() > 0 && next_noise() % 100 < push_percent)
        push_from_backlog();
    end
  end

  // Takes, credits and the purge of flushed entries
  // The first push accepted after a core reset is sampled at E3 and stored
  // at E4, so no take can come before E5.
  longint core_e2_cycle = -100;

  always @(negedge core_clk) begin : take_monitor
    int found;
    found = -1;
    if (judging && txf_take === 1'b1 && !core_quiet_check && core_cycle <= core_e2_cycle + 2)
      fail($sformatf("txf_take after core_clk edge %0d, E4 of the core reset, so a push sampled before E3 was accepted",
                     core_cycle));
    else if (judging && txf_take === 1'b1 && !core_quiet_check) begin
      takes++;
      foreach (tx_mirror[index])
        if (found < 0 && tx_mirror[index].epoch == txf_take_epoch)
          found = index;
      // A take of no pushed flit returns no credit, which keeps the count
      // equal to the free entries after such an error.
      if (found < 0)
        fail($sformatf("take of epoch %b with no flit of that epoch in the queue", txf_take_epoch));
      else begin
        tx_line_expect.push_back(tx_mirror[found].id);
        tx_take_time[tx_mirror[found].id] = $realtime;
        tx_mirror.delete(found);
      end
      if (found >= 0 && top_active && txf_take_epoch == top_epoch)
        credit_release.push_back(core_cycle + credit_delay_min
                                 + next_noise() % (credit_delay_max - credit_delay_min + 1));
    end

    for (int index = tx_mirror.size() - 1; index >= 0; index--)
      if (tx_mirror[index].purge_cycle != 0 && tx_mirror[index].purge_cycle <= core_cycle) begin
        tx_mirror.delete(index);
        dropped_by_flush++;
      end
  end

  // A push in the flush cycle carries the flush's new epoch
  task automatic request_flush(input bit with_push, input int stale);
    flush_with_push = with_push;
    stale_per_flush = stale;
    flush_request   = 1'b1;
    while (flush_request)
      @(posedge core_clk);
  endtask

  // ==========================================================================
  // Transmit side: rows on tx_data
  // ==========================================================================

  rows_t   line_window;
  int      line_fill            = 0;
  bit      line_locked          = 1'b0;
  int      line_phase           = 0;
  int      line_rows            = 0;
  int      line_hunt_rows       = 0;
  int      line_nulls           = 0;
  int      line_flits           = 0;
  int      line_lost            = 0;
  localparam logic [79:0] NULL_ROW_0 = 80'h006f0000000000000045;

  int      line_broken_allowed  = 0;
  longint  line_broken_last     = 0;
  int      line_broken          = 0;
  realtime line_losable_before  = 0.0;
  realtime line_old_before      = -1.0;
  longint  line_cut_edge        = 0;
  bit      line_first_pending   = 1'b0;
  longint  line_first_first     = 0;
  longint  line_first_last      = 0;
  longint  line_reset_from      = 0;
  longint  line_reset_to        = 64'h7FFF_FFFF_FFFF_FFFF;
  longint  line_null_from       = 64'h7FFF_FFFF_FFFF_FFFF;
  longint  line_null_to         = 0;
  bit      line_rate_armed      = 1'b0;
  bit      line_rate_running    = 1'b0;
  int      line_rate_flits      = 0;
  realtime line_rate_first      = 0.0;
  realtime line_rate_last       = 0.0;
  int      line_stalls          = 0;
  bit      loopback_started     = 1'b0;

  task automatic line_flit(input rows_t rows, input realtime first_edge, input longint start_edge);
    flit_t flit;
    head_t head;
    int    position;
    bit    clean;
    clean = clean_rows(rows, flit);
    head  = flit[255:16];

    if (head == '0) begin
      line_nulls++;
      if (line_rate_running && (tx_backlog.size() > 0 || tx_mirror.size() > 0 || tx_line_expect.size() > 0)) begin
        line_stalls++;
        fail($sformatf("null flit on tx_data while %0d taken and %0d queued flits wait",
                       tx_line_expect.size(), tx_mirror.size()));
      end
      return;
    end

    line_flits++;
    if (line_rate_armed) begin
      if (!line_rate_running)
        line_rate_first = first_edge;
      line_rate_running = 1'b1;
      line_rate_last    = first_edge;
      line_rate_flits++;
    end

    foreach (forbidden_heads[index])
      if (forbidden_heads[index] == head) begin
        fail($sformatf("flit pushed at %0.3f ns %s (sampled at core_clk edge %0d), before the first accepting edge E3, is on tx_data: head %h",
                       forbidden_times[index], forbidden_edges[index], forbidden_cycles[index], head));
        return;
      end

    position = -1;
    foreach (tx_line_expect[index])
      if (position < 0 && tx_head[tx_line_expect[index]] == head)
        position = index;
    if (position < 0) begin
      fail($sformatf("flit on tx_data that was never taken: head %h", head));
      return;
    end
    for (int index = 0; index < position; index++) begin
      if (tx_take_time[tx_line_expect[0]] >= line_losable_before)
        fail($sformatf("flit %h taken at %0.3f ns missing from tx_data",
                       tx_head[tx_line_expect[0]], tx_take_time[tx_line_expect[0]]));
      line_lost++;
      void'(tx_line_expect.pop_front());
    end
    if (tx_take_time[tx_line_expect[0]] < line_old_before && start_edge > line_cut_edge)
      fail($sformatf("flit %h taken before the core reset starts at tx_clk edge %0d, after the TX FIFO's clear at edge %0d",
                     head, start_edge, line_cut_edge));
    if (rows != tx_rows[tx_line_expect[0]])
      fail($sformatf("rows of flit %h on tx_data differ from its encoding", head));
    void'(tx_line_expect.pop_front());
  endtask

  // The PHY samples tx_data on the rising edge of tx_fwd_clk, half a cycle
  // after the tx_clk edge that launched the row. Rows launched from the
  // first edge of a transmit reset up to E2 belong to the reset, whatever
  // tx_rst_n is when they are sampled.
  always @(posedge tx_fwd_clk) begin : line_monitor
    flit_t  flit;
    bit     tolerant;
    bit     in_reset;
    longint launch_edge;
    longint start_edge;
    launch_edge = tx_edge_count;
    start_edge  = launch_edge - 3;
    in_reset    = launch_edge >= line_reset_from && launch_edge <= line_reset_to;
    tolerant    = in_reset || line_first_pending;

    line_window[0] = line_window[1];
    line_window[1] = line_window[2];
    line_window[2] = line_window[3];
    line_window[3] = tx_data;
    line_rows++;
    if (line_fill < 4)
      line_fill++;

    if (launch_edge >= line_null_from && launch_edge <= line_null_to && tx_data !== NULL_ROW_0)
      fail($sformatf("tx_data %h at tx_clk edge %0d of the transmit reset, not row 0 of the null flit",
                     tx_data, launch_edge));

    if (in_reset) begin
      line_locked = 1'b0;
      line_fill   = 0;
    end
    else if (!line_locked) begin
      if (line_fill == 4 && clean_rows(line_window, flit)) begin
        line_locked    = 1'b1;
        line_phase     = 0;
        line_hunt_rows = 0;
        if (line_first_pending) begin
          if (start_edge < line_first_first || start_edge > line_first_last)
            fail($sformatf("first whole frame after the transmit reset starts at tx_clk edge %0d, not at E3 (edge %0d to %0d)",
                           start_edge, line_first_first, line_first_last));
          if (flit[255:16] != '0)
            fail("first frame after the transmit reset is not a null frame");
          line_first_pending = 1'b0;
        end
        line_flit(line_window, $realtime - 3.0 * LINE_PERIOD, start_edge);
      end
      else begin
        line_hunt_rows++;
        if (line_first_pending && start_edge > line_first_last) begin
          fail($sformatf("no whole frame starts at E3 of the transmit reset (edge %0d to %0d)",
                         line_first_first, line_first_last));
          line_first_pending = 1'b0;
        end
        if (!tolerant && line_hunt_rows == 12)
          fail("tx_data carries no whole flit");
      end
    end
    else begin
      line_phase++;
      if (line_phase == 4) begin
        line_phase = 0;
        if (clean_rows(line_window, flit))
          line_flit(line_window, $realtime - 3.0 * LINE_PERIOD, start_edge);
        else if (line_broken_allowed > 0 && start_edge <= line_broken_last) begin
          line_broken_allowed--;
          line_broken++;
        end
        else begin
          if (!tolerant)
            fail($sformatf("broken flit on tx_data from tx_clk edge %0d: rows %h %h %h %h", start_edge,
                           line_window[0], line_window[1], line_window[2], line_window[3]));
          line_locked    = 1'b0;
          line_hunt_rows = 0;
        end
      end
    end

    // Loop rows start at a frame boundary
    if (rx_loopback) begin
      if (loopback_started)
        loop_queue.push_back(tx_data);
      else if (line_locked && line_phase == 0)
        loopback_started = 1'b1;
    end
  end

  // tx_fwd_clk must be tx_clk inverted
  always @(posedge tx_clk) begin
    #(0.1);
    if (tx_fwd_clk !== 1'b0)
      fail("tx_fwd_clk not low while tx_clk is high");
  end

  always @(negedge tx_clk) begin
    #(0.1);
    if (tx_fwd_clk !== 1'b1)
      fail("tx_fwd_clk not high while tx_clk is low");
  end

  // The PHY takes a row on the rising edge of tx_fwd_clk, half a cycle after
  // the tx_clk edge that launched it, with 350 ps of setup and 150 ps of
  // hold. That row must be the one launched, settled over the whole window.
  // The falling edge, against which the constraints time tx_data, lies at
  // the launch itself and would fail here.
  logic [79:0] launched_row;
  bit          launched        = 1'b0;
  realtime     tx_data_changed = 0.0;
  int          phy_captures    = 0;

  // An event loop, because the simulator left an always @(tx_data) block
  // whose body does not read tx_data asleep.
  initial forever begin
    @(tx_data);
    tx_data_changed = $realtime;
  end

  always @(posedge tx_clk) begin
    #(0.001);
    launched_row = tx_data;
    launched     = 1'b1;
  end

  always @(posedge tx_fwd_clk) begin : phy_capture
    logic [79:0] captured;
    realtime     capture_time;
    captured     = tx_data;
    capture_time = $realtime;
    if (launched) begin
      phy_captures++;
      if (capture_time - tx_data_changed < PHY_SETUP)
        fail($sformatf("tx_data changed %0.3f ns before the PHY's capture edge, inside its setup",
                       capture_time - tx_data_changed));
      if (captured !== launched_row)
        fail($sformatf("PHY captures tx_data %h, launched row %h", captured, launched_row));
      #(PHY_HOLD);
      if (tx_data_changed >= capture_time)
        fail($sformatf("tx_data changed %0.3f ns after the PHY's capture edge, inside its hold",
                       tx_data_changed - capture_time));
    end
  end

  task automatic wait_transmit_drained(input string where, input real limit_ns);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while ((tx_backlog.size() > 0 || tx_mirror.size() > 0 || tx_line_expect.size() > 0)
           && $realtime < deadline)
      @(negedge core_clk);

    // Flits lost to a reset are no longer awaited
    while (tx_line_expect.size() > 0 && tx_take_time[tx_line_expect[0]] < line_losable_before) begin
      void'(tx_line_expect.pop_front());
      line_lost++;
    end
    if (tx_backlog.size() > 0 || tx_mirror.size() > 0 || tx_line_expect.size() > 0)
      fail($sformatf("%s: %0d flits not pushed, %0d queued and %0d taken but not sent after %0.1f ns",
                     where, tx_backlog.size(), tx_mirror.size(), tx_line_expect.size(), limit_ns));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic wait_core_edges(input int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  int reset_untaken_lost = 0;

  // Bench side of a core reset: the top is reset with the lane and pushes in
  // every cycle of the reset, all of which the lane must drop. The TX FIFO's
  // read side sees the clear at the second tx_clk edge after the first one
  // that samples it, so the last old frame can start at that edge.
  task automatic core_reset_begin();
    realtime asserted;
    core_rst_n      = 1'b0;
    asserted        = $realtime;
    reset_pushes    = 1'b1;
    reset_push_edge = "during the reset";
    top_active      = 1'b0;
    credits         = 0;
    credit_release  = {};
    flush_request   = 1'b0;
    stale_pushes    = 0;
    lane_slips_base = lane_slips;
    receive_unknown(rx_rows_launched);

    fork
      begin
        longint first;
        longint last;
        first_edge_after(1'b1, asserted, 0.0, 1'b1, first, last);
        line_cut_edge       = last + 1;
        line_broken_last    = last + 1;
        line_broken_allowed = 1;
      end
      begin
        // Takes reported until the first edge are of flits pushed before the
        // reset. The lane drops every flit left in the mirror at this edge.
        wait_core_edges(1);
        if (core_rst_n == 1'b0) begin
          reset_untaken_lost += tx_mirror.size();
          tx_mirror = {};
          if (line_losable_before < $realtime)
            line_losable_before = $realtime;
          line_old_before  = $realtime;
          core_quiet_check = 1'b1;
          judging          = 1'b1;
        end
      end
    join_none
  endtask

  // The release falls between edges, so E1 is the next rising edge. A run
  // may push for E2, which the lane must drop, and the top pushes again from
  // E3. The outputs loaded at E2 still hold their reset values.
  task automatic core_reset_end();
    @(negedge core_clk);
    core_rst_n      = 1'b1;
    lane_slips_base = lane_slips;
    wait_core_edges(1);
    reset_pushes    = release_edge_push;
    reset_push_edge = "for E2";
    wait_core_edges(1);
    core_e2_cycle = (core_edge_time < $realtime) ? core_cycle + 1 : core_cycle;
    rx_window_pending++;
    fork
      begin
        first_edge_after(1'b0, $realtime, 0.0, 1'b1, rx_core_e1_first, rx_core_e1_last);
        rx_window_pending--;
      end
    join_none
    reset_pushes = 1'b0;
    top_epoch    = 1'b0;
    credits      = 2;
    top_active   = 1'b1;
    wait_core_edges(1);
    core_quiet_check = 1'b0;
  endtask

  task automatic core_reset(input real length_ns);
    core_reset_begin();
    #(length_ns);
    core_reset_end();
  endtask

  // Receive reset edges
  always @(negedge rx_rst_n)
    receive_unknown(rx_rows_launched);

  always @(posedge rx_rst_n) begin : rx_release
    realtime released;
    released        = $realtime;
    lane_slips_base = lane_slips;
    rx_window_pending++;
    first_edge_after(1'b0, released, EDGE_WINDOW, 1'b0, rx_e1_first, rx_e1_last);
    rx_window_pending--;
  end

  // The release falls between edges, and a new stream of whole flits starts
  // with the row that E2 samples, the first row that the RX FIFO writes.
  task automatic rx_reset(input real length_ns, input int flits_after);
    rx_rst_n = 1'b0;
    #(length_ns);
    @(negedge rx_fclk);
    rx_rst_n = 1'b1;
    @(posedge rx_fclk);
    rx_queue = {};
    queue_data_flits(flits_after);
    rx_stream_origin = rx_rows_launched;
  endtask

  // Transmit reset edges. The launch is cut at the first tx_clk edge after
  // the assertion and repeats row 0 of the null flit until E3, where the
  // first whole frame starts. The TX FIFO's write side sees the reset within
  // four core_clk edges, and flits taken later stay in the CRC stages.
  always @(negedge tx_rst_n) begin : tx_assert
    realtime asserted;
    longint  first;
    longint  last;
    asserted           = $realtime;
    line_first_pending = 1'b0;
    if (line_losable_before < asserted + 4.0 * core_period)
      line_losable_before = asserted + 4.0 * core_period;
    first_edge_after(1'b1, asserted, 0.0, 1'b0, first, last);
    line_reset_from = first;
    line_reset_to   = 64'h7FFF_FFFF_FFFF_FFFF;
    line_null_from  = last + 1;
    line_null_to    = 64'h7FFF_FFFF_FFFF_FFFF;
  end

  always @(posedge tx_rst_n) begin : tx_release
    realtime released;
    longint  first;
    longint  last;
    released           = $realtime;
    line_first_first   = 64'h7FFF_FFFF_FFFF_FFFF;
    line_first_last    = 64'h7FFF_FFFF_FFFF_FFFF;
    line_first_pending = 1'b1;
    first_edge_after(1'b1, released, EDGE_WINDOW, 1'b0, first, last);
    line_first_first = first + 2;
    line_first_last  = last + 2;
    line_reset_to    = first + 1;
    line_null_to     = first + 2;
  end

  task automatic tx_reset(input real length_ns);
    tx_rst_n = 1'b0;
    #(length_ns);
    @(negedge tx_clk);
    tx_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Reference vectors
  // ==========================================================================

  logic [623:0] rx_vectors [MAX_VECTORS];
  logic [567:0] tx_vectors [MAX_VECTORS];
  int           rx_vector_count = 0;
  int           tx_vector_count = 0;

  task automatic load_vectors();
    int handle;
    foreach (rx_vectors[index])
      rx_vectors[index] = '0;
    foreach (tx_vectors[index])
      tx_vectors[index] = '0;

    handle = $fopen("tests/cases/rx_frames.hex", "r");
    if (handle == 0) begin
      fail("tests/cases/rx_frames.hex cannot be read");
      return;
    end
    $fclose(handle);
    handle = $fopen("tests/cases/tx_flits.hex", "r");
    if (handle == 0) begin
      fail("tests/cases/tx_flits.hex cannot be read");
      return;
    end
    $fclose(handle);

    $readmemh("tests/cases/rx_frames.hex", rx_vectors);
    $readmemh("tests/cases/tx_flits.hex", tx_vectors);
    while (rx_vector_count < MAX_VECTORS && rx_vectors[rx_vector_count][623:616] != 8'h00)
      rx_vector_count++;
    while (tx_vector_count < MAX_VECTORS && tx_vectors[tx_vector_count][567:560] != 8'h00)
      tx_vector_count++;
    if (rx_vector_count < 100 || tx_vector_count < 100)
      fail($sformatf("too few reference vectors read: %0d receive, %0d transmit",
                     rx_vector_count, tx_vector_count));
    note($sformatf("reference vectors: %0d receive, %0d transmit", rx_vector_count, tx_vector_count));
  endtask

  // Each receive record goes to the PHY, and its expected head and status are
  // held against the bench's own decoder before the lane sees it.
  task automatic queue_rx_vectors();
    logic [623:0] record;
    rows_t        rows;
    grades_t      grades;
    decoded_t     model;
    bit           deliver;
    for (int index = 0; index < rx_vector_count; index++) begin
      record = rx_vectors[index];
      for (int row = 0; row < 4; row++) begin
        grades[row] = record[604 - 92*row +: 10];
        rows[row]   = record[524 - 92*row +: 80];
      end
      model   = decode_rows(rows, grades, 2'd1);
      deliver = !(model.status[2:0] == 3'b000 && model.flit[255:254] == TYPE_NULL);
      if (deliver != record[244] || model.status != record[243:240]
          || (deliver && model.flit[255:16] != record[239:0]))
        fail($sformatf("bench decoder disagrees with reference record %0d (class %h): status %b against %b",
                       index, record[623:616], model.status, record[243:240]));
      queue_rows(rows, grades);
    end
  endtask

  task automatic check_tx_vectors();
    logic [567:0] record;
    rows_t        rows;
    for (int index = 0; index < tx_vector_count; index++) begin
      record = tx_vectors[index];
      for (int row = 0; row < 4; row++)
        rows[row] = record[240 - 80*row +: 80];
      if (encode_flit(with_crc(record[559:320])) != rows)
        fail($sformatf("bench encoder disagrees with reference record %0d (class %h)", index, record[567:560]));
    end
  endtask

  task automatic backlog_tx_vectors();
    logic [567:0] record;
    rows_t        rows;
    for (int index = 0; index < tx_vector_count; index++) begin
      record = tx_vectors[index];
      if (record[559:320] == '0)
        continue;
      for (int row = 0; row < 4; row++)
        rows[row] = record[240 - 80*row +: 80];
      tx_backlog.push_back(record[559:320]);
      tx_backlog_rows.push_back(rows);
    end
  endtask

  // ==========================================================================
  // Model self-test
  // ==========================================================================

  // The bench's codec is checked against the specification's worked figures
  // before any run, so that a fault in it cannot pass as the lane's.
  task automatic check_model();
    rows_t      rows;
    codewords_t codewords;
    flit_t      flit;
    decoded_t   result;
    grades_t    grades;
    logic [7:0] s0;
    logic [7:0] s1;

    if (crc16('0) != 16'h2A45)
      fail("bench CRC of the null head is not 0x2A45");
    rows = encode_flit(with_crc('0));
    if (rows[0] != 80'h006f0000000000000045 || rows[1] != 80'h008b000000000000002a
        || rows[2] != 80'h2a000000000000000000 || rows[3] != 80'ha1000000000000000000)
      fail("bench null rows differ from the specification's constants");

    for (int trial = 0; trial < 20; trial++) begin
      flit      = with_crc(random_head(TYPE_DATA));
      codewords = encode_codewords(flit);
      for (int codeword = 0; codeword < 4; codeword++) begin
        syndromes(codewords[codeword], s0, s1);
        if (s0 != 8'h00 || s1 != 8'h00)
          fail("bench encoder gives a nonzero syndrome");
      end
      if (deinterleave(interleave(codewords)) != codewords)
        fail("bench interleave does not invert");
      result = decode_rows(interleave(codewords), clean_grades(), 2'd1);
      if (result.flit != flit || result.status != 4'b0000)
        fail("bench decoder changes a clean flit");
    end

    grades = clean_grades();
    grades[2][4] = 2'd0;
    flit   = with_crc(random_head(TYPE_DATA));
    rows   = encode_flit(flit);
    rows[2][79:64] = rows[2][79:64] ^ 16'hA55A;
    result = decode_rows(rows, grades, 2'd1);
    if (result.flit != flit || result.status != 4'b1000)
      fail("bench decoder does not fill two erasures of one subchannel");
  endtask

  // ==========================================================================
  // Receive cases
  // ==========================================================================

  int cases_sent = 0;

  // The bench decoder's outcome is held to the case's intent, then the
  // rows go to the PHY followed by a clean flit, so bad flits never adjoin.
  task automatic send_case(input string name, input flit_t original, input rows_t rows,
                           input grades_t grades, input logic [3:0] want, input logic [3:0] care,
                           input bit restored);
    decoded_t result;
    result = decode_rows(rows, grades, cfg_grade_threshold);
    if ((result.status & care) != (want & care))
      fail($sformatf("case %s: bench decoder gives status %b, intended %b under mask %b",
                     name, result.status, want, care));
    if (restored && result.flit != original)
      fail($sformatf("case %s: bench decoder does not restore the flit", name));
    queue_rows(rows, grades);
    queue_head(random_head(TYPE_DATA));
    cases_sent++;
  endtask

  function automatic rows_t add_error(input rows_t rows, input int codeword, input int symbol,
                                      input logic [7:0] value);
    rows_t changed;
    changed = rows;
    changed[row_of(codeword, symbol)][bit_of(symbol) +: 8] =
      changed[row_of(codeword, symbol)][bit_of(symbol) +: 8] ^ value;
    return changed;
  endfunction

  // Both symbols that a subchannel carries in one row
  function automatic rows_t corrupt_slot(input rows_t rows, input int row, input int subchannel);
    rows_t changed;
    changed = rows;
    changed[row][16*subchannel +: 16] = changed[row][16*subchannel +: 16] ^ {random_symbol(), random_symbol()};
    return changed;
  endfunction

  // Change the threshold only while clean null flits with full grades pass,
  // which decode the same under every threshold.
  task automatic set_threshold(input logic [1:0] threshold);
    wait_rows_sent();
    wait_receive_drained();
    cfg_grade_threshold = threshold;
    #(8.0 * LINE_PERIOD);
  endtask

  task automatic send_decoder_cases();
    flit_t      flit;
    rows_t      rows;
    grades_t    grades;
    codewords_t pattern;
    int         codeword;
    int         other;
    int         symbol;
    int         row;
    int         subchannel;
    int         second;
    logic [7:0] value;
    decoded_t   result;

    // Clean flits of every kind
    for (int index = 0; index < 4; index++) begin
      flit = with_crc(random_head(TYPE_DATA));
      send_case("clean data", flit, encode_flit(flit), clean_grades(), 4'b0000, 4'b1111, 1'b1);
      flit = with_crc(random_head(TYPE_IDLE));
      send_case("clean idle", flit, encode_flit(flit), clean_grades(), 4'b0000, 4'b1111, 1'b1);
      flit = with_crc('0);
      send_case("null", flit, encode_flit(flit), clean_grades(), 4'b0000, 4'b1111, 1'b1);
    end

    // One symbol error at every position of every codeword
    for (codeword = 0; codeword < 4; codeword++)
      for (symbol = 0; symbol < 10; symbol++) begin
        flit = with_crc(random_head(TYPE_DATA));
        rows = add_error(encode_flit(flit), codeword, symbol, random_symbol());
        send_case($sformatf("error at %0d.%0d", codeword, symbol), flit, rows, clean_grades(),
                  4'b1000, 4'b1111, 1'b1);
      end

    // One erasure: a low grade erases one symbol in each of two codewords
    for (int index = 0; index < 10; index++) begin
      row        = random_below(4);
      subchannel = random_below(5);
      grades     = clean_grades();
      grades[row][subchannel] = 2'd0;
      flit = with_crc(random_head(TYPE_DATA));
      rows = corrupt_slot(encode_flit(flit), row, subchannel);
      send_case("one erasure", flit, rows, grades, 4'b1000, 4'b1111, 1'b1);
    end
    grades = clean_grades();
    grades[1][3] = 2'd0;
    flit = with_crc(random_head(TYPE_DATA));
    send_case("erasure on a good symbol", flit, encode_flit(flit), grades, 4'b0000, 4'b1111, 1'b1);

    // Two erasures: one subchannel lost in every row
    for (subchannel = 0; subchannel < 5; subchannel++) begin
      grades = clean_grades();
      flit   = with_crc(random_head(TYPE_DATA));
      rows   = encode_flit(flit);
      for (row = 0; row < 4; row++) begin
        grades[row][subchannel] = 2'd0;
        rows = corrupt_slot(rows, row, subchannel);
      end
      send_case("subchannel lost", flit, rows, grades, 4'b1000, 4'b1111, 1'b1);
    end

    // Two erasures: two subchannels lost in one row
    for (int index = 0; index < 6; index++) begin
      row        = random_below(4);
      subchannel = random_below(5);
      second     = (subchannel + 1 + random_below(4)) % 5;
      grades     = clean_grades();
      grades[row][subchannel] = 2'd0;
      grades[row][second]     = 2'd0;
      flit = with_crc(random_head(TYPE_DATA));
      rows = corrupt_slot(corrupt_slot(encode_flit(flit), row, subchannel), row, second);
      send_case("two subchannels in a row", flit, rows, grades, 4'b1000, 4'b1111, 1'b1);
    end

    // An erasure and an error in the same codeword fail the check on S1
    for (int index = 0; index < 6; index++) begin
      row        = random_below(4);
      subchannel = random_below(5);
      codeword   = (row + subchannel) % 4;
      grades     = clean_grades();
      grades[row][subchannel] = 2'd0;
      flit = with_crc(random_head(TYPE_DATA));
      rows = add_error(encode_flit(flit), codeword, 2 * subchannel, random_symbol());
      symbol = (2 * subchannel + 2 + random_below(8)) % 10;
      rows = add_error(rows, codeword, symbol, random_symbol());
      result = decode_rows(rows, grades, cfg_grade_threshold);
      if (result.status[2])
        send_case("erasure with a check failure", flit, rows, grades, 4'b0100, 4'b0100, 1'b0);
    end

    // Three or more erasures are ignored and one error is corrected
    for (int index = 0; index < 6; index++) begin
      subchannel = random_below(5);
      second     = (subchannel + 1 + random_below(4)) % 5;
      grades     = clean_grades();
      for (row = 0; row < 4; row++) begin
        grades[row][subchannel] = 2'd0;
        grades[row][second]     = 2'd0;
      end
      flit     = with_crc(random_head(TYPE_DATA));
      codeword = random_below(4);
      rows     = add_error(encode_flit(flit), codeword, random_below(10), random_symbol());
      send_case("four erasures, one error", flit, rows, grades, 4'b1000, 4'b1111, 1'b1);
    end
    for (int index = 0; index < 4; index++) begin
      subchannel = random_below(5);
      row        = random_below(4);
      second     = (subchannel + 1 + random_below(4)) % 5;
      grades     = clean_grades();
      for (int lost = 0; lost < 4; lost++)
        grades[lost][subchannel] = 2'd0;
      grades[row][second] = 2'd0;
      flit     = with_crc(random_head(TYPE_DATA));
      codeword = (row + second) % 4;
      rows     = add_error(encode_flit(flit), codeword, 2 * subchannel + 1, random_symbol());
      send_case("three erasures, one error", flit, rows, grades, 4'b1000, 4'b1111, 1'b1);
    end

    // Errors that every codeword check passes, left to the CRC
    for (int index = 0; index < 4; index++) begin
      flit     = with_crc(random_head(TYPE_DATA));
      pattern  = encode_codewords(with_crc(random_head(TYPE_DATA)));
      codeword = random_below(4);
      rows     = encode_flit(flit);
      for (symbol = 0; symbol < 10; symbol++)
        rows = add_error(rows, codeword, symbol, pattern[codeword][symbol]);
      send_case("codeword added", flit, rows, clean_grades(), 4'b0001, 4'b1101, 1'b0);
    end

    // Two errors whose syndromes look like one error at a third symbol are
    // miscorrected and left to the CRC
    for (int index = 0; index < 4; index++) begin
      logic [7:0] s0;
      logic [7:0] first_value;
      int         mimic;
      flit     = with_crc(random_head(TYPE_DATA));
      codeword = random_below(4);
      symbol   = random_below(10);
      other    = (symbol + 1 + random_below(9)) % 10;
      mimic    = (other + 1 + random_below(9)) % 10;
      if (mimic == symbol)
        mimic = (mimic + 1) % 10 == other ? (mimic + 2) % 10 : (mimic + 1) % 10;
      s0          = random_symbol();
      first_value = gf_times(gf_times(s0, gf_alpha_power(9 - mimic)) ^ gf_times(s0, gf_alpha_power(9 - other)),
                             gf_inverse(gf_alpha_power(9 - symbol) ^ gf_alpha_power(9 - other)));
      rows = add_error(add_error(encode_flit(flit), codeword, symbol, first_value),
                       codeword, other, s0 ^ first_value);
      send_case("two errors miscorrected", flit, rows, clean_grades(), 4'b1001, 4'b1101, 1'b0);
    end

    // Two errors that the single-error rule rejects
    for (int index = 0, tries = 0; index < 3 && tries < 100; tries++) begin
      flit     = with_crc(random_head(TYPE_DATA));
      codeword = random_below(4);
      symbol   = random_below(10);
      other    = (symbol + 1 + random_below(9)) % 10;
      rows     = add_error(add_error(encode_flit(flit), codeword, symbol, random_symbol()),
                           codeword, other, random_symbol());
      result   = decode_rows(rows, clean_grades(), cfg_grade_threshold);
      if (result.status[2]) begin
        send_case("two errors detected", flit, rows, clean_grades(), 4'b0100, 4'b0100, 1'b0);
        index++;
      end
    end

    // Two erasures and a third error: no check left, so the CRC catches it
    for (int index = 0; index < 3; index++) begin
      subchannel = random_below(5);
      grades     = clean_grades();
      for (row = 0; row < 4; row++)
        grades[row][subchannel] = 2'd0;
      flit     = with_crc(random_head(TYPE_DATA));
      codeword = random_below(4);
      symbol   = (2 * subchannel + 2 + random_below(8)) % 10;
      rows     = add_error(encode_flit(flit), codeword, symbol, random_symbol());
      send_case("two erasures and an error", flit, rows, grades, 4'b0001, 4'b0101, 1'b0);
    end

    // Header checks
    for (int index = 0; index < 3; index++) begin
      flit = with_crc(random_head(TYPE_ILLEGAL));
      send_case("illegal type", flit, encode_flit(flit), clean_grades(), 4'b0010, 4'b1111, 1'b1);
      flit = with_crc(random_head(TYPE_IDLE) | 240'(1 + random_below(1000)) << random_below(200));
      send_case("idle with payload", flit, encode_flit(flit), clean_grades(), 4'b0010, 4'b1111, 1'b1);
      flit = with_crc(240'(1 + random_below(1000)) << random_below(200));
      send_case("null with payload", flit, encode_flit(flit), clean_grades(), 4'b0010, 4'b1111, 1'b1);
    end

    // A null flit with a corrected symbol is still a good null flit
    for (int index = 0; index < 3; index++) begin
      flit = with_crc('0);
      rows = add_error(encode_flit(flit), random_below(4), random_below(10), random_symbol());
      send_case("corrected null", flit, rows, clean_grades(), 4'b1000, 4'b1111, 1'b1);
    end

    // CRC field broken alone
    for (int index = 0; index < 3; index++) begin
      flit = with_crc(random_head(TYPE_DATA));
      flit[15:0] = flit[15:0] ^ 16'(1 << random_below(16));
      send_case("crc field", flit, encode_flit(flit), clean_grades(), 4'b0001, 4'b1111, 1'b1);
    end
  endtask

  // Other thresholds: grade 1 erases at 2, grade 2 at 3, and 0 turns erasures off
  task automatic send_threshold_cases();
    flit_t   flit;
    rows_t   rows;
    grades_t grades;
    int      row;
    int      subchannel;

    set_threshold(2'd2);
    for (int index = 0; index < 4; index++) begin
      subchannel = random_below(5);
      grades     = clean_grades();
      flit       = with_crc(random_head(TYPE_DATA));
      rows       = encode_flit(flit);
      for (row = 0; row < 4; row++) begin
        grades[row][subchannel] = 2'd1;
        rows = corrupt_slot(rows, row, subchannel);
      end
      send_case("threshold 2, grade 1 lost", flit, rows, grades, 4'b1000, 4'b1111, 1'b1);
    end

    set_threshold(2'd3);
    for (int index = 0; index < 4; index++) begin
      row        = random_below(4);
      subchannel = random_below(5);
      grades     = clean_grades();
      grades[row][subchannel]           = 2'd2;
      grades[row][(subchannel + 2) % 5] = 2'd2;
      flit = with_crc(random_head(TYPE_DATA));
      rows = corrupt_slot(corrupt_slot(encode_flit(flit), row, subchannel), row, (subchannel + 2) % 5);
      send_case("threshold 3, grade 2 lost", flit, rows, grades, 4'b1000, 4'b1111, 1'b1);
    end

    set_threshold(2'd0);
    for (int index = 0; index < 4; index++) begin
      row        = random_below(4);
      subchannel = random_below(5);
      grades     = clean_grades();
      grades[row][subchannel] = 2'd0;
      flit = with_crc(random_head(TYPE_DATA));
      rows = corrupt_slot(encode_flit(flit), row, subchannel);
      send_case("threshold 0, grade 0 kept", flit, rows, grades, 4'b0000, 4'b0000, 1'b0);
    end

    set_threshold(2'd1);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic start_traffic(input int receive_flits);
    queue_data_flits(receive_flits);
    wait_receive_synced("start", 200.0);
  endtask

  task automatic test_decode();
    load_vectors();
    start_traffic(16);
    send_decoder_cases();
    send_threshold_cases();
    wait_receive_drained();
    note($sformatf("%0d decoder cases sent", cases_sent));

    // Reference records, locked on null flits first
    queue_data_flits(2);
    wait_rows_sent();
    queue_rx_vectors();
    queue_data_flits(4);
    wait_receive_drained();
    check_framer_events("decode");
  endtask

  task automatic test_framing();
    start_traffic(16);
    wait_receive_drained();
    check_framer_events("first lock");

    // Row shifts in lock: eight bad flits, then slips until aligned
    for (int shift = 1; shift <= 4; shift++) begin
      queue_data_flits(3);
      queue_garbage_rows(shift);
      queue_data_flits(24);
      wait_receive_drained();
      check_framer_events($sformatf("shift by %0d rows", shift));
    end

    // One-row shifts at other row phases against core_clk. The slip that
    // restores the alignment must land both in a cycle that takes a row and
    // in one that takes none, where the flit in assembly mixes two alignments.
    for (int index = 0; index < 8; index++) begin
      queue_data_flits(3);
      for (int gap = random_below(4); gap > 0; gap--)
        queue_head('0);
      queue_garbage_rows(1);
      queue_data_flits(16);
      wait_receive_drained();
      check_framer_events($sformatf("one-row shift %0d", index));
    end

    // Seven bad flits keep lock, eight slip a whole turn
    for (int bad = 7; bad <= 8; bad++) begin
      queue_data_flits(2);
      for (int index = 0; index < bad; index++) begin
        flit_t flit;
        flit = with_crc(random_head(TYPE_DATA));
        flit[0] = ~flit[0];
        queue_rows(encode_flit(flit), clean_grades());
      end
      queue_data_flits(24);
      wait_receive_drained();
      check_framer_events($sformatf("%0d bad flits in lock", bad));
    end

    // A bad flit while hunting restarts the count of good flits
    queue_data_flits(2);
    queue_garbage_rows(1);
    for (int index = 0; index < 10; index++)
      queue_data_flits(1);
    begin
      flit_t flit;
      flit = with_crc(random_head(TYPE_ILLEGAL));
      queue_rows(encode_flit(flit), clean_grades());
    end
    queue_data_flits(30);
    wait_receive_drained();
    check_framer_events("bad flit while hunting");

    // Eight bad flits in lock, then one row, and rx_fclk held low until the
    // framer has slipped, so that this row alone is in assembly. The good
    // flits that follow start one row later. The first of them completes
    // the flit in assembly and is discarded, the next four lock, and the
    // first delivery is the sixth.
    begin
      int held_row;
      queue_data_flits(2);
      for (int index = 0; index < 8; index++) begin
        flit_t flit;
        flit = with_crc(random_head(TYPE_DATA));
        flit[0] = ~flit[0];
        queue_rows(encode_flit(flit), clean_grades());
      end
      held_row = rx_rows_launched + rx_queue.size();
      queue_garbage_rows(1);
      queue_data_flits(24);
      do begin
        @(posedge rx_fclk);
        #(0.1);
      end while (rx_edge_count < held_row + 2 + rx_row_lag);
      rx_clock_hold = 1'b1;
      #(30.0 * core_period);
      if (lane_slips - lane_slips_base != rx_framer.slips - model_slips_base)
        fail("slip with rx_fclk held: evt_slip and the framer model differ");
      watch_after_row = held_row;
      first_after_row = -1;
      rx_clock_hold   = 1'b0;
      wait_receive_drained();
      check_framer_events("slip with one row in assembly");
      if (first_after_row != held_row + 24)
        fail($sformatf("first delivery after the slip ends at row %0d, expected %0d", first_after_row,
                       held_row + 24));
      watch_after_row = -1;
    end

    // Hunt after a core reset, with the flits starting at each row offset
    // from the framer's first row, then once on null flits alone
    rx_phases_seen = '0;
    for (int offset = 0; offset < 8 && (offset < 5 || rx_phases_seen != 4'b1111); offset++) begin
      core_reset_begin();
      #(core_reset_min);
      rx_queue = {};
      queue_garbage_rows(offset % 4);
      rx_stream_origin = rx_rows_launched + rx_queue.size();
      if (offset == 4)
        for (int index = 0; index < 12; index++)
          queue_head('0);
      queue_data_flits(20);
      core_reset_end();
      wait_receive_synced($sformatf("hunt %0d", offset), 300.0);
      wait_receive_drained();
      check_framer_events($sformatf("hunt %0d", offset));
    end
    if (rx_phases_seen != 4'b1111)
      fail($sformatf("hunts after reset started at row offsets %b only", rx_phases_seen));
  endtask

  task automatic test_latency();
    int flits;
    start_traffic(16);
    flits = 0;
    while (flits < 360) begin
      case (random_below(8))
        0:       queue_head(random_head(TYPE_IDLE));
        1:       queue_head('0);
        2: begin
          flit_t flit;
          flit = with_crc(random_head(TYPE_DATA));
          queue_rows(add_error(encode_flit(flit), random_below(4), random_below(10), random_symbol()),
                     clean_grades());
        end
        default: queue_head(random_head(TYPE_DATA));
      endcase
      flits++;
    end
    wait_receive_drained();
    check_framer_events("latency");
  endtask

  task automatic test_transmit();
    load_vectors();
    check_tx_vectors();

    // Reference flits at random push and credit timing
    push_percent     = 40;
    credit_delay_min = 1;
    credit_delay_max = 8;
    backlog_tx_vectors();
    wait_transmit_drained("reference flits", 3000.0);

    // Idle line: null flits only
    #(40.0 * LINE_PERIOD);
    if (line_nulls < 8)
      fail($sformatf("only %0d null flits on an idle line", line_nulls));

    // Flushes at every distance from a push, with old-epoch pushes after
    credit_delay_min = TOP_CREDIT_DELAY;
    credit_delay_max = TOP_CREDIT_DELAY;
    push_percent     = 100;
    for (int distance = 0; distance < 12; distance++) begin
      backlog_flits(10);
      wait_core_edges(20 + distance);
      request_flush(distance % 3 == 0, 1 + distance % 2);
      tx_backlog      = {};
      tx_backlog_rows = {};
      wait_core_edges(FLUSH_SETTLE + 4);
      backlog_flits(3);
      wait_transmit_drained($sformatf("flush %0d", distance), 200.0);
    end

    // A flush with the queue full and the top pushing at once
    backlog_flits(8);
    wait_core_edges(3);
    request_flush(1'b1, 0);
    wait_transmit_drained("flush with push", 300.0);
    note($sformatf("%0d flushes, %0d queued flits dropped by them", flushes, dropped_by_flush));
    if (dropped_by_flush == 0)
      fail("no flush found a flit in the queue");
  endtask

  task automatic run_line_rate(input int flits, input string where);
    line_rate_armed   = 1'b1;
    line_rate_running = 1'b0;
    line_rate_flits   = 0;
    backlog_flits(flits);
    wait_transmit_drained(where, flits * 4.0 * LINE_PERIOD + 200.0);
    line_rate_armed = 1'b0;
    if (line_rate_flits != flits)
      fail($sformatf("%s: %0d flits on tx_data, %0d pushed", where, line_rate_flits, flits));
    else if (line_rate_last - line_rate_first > 4.0 * LINE_PERIOD * (flits - 1) + 0.01)
      fail($sformatf("%s: %0d flits took %0.3f ns, not %0.3f ns", where, flits,
                     line_rate_last - line_rate_first, 4.0 * LINE_PERIOD * (flits - 1)));
  endtask

  task automatic test_line_rate();
    queue_data_flits(400);
    run_line_rate(300, "line rate");
  endtask

  // Full rate both ways, with tx_data looped into rx_data
  task automatic test_workload();
    rx_loopback = 1'b1;
    backlog_flits(12);
    wait_receive_synced("loopback", 400.0);
    wait_transmit_drained("loopback start", 200.0);
    run_line_rate(400, "loopback");
    wait_receive_drained();
    check_framer_events("loopback");
    if (rx_deliveries < 400)
      fail($sformatf("only %0d flits came back through the loop", rx_deliveries));
  endtask

  // Traffic both ways for a reset in mid-stream
  task automatic busy_traffic(input int flits);
    queue_data_flits(flits);
    backlog_flits(flits);
  endtask

  int lost_before_reset = 0;
  int tx_most_lost      = 0;

  // Flits pushed and not launched, against the reset's limits
  task automatic settle(input string where, input int taken_limit, input int total_limit);
    int taken;
    wait_receive_synced(where, 400.0);
    wait_transmit_drained(where, 600.0);
    taken = line_lost - lost_before_reset;
    if (taken > taken_limit)
      fail($sformatf("%s: %0d taken flits lost from tx_data, at most %0d allowed", where, taken, taken_limit));
    if (taken + reset_untaken_lost > total_limit)
      fail($sformatf("%s: %0d pushed flits lost, at most %0d allowed", where,
                     taken + reset_untaken_lost, total_limit));
    if (taken + reset_untaken_lost > tx_most_lost)
      tx_most_lost = taken + reset_untaken_lost;
    lost_before_reset  = line_lost;
    reset_untaken_lost = 0;
    wait_receive_drained();
    check_framer_events(where);
  endtask

  task automatic test_reset_core();
    busy_traffic(40);
    wait_receive_synced("start", 200.0);
    for (int index = 0; index < 4; index++) begin
      busy_traffic(60);
      #(40.0 + random_below(4000) / 100.0);
      release_edge_push = 1'b1;
      core_reset(core_reset_min + index * 2.0);
      busy_traffic(30);
      settle($sformatf("core reset %0d", index), CORE_RESET_TAKEN_LOST, CORE_RESET_LOST);
    end
  endtask

  task automatic test_reset_rx();
    busy_traffic(40);
    wait_receive_synced("start", 200.0);
    for (int index = 0; index < 4; index++) begin
      busy_traffic(40);
      #(40.0 + random_below(4000) / 100.0);
      rx_reset(RX_RESET_MIN + index * 1.5, 30);
      settle($sformatf("receive reset %0d", index), 0, 0);
    end
  endtask

  task automatic test_reset_tx();
    busy_traffic(40);
    wait_receive_synced("start", 200.0);
    for (int index = 0; index < 4; index++) begin
      busy_traffic(40);
      #(40.0 + random_below(4000) / 100.0);
      tx_reset(TX_RESET_MIN + index * 1.5);
      busy_traffic(20);
      settle($sformatf("transmit reset %0d", index), TX_RESET_TAKEN_LOST, TX_RESET_TAKEN_LOST);
    end
  endtask

  // All three together from the start state that the run was given
  task automatic test_reset_all();
    busy_traffic(30);
    wait_receive_synced("start", 200.0);
    for (int index = 0; index < 3; index++) begin
      busy_traffic(40);
      #(30.0 + random_below(3000) / 100.0);
      rx_rst_n = 1'b0;
      tx_rst_n = 1'b0;
      core_reset_begin();
      #(core_reset_min);
      case (index)
        0: begin
          rx_rst_n = 1'b1;
          tx_rst_n = 1'b1;
          core_reset_end();
        end
        1: begin
          core_reset_end();
          #(3.0);
          rx_rst_n = 1'b1;
          #(2.0);
          tx_rst_n = 1'b1;
        end
        default: begin
          tx_rst_n = 1'b1;
          #(2.5);
          rx_rst_n = 1'b1;
          #(1.5);
          core_reset_end();
        end
      endcase
      busy_traffic(30);
      settle($sformatf("all resets %0d", index), CORE_RESET_TAKEN_LOST, CORE_RESET_LOST);
    end
  endtask

  // Each reset starts at steps across one flit's crossing: from the take of
  // a flit on the core side, or from the launch of a flit's last row.
  task automatic test_reset_sweep();
    busy_traffic(30);
    wait_receive_synced("start", 200.0);
    for (int step = 0; step < 10; step++) begin
      busy_traffic(30);
      #(30.0);
      while ((rx_rows_launched - rx_stream_origin) % 4 != 0)
        @(posedge rx_fclk);
      #(step * 0.4);
      rx_reset(RX_RESET_MIN, 24);
      settle($sformatf("receive reset at step %0d", step), 0, 0);

      busy_traffic(30);
      #(30.0);
      @(negedge core_clk iff txf_take === 1'b1);
      #(step * 0.4);
      tx_reset(TX_RESET_MIN);
      busy_traffic(10);
      settle($sformatf("transmit reset at step %0d", step), TX_RESET_TAKEN_LOST, TX_RESET_TAKEN_LOST);

      busy_traffic(30);
      #(30.0);
      @(negedge core_clk iff txf_take === 1'b1);
      #(step * 0.4);
      core_reset(core_reset_min);
      busy_traffic(20);
      settle($sformatf("core reset at step %0d", step), CORE_RESET_TAKEN_LOST, CORE_RESET_LOST);
    end
  endtask

  // Receive resets across the flit period
  localparam int PHASE_STEPS = 44;

  bit       fall_watch    = 1'b0;
  bit       fall_locked   = 1'b0;
  longint   fall_delivery = 0;
  int       lock_falls    = 0;
  bit [7:0] fall_gaps     = '0;
  bit [7:0] reset_phases  = '0;

  // Core cycles from the last delivery to the first cycle with evt_locked low
  always @(negedge core_clk) begin : lock_fall_monitor
    longint gap;
    if (fall_watch) begin
      if (fall_locked && evt_locked !== 1'b1) begin
        gap = core_cycle - fall_delivery;
        fall_gaps[gap > 7 ? 7 : gap] = 1'b1;
        lock_falls++;
      end
      if (rxf_valid === 1'b1)
        fall_delivery = core_cycle;
    end
    fall_locked = (evt_locked === 1'b1);
  end

  // Each reset starts a step later after the launch of a flit's first row,
  // so that the lock falls in every core cycle of the flit period, with the
  // flits in flight in every stage of the check. A flit period is 5.92 core
  // cycles, so six distinct gaps from the last delivery must be seen. The
  // steps are not a multiple of the core period, so the assertion also meets
  // every eighth of core_clk.
  task automatic test_reset_rx_phases();
    int    falls;
    int    gaps;
    string seen;
    real   core_phase;
    busy_traffic(30);
    wait_receive_synced("start", 200.0);
    fall_watch = 1'b1;
    for (int step = 0; step < PHASE_STEPS; step++) begin
      busy_traffic(24);
      #(20.0);
      while ((rx_rows_launched - rx_stream_origin) % 4 != 0)
        @(posedge rx_fclk);
      #(step * 4.0 * LINE_PERIOD / PHASE_STEPS);
      core_phase = $realtime / core_period;
      reset_phases[int'(8.0 * (core_phase - $floor(core_phase))) % 8] = 1'b1;
      falls = lock_falls;
      rx_reset(RX_RESET_MIN + (step % 5) * LINE_PERIOD, 24);
      settle($sformatf("receive reset at step %0d", step), 0, 0);
      if (lock_falls != falls + 1)
        fail($sformatf("receive reset at step %0d: evt_locked fell %0d times", step, lock_falls - falls));
    end
    fall_watch = 1'b0;

    gaps = 0;
    seen = "";
    for (int gap = 0; gap < 8; gap++)
      if (fall_gaps[gap]) begin
        gaps++;
        seen = $sformatf("%s %0d", seen, gap);
      end
    note($sformatf("%0d receive resets: evt_locked fell%s core cycles after the last delivery, core_clk eighths %b",
                   PHASE_STEPS, seen, reset_phases));
    if (reset_phases != 8'hFF)
      fail($sformatf("receive resets met only the core_clk eighths %b", reset_phases));
    if (gaps < 6)
      fail($sformatf("evt_locked fell only%s core cycles after the last delivery", seen));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic finish_run();
    int waiting;
    waiting = 0;
    foreach (rx_expect[index])
      if ($realtime - rx_line_time[rx_expect[index].last_row] > latency_limit + 2.0 * core_period)
        waiting++;
    if (waiting > 0)
      fail($sformatf("%0d expected flits never delivered", waiting));

    note($sformatf("received: %0d flits delivered, %0d bad, %0d framing searches, %0d slips, %0d flits ignored after slips",
                   rx_deliveries, rx_bad_deliveries, rx_resyncs, lane_slips, rx_skipped));
    note($sformatf("sent: %0d pushes, %0d takes, %0d flits and %0d null flits on tx_data, %0d taken flits lost to resets, %0d broken frames",
                   pushes, takes, line_flits, line_nulls, line_lost, line_broken));
    note($sformatf("most flits lost to one reset: %0d pushed, %0d received", tx_most_lost, rx_most_lost));
    if (latency_count > 0)
      note($sformatf("receive latency over %0d flits: %0.3f to %0.3f ns, limit %0.3f ns",
                     latency_count, latency_min, latency_max, latency_limit));
    if (test_name == "latency") begin
      if (latency_phases != 8'hFF)
        fail($sformatf("launch edges met only the core_clk phase eighths %b", latency_phases));
      $display("FIGURE rx_latency_ns %0.3f", latency_max);
    end
    if (phy_captures == 0)
      fail("no row captured on tx_fwd_clk");
    if (line_rate_flits > 1)
      $display("FIGURE lane_tx_payload_gbps %0.2f",
               224.0 * (line_rate_flits - 1) / (line_rate_last - line_rate_first));
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "decode";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.6756;
    if (!$value$plusargs("rx_phase_ns=%f", rx_phase))
      rx_phase = 0.137;
    if (!$value$plusargs("tx_phase_ns=%f", tx_phase))
      tx_phase = 0.411;
    random_state  = 64'h9E37_79B9_7F4A_7C15 ^ 64'($unsigned(seed));
    noise_state   = 64'h5DEE_CE66_D1CE_0001 ^ (64'($unsigned(seed)) << 17);
    latency_limit  = 13.0 * core_period + LINE_PERIOD;
    core_reset_min = CORE_RESET_CYCLES * core_period;
    watchdog_ns   = 20000.0;
    for (int row = 0; row < MAX_ROWS; row++)
      window_cached[row] = 1'b0;
    rx_framer = fresh_framer();
    note($sformatf("test %s, seed %0d, core_clk %0.4f ns, rx_fclk phase %0.3f ns, tx_clk phase %0.3f ns",
                   test_name, seed, core_period, rx_phase, tx_phase));

    fork
      run_core_clock();
      run_rx_clock();
      run_tx_clock();
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running at %0.1f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none

    check_model();

    // Every reset falls 1 ps after the start, before any clock edge, so that
    // each synchronizer is cleared by an edge of its reset and not by the
    // first clock edge.
    #(0.001);
    core_reset_begin();
    rx_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    #(core_reset_min + 2.0);
    rx_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    core_reset_end();

    case (test_name)
      "decode":          test_decode();
      "framing":         test_framing();
      "latency":         test_latency();
      "transmit":        test_transmit();
      "line_rate":       test_line_rate();
      "workload":        test_workload();
      "reset_core":      test_reset_core();
      "reset_rx":        test_reset_rx();
      "reset_tx":        test_reset_tx();
      "reset_all":       test_reset_all();
      "reset_sweep":     test_reset_sweep();
      "reset_rx_phases": test_reset_rx_phases();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase

    wait_transmit_drained("end", 400.0);
    wait_receive_drained();
    finish_run();
  end

endmodule
