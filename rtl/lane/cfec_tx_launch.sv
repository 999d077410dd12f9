// ============================================================================
// cfec_tx_launch.sv : TX row launch and forwarded clock
// ============================================================================

module cfec_tx_launch
  import cfec_pkg::*;
(
  input  logic                               tx_clk,
  input  logic                               rst_n,
  input  logic                               rd_valid,
  input  logic [ROWS-1:0][ROW_DATA_BITS-1:0] rd_frame,
  output logic                               rd_ready,
  output logic [ROW_DATA_BITS-1:0]           tx_data,
  output logic                               tx_fwd_clk
);

  // ==========================================================================
  // Null flit rows
  // ==========================================================================

  // Head all zero, CRC appended, then encoded and mapped as any other flit
  function automatic logic [ROWS-1:0][ROW_DATA_BITS-1:0] null_frame();
    logic [ROWS-1:0][ROW_DATA_BITS-1:0] frame;
    logic [FLIT_BITS-1:0]               flit;
    logic [79:0]                        codeword;
    int                                 row;
    flit  = {HEAD_BITS'(0), crc16_240('0)};
    frame = '0;
    for (int c = 0; c < CODEWORDS; c++) begin
      for (int j = 0; j < 8; j++)
        codeword[8*j +: 8] = flit[8*(4*j + c) +: 8];
      codeword[79:64] = rs_remainder(codeword[63:0]);
      for (int k = 0; k < 10; k++) begin
        row = (c - k / 2 - 2 * (k % 2) + 2 * ROWS) % ROWS;
        frame[row][16 * (k / 2) + 8 * (k % 2) +: 8] = codeword[8*k +: 8];
      end
    end
    return frame;
  endfunction

  localparam logic [ROWS-1:0][ROW_DATA_BITS-1:0] NULL_FRAME = null_frame();

  // ==========================================================================
  // Row sequence
  // ==========================================================================

  logic [1:0] row;
  logic       frame_is_data;
  logic       send_data;

  // A flit starts only on row 0, so the line always carries whole frames
  assign send_data = rd_valid && (row == 2'd0 || frame_is_data);
  assign rd_ready  = send_data && row == 2'd3;

  always_ff @(posedge tx_clk) begin
    if (!rst_n)
      row <= 2'd0;
    else
      row <= row + 2'd1;
  end

  // ==========================================================================
  // Output flops at the pins
  // ==========================================================================

  always_ff @(posedge tx_clk) begin
    frame_is_data <= send_data;
    tx_data       <= send_data ? rd_frame[row] : NULL_FRAME[row];
  end

  cfec_clock_inverter u_forward_clock (
    .clk_in  (tx_clk),
    .clk_out (tx_fwd_clk)
  );

endmodule
