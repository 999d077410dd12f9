// ============================================================================
// cfec_sync2.sv : two-flop synchronizer
// ============================================================================

module cfec_sync2 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // No reset and no enable, so that each first stage sees one foreign bit
  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
