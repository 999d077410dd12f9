// ============================================================================
// cfec_rs_encoder.sv : RS(10,8) parity of one codeword
// ============================================================================

module cfec_rs_encoder
  import cfec_pkg::*;
(
  input  logic [63:0] data,
  output logic [15:0] parity
);

  function automatic logic [15:0][63:0] parity_matrix();
    logic [15:0][63:0] matrix;
    logic [15:0]       column;
    for (int i = 0; i < 64; i++) begin
      column = rs_remainder(64'(1) << i);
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
