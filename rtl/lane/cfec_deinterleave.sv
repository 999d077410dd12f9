// ============================================================================
// cfec_deinterleave.sv : row buffer and row-to-codeword transpose
// ============================================================================

module cfec_deinterleave (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [3:0]   row_load,
  input  logic [89:0]  row,
  input  logic [1:0]   grade_threshold,
  output logic [319:0] codewords,
  output logic [39:0]  erased
);

  // --------------------------------------------------------------------------
  // Erasure flags of the incoming row
  // --------------------------------------------------------------------------

  logic [4:0] row_erased;

  always_comb begin
    for (int subchannel = 0; subchannel < 5; subchannel++) begin
      row_erased[subchannel] = row[80 + 2*subchannel +: 2] < grade_threshold;
    end
  end

  // --------------------------------------------------------------------------
  // Row slots
  // --------------------------------------------------------------------------

  // Slot 3 is written by a flit's last row, so the four slots together are
  // the stage register that the decoders read. A slot is next written no
  // earlier than the edge at which the decoders take the flit.
  logic [3:0][79:0] slot_data;
  logic [3:0][4:0]  slot_erased;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic        slot_clock;
    logic [79:0] data;
    logic [4:0]  data_erased;

    cfec_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_load[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      data        <= row[79:0];
      data_erased <= row_erased;
    end

    assign slot_data[slot]   = data;
    assign slot_erased[slot] = data_erased;
  end

  // --------------------------------------------------------------------------
  // Transpose
  // --------------------------------------------------------------------------

  // Symbol k of codeword c sits in row (c - s - 2h) mod 4, subchannel s = k/2,
  // half h = k mod 2
  for (genvar codeword = 0; codeword < 4; codeword++) begin : g_codeword
    for (genvar k = 0; k < 10; k++) begin : g_symbol
      localparam int SUBCHANNEL = k / 2;
      localparam int HALF       = k % 2;
      localparam int ROW        = (codeword - SUBCHANNEL - 2*HALF + 8) % 4;

      assign codewords[80*codeword + 8*k +: 8] = slot_data[ROW][16*SUBCHANNEL + 8*HALF +: 8];
      assign erased[10*codeword + k]           = slot_erased[ROW][SUBCHANNEL];
    end
  end

endmodule
