// ============================================================================
// fakeram7_64x256.sv : simulation model of the 64x256 SRAM macro
// ============================================================================

// Single port, one access per rising edge with ce_in high. A read registers
// the addressed word on rd_out. A write stores wd_in and leaves rd_out as it
// was, so rd_out always holds the word of the last enabled read. No read and
// write can meet at one address in one cycle, because the port takes exactly
// one access per edge.

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [64];

  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
  end

endmodule
