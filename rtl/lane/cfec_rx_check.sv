// ============================================================================
// cfec_rx_check.sv : CRC, header check and receive status
// ============================================================================

module cfec_rx_check
  import cfec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [1:0]   in_tag,
  input  logic [255:0] in_flit,
  input  logic [3:0]   in_corrected,
  input  logic [3:0]   in_uncorrectable,
  input  logic         locked,
  output logic         out_valid,
  output logic [239:0] out_flit,
  output logic [3:0]   out_status,
  output logic         judge_valid,
  output logic         judge_good,
  output logic [1:0]   judge_tag
);

  // CRC of an all-zero head, which the two halves' sums leave out
  localparam logic [15:0] CRC_OF_ZERO = crc16_240(240'd0);

  logic [239:0] head;
  logic [15:0]  received_crc;

  assign head         = in_flit[255:16];
  assign received_crc = in_flit[15:0];

  // --------------------------------------------------------------------------
  // Stage 1: CRC halves and field flags
  // --------------------------------------------------------------------------

  // The CRC is affine in the head, so each half is summed on its own and
  // the halves are combined in stage 2. This splits the XOR tree, which is
  // too deep for one stage.
  logic [15:0] upper_sum;
  logic [15:0] lower_sum;

  assign upper_sum = crc16_240({head[239:120], 120'd0});
  assign lower_sum = crc16_240({120'd0, head[119:0]}) ^ received_crc;

  logic          check_clock;
  logic          p_valid;
  logic [1:0]    p_tag;
  logic [239:0]  p_head;
  logic [15:0]   p_upper_sum;
  logic [15:0]   p_lower_sum;
  logic          p_payload_nonzero;
  logic          p_corrected;
  logic          p_uncorrectable;

  cfec_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (check_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      p_valid <= 1'b0;
    else
      p_valid <= in_valid;
  end

  always_ff @(posedge check_clock) begin
    p_tag             <= in_tag;
    p_head            <= head;
    p_upper_sum       <= upper_sum;
    p_lower_sum       <= lower_sum;
    p_payload_nonzero <= (head[PAYLOAD_BITS-1:0] != '0);
    p_corrected       <= (in_corrected != 4'd0);
    p_uncorrectable   <= (in_uncorrectable != 4'd0);
  end

  // --------------------------------------------------------------------------
  // Stage 2: status and judgement
  // --------------------------------------------------------------------------

  logic [1:0] flit_type;
  logic       crc_error;
  logic       header_error;
  logic       good;
  logic [3:0] status;

  assign flit_type    = p_head[TYPE_MSB:TYPE_LSB];
  assign crc_error    = ((p_upper_sum ^ p_lower_sum) != CRC_OF_ZERO);
  assign header_error = (flit_type == TYPE_ILLEGAL)
                     || (flit_type != TYPE_DATA && p_payload_nonzero);
  assign good         = !crc_error && !header_error && !p_uncorrectable;

  always_comb begin
    status                   = 4'd0;
    status[STATUS_CRC]       = crc_error;
    status[STATUS_HEADER]    = header_error;
    status[STATUS_UNCORRECT] = p_uncorrectable;
    status[STATUS_CORRECTED] = p_corrected;
  end

  // Delivery follows the lock state when the status is known, so the flit
  // that completes the lock is not delivered and the one that loses it is.
  // A good null flit is never delivered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      judge_valid <= 1'b0;
    end
    else begin
      out_valid   <= p_valid && locked && !(good && flit_type == TYPE_NULL);
      judge_valid <= p_valid;
    end
  end

  logic result_clock;

  cfec_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (p_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    out_flit   <= p_head;
    out_status <= status;
    judge_good <= good;
    judge_tag  <= p_tag;
  end

endmodule
