// ============================================================================
// cfec_framer.sv : row count, flit alignment hunt and lock
// ============================================================================

module cfec_framer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       row_valid,
  input  logic       fifo_reset,
  input  logic       judge_valid,
  input  logic       judge_good,
  input  logic [1:0] judge_tag,
  output logic [3:0] row_load,
  output logic       flit_valid,
  output logic [1:0] flit_tag,
  output logic       locked,
  output logic       slip
);

  localparam int LOCK_AFTER_GOOD = 4;
  localparam int SLIP_AFTER_BAD  = 8;

  logic [1:0] row_count;
  logic       discard;
  logic [1:0] tag;
  logic [2:0] judge_count;
  logic       fifo_reset_seen;

  // --------------------------------------------------------------------------
  // Judgement
  // --------------------------------------------------------------------------

  // Flits framed before the last slip or FIFO loss carry an older tag and
  // are not judged. Two tag bits are needed because a FIFO loss changes the
  // tag without a judgement, and two losses can fall within the ten cycles
  // that a flit spends in the decoders and the check.
  logic accept;
  logic slip_now;
  logic fifo_lost;

  assign accept    = judge_valid && (judge_tag == tag) && !fifo_reset;
  assign slip_now  = accept && !judge_good && (!locked || judge_count == 3'(SLIP_AFTER_BAD - 1));
  assign fifo_lost = fifo_reset && !fifo_reset_seen;

  // Good flits in a row while hunting, bad flits in a row while locked
  always_ff @(posedge clk) begin
    if (!rst_n || fifo_reset) begin
      locked      <= 1'b0;
      judge_count <= 3'd0;
    end
    else if (accept) begin
      if (locked && judge_good)
        judge_count <= 3'd0;
      else if (slip_now) begin
        locked      <= 1'b0;
        judge_count <= 3'd0;
      end
      else if (!locked && judge_count == 3'(LOCK_AFTER_GOOD - 1)) begin
        locked      <= 1'b1;
        judge_count <= 3'd0;
      end
      else
        judge_count <= judge_count + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Row count and slip
  // --------------------------------------------------------------------------

  // A slip moves the count back by one, so the next row lands in the slot
  // of the row before it and the flit boundary moves one row later. The flit
  // then in assembly mixes both alignments and is discarded.
  logic complete;

  assign complete = row_valid && (row_count == 2'd3);

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      row_load[slot] = row_valid && (row_count == 2'(slot));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || fifo_reset) begin
      row_count <= 2'd0;
      discard   <= 1'b0;
    end
    else begin
      row_count <= row_count + 2'(row_valid) - 2'(slip_now);
      if (slip_now)
        discard <= 1'b1;
      else if (complete)
        discard <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag             <= 2'd0;
      fifo_reset_seen <= 1'b0;
    end
    else begin
      tag             <= tag + 2'(slip_now || fifo_lost);
      fifo_reset_seen <= fifo_reset;
    end
  end

  // --------------------------------------------------------------------------
  // Flit out
  // --------------------------------------------------------------------------

  // A flit that completes at a tag change is dropped here, so the tag that
  // goes with the slots is the current one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid <= 1'b0;
      slip       <= 1'b0;
    end
    else begin
      flit_valid <= complete && !discard && !slip_now && !fifo_reset;
      slip       <= slip_now;
    end
  end

  assign flit_tag = tag;

endmodule
