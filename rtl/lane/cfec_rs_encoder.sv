// ============================================================================
// cfec_rs_encoder.sv : RS(10,8) parity of one codeword
// ============================================================================

module cfec_rs_encoder
  import cfec_pkg::*;
(
  input  logic [63:0] data,
  output logic [15:0] parity
);

  // Remainder of d(x) x^2 by g(x) = x^2 + 03 x + 02, symbol 0 first. Returns
  // symbol 9 (coefficient of 1) on bits 15:8 and symbol 8 on bits 7:0.
  function automatic logic [15:0] remainder(input logic [63:0] symbols);
    logic [7:0] high;
    logic [7:0] low;
    logic [7:0] feedback;
    high = 8'h00;
    low  = 8'h00;
    for (int j = 0; j < 8; j++) begin
      feedback = symbols[8*j +: 8] ^ high;
      high     = low ^ gf_mul(feedback, 8'h03);
      low      = gf_mul(feedback, 8'h02);
    end
    return {low, high};
  endfunction

  function automatic logic [15:0][63:0] parity_matrix();
    logic [15:0][63:0] matrix;
    logic [15:0]       column;
    for (int i = 0; i < 64; i++) begin
      column = remainder(64'(1) << i);
      for (int j = 0; j < 16; j++)
        matrix[j][i] = column[j];
    end
    return matrix;
  endfunction

  localparam logic [15:0][63:0] PARITY_MATRIX = parity_matrix();

  // Written as a sum of products so that synthesis builds balanced XOR trees
  for (genvar j = 0; j < 16; j++) begin : g_parity
    assign parity[j] = ^(data & PARITY_MATRIX[j]);
  end

endmodule
