// ============================================================================
// cfec_retry.sv : go-back-N retry of one group
// ============================================================================

module cfec_retry
  import cfec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rxf_valid,
  input  logic [239:0] rxf_flit,
  input  logic [3:0]   rxf_status,
  input  logic         lane_locked,
  input  logic         lane_slip,
  input  logic         txf_take,
  input  logic         txf_take_epoch,

  output logic         txf_valid,
  output logic [239:0] txf_flit,
  output logic         txf_flush,
  output logic         txf_epoch,
  output logic [1:0]   cfg_grade_threshold,

  input  logic         write_pending,
  output logic         write_enable,
  output logic [5:0]   fill_ptr,
  output logic         read_enable,
  output logic [5:0]   read_address,
  output logic         read_capture,
  input  logic [223:0] read_payload,

  output logic         rx_write_enable,
  output logic [223:0] rx_write_payload,
  input  logic         rx_room,

  input  logic [1:0]   grade_threshold,
  input  logic [11:0]  replay_timeout,
  input  logic         replay_force,
  output logic [25:0]  status,
  output logic         locked,

  output logic         evt_corrected,
  output logic         evt_uncorrectable,
  output logic         evt_crc_error,
  output logic         evt_replay,
  output logic         evt_restart,
  output logic [5:0]   evt_dropped,
  output logic         evt_rx_flit
);

  // The hold-off covers one link round trip after a core reset, so that no
  // flit or acknowledgement from before the reset is taken as new.
  localparam int HOLDOFF_CYCLES = 256;

  // A replay flips the one-bit epoch. The lane adopts it two edges after the
  // top, so the next replay must wait three cycles or an old take aliases.
  localparam logic [1:0] REPLAY_SPACING = 2'd3;

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic         in_valid;
  logic         in_good;
  logic [239:0] in_head;
  logic [3:0]   in_status;
  logic         in_locked;
  logic         in_locked_before;
  logic         in_slip;
  logic         in_take;
  logic         in_take_epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid         <= 1'b0;
      in_good          <= 1'b0;
      in_take          <= 1'b0;
      in_slip          <= 1'b0;
      in_locked        <= 1'b0;
      in_locked_before <= 1'b0;
    end else begin
      in_valid         <= rxf_valid;
      in_good          <= rxf_valid && rxf_status[2:0] == 3'b000;
      in_take          <= txf_take;
      in_slip          <= lane_slip;
      in_locked        <= lane_locked;
      in_locked_before <= in_locked;
    end
  end

  // The flit is held until the next one, because the receive buffer writes
  // its payload in the cycle after the decision. The lane delivers at most
  // one flit in four core cycles.
  logic head_clock;

  cfec_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (rxf_valid),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    in_head <= rxf_flit;
  end

  // Both copies sit beside the lane, because the register file is up to
  // half the block away.
  always_ff @(posedge clk) begin
    in_status           <= rxf_status;
    in_take_epoch       <= txf_take_epoch;
    cfg_grade_threshold <= grade_threshold;
  end

  assign locked = in_locked;

  logic [1:0] in_type;
  logic       in_nak;
  logic       in_restart;
  logic       in_restart_ack;
  logic [5:0] in_ack;
  logic       in_data;
  logic       in_idle;

  assign in_type        = in_head[TYPE_MSB:TYPE_LSB];
  assign in_nak         = in_head[NAK_BIT];
  assign in_restart     = in_head[RESTART_BIT];
  assign in_restart_ack = in_head[SEQ_LSB];
  assign in_ack         = in_head[ACK_MSB:ACK_LSB];
  assign in_data        = in_type == TYPE_DATA;
  assign in_idle        = in_type == TYPE_IDLE;

  // ==========================================================================
  // State
  // ==========================================================================

  // max_sent is kept as its distance from ack_ptr (max_count), and send_ptr
  // and fill_ptr also have their distances in registers of their own, so
  // that the decision compares flops and subtracts nothing.
  logic [5:0]  ack_ptr;
  logic [5:0]  send_ptr;
  logic [5:0]  sent_count;
  logic [5:0]  taken_count;
  logic [5:0]  max_count;
  logic [5:0]  fill_count;
  logic [5:0]  last_nak;
  logic        last_nak_valid;
  logic        epoch;
  logic [1:0]  credits;
  logic [1:0]  replay_wait;
  logic [11:0] timer;
  logic [5:0]  expected;
  logic        nak_pending;
  logic        restart_pending;
  logic        ack_owed;
  logic [8:0]  holdoff;
  logic        holding;

  // ==========================================================================
  // Header compares
  // ==========================================================================

  // The header is compared with ack_ptr, last_nak and expected while it
  // crosses from the lane, one cycle before the decision. Only a received
  // flit changes these three, and no two flits arrive in consecutive
  // cycles, so they hold the same values in the decision cycle.
  logic [5:0] lane_ack;
  logic [5:0] in_ack_next;
  logic [5:0] in_ack_after;
  logic [5:0] in_offset;
  logic       in_same_nak;
  logic       in_seq_match;

  assign lane_ack = rxf_flit[ACK_MSB:ACK_LSB];

  always_ff @(posedge head_clock) begin
    in_ack_next  <= lane_ack + 6'd1;
    in_ack_after <= lane_ack + 6'd2;
    in_offset    <= lane_ack + 6'd1 - ack_ptr;
    in_same_nak  <= lane_ack == last_nak;
    in_seq_match <= rxf_flit[SEQ_MSB:SEQ_LSB] == expected;
  end

  // ==========================================================================
  // Restart exchange
  // ==========================================================================

  // A restart flit that meets a replay still in its spacing is ignored whole.
  // The partner repeats restart in every flit until it is acknowledged.
  logic restart_seen;
  logic restart_ignored;
  logic restart_clear;
  logic ack_owed_next;
  logic restart_pending_next;
  logic running_after;

  // A good data flit with restart set is never sent, so it is dropped whole
  logic heard;
  assign heard = in_good && !holding && !(in_data && in_restart);

  assign restart_seen    = heard && in_restart && !ack_owed;
  assign restart_ignored = restart_seen && replay_wait != 2'd0;
  assign restart_clear   = restart_seen && !restart_ignored && !restart_pending;

  always_comb begin
    ack_owed_next        = ack_owed;
    restart_pending_next = restart_pending;
    if (heard && !restart_ignored) begin
      if (in_restart && !ack_owed)
        ack_owed_next = 1'b1;
      else if (!in_restart && ack_owed)
        ack_owed_next = 1'b0;
      if (in_idle && in_restart_ack && restart_pending)
        restart_pending_next = 1'b0;
    end
  end

  assign running_after = !restart_pending_next && !ack_owed_next && !restart_ignored;

  // ==========================================================================
  // Acknowledgement
  // ==========================================================================

  // in_offset is d(ack_ptr - 1, ack), and max_count is d(ack_ptr - 1,
  // max_sent - 1).
  logic ack_accept;
  logic ack_advance;
  logic send_behind;

  assign ack_accept  = heard && running_after && in_offset <= max_count;
  assign ack_advance = ack_accept && in_offset != 6'd0;
  assign send_behind = sent_count < in_offset;

  // ==========================================================================
  // Replay decision
  // ==========================================================================

  logic [11:0] timer_limit;
  logic        timer_running;
  logic        timer_expired;
  logic        nak_replay;
  logic        timer_replay;
  logic        replay;
  logic        flush;

  // The register value is copied next to the timer, and the expiry is a flop,
  // so that neither the long wire from the register block nor the compare
  // sits in the replay decision.
  logic [11:0] timeout_copy;
  logic        timer_due;
  logic        timer_restart;
  logic        timer_active;
  logic        timer_off;
  logic        force_pending;

  always_ff @(posedge clk) begin
    timeout_copy <= replay_timeout;
  end

  assign timer_off     = timeout_copy == 12'd0;
  assign timer_limit   = timer_off ? 12'd1 : timeout_copy;
  assign timer_running = sent_count != 6'd0 && !restart_pending && !ack_owed && !holding;
  assign timer_expired = timer_running && timer_active && timer_due;

  // A nak finds something to replay when the lane has taken the flit at
  // ack + 1 since send_ptr last jumped, which also means that the ack did not
  // move send_ptr. A flit that has been read but not yet taken can still be
  // discarded by a flush, and the partner cannot have seen it.
  assign nak_replay = ack_accept && in_nak && taken_count > in_offset
                      && !(last_nak_valid && !ack_advance && in_same_nak)
                      && replay_wait == 2'd0;
  assign timer_replay = timer_expired && !nak_replay && !ack_advance && !timer_restart
                        && running_after && replay_wait == 2'd0;
  assign replay       = nak_replay || timer_replay;
  assign flush        = replay || restart_clear;

  // ==========================================================================
  // Token issue and SRAM port
  // ==========================================================================

  // A replay starts at the new ack_ptr: ack + 1 for a nak, ack_ptr for the
  // timer. An ack that passes send_ptr moves it to ack + 1 as well.
  logic       jump;
  logic       rewind;
  logic       credit_return;
  logic       credit_ready;
  logic       token;
  logic       running_now;
  logic [5:0] issue_ptr;
  logic       issue_free;
  logic       data_token;

  assign jump   = nak_replay || (ack_advance && send_behind);
  assign rewind = jump || timer_replay;

  always_comb begin
    if (jump) begin
      issue_ptr  = in_ack_next;
      issue_free = in_offset != fill_count;
    end else if (timer_replay) begin
      issue_ptr  = ack_ptr;
      issue_free = fill_count != 6'd0;
    end else begin
      issue_ptr  = send_ptr;
      issue_free = sent_count != fill_count;
    end
  end

  assign credit_return = in_take && in_take_epoch == epoch;
  assign credit_ready  = flush || credits != 2'd0 || credit_return;
  assign running_now   = running_after && !restart_clear;
  assign token         = credit_ready && !holding;
  assign data_token    = token && running_now && issue_free;

  // The decision is registered before it reaches the SRAM, one cycle that
  // keeps the replay logic and the port mux out of one stage.
  logic       request_valid;
  logic       request_idle;
  logic [5:0] request_seq;
  logic       request_epoch;

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= token;
  end

  always_ff @(posedge clk) begin
    request_idle  <= !data_token;
    request_seq   <= issue_ptr;
    request_epoch <= flush ? !epoch : epoch;
  end

  assign read_enable  = request_valid && !request_idle;
  assign read_address = request_seq;

  // A flit from the NoC is stored when fewer than 63 are outstanding and the
  // port is free, since a read always wins it.
  assign write_enable = write_pending && !read_enable && !restart_clear && fill_count != 6'd63;

  // ==========================================================================
  // Sender registers
  // ==========================================================================

  // Every next value is one of a few candidates formed from flops, and the
  // late decision only selects. max_sent moves to the issued flit's
  // successor when that lies beyond it, counted from ack_ptr.
  logic       max_advance;
  logic [5:0] issue_after;
  logic [5:0] send_next;
  logic [5:0] sent_next;
  logic [5:0] ack_ptr_plus;
  logic [5:0] send_ptr_plus;
  logic [5:0] sent_plus;
  logic [5:0] sent_less;
  logic [5:0] sent_less_plus;
  logic [5:0] max_less;
  logic [5:0] fill_less;

  assign ack_ptr_plus   = ack_ptr + 6'd1;
  assign send_ptr_plus  = send_ptr + 6'd1;
  assign sent_plus      = sent_count + 6'd1;
  assign sent_less      = sent_count - in_offset;
  assign sent_less_plus = sent_count - in_offset + 6'd1;
  assign max_less       = max_count - in_offset;
  assign fill_less      = fill_count - in_offset;

  always_comb begin
    if (jump) begin
      issue_after = in_ack_after;
      max_advance = in_offset >= max_count && in_offset != 6'd63;
    end else if (timer_replay) begin
      issue_after = ack_ptr_plus;
      max_advance = max_count == 6'd0;
    end else begin
      issue_after = send_ptr_plus;
      max_advance = sent_count >= max_count && sent_count != 6'd63;
    end
  end

  assign send_next = data_token ? issue_after : issue_ptr;

  always_comb begin
    if (rewind)
      sent_next = {5'd0, data_token};
    else if (ack_advance)
      sent_next = data_token ? sent_less_plus : sent_less;
    else
      sent_next = data_token ? sent_plus : sent_count;
  end

  // ==========================================================================
  // Flits taken by the lane
  // ==========================================================================

  // The flits from ack_ptr to send_ptr were read in order since send_ptr last
  // jumped (the run). taken_count counts those of them, from ack_ptr, that
  // the lane has taken, by takes that reached the input register before the
  // decision. The tokens in flight, issued in the current epoch and not yet
  // taken, are kept oldest first, each marked when it is a data flit of the
  // run. The run's flits in flight are its newest, so an ack that passes the
  // taken ones removes the oldest marks, and taken_count plus the marks always
  // equals sent_count.
  logic [1:0] flight_valid;
  logic [1:0] flight_run;
  logic [1:0] flight_valid_next;
  logic [1:0] flight_run_next;
  logic       taken_run;
  logic [5:0] taken_plus;
  logic [5:0] taken_next;

  assign taken_run  = credit_return && flight_run[0];
  assign taken_plus = taken_count + {5'd0, taken_run};

  always_comb begin
    if (rewind)
      taken_next = 6'd0;
    else if (ack_advance)
      taken_next = taken_plus > in_offset ? taken_plus - in_offset : 6'd0;
    else
      taken_next = taken_plus;
  end

  always_comb begin
    flight_valid_next = flight_valid;
    flight_run_next   = flight_run;
    if (credit_return) begin
      flight_valid_next = {1'b0, flight_valid_next[1]};
      flight_run_next   = {1'b0, flight_run_next[1]};
    end
    if (flush) begin
      flight_valid_next = 2'b00;
      flight_run_next   = 2'b00;
    end else if (rewind)
      flight_run_next = 2'b00;
    else if (ack_advance) begin
      if (sent_less == 6'd0)
        flight_run_next = 2'b00;
      else if (sent_less == 6'd1 && flight_run_next == 2'b11)
        flight_run_next = 2'b10;
    end
    if (token) begin
      if (flight_valid_next[0]) begin
        flight_valid_next[1] = 1'b1;
        flight_run_next[1]   = data_token;
      end else begin
        flight_valid_next[0] = 1'b1;
        flight_run_next[0]   = data_token;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= 2'b00;
      flight_run   <= 2'b00;
    end else begin
      flight_valid <= flight_valid_next;
      flight_run   <= flight_run_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart_clear) begin
      ack_ptr        <= 6'd0;
      send_ptr       <= 6'd0;
      fill_ptr       <= 6'd0;
      sent_count     <= 6'd0;
      taken_count    <= 6'd0;
      max_count      <= 6'd0;
      fill_count     <= 6'd0;
      last_nak_valid <= 1'b0;
    end else begin
      if (ack_advance)
        ack_ptr <= in_ack_next;
      send_ptr    <= send_next;
      sent_count  <= sent_next;
      taken_count <= taken_next;
      if (data_token && max_advance)
        max_count <= sent_next;
      else if (ack_advance)
        max_count <= max_less;
      if (write_enable)
        fill_ptr <= fill_ptr + 6'd1;
      if (ack_advance)
        fill_count <= write_enable ? fill_less + 6'd1 : fill_less;
      else if (write_enable)
        fill_count <= fill_count + 6'd1;
      if (nak_replay)
        last_nak_valid <= 1'b1;
      else if (ack_advance || timer_replay)
        last_nak_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (nak_replay)
      last_nak <= in_ack;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch         <= 1'b0;
      credits       <= 2'd2;
      replay_wait   <= 2'd0;
      timer         <= 12'd0;
      timer_due     <= 1'b0;
      timer_restart <= 1'b0;
      timer_active  <= 1'b0;
    end else begin
      if (flush)
        epoch <= !epoch;

      if (flush)
        credits <= token ? 2'd1 : 2'd2;
      else
        credits <= credits + {1'b0, credit_return} - {1'b0, token};

      if (flush)
        replay_wait <= REPLAY_SPACING;
      else if (replay_wait != 2'd0)
        replay_wait <= replay_wait - 2'd1;

      // The restart and the running condition act one cycle late, which
      // keeps the ack decision and the pointer compare out of the timer's own
      // stage. A stale expiry is masked by both meanwhile.
      timer_restart <= ack_advance || flush;
      timer_active  <= timer_running;
      if (!timer_active || timer_restart) begin
        timer     <= 12'd0;
        timer_due <= 1'b0;
      end else begin
        if (timer < timer_limit)
          timer <= timer + 12'd1;
        timer_due <= ({1'b0, timer} + 13'd1 >= {1'b0, timer_limit} && !timer_off) || force_pending;
      end
    end
  end

  // ==========================================================================
  // Forced replay
  // ==========================================================================

  // A forced replay goes through the expiry, so it waits and is masked as an
  // expiry is. The request ends with the first replay, whatever starts it:
  // replay_wait is 3 only in the cycle after a flush. It is dropped once the
  // spacing is over if the group had nothing to replay or was not running.
  always_ff @(posedge clk) begin
    if (!rst_n)
      force_pending <= 1'b0;
    else
      force_pending <= replay_force
                       || (force_pending && replay_wait != REPLAY_SPACING
                           && (timer_active || replay_wait != 2'd0));
  end

  // ==========================================================================
  // Receiver registers
  // ==========================================================================

  logic data_expected;
  logic lock_lost;
  logic known_loss;

  assign data_expected   = heard && running_after && in_data && in_seq_match;
  assign rx_write_enable = data_expected && rx_room;
  assign rx_write_payload = in_head[PAYLOAD_BITS-1:0];

  assign lock_lost  = (in_locked_before && !in_locked) || in_slip;
  assign known_loss = !restart_pending && !holding
                      && ((in_valid && !in_good) || (data_expected && !rx_room) || lock_lost);

  always_ff @(posedge clk) begin
    if (!rst_n || restart_clear) begin
      expected    <= 6'd0;
      nak_pending <= 1'b0;
    end else begin
      if (rx_write_enable)
        expected <= expected + 6'd1;
      if (known_loss)
        nak_pending <= 1'b1;
      else if (rx_write_enable)
        nak_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_pending <= 1'b1;
      ack_owed        <= 1'b0;
      holdoff         <= 9'(HOLDOFF_CYCLES);
      holding         <= 1'b1;
    end else begin
      restart_pending <= restart_pending_next;
      ack_owed        <= ack_owed_next;
      if (holding)
        holdoff <= holdoff - 9'd1;
      if (holdoff == 9'd1)
        holding <= 1'b0;
    end
  end

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  logic       tag_valid;
  logic       tag_idle;
  logic [5:0] tag_seq;
  logic       tag_epoch;
  logic       out_valid;
  logic       out_idle;
  logic [5:0] out_seq;
  logic       out_epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      tag_valid <= request_valid;
      out_valid <= tag_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag_idle  <= request_idle;
    tag_seq   <= request_seq;
    tag_epoch <= request_epoch;
    out_idle  <= tag_idle;
    out_seq   <= tag_seq;
    out_epoch <= tag_epoch;
  end

  assign read_capture = tag_valid && !tag_idle;

  // ==========================================================================
  // Push register
  // ==========================================================================

  // A flush goes out at once and drops the tokens still in flight, whose
  // epoch is then stale.
  logic         push_valid;
  logic [239:0] push_head;

  assign push_valid = !flush && out_valid && out_epoch == epoch;
  assign push_head  = {out_idle ? TYPE_IDLE : TYPE_DATA,
                       nak_pending,
                       restart_pending,
                       out_idle ? {5'd0, ack_owed} : out_seq,
                       expected - 6'd1,
                       out_idle ? {PAYLOAD_BITS{1'b0}} : read_payload};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      txf_valid <= 1'b0;
      txf_flush <= 1'b0;
    end else begin
      txf_valid <= push_valid;
      txf_flush <= flush;
    end
  end

  // The epoch register changes with the flush, so it drives txf_epoch as is
  assign txf_epoch = epoch;

  always_ff @(posedge clk) begin
    txf_flit <= push_head;
  end

  // ==========================================================================
  // Status and events
  // ==========================================================================

  assign status = {restart_pending, nak_pending, expected, fill_ptr, send_ptr, ack_ptr};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_corrected     <= 1'b0;
      evt_uncorrectable <= 1'b0;
      evt_crc_error     <= 1'b0;
      evt_replay        <= 1'b0;
      evt_restart       <= 1'b0;
      evt_dropped       <= 6'd0;
      evt_rx_flit       <= 1'b0;
    end else begin
      evt_corrected     <= in_valid && in_status[STATUS_CORRECTED];
      evt_uncorrectable <= in_valid && in_status[STATUS_UNCORRECT];
      evt_crc_error     <= in_valid && !in_status[STATUS_UNCORRECT]
                           && (in_status[STATUS_CRC] || in_status[STATUS_HEADER]);
      evt_replay        <= replay;
      evt_restart       <= restart_clear;
      evt_dropped       <= restart_clear ? fill_count : 6'd0;
      evt_rx_flit       <= rx_write_enable;
    end
  end

endmodule
