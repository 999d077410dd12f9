// ============================================================================
// cfec_reset_sync.sv : reset synchronizer, asynchronous assert
// ============================================================================

module cfec_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic rst_n_meta;

  // The only flops with an asynchronous clear. Release is taken on the
  // second edge, so the rest of the domain sees a synchronous reset.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      rst_n_meta <= 1'b0;
      rst_n_out  <= 1'b0;
    end else begin
      rst_n_meta <= 1'b1;
      rst_n_out  <= rst_n_meta;
    end
  end

endmodule
