// ============================================================================
// cfec_tx_stage.sv : two-flit TX staging queue with flush epochs
// ============================================================================

module cfec_tx_stage
  import cfec_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 txf_valid,
  input  logic [HEAD_BITS-1:0] txf_flit,
  input  logic                 txf_flush,
  input  logic                 txf_epoch,
  output logic                 txf_take,
  output logic                 txf_take_epoch,
  output logic                 out_valid,
  output logic [HEAD_BITS-1:0] out_head,
  input  logic                 out_ready,
  input  logic                 scan_en
);

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  logic                 push_valid;
  logic [HEAD_BITS-1:0] push_head;
  logic                 push_flush;
  logic                 push_epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
      push_flush <= 1'b0;
    end else begin
      push_valid <= txf_valid;
      push_flush <= txf_flush;
    end
  end

  always_ff @(posedge clk) begin
    push_head  <= txf_flit;
    push_epoch <= txf_epoch;
  end

  // ==========================================================================
  // Queue control
  // ==========================================================================

  // Slot A holds the oldest flit, so the CRC stage reads it straight from
  // flops. Every accepted push moves on from the pin register at the next edge.
  logic                 epoch;
  logic                 valid_a;
  logic                 valid_b;
  logic                 push_accept;
  logic                 take;
  logic                 shift;
  logic                 load_a;
  logic                 load_b;
  logic [HEAD_BITS-1:0] head_a;
  logic [HEAD_BITS-1:0] head_b;
  logic                 clk_a;
  logic                 clk_b;

  // A flush acts before the push of its own cycle, which then belongs to the
  // new epoch. A flit taken in the flush cycle still leaves, with the old
  // epoch on txf_take_epoch.
  assign push_accept = push_valid && (push_flush || push_epoch == epoch);
  assign out_valid   = valid_a;
  assign out_head    = head_a;
  assign take        = valid_a && out_ready;
  assign shift       = valid_b && !push_flush;

  // A push without a credit into a full queue is dropped
  assign load_a = (push_accept && (push_flush || !valid_a || (take && !valid_b))) || (take && shift);
  assign load_b = push_accept && !push_flush && valid_a && (take ? valid_b : !valid_b);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch   <= 1'b0;
      valid_a <= 1'b0;
      valid_b <= 1'b0;
    end else begin
      if (push_flush)
        epoch <= push_epoch;
      valid_a <= load_a || (valid_a && !take && !push_flush);
      valid_b <= load_b || (valid_b && !take && !push_flush);
    end
  end

  // ==========================================================================
  // Flit slots
  // ==========================================================================

  cfec_clock_gate u_gate_a (
    .clk         (clk),
    .enable      (load_a),
    .test_enable (scan_en),
    .gated_clk   (clk_a)
  );

  cfec_clock_gate u_gate_b (
    .clk         (clk),
    .enable      (load_b),
    .test_enable (scan_en),
    .gated_clk   (clk_b)
  );

  // The select comes from flops only, since the enable carries the take
  always_ff @(posedge clk_a) begin
    head_a <= shift ? head_b : push_head;
  end

  always_ff @(posedge clk_b) begin
    head_b <= push_head;
  end

  // ==========================================================================
  // Credit return
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n)
      txf_take <= 1'b0;
    else
      txf_take <= take;
  end

  always_ff @(posedge clk) begin
    txf_take_epoch <= epoch;
  end

endmodule
