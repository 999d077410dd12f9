// ============================================================================
// cfec_retry.sv : go-back-N retry of one group
// ============================================================================

module cfec_retry
  import cfec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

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

  input  logic [11:0]  replay_timeout,
  output logic [31:0]  status,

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
      in_take          <= 1'b0;
      in_slip          <= 1'b0;
      in_locked        <= 1'b0;
      in_locked_before <= 1'b0;
    end else begin
      in_valid         <= rxf_valid;
      in_take          <= txf_take;
      in_slip          <= lane_slip;
      in_locked        <= lane_locked;
      in_locked_before <= in_locked;
    end
  end

  always_ff @(posedge clk) begin
    in_head       <= rxf_flit;
    in_status     <= rxf_status;
    in_take_epoch <= txf_take_epoch;
  end

  logic [1:0] in_type;
  logic       in_nak;
  logic       in_restart;
  logic [5:0] in_seq;
  logic [5:0] in_ack;
  logic       in_good;
  logic       in_data;
  logic       in_idle;

  assign in_type    = in_head[TYPE_MSB:TYPE_LSB];
  assign in_nak     = in_head[NAK_BIT];
  assign in_restart = in_head[RESTART_BIT];
  assign in_seq     = in_head[SEQ_MSB:SEQ_LSB];
  assign in_ack     = in_head[ACK_MSB:ACK_LSB];
  assign in_good    = in_valid && in_status[2:0] == 3'b000;
  assign in_data    = in_type == TYPE_DATA;
  assign in_idle    = in_type == TYPE_IDLE;

  // ==========================================================================
  // State
  // ==========================================================================

  logic [5:0]  ack_ptr;
  logic [5:0]  send_ptr;
  logic [5:0]  max_sent;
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
  assign holding = holdoff != 9'd0;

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

  assign restart_seen    = in_good && !holding && in_restart && !ack_owed;
  assign restart_ignored = restart_seen && replay_wait != 2'd0;
  assign restart_clear   = restart_seen && !restart_ignored && !restart_pending;

  always_comb begin
    ack_owed_next        = ack_owed;
    restart_pending_next = restart_pending;
    if (in_good && !holding && !restart_ignored) begin
      if (in_restart && !ack_owed)
        ack_owed_next = 1'b1;
      else if (!in_restart && ack_owed)
        ack_owed_next = 1'b0;
      if (in_idle && in_seq[0] && restart_pending)
        restart_pending_next = 1'b0;
    end
  end

  assign running_after = !restart_pending_next && !ack_owed_next && !restart_ignored;

  // ==========================================================================
  // Acknowledgement
  // ==========================================================================

  logic [5:0] ack_base;
  logic [5:0] ack_next_ptr;
  logic       ack_in_range;
  logic       ack_accept;
  logic       ack_advance;
  logic       send_behind;

  assign ack_base     = ack_ptr - 6'd1;
  assign ack_next_ptr = in_ack + 6'd1;
  assign ack_in_range = (in_ack - ack_base) <= (max_sent - 6'd1 - ack_base);
  assign ack_accept   = in_good && !holding && running_after && ack_in_range;
  assign ack_advance  = ack_accept && ack_next_ptr != ack_ptr;
  assign send_behind  = (send_ptr - ack_ptr) < (ack_next_ptr - ack_ptr);

  logic [5:0] send_after_ack;
  assign send_after_ack = (ack_advance && send_behind) ? ack_next_ptr : send_ptr;

  // ==========================================================================
  // Replay decision
  // ==========================================================================

  logic [11:0] timer_limit;
  logic        timer_running;
  logic        timer_expired;
  logic        nak_replay;
  logic        timer_replay;
  logic        replay;
  logic [5:0]  replay_start;
  logic        flush;

  // The register value is copied next to the timer, and the expiry is a flop,
  // so that neither the long wire from the register block nor the compare
  // sits in the replay decision.
  logic [11:0] timeout_copy;
  logic        timer_due;
  logic        timer_restart;

  always_ff @(posedge clk) begin
    timeout_copy <= replay_timeout;
  end

  assign timer_limit   = (timeout_copy == 12'd0) ? 12'd1 : timeout_copy;
  assign timer_running = ack_ptr != send_ptr && !restart_pending && !ack_owed && !holding;
  assign timer_expired = timer_running && timer_due;

  assign nak_replay = ack_accept && in_nak && ack_next_ptr != send_after_ack
                      && !(last_nak_valid && !ack_advance && last_nak == in_ack)
                      && replay_wait == 2'd0;
  assign timer_replay = timer_expired && !nak_replay && !ack_advance && !timer_restart
                        && running_after && replay_wait == 2'd0;
  assign replay       = nak_replay || timer_replay;
  assign replay_start = nak_replay ? ack_next_ptr : ack_ptr;
  assign flush        = replay || restart_clear;

  // ==========================================================================
  // Token issue and SRAM port
  // ==========================================================================

  logic       credit_return;
  logic       credit_ready;
  logic       token;
  logic       running_now;
  logic [5:0] issue_ptr;
  logic       data_token;
  logic [5:0] outstanding;

  assign credit_return = in_take && in_take_epoch == epoch;
  assign credit_ready  = flush || credits != 2'd0 || credit_return;
  assign running_now   = running_after && !restart_clear;
  assign token         = credit_ready && !holding;
  assign issue_ptr     = replay ? replay_start : send_after_ack;
  assign data_token    = token && running_now && issue_ptr != fill_ptr;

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
  assign outstanding  = fill_ptr - ack_ptr;
  assign write_enable = write_pending && !read_enable && !restart_clear && outstanding != 6'd63;

  // ==========================================================================
  // Sender registers
  // ==========================================================================

  logic [5:0] send_next;
  logic [5:0] max_candidate;

  assign send_next     = data_token ? issue_ptr + 6'd1 : issue_ptr;
  assign max_candidate = (data_token && (send_next - ack_ptr) > (max_sent - ack_ptr)) ? send_next : max_sent;

  always_ff @(posedge clk) begin
    if (!rst_n || restart_clear) begin
      ack_ptr        <= 6'd0;
      send_ptr       <= 6'd0;
      fill_ptr       <= 6'd0;
      max_sent       <= 6'd0;
      last_nak_valid <= 1'b0;
    end else begin
      if (ack_advance)
        ack_ptr <= ack_next_ptr;
      send_ptr <= send_next;
      max_sent <= max_candidate;
      if (write_enable)
        fill_ptr <= fill_ptr + 6'd1;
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

      // The restart acts one cycle late, which keeps the ack decision out of
      // the timer's own stage, and the stale expiry is masked meanwhile.
      timer_restart <= ack_advance || flush;
      if (!timer_running || timer_restart) begin
        timer     <= 12'd0;
        timer_due <= 1'b0;
      end else begin
        if (timer < timer_limit)
          timer <= timer + 12'd1;
        timer_due <= {1'b0, timer} + 13'd1 >= {1'b0, timer_limit};
      end
    end
  end

  // ==========================================================================
  // Receiver registers
  // ==========================================================================

  logic data_expected;
  logic lock_lost;
  logic known_loss;

  assign data_expected   = in_good && !holding && running_after && in_data && in_seq == expected;
  assign rx_write_enable = data_expected && rx_room;
  assign rx_write_payload = in_head[PAYLOAD_BITS-1:0];

  assign lock_lost  = (in_locked_before && !in_locked) || in_slip;
  assign known_loss = !restart_pending && !holding
                      && ((in_valid && !in_good) || (data_expected && !rx_room) || lock_lost);

  always_ff @(posedge clk) begin
    if (!rst_n || restart_clear) begin
      expected    <= 6'd0;
      nak_pending <= 1'b0;
    end else if (rx_write_enable) begin
      expected    <= expected + 6'd1;
      nak_pending <= 1'b0;
    end else if (known_loss) begin
      nak_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_pending <= 1'b1;
      ack_owed        <= 1'b0;
      holdoff         <= 9'(HOLDOFF_CYCLES);
    end else begin
      restart_pending <= restart_pending_next;
      ack_owed        <= ack_owed_next;
      if (holding)
        holdoff <= holdoff - 9'd1;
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
      txf_epoch <= 1'b0;
    end else begin
      txf_valid <= push_valid;
      txf_flush <= flush;
      txf_epoch <= flush ? !epoch : epoch;
    end
  end

  always_ff @(posedge clk) begin
    txf_flit <= push_head;
  end

  // ==========================================================================
  // Status and events
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status            <= 32'd0;
      evt_corrected     <= 1'b0;
      evt_uncorrectable <= 1'b0;
      evt_crc_error     <= 1'b0;
      evt_replay        <= 1'b0;
      evt_restart       <= 1'b0;
      evt_dropped       <= 6'd0;
      evt_rx_flit       <= 1'b0;
    end else begin
      status            <= {restart_pending, nak_pending, expected,
                            2'b00, fill_ptr, 2'b00, send_ptr, 2'b00, ack_ptr};
      evt_corrected     <= in_valid && in_status[STATUS_CORRECTED];
      evt_uncorrectable <= in_valid && in_status[STATUS_UNCORRECT];
      evt_crc_error     <= in_valid && !in_status[STATUS_UNCORRECT]
                           && (in_status[STATUS_CRC] || in_status[STATUS_HEADER]);
      evt_replay        <= replay;
      evt_restart       <= restart_clear;
      evt_dropped       <= restart_clear ? outstanding : 6'd0;
      evt_rx_flit       <= rx_write_enable;
    end
  end

endmodule
