// =============================================================================
// cfec_top_tb_partner.svh : partner die, go-back-N per group
// =============================================================================

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam logic [1:0] TYPE_NULL    = 2'b00;
  localparam logic [1:0] TYPE_IDLE    = 2'b01;
  localparam logic [1:0] TYPE_DATA    = 2'b10;
  localparam logic [1:0] TYPE_ILLEGAL = 2'b11;

  localparam int WINDOW = 63;

  // Line faults on the partner's transmit side
  localparam int FAULT_NONE         = 0;
  localparam int FAULT_SYMBOL       = 1;
  localparam int FAULT_ERASE_ONE    = 2;
  localparam int FAULT_ERASE_COLUMN = 3;
  localparam int FAULT_ERASE_PAIR   = 4;
  localparam int FAULT_ERASE_ROW    = 5;
  localparam int FAULT_CRC          = 6;
  localparam int FAULT_ILLEGAL      = 7;
  localparam int FAULT_LOSE         = 8;
  localparam int FAULT_GARBAGE      = 9;
  localparam int FAULT_IDLE_PAYLOAD = 10;
  localparam int FAULT_ERASE_TWO    = 11;

  // Faults on the partner's receive side
  localparam int SEEN_NONE   = 0;
  localparam int SEEN_BAD    = 1;
  localparam int SEEN_SILENT = 2;

  // ---------------------------------------------------------------------------
  // Partner state
  // ---------------------------------------------------------------------------

  // sender
  int          p_ack          [8];
  int          p_send         [8];
  int          p_fill         [8];
  int          p_max_sent     [8];
  int          p_buffer       [8][64];
  bit          p_last_nak_valid [8];
  int          p_last_nak     [8];
  int          p_timer        [8];
  int          p_timeout      [8];
  int          p_source       [8];
  int          p_source_limit [8];
  bit          p_data_enable  [8];
  bit          p_hold_ack     [8];
  int          p_held_ack     [8];
  int          p_ack_delay    [8];
  int          p_ack_history  [8][128];
  int          p_slots        [8];
  int          p_ack_sent     [8];
  int          p_ack_index    [8];

  // receiver
  int          p_expected     [8];
  bit          p_nak_pending  [8];
  bit          p_loss_seen    [8];
  int          p_seq_index    [8][64];

  // restart exchange
  bit          p_in_reset     [8];
  int          p_reset_slots  [8];
  bit          p_restart_pending [8];
  bit          p_ack_owed     [8];
  bit          dut_restart_due [8];

  // line faults
  int          fault_kind     [8];
  bit          fault_on_data  [8];
  int          fault_index    [8];
  int          fault_codeword [8];
  int          fault_first    [8];
  int          fault_second   [8];
  int          seen_kind      [8];
  bit          seen_on_data   [8];
  int          seen_index     [8];
  realtime     seen_time      [8];
  int          clean_grade_min;
  int          dut_threshold;

  // receive framing of the DUT's transmit rows
  logic [319:0] rx_window     [8];
  int           rx_rows       [8];
  bit           rx_locked     [8];
  int           rx_phase      [8];
  int           rx_good_run   [8][4];
  int           rx_bad_run    [8];
  bit           rx_disturb    [8];
  int           rx_disturb_good [8];

  // transmit rows toward the DUT
  logic [319:0] tx_frame      [8];
  logic [39:0]  tx_grades     [8];
  int           tx_rows       [8];

  // line patterns toward the DUT: a script of good then bad flits, or runs
  // of at most three good flits between single bad ones
  int           script_good   [8];
  int           script_bad    [8];
  bit           short_runs    [8];
  int           run_left      [8];

  // scoreboards
  int          noc_tx_count   [8];
  int          dut_next       [8];
  int          rx_next        [8];
  int          tx_skip_low    [8];
  int          tx_skip_high   [8];
  int          rx_skip_low    [8];
  int          rx_skip_high   [8];
  int          tx_lost        [8];
  int          rx_lost        [8];
  int          rx_floor       [8];
  realtime     p_send_time    [8][256];

  // statistics
  int          p_replays      [8];
  int          p_timer_replays [8];
  int          p_duplicates   [8];
  int          p_dropped      [8];
  int          p_nak_episodes [8];
  int          p_delivered    [8];
  int          dut_naks       [8];

  // replays of the DUT as the partner sees them
  bit          watch_check    [8];
  bit          watch_valid    [8];
  int          watch_last     [8];
  int          watch_replays  [8];
  int          watch_start    [8];
  int          watch_gap      [8];
  realtime     watch_time     [8];
  int          sent_acks      [8][64];
  int          sent_ack_count [8];
  realtime     nak_sent_time  [8];

  // nak timing
  bit          idle_check     [8];
  realtime     nak_deadline   [8];
  realtime     replay_deadline [8];
  bit          replay_arm     [8];
  bit          replay_clean   [8];
  realtime     nak_replay_worst;

  // predicted counters of the DUT
  bit          count_armed;
  int          expect_corrected    [8];
  int          expect_uncorrectable [8];
  int          expect_crc_errors   [8];

  // throughput window
  realtime     window_start;
  realtime     window_end;
  int          window_tx_flits [8];
  int          window_rx_flits [8];
  int          window_dut_nulls [8];
  int          window_dut_idles [8];

  // ---------------------------------------------------------------------------
  // Pointer arithmetic
  // ---------------------------------------------------------------------------

  function automatic int following(input int value);
    return (value + 1) & 63;
  endfunction

  function automatic int preceding(input int value);
    return (value + 63) & 63;
  endfunction

  function automatic int distance(input int origin, input int target);
    return (target - origin) & 63;
  endfunction

  function automatic bit partner_running(input int g);
    return !p_in_reset[g] && !p_restart_pending[g] && !p_ack_owed[g];
  endfunction

  // ---------------------------------------------------------------------------
  // Payloads
  // ---------------------------------------------------------------------------

  // Bits 31:0 hold the index, 34:32 the group and 35 the direction (1 from
  // the partner), and the rest is a hash of the three, so a payload names
  // itself and any corruption shows.
  function automatic logic [223:0] payload_of(input bit direction, input int g, input int index);
    logic [223:0] payload;
    logic [31:0]  state;
    state = 32'(index) * 32'h9E37_79B9 ^ {direction, 3'(g), 28'h5A3_C96F};
    payload[31:0]  = 32'(index);
    payload[34:32] = 3'(g);
    payload[35]    = direction;
    for (int w = 0; w < 6; w++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      if (w < 5)
        payload[36 + 32 * w +: 32] = state;
      else
        payload[196 +: 28] = state[27:0];
    end
    return payload;
  endfunction

  function automatic logic [239:0] make_head(input logic [1:0] kind, input bit nak, input bit restart,
                                             input int seq, input int ack, input logic [223:0] payload);
    return {kind, nak, restart, 6'(seq), 6'(ack), payload};
  endfunction

  // ---------------------------------------------------------------------------
  // Restart acknowledgement in the seq field of an idle flit
  // ---------------------------------------------------------------------------

  // Sent as 000001, and only bit 246 (seq bit 0) is read.
  function automatic int restart_ack_seq(input bit owed);
    return owed ? 1 : 0;
  endfunction

  function automatic bit is_restart_ack(input logic [5:0] seq);
    return seq[0];
  endfunction

  // ---------------------------------------------------------------------------
  // Sender and receiver state changes
  // ---------------------------------------------------------------------------

  function automatic void clear_sender(input int g);
    p_ack[g]            = 0;
    p_send[g]           = 0;
    p_fill[g]           = 0;
    p_max_sent[g]       = 0;
    p_last_nak_valid[g] = 0;
    p_timer[g]          = 0;
  endfunction

  function automatic void clear_receiver(input int g);
    p_expected[g]    = 0;
    p_nak_pending[g] = 0;
    p_loss_seen[g]   = 0;
    watch_valid[g]   = 0;
  endfunction

  // A replay shows at the partner as a data flit whose index is not above
  // the last one received. Its seq must be one past an ack that the partner
  // sent in the last 64 flit slots, since the DUT replays from ack_ptr or
  // from the ack of a nak.
  function automatic void watch_replay(input int g, input int seq, input int index);
    bit known;
    if (watch_valid[g] && index <= watch_last[g]) begin
      watch_replays[g]++;
      watch_start[g] = seq;
      watch_gap[g]   = distance(seq, p_expected[g]);
      watch_time[g]  = $realtime;
      known = 0;
      for (int i = 0; i < 64 && i < sent_ack_count[g]; i++)
        if (following(sent_acks[g][i]) == seq)
          known = 1;
      if (watch_check[g] && !known)
        fail($sformatf("group %0d: DUT replay from seq %0d (index %0d), one past no recent ack of the partner", g, seq,
                       index));
    end
    watch_valid[g] = 1;
    watch_last[g]  = index;
  endfunction

  // First index of the partner's flits that are not acknowledged
  function automatic int partner_oldest(input int g);
    return p_ack[g] == p_fill[g] ? p_source[g] : p_buffer[g][p_ack[g]];
  endfunction

  function automatic void raise_nak(input int g);
    if (p_in_reset[g] || p_restart_pending[g])
      return;
    p_loss_seen[g] = 1;
    if (!p_nak_pending[g]) begin
      p_nak_pending[g]   = 1;
      p_nak_episodes[g]++;
      replay_deadline[g] = 0;
      replay_arm[g]      = 1;
      replay_clean[g]    = !rx_disturb[g];
    end else begin
      replay_clean[g] = 0;
    end
  endfunction

  // The partner die is reset alone, so the DUT must take the restart.
  function automatic void partner_reset(input int g, input int slots);
    rx_skip_low[g]       = partner_oldest(g);
    rx_skip_high[g]      = p_source[g];
    tx_skip_low[g]       = dut_next[g];
    tx_skip_high[g]      = -1;
    p_dropped[g]        += distance(p_ack[g], p_fill[g]);
    clear_sender(g);
    clear_receiver(g);
    p_in_reset[g]        = 1;
    p_reset_slots[g]     = slots;
    p_restart_pending[g] = 1;
    p_ack_owed[g]        = 0;
    replay_deadline[g]   = 0;
    nak_deadline[g]      = 0;
  endfunction

  function automatic void take_restart(input int g);
    if (!dut_restart_due[g])
      fail($sformatf("group %0d: restart from the DUT without a core reset", g));
    dut_restart_due[g] = 0;
    p_ack_owed[g]      = 1;
    if (!p_restart_pending[g]) begin
      p_dropped[g]   += distance(p_ack[g], p_fill[g]);
      rx_skip_high[g] = p_source[g];
      clear_sender(g);
      clear_receiver(g);
      replay_deadline[g] = 0;
      nak_deadline[g]    = 0;
    end
  endfunction

  function automatic void take_ack(input int g, input int ack);
    int old_ack;
    int base;
    base = preceding(p_ack[g]);
    if (distance(base, ack) > distance(base, preceding(p_max_sent[g])))
      fail($sformatf("group %0d: DUT ack %0d outside [%0d, %0d]", g, ack, base, preceding(p_max_sent[g])));
    old_ack = p_ack[g];
    if (following(ack) != old_ack) begin
      p_ack[g]            = following(ack);
      p_last_nak_valid[g] = 0;
      p_timer[g]          = 0;
      if (distance(old_ack, p_send[g]) < distance(old_ack, p_ack[g]))
        p_send[g] = p_ack[g];
    end
  endfunction

  // Ack of the flit built now, delayed by p_ack_delay flit slots. A delayed
  // ack never steps back behind one already sent, since the DUT would read a
  // step back as a jump forward.
  function automatic int delayed_ack(input int g);
    int current;
    int ack;
    current = preceding(p_expected[g]);
    p_ack_history[g][p_slots[g] % 128] = current;
    p_slots[g]++;
    if (p_ack_delay[g] == 0)
      return current;
    ack = p_slots[g] > p_ack_delay[g] ? p_ack_history[g][(p_slots[g] - 1 - p_ack_delay[g]) % 128] : p_ack_sent[g];
    if (distance(p_ack_sent[g], ack) > distance(p_ack_sent[g], current))
      ack = p_ack_sent[g];
    return ack;
  endfunction

  // ---------------------------------------------------------------------------
  // Transmit: one flit every four rows
  // ---------------------------------------------------------------------------

  function automatic logic [39:0] clean_grades();
    logic [39:0] grades;
    for (int i = 0; i < 20; i++)
      grades[2 * i +: 2] = 2'(clean_grade_min + next_random() % (4 - clean_grade_min));
    return grades;
  endfunction

  function automatic logic [1:0] low_grade();
    if (dut_threshold == 0)
      return 2'd0;
    return 2'(next_random() % dut_threshold);
  endfunction

  function automatic logic [7:0] nonzero_byte();
    return 8'(1 + next_random() % 255);
  endfunction

  // Applies one fault to a frame and returns 1 when the result is allowed:
  // the DUT either recovers the flit or sees it as bad.
  function automatic bit apply_fault(input int g, input int kind, input logic [255:0] flit,
                                     inout logic [319:0] frame, inout logic [39:0] grades,
                                     output logic [3:0] status);
    logic [255:0] decoded;
    logic [239:0] head;
    int           c;
    int           k;
    int           other;
    int           row;
    int           s;
    int           s2;
    int           offset;
    int           offset2;
    case (kind)
      FAULT_SYMBOL: begin
        c      = next_random() % 4;
        k      = next_random() % 10;
        offset = symbol_offset(c, k);
        frame[offset +: 8] ^= nonzero_byte();
      end
      FAULT_ERASE_ONE: begin
        row = next_random() % 4;
        s   = next_random() % 5;
        grades[10 * row + 2 * s +: 2] = low_grade();
        frame[80 * row + 16 * s +: 16] ^= 16'(next_random());
      end
      FAULT_ERASE_COLUMN: begin
        s = next_random() % 5;
        for (int r = 0; r < 4; r++) begin
          grades[10 * r + 2 * s +: 2] = low_grade();
          frame[80 * r + 16 * s +: 16] ^= 16'(next_random());
        end
      end
      FAULT_ERASE_PAIR: begin
        row = next_random() % 4;
        s   = next_random() % 5;
        s2  = (s + 1 + next_random() % 4) % 5;
        grades[10 * row + 2 * s +: 2]  = low_grade();
        grades[10 * row + 2 * s2 +: 2] = low_grade();
        frame[80 * row + 16 * s +: 16]  ^= 16'(next_random());
        frame[80 * row + 16 * s2 +: 16] ^= 16'(next_random());
      end
      // Symbols fault_first and fault_second of one codeword are erased and
      // both corrupted. Each grade also erases one symbol of codeword c + 2,
      // which stays within two erasures.
      FAULT_ERASE_TWO: begin
        c = fault_codeword[g];
        for (int n = 0; n < 2; n++) begin
          k      = n == 0 ? fault_first[g] : fault_second[g];
          offset = symbol_offset(c, k);
          row    = offset / 80;
          s      = k / 2;
          grades[10 * row + 2 * s +: 2] = low_grade();
          frame[offset +: 8] ^= nonzero_byte();
        end
      end
      FAULT_ERASE_ROW: begin
        row = next_random() % 4;
        for (int i = 0; i < 5; i++)
          grades[10 * row + 2 * i +: 2] = low_grade();
        if (next_random() % 2) begin
          c      = next_random() % 4;
          k      = next_random() % 10;
          offset = symbol_offset(c, k);
          frame[offset +: 8] ^= nonzero_byte();
        end
      end
      FAULT_CRC: begin
        c     = next_random() % 4;
        k     = next_random() % 10;
        other   = (k + 1 + next_random() % 9) % 10;
        offset  = symbol_offset(c, k);
        offset2 = symbol_offset(c, other);
        frame[offset +: 8]  ^= nonzero_byte();
        frame[offset2 +: 8] ^= nonzero_byte();
      end
      FAULT_ILLEGAL: begin
        head = flit[255:16];
        head[239:238] = TYPE_ILLEGAL;
        frame = encode_frame(make_flit(head));
      end
      FAULT_LOSE: begin
        frame = encode_frame(make_flit(240'h0));
      end
      FAULT_GARBAGE: begin
        for (int i = 0; i < 10; i++)
          frame[32 * i +: 32] = next_random();
      end
      FAULT_IDLE_PAYLOAD: begin
        head = flit[255:16];
        head[239:238] = TYPE_IDLE;
        head[0]       = 1'b1;
        frame = encode_frame(make_flit(head));
      end
      default: ;
    endcase
    decode_frame(frame, grades, dut_threshold, decoded, status);
    if (kind == FAULT_LOSE)
      return 1;
    if (status[2:0] == 0)
      return decoded == flit;
    return 1;
  endfunction

  // A frame that the DUT must judge bad
  function automatic void make_bad(input int g, input logic [255:0] flit, inout logic [319:0] frame,
                                   inout logic [39:0] grades);
    logic [319:0] trial_frame;
    logic [39:0]  trial_grades;
    logic [3:0]   status;
    for (int attempt = 0; attempt < 32; attempt++) begin
      trial_frame  = frame;
      trial_grades = grades;
      void'(apply_fault(g, FAULT_GARBAGE, flit, trial_frame, trial_grades, status));
      if (status[2:0] != 0) begin
        frame  = trial_frame;
        grades = trial_grades;
        return;
      end
    end
    fail($sformatf("group %0d: no bad pattern found", g));
  endfunction

  // Line pattern: 1 when this flit goes out bad
  function automatic bit pattern_bad(input int g);
    if (script_good[g] > 0) begin
      script_good[g]--;
      return 0;
    end
    if (script_bad[g] > 0) begin
      script_bad[g]--;
      return 1;
    end
    if (!short_runs[g])
      return 0;
    if (run_left[g] > 0) begin
      run_left[g]--;
      return 0;
    end
    run_left[g] = next_random() % 4 == 0 ? 2 : 3;
    return 1;
  endfunction

  function automatic void partner_build(input int g);
    logic [239:0] head;
    logic [255:0] flit;
    logic [319:0] frame;
    logic [39:0]  grades;
    logic [3:0]   status;
    logic [319:0] trial_frame;
    logic [39:0]  trial_grades;
    bit           is_data;
    bit           faulted;
    int           ack;
    int           index;

    // reset: null flits
    if (p_in_reset[g]) begin
      if (p_reset_slots[g] > 0)
        p_reset_slots[g]--;
      else
        p_in_reset[g] = 0;
      tx_frame[g]  = encode_frame(make_flit(240'h0));
      tx_grades[g] = clean_grades();
      return;
    end

    // replay timer
    if (partner_running(g) && p_ack[g] != p_send[g]) begin
      p_timer[g]++;
      if (p_timer[g] >= p_timeout[g]) begin
        p_send[g]           = p_ack[g];
        p_last_nak_valid[g] = 0;
        p_timer[g]          = 0;
        p_timer_replays[g]++;
      end
    end

    // fill from the partner's own source
    while (distance(p_ack[g], p_fill[g]) < WINDOW && p_source[g] < p_source_limit[g]) begin
      p_buffer[g][p_fill[g]] = p_source[g];
      p_fill[g]              = following(p_fill[g]);
      p_source[g]++;
    end

    // head
    ack     = p_hold_ack[g] ? p_held_ack[g] : delayed_ack(g);
    p_ack_sent[g]  = ack;
    sent_acks[g][sent_ack_count[g] % 64] = ack;
    sent_ack_count[g]++;
    if (p_nak_pending[g] && nak_sent_time[g] == 0)
      nak_sent_time[g] = $realtime;
    p_ack_index[g] = dut_next[g] - distance(following(ack), p_expected[g]);
    is_data = partner_running(g) && p_send[g] != p_fill[g] && p_data_enable[g];
    if (is_data) begin
      index = p_buffer[g][p_send[g]];
      head  = make_head(TYPE_DATA, p_nak_pending[g], p_restart_pending[g], p_send[g], ack,
                        payload_of(1, g, index));
      p_send_time[g][index % 256] = $realtime;
      if (distance(p_ack[g], p_max_sent[g]) <= distance(p_ack[g], p_send[g]))
        p_max_sent[g] = following(p_send[g]);
      p_send[g] = following(p_send[g]);
    end else begin
      head = make_head(TYPE_IDLE, p_nak_pending[g], p_restart_pending[g], restart_ack_seq(p_ack_owed[g]),
                       ack, 224'h0);
    end
    if (p_nak_pending[g] && replay_arm[g]) begin
      if (dut_next[g] < noc_tx_count[g])
        replay_deadline[g] = $realtime + NAK_REPLAY_LIMIT;
      replay_arm[g] = 0;
    end
    flit   = make_flit(head);
    frame  = encode_frame(flit);
    grades = clean_grades();
    status = 4'b0000;
    if (pattern_bad(g))
      make_bad(g, flit, frame, grades);

    // line fault
    faulted = 0;
    if (fault_kind[g] != FAULT_NONE && fault_on_data[g] == is_data &&
        (fault_index[g] < 0 || (is_data && fault_index[g] == index))) begin
      for (int attempt = 0; attempt < 32 && !faulted; attempt++) begin
        trial_frame  = frame;
        trial_grades = grades;
        if (apply_fault(g, fault_kind[g], flit, trial_frame, trial_grades, status))
          faulted = 1;
      end
      if (!faulted)
        fail($sformatf("group %0d: no usable pattern for fault %0d", g, fault_kind[g]));
      frame  = trial_frame;
      grades = trial_grades;
      if (fault_kind[g] != FAULT_LOSE && status[2:0] != 0 && nak_deadline[g] == 0)
        nak_deadline[g] = $realtime + NAK_LIMIT;
      if (replay_deadline[g] != 0)
        replay_clean[g] = 0;
      if (count_armed && fault_kind[g] != FAULT_LOSE) begin
        if (status[3])
          expect_corrected[g]++;
        if (status[2])
          expect_uncorrectable[g]++;
        else if (status[1:0] != 0)
          expect_crc_errors[g]++;
      end
      fault_kind[g]  = FAULT_NONE;
      fault_index[g] = -1;
    end

    tx_frame[g]  = frame;
    tx_grades[g] = grades;
  endfunction

  // ---------------------------------------------------------------------------
  // Receive: framing of the DUT's rows
  // ---------------------------------------------------------------------------

  function automatic void partner_capture(input int g, input logic [79:0] row);
    logic [255:0] flit;
    logic [3:0]   status;
    int           phase;
    rx_window[g] = {row, rx_window[g][319:80]};
    rx_rows[g]++;
    phase = rx_rows[g] % 4;
    if (!rx_locked[g]) begin
      decode_frame(rx_window[g], 40'h0, 0, flit, status);
      if (status[2:0] == 0) begin
        rx_good_run[g][phase]++;
        if (rx_good_run[g][phase] >= 4) begin
          rx_locked[g]  = 1;
          rx_phase[g]   = phase;
          rx_bad_run[g] = 0;
        end
      end else begin
        rx_good_run[g][phase] = 0;
      end
      return;
    end
    if (phase != rx_phase[g])
      return;
    decode_frame(rx_window[g], 40'h0, 0, flit, status);
    if (status[2:0] != 0 || status[3]) begin
      if (!rx_disturb[g])
        fail($sformatf("group %0d: DUT sent a bad frame (status %b, rows %h)", g, status, rx_window[g]));
      if (status[2:0] != 0) begin
        raise_nak(g);
        rx_bad_run[g]++;
        if (rx_bad_run[g] >= 8) begin
          rx_locked[g]   = 0;
          p_loss_seen[g] = 1;
          for (int p = 0; p < 4; p++)
            rx_good_run[g][p] = 0;
        end
        return;
      end
    end
    rx_bad_run[g] = 0;
    partner_receive(g, flit);
  endfunction

  // ---------------------------------------------------------------------------
  // Receive: protocol
  // ---------------------------------------------------------------------------

  function automatic void partner_receive(input int g, input logic [255:0] flit);
    logic [1:0]   kind;
    bit           nak;
    bit           restart;
    int           seq;
    int           ack;
    logic [223:0] payload;
    int           index;
    bit           in_window;
    kind    = flit[255:254];
    nak     = flit[253];
    restart = flit[252];
    seq     = int'(flit[251:246]);
    ack     = int'(flit[245:240]);
    payload = flit[239:16];
    in_window = $realtime >= window_start && $realtime < window_end;

    if (kind == TYPE_NULL) begin
      if (in_window)
        window_dut_nulls[g]++;
      return;
    end
    if (kind == TYPE_ILLEGAL)
      fail($sformatf("group %0d: DUT sent an illegal flit type", g));
    if (kind == TYPE_IDLE && payload != 0)
      fail($sformatf("group %0d: DUT idle flit with a payload", g));
    if (in_window && kind == TYPE_IDLE)
      window_dut_idles[g]++;
    if (p_in_reset[g])
      return;

    // A replay pushes the flit at its start first, and a group with data
    // waiting never pushes an idle flit.
    if (kind == TYPE_IDLE && idle_check[g] && p_nak_pending[g] && partner_running(g))
      fail($sformatf("group %0d: idle flit from the DUT while its replay of seq %0d was due", g, p_expected[g]));

    if (kind == TYPE_DATA && partner_running(g))
      watch_replay(g, seq, int'(payload[31:0]));

    // faults seen on this side
    if (seen_kind[g] != SEEN_NONE && seen_on_data[g] == (kind == TYPE_DATA) &&
        (seen_index[g] < 0 || (kind == TYPE_DATA && int'(payload[31:0]) == seen_index[g]))) begin
      seen_time[g] = $realtime;
      if (seen_kind[g] == SEEN_BAD)
        raise_nak(g);
      else
        p_loss_seen[g] = 1;
      if (replay_deadline[g] != 0)
        replay_clean[g] = 0;
      seen_kind[g]  = SEEN_NONE;
      seen_index[g] = -1;
      return;
    end

    // restart exchange
    if (kind == TYPE_DATA && restart)
      fail($sformatf("group %0d: DUT data flit with restart set", g));
    if (restart && !p_ack_owed[g])
      take_restart(g);
    else if (!restart && p_ack_owed[g])
      p_ack_owed[g] = 0;
    if (kind == TYPE_IDLE && is_restart_ack(6'(seq)) && p_restart_pending[g]) begin
      p_restart_pending[g] = 0;
      if (tx_skip_low[g] >= 0 && tx_skip_high[g] < 0)
        tx_skip_high[g] = noc_tx_count[g];
    end
    if (!partner_running(g)) begin
      if (kind == TYPE_DATA && p_ack_owed[g])
        fail($sformatf("group %0d: DUT data flit during the restart exchange", g));
      return;
    end

    // ack and nak; a nak with nothing to replay is not recorded
    take_ack(g, ack);
    if (nak) begin
      dut_naks[g]++;
      nak_deadline[g] = 0;
      if (following(ack) != p_send[g] && !(p_last_nak_valid[g] && p_last_nak[g] == ack)) begin
        p_send[g]           = p_ack[g];
        p_last_nak_valid[g] = 1;
        p_last_nak[g]       = ack;
        p_replays[g]++;
      end
    end

    // data
    if (kind != TYPE_DATA)
      return;
    index = int'(payload[31:0]);
    if (payload != payload_of(0, g, index))
      fail($sformatf("group %0d: DUT data flit seq %0d with a corrupt payload %h", g, seq, payload));
    if (seq != p_expected[g]) begin
      if (index < dut_next[g]) begin
        if (p_seq_index[g][seq] != index)
          fail($sformatf("group %0d: repeated seq %0d carries index %0d, first sent with %0d",
                         g, seq, index, p_seq_index[g][seq]));
        p_duplicates[g]++;
      end else if (!p_loss_seen[g] && tx_skip_low[g] < 0) begin
        fail($sformatf("group %0d: DUT sent seq %0d (index %0d) while %0d (index %0d) was expected and no loss was seen",
                       g, seq, index, p_expected[g], dut_next[g]));
      end
      return;
    end
    if (index != dut_next[g]) begin
      if (index > dut_next[g] && tx_skip_low[g] >= 0 && dut_next[g] >= tx_skip_low[g] &&
          tx_skip_high[g] >= 0 && index <= tx_skip_high[g]) begin
        tx_lost[g] += index - dut_next[g];
      end else begin
        fail($sformatf("group %0d: DUT delivered index %0d, expected %0d (may skip %0d to %0d)", g, index,
                       dut_next[g], tx_skip_low[g], tx_skip_high[g]));
      end
    end
    if (index >= noc_tx_count[g])
      fail($sformatf("group %0d: DUT delivered index %0d that the NoC never sent", g, index));
    if (tx_skip_low[g] >= 0 && core_rst_n &&
        (index != dut_next[g] || (tx_skip_high[g] >= 0 && index >= tx_skip_high[g]))) begin
      tx_skip_low[g]  = -1;
      tx_skip_high[g] = -1;
    end
    p_seq_index[g][seq] = index;
    dut_next[g]      = index + 1;
    p_expected[g]    = following(p_expected[g]);
    p_nak_pending[g] = 0;
    p_loss_seen[g]   = 0;
    p_delivered[g]++;
    if (replay_deadline[g] != 0) begin
      if ($realtime - (replay_deadline[g] - NAK_REPLAY_LIMIT) > nak_replay_worst)
        nak_replay_worst = $realtime - (replay_deadline[g] - NAK_REPLAY_LIMIT);
      replay_deadline[g] = 0;
    end
    if (in_window)
      window_tx_flits[g]++;
  endfunction

  // ---------------------------------------------------------------------------
  // Deadlines checked once per flit slot
  // ---------------------------------------------------------------------------

  function automatic void partner_deadlines(input int g);
    if (nak_deadline[g] != 0 && $realtime > nak_deadline[g])
      fail($sformatf("group %0d: no nak from the DUT after a bad flit", g));
    // Only a group with data outstanding owes a replay.
    if (replay_deadline[g] != 0 && $realtime > replay_deadline[g]) begin
      if (replay_clean[g] && !rx_disturb[g] && dut_next[g] < noc_tx_count[g])
        fail($sformatf("group %0d: no replay of seq %0d within %0.0f ns of the nak", g, p_expected[g],
                       NAK_REPLAY_LIMIT));
      replay_deadline[g] = 0;
    end
  endfunction
