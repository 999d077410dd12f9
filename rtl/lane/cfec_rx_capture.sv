// ============================================================================
// cfec_rx_capture.sv : receive pin capture bank
// ============================================================================

module cfec_rx_capture (
  input  logic        rx_fclk,
  input  logic [79:0] rx_data,
  input  logic [9:0]  rx_grade,
  output logic [89:0] row
);

  // Grade above data, as the FIFO and the row buffer expect
  always_ff @(posedge rx_fclk) begin
    row <= {rx_grade, rx_data};
  end

endmodule
