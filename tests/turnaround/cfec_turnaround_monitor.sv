// ============================================================================
// cfec_turnaround_monitor.sv : nak to replayed flit, measured in one lane
// ============================================================================

module cfec_turnaround_monitor
  import cfec_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rxf_valid,
  input  logic [HEAD_BITS-1:0] rxf_flit,
  input  logic [3:0]           rxf_status,
  input  logic [HEAD_BITS-1:0] push_head,
  input  logic                 push_flush,
  input  logic                 load_a,
  input  logic                 load_b,
  input  logic                 shift
);

  // ==========================================================================
  // Edge count
  // ==========================================================================

  // Values sampled at edge n were registered at edge n - 1, while a slot
  // load sampled at edge n happens at edge n. Every time below is an edge.
  longint edge_count = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // ==========================================================================
  // Received naks
  // ==========================================================================

  logic       received_good;
  logic       received_nak;
  logic [5:0] received_ack;

  assign received_good = rxf_valid && rxf_status[2:0] == 3'b000 && !rxf_flit[RESTART_BIT] &&
                         (rxf_flit[TYPE_MSB:TYPE_LSB] == TYPE_IDLE || rxf_flit[TYPE_MSB:TYPE_LSB] == TYPE_DATA);
  assign received_nak  = received_good && rxf_flit[NAK_BIT];
  assign received_ack  = rxf_flit[ACK_MSB:ACK_LSB];

  // ==========================================================================
  // Pushes entering a slot
  // ==========================================================================

  logic       slot_entry;
  logic       entry_data;
  logic [5:0] entry_seq;
  logic       entry_running;

  assign slot_entry    = (load_a && !shift) || load_b;
  assign entry_data    = push_head[TYPE_MSB:TYPE_LSB] == TYPE_DATA;
  assign entry_seq     = push_head[SEQ_MSB:SEQ_LSB];

  // A pushed flit carries restart while this die waits for the restart
  // acknowledgement, and an idle flit carries the acknowledgement while the
  // partner restarts. Naks are ignored in both states, so none is recorded.
  assign entry_running = !push_head[RESTART_BIT] &&
                         !(push_head[TYPE_MSB:TYPE_LSB] == TYPE_IDLE && push_head[SEQ_LSB]);

  // ==========================================================================
  // Pairing
  // ==========================================================================

  // Naks are kept by their ack until a flush closes the window, and the
  // first data flit of the new epoch names the replay start. The replay is
  // charged from the earliest nak that arrived after the start flit had
  // entered the lane, since every such nak had a flit to replay, so a design
  // that acts only on a repeated nak is charged from the first. A nak that
  // came before the start flit was sent may have found nothing to replay,
  // and is charged only when it is the last nak before the flush.
  longint entry_edge    [64];
  longint sent_nak      [64];
  longint last_nak      [64];
  longint window_sent   [64];
  longint window_last   [64];
  bit     running       = 0;
  bit     replay_open   = 0;
  bit     start_known   = 0;
  logic   [5:0] last_start;
  longint flush_edge;
  longint pin_edge;

  int     naks_seen      = 0;
  int     replays        = 0;
  int     measured       = 0;
  int     repeated_start = 0;
  int     unpaired       = 0;
  longint worst_slot     = -1;
  longint worst_pin      = -1;
  longint worst_nak_edge = -1;

  bit     trace;

  function automatic void clear_all();
    for (int i = 0; i < 64; i++) begin
      entry_edge[i]  = -1;
      sent_nak[i]    = -1;
      last_nak[i]    = -1;
      window_sent[i] = -1;
      window_last[i] = -1;
    end
  endfunction

  initial begin
    trace = $test$plusargs("turnaround_trace");
    clear_all();
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      running     = 0;
      replay_open = 0;
      start_known = 0;
      clear_all();
    end else begin

      // Nak of the flit registered at the previous edge
      if (received_nak && running) begin
        naks_seen++;
        if (trace)
          $display("%m: nak with ack %0d at edge %0d", received_ack, edge_count - 1);
        last_nak[received_ack] = edge_count - 1;
        if (entry_edge[received_ack + 6'd1] >= 0 && sent_nak[received_ack] < 0)
          sent_nak[received_ack] = edge_count - 1;
      end

      // An ack that moves on makes the sender forget the last nak
      if (received_good && running && start_known && received_ack != last_start - 6'd1)
        start_known = 0;

      // Flush at the pin register, acting at this edge
      if (push_flush) begin
        for (int i = 0; i < 64; i++) begin
          window_sent[i] = sent_nak[i];
          window_last[i] = last_nak[i];
          sent_nak[i]    = -1;
          last_nak[i]    = -1;
        end
        replay_open = 1;
        flush_edge  = edge_count;
      end

      // The pin register took the push one edge before its slot load
      if (slot_entry) begin
        if (trace)
          $display("%m: %s %0d enters a slot at edge %0d", entry_data ? "data" : "idle",
                   entry_data ? entry_seq : 6'd0, edge_count);
        running = entry_running;
        if (entry_data && replay_open) begin
          replay_open = 0;
          pin_edge    = edge_count - 1;
          score(entry_seq);
        end

        // Half a lap ahead lies a flit of the previous lap, which is forgotten
        if (entry_data) begin
          if (entry_edge[entry_seq] < 0)
            entry_edge[entry_seq] = edge_count;
          entry_edge[entry_seq + 6'd32] = -1;
          sent_nak[entry_seq + 6'd31]   = -1;
        end
      end
    end
  end

  // ==========================================================================
  // Score of one replay
  // ==========================================================================

  function automatic void score(input logic [5:0] start);
    logic [5:0] ack;
    longint     nak;
    ack = start - 6'd1;
    nak = window_sent[ack] >= 0 ? window_sent[ack] : window_last[ack];
    replays++;

    // After a replay from the same start, with no ack moving on since, the
    // repeated naks are ignored by rule, so that replay came from the timer.
    if (start_known && start == last_start) begin
      repeated_start++;
    end else if (nak < 0) begin
      unpaired++;
    end else begin
      measured++;
      if (edge_count - nak > worst_slot) begin
        worst_slot     = edge_count - nak;
        worst_nak_edge = nak;
      end
      if (pin_edge - nak > worst_pin)
        worst_pin = pin_edge - nak;
    end
    if (trace)
      $display("%m: replay from %0d, flush at edge %0d, slot at edge %0d, nak at edge %0d",
               start, flush_edge, edge_count, nak);
    start_known = 1;
    last_start  = start;
  endfunction

  // ==========================================================================
  // Report
  // ==========================================================================

  final begin
    $display("TURNAROUND %m naks %0d replays %0d measured %0d repeated %0d unpaired %0d slot %0d pin %0d at %0d",
             naks_seen, replays, measured, repeated_start, unpaired, worst_slot, worst_pin, worst_nak_edge);
  end

endmodule
