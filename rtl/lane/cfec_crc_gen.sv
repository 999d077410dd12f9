// ============================================================================
// cfec_crc_gen.sv : CRC-16 appended to the flit head
// ============================================================================

module cfec_crc_gen
  import cfec_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [HEAD_BITS-1:0] in_head,
  output logic                 in_ready,
  output logic                 out_valid,
  output logic [FLIT_BITS-1:0] out_flit,
  input  logic                 out_ready,
  input  logic                 scan_en
);

  localparam int CRC_BITS   = FLIT_BITS - HEAD_BITS;
  localparam int GROUPS     = 4;
  localparam int GROUP_BITS = HEAD_BITS / GROUPS;

  // Each CRC bit is the XOR of a fixed set of head bits and a constant, both
  // found at elaboration from the reference function.
  function automatic logic [CRC_BITS-1:0][HEAD_BITS-1:0] crc_matrix();
    logic [CRC_BITS-1:0][HEAD_BITS-1:0] matrix;
    logic [CRC_BITS-1:0]                column;
    for (int i = 0; i < HEAD_BITS; i++) begin
      column = crc16_240(HEAD_BITS'(1) << i) ^ crc16_240('0);
      for (int j = 0; j < CRC_BITS; j++)
        matrix[j][i] = column[j];
    end
    return matrix;
  endfunction

  localparam logic [CRC_BITS-1:0][HEAD_BITS-1:0] CRC_MATRIX   = crc_matrix();
  localparam logic [CRC_BITS-1:0]                CRC_CONSTANT = crc16_240('0);

  // ==========================================================================
  // Handshake
  // ==========================================================================

  logic stage1_valid;
  logic stage2_valid;
  logic stage1_ready;
  logic stage2_ready;
  logic stage1_load;
  logic stage2_load;

  assign stage2_ready = !stage2_valid || out_ready;
  assign stage1_ready = !stage1_valid || stage2_ready;
  assign stage1_load  = in_valid && stage1_ready;
  assign stage2_load  = stage1_valid && stage2_ready;
  assign in_ready     = stage1_ready;
  assign out_valid    = stage2_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      if (stage1_ready)
        stage1_valid <= in_valid;
      if (stage2_ready)
        stage2_valid <= stage1_valid;
    end
  end

  // ==========================================================================
  // Stage 1, partial sums over four groups of head bits
  // ==========================================================================

  logic [GROUPS-1:0][CRC_BITS-1:0] partial;
  logic [GROUPS-1:0][CRC_BITS-1:0] stage1_partial;
  logic [HEAD_BITS-1:0]            stage1_head;
  logic                            stage1_clk;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    for (genvar j = 0; j < CRC_BITS; j++) begin : g_bit
      assign partial[group][j] = ^(in_head[GROUP_BITS*group +: GROUP_BITS] & CRC_MATRIX[j][GROUP_BITS*group +: GROUP_BITS]);
    end
  end

  cfec_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (stage1_load),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_head    <= in_head;
    stage1_partial <= partial;
  end

  // ==========================================================================
  // Stage 2, final sum
  // ==========================================================================

  logic [CRC_BITS-1:0]  crc;
  logic [CRC_BITS-1:0]  stage2_crc;
  logic [HEAD_BITS-1:0] stage2_head;
  logic                 stage2_clk;

  always_comb begin
    crc = CRC_CONSTANT;
    for (int group = 0; group < GROUPS; group++)
      crc = crc ^ stage1_partial[group];
  end

  cfec_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage2_load),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_head <= stage1_head;
    stage2_crc  <= crc;
  end

  assign out_flit = {stage2_head, stage2_crc};

endmodule
